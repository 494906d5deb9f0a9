include = ["signoff/axum_sch.limits.toml", "signoff/axum_sch_budgets.toml", "signoff/axum_sch_shared.toml"]
design = "design.json"

[files]
synth = "build/synth/axum_sch.v"
def = "build/flow/results/asap7/axum_sch/supply_stacks/6_final.def"
gds = "build/flow/results/asap7/axum_sch/supply_stacks/6_final.gds"

# Sources of the bench and the macro model
[vars]
source = "."

# Release 1.3 adds the supply stacks to release 1.1's layout with metal and vias
[frozen]
start = "build/flow/results/asap7/axum_sch/base/6_final.def"
keep = ["base_layers", "placement", "pins", "outline"]
reason = "the supply stacks are a metal-only change of the released layout"
