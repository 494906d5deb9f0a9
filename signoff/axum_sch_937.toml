include = ["signoff/axum_sch_937.limits.toml", "signoff/axum_sch_shared.toml"]
design = "build/grade_937/design.json"

[files]
synth = "build/synth/axum_sch.v"
def = "build/flow/results/asap7/axum_sch/$layout/6_final.def"
gds = "build/flow/results/asap7/axum_sch/$layout/6_final.gds"

# Sources of the bench and the macro model, and the flow variant signed off
# -D layout=base times the 800 MHz layout at this grade's constraints, where
# the frozen check does not apply.
[vars]
source = "."
layout = "grade_937_supply_stacks"

[[mode]]
name = "func"
sdc = ["constraints/axum_sch_937_func.sdc"]

# Scan shift is the same at both grades
[[mode]]
name = "shift"
sdc = ["constraints/axum_sch_shift.sdc"]

# Project budgets for the ports that the specification leaves open
# Rename gets the share of the 1,066.7 ps cycle that the 450 ps dispatch budget leaves
[[timing.port]]
name = ["dispatch_ready"]
modes = ["func"]
output_ns = [0.0, 0.616]

# The clock controller drives reg_phase from a register beside the block, over the same wire as at 800 MHz
[[timing.port]]
name = ["reg_phase"]
modes = ["func"]
input_ns = [0.0, 0.6]

# Scan pins are idle in functional mode but stay timed
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# Scan shift at 100 MHz from the tester's pads
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port is driven by a mid-size buffer and sees a short wire
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Release 1.3 adds the supply stacks to release 1.2's layout with metal and vias
[frozen]
start = "build/flow/results/asap7/axum_sch/grade_937/6_final.def"
keep = ["base_layers", "placement", "pins", "outline"]
reason = "the supply stacks are a metal-only change of the released layout"
