# Axum-SCH constraints, mode func, 937.5 MHz grade
# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.
# The port budgets stay those of the 800 MHz grade in ps, and every figure
# that follows the cycle is derived from core_period below.

# Load the port-budget procedures that the signoff command installs beside itself
if {![info exists signoff_home]} {
    foreach folder [split $::env(PATH) :] {
        set command [file join $folder signoff]
        if {![file isfile $command]} continue
        while {[file type $command] eq "link"} {
            set command [file join [file dirname $command] [file readlink $command]]
        }
        set signoff_home [file dirname [file dirname [file normalize $command]]]
        break
    }
}
source [file join $signoff_home sdc.tcl]

# Core clock, one eighth of the LPDDR5X-7500 data rate
set core_period 1066.667
create_clock -name clk -period $core_period [get_ports clk]

# Find the register clock gate, named with slashes in synthesis, which keeps module borders until mapping
set register_gate [get_pins -quiet register_clock.gate.gate/GCLK]
if {![llength $register_gate]} {
    set register_gate [get_pins register_clock/gate/gate/GCLK]
}
# The register clock is clk through the kit clock gate, open in every second cycle
create_generated_clock -name reg_clk -source [get_ports clk] -edges {1 2 5} $register_gate

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan is off in functional operation, so the clock gates follow their enables
set_case_analysis 0 [get_ports scan_mode]
# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The payload macro has a typical view only, so it gets 10%
set payload_macro [get_lib_cells */fakeregfile_32x46]
set_timing_derate -early -cell_delay 0.90 $payload_macro
set_timing_derate -late -cell_delay 1.10 $payload_macro
set_timing_derate -late -cell_check 1.10 $payload_macro
# Raise the macro's hold times too, since a larger check is the pessimistic side for hold
set_timing_derate -early -cell_check 1.10 $payload_macro

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Dispatch from rename, which abuts the west edge
set dispatch_budget 450
set dispatch_inputs [get_ports {dispatch_valid* dispatch_thread* dispatch_port* dispatch_op*
    dispatch_src1_tag* dispatch_src1_ready* dispatch_src2_tag* dispatch_src2_ready*
    dispatch_dest_tag* dispatch_dest_valid*}]
set_input_delay {*}$core -max $dispatch_budget $dispatch_inputs
set_input_delay {*}$core -min 0 $dispatch_inputs

# Rename reads ready in the cycle it chooses a group, so it gets the share that dispatch leaves the block
set_output_delay {*}$core -max [expr {$core_period - $dispatch_budget}] [get_ports dispatch_ready*]
set_output_delay {*}$core -min 0 [get_ports dispatch_ready*]

# Retire, flush and miss from the back end
set back_end [get_ports {retire_* flush_* miss_*}]
set_input_delay {*}$core -max 600 $back_end
set_input_delay {*}$core -min 0 $back_end

# Late tags from the load and multi-cycle pipes
set_input_delay {*}$core -max 650 [get_ports late_*]
set_input_delay {*}$core -min 0 [get_ports late_*]

# Issue ports to the execution pipes
set_output_delay {*}$core -max 550 [get_ports issue_*]
set_output_delay {*}$core -min 0 [get_ports issue_*]

# Register phase from the clock controller, registered outside the core
set_input_delay {*}$core -max 600 [get_ports reg_phase]
set_input_delay {*}$core -min 0 [get_ports reg_phase]

# Scan data ports, idle in this mode but timed so that no path is left open
set_input_delay {*}$core -max 600 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 600 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# AXI4-Lite on the register clock
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready
    axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid
    axi_rdata* axi_rresp*}]
set_input_delay {*}$register -max 1100 $axi_inputs
set_input_delay {*}$register -min 0 $axi_inputs
set_output_delay {*}$register -max 1100 $axi_outputs
set_output_delay {*}$register -min 0 $axi_outputs

# Resets
# rst_n is asynchronous and enters only the first stage of its synchronizer.
# Bound its wire to one core period so that assertion reaches the stage in the next cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves the timing of rst_n, so no hold applies.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n is asynchronous and enters only the first stage of its synchronizer.
# Bound its wire to one core period so that assertion reaches the stage in the next cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports reg_rst_n]
# The synchronizer resolves the timing of reg_rst_n, so no hold applies.
set_false_path -hold -from [get_ports reg_rst_n]
