include = ["signoff/axum_sch_937.limits.toml", "signoff/axum_sch_937_budgets.toml", "signoff/axum_sch_shared.toml"]
design = "build/grade_937/design.json"

[files]
synth = "build/synth/axum_sch.v"
def = "build/flow/results/asap7/axum_sch/$layout/6_final.def"
gds = "build/flow/results/asap7/axum_sch/$layout/6_final.gds"

# Sources of the bench and the macro model, and the flow variant signed off
# -D layout=base times the 800 MHz layout at this grade's constraints.
[vars]
source = "."
layout = "grade_937"
