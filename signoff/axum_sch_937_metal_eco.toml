include = ["signoff/axum_sch_937.limits.toml", "signoff/axum_sch_937_budgets.toml", "signoff/axum_sch_shared.toml"]
name = "axum_sch_937-$change"
design = "build/metal_eco/$change/design.json"

[files]
synth = "build/metal_eco/$change/synth/axum_sch.v"
def = "build/flow/results/asap7/axum_sch/$change/6_final.def"
gds = "build/flow/results/asap7/axum_sch/$change/6_final.gds"

# Change folder under tests/cases, with the grade's prefix, as make GRADE=937 metal_eco_signoff passes it
[vars]
change = "grade_937_status_core_reset"
source = "build/metal_eco/$change/source"

# A metal-only change keeps every cell in its place
[frozen]
start = "build/flow/results/asap7/axum_sch/grade_937/6_final.def"
keep = ["base_layers", "placement", "pins", "outline"]
reason = "the change is made with spare cells, metal and vias alone"
