# Axum-SCH sign-off settings of both speed grades and the ECO variants

[[macro]]
name = "fakeregfile_32x46"
model = ["$source/sim/fakeregfile_32x46.sv"]

# Only OKAY and SLVERR are answered, so the low response bits stay zero
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (0) and SLVERR (2)"

# Scan is stitched into the layout after global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches 16 chains after global placement; functional mode holds scan off"

# Both resets are asynchronous pins that enter their two-stage synchronizers only
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is synchronized for assertion and release in its own domain"

# Bit 21 of the port 0 event counter needs over two million cycles, because port 0 issues once a cycle at most.
# The run stands here because design.json holds the twelve runs allowed, and so it stays out of the gate-level runs.
[[extra_bench]]
top = "axum_sch_tb"
files = ["$source/model/axum_sch_model.sv", "$source/tb/axum_sch_scoreboard.sv", "$source/tb/axum_sch_tb.sv", "$source/sim/fakeregfile_32x46.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=long_count"]

# Power from the steady window of the sustained workload
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

