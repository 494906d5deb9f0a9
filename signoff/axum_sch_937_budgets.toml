# Axum-SCH modes and project port budgets, 937.5 MHz grade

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
