include = ["signoff/axum_sch.limits.toml", "signoff/axum_sch_budgets.toml", "signoff/axum_sch_shared.toml"]
name = "axum_sch-$change"
design = "build/metal_eco/$change/design.json"

[files]
synth = "build/metal_eco/$change/synth/axum_sch.v"
def = "build/flow/results/asap7/axum_sch/$change/6_final.def"
gds = "build/flow/results/asap7/axum_sch/$change/6_final.gds"

# Change folder under tests/cases, as make metal_eco_signoff passes it
[vars]
change = "status_core_reset"
source = "build/metal_eco/$change/source"

# A metal-only change keeps every cell in its place
[frozen]
start = "build/flow/results/asap7/axum_sch/supply_stacks/6_final.def"
keep = ["base_layers", "placement", "pins", "outline"]
reason = "the change is made with spare cells, metal and vias alone"
