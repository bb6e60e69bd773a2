# CLOCK
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# MODE
# The scan enable is left free, so that its tree to every SDFH and clock gate is timed from
# the port with its budget below, for setup and hold.

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so their delays carry 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram_256x64}]

# ELECTRICAL
set_max_fanout 24 [current_design]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports -filter "direction == input" {desc_* recon_* pred_* lb_* scan_*}]
set outputs [get_ports -filter "direction == output" {desc_* recon_* pred_* lb_* scan_*}]
set_input_delay {*}$outside -max 2500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2500 $outputs
set_output_delay {*}$outside -min 0 $outputs

# RESET
set_input_delay {*}$outside -max 2500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
# rst_n is asserted asynchronously and released through timd_reset_sync. Its paths to the
# synchronizer's clears are bounded to one period from the registers' mean clock arrival,
# where its outside delay starts. The bound ignores clock latency, so that arrival is added
# to it, the latest one where a session holds several corners.
set reset_bound 5000
lassign [::clock_arrival::measure clk] clock_name clock_pins mean_arrivals
foreach arrival [dict values $mean_arrivals] {
    set reset_bound [expr {max($reset_bound, 5000 + [sta::time_sta_ui $arrival])}]
}
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous edge has no hold relation to the clock.
set_false_path -hold -from [get_ports rst_n]
