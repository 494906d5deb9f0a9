include = ["signoff/axum_sch.limits.toml", "signoff/axum_sch_budgets.toml", "signoff/axum_sch_shared.toml"]
design = "design.json"

[files]
synth = "build/synth/axum_sch.v"
def = "build/flow/results/asap7/axum_sch/base/6_final.def"
gds = "build/flow/results/asap7/axum_sch/base/6_final.gds"

# Sources of the bench and the macro model
[vars]
source = "."
