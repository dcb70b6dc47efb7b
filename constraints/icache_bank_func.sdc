# icache_bank functional mode (ps, fF)

# Clocks
create_clock -name clk -period 943.4 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their delays carry 10% instead of 5%.
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# The block's timing views are written with views_sdc set, because write_timing_model would add the
# clock driver's delay to every arc of the view.
if {![info exists ::views_sdc] || !$::views_sdc} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
}

# Scan enable is held low, so the shift path and the clock gates' test enable take no part in this mode.
set_case_analysis 0 [get_ports scan_en]

# Port budgets
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Every bank port is registered inside. Each core budget covers the worst delay outside the bank over the
# four placements in the final top of the raised-budget trial, plus 40 ps for a later ECO at the top,
# rounded up to 10 ps, and on the routed top of a build with these budgets every group kept a positive
# setup margin. The minimum delays are 0. The returns, one fill input and one scan input of that routed top
# need the bank to hold them longer, and the budgets that cover them are not met by the bank yet (Getafe-IC
# bank port budgets, section Rounds). The ring keeps 4000 ps outside and 970 ps inside, because a hop from
# one bank to the next must also hold the sending bank's own 970 ps.

# Core ports
# rst_n and ring_rst_n come from the top's reset pipelines, so each is an ordinary input of its clock.

# Requests, south edge
set request_inputs [get_ports {req_valid* req_line* req_slot*}]
set_input_delay {*}$core_clock -max 600 $request_inputs
set_input_delay {*}$core_clock -min 0 $request_inputs
set_output_delay {*}$core_clock -max 550 [get_ports req_taken*]
set_output_delay {*}$core_clock -min 0 [get_ports req_taken*]

# Returns, north edge
set_output_delay {*}$core_clock -max 460 [get_ports rsp_*]
set_output_delay {*}$core_clock -min 0 [get_ports rsp_*]

# Misses, west edge
set miss_outputs [get_ports {miss_valid miss_line* miss_entry*}]
set_input_delay {*}$core_clock -max 480 [get_ports miss_ready]
set_input_delay {*}$core_clock -min 0 [get_ports miss_ready]
set_output_delay {*}$core_clock -max 680 $miss_outputs
set_output_delay {*}$core_clock -min 0 $miss_outputs

# Fills, west edge
set fill_inputs [get_ports {fill_valid fill_entry* fill_data*}]
set_input_delay {*}$core_clock -max 390 $fill_inputs
set_input_delay {*}$core_clock -min 0 $fill_inputs
set_output_delay {*}$core_clock -max 170 [get_ports fill_ready]
set_output_delay {*}$core_clock -min 0 [get_ports fill_ready]

# Reset and configuration status, west edge
set_input_delay {*}$core_clock -max 480 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_output_delay {*}$core_clock -max 370 [get_ports cfg_ready]
set_output_delay {*}$core_clock -min 0 [get_ports cfg_ready]

# Ring ports
set ring_outside 4000
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_clock -max $ring_outside $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max $ring_outside $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Scan ports, chain 0 on ring_clk and chains 1 to 7 on clk
set ring_scan_inputs [get_ports {scan_in[0]}]
set ring_scan_outputs [get_ports {scan_out[0]}]
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$ring_clock -max $ring_outside $ring_scan_inputs
set_input_delay {*}$ring_clock -min 0 $ring_scan_inputs
set_output_delay {*}$ring_clock -max $ring_outside $ring_scan_outputs
set_output_delay {*}$ring_clock -min 0 $ring_scan_outputs
set_input_delay {*}$core_clock -max 600 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 720 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

# Crossings between ring_clk and clk
# Every crossing belongs to the configuration handshake of the ring node. Each is bounded to one core cycle
# from launch to capture, which keeps its wires short in every placement. Hold does not apply between the
# two clocks, since they are asynchronous.
set request_first [get_cells {u_node*u_crossing*u_request_sync*stage[0]*}]
set acknowledge_first [get_cells {u_node*u_crossing*u_acknowledge_sync*stage[0]*}]
set core_reset_first [get_cells {u_node*u_crossing*u_core_rst_sync*stage[0]*}]
set send_register [get_cells {u_node*u_crossing*send_register*}]
set hold_register [get_cells {u_node*u_crossing*hold_register*}]

# Request into the core domain, through the first flop of its synchronizer
set_max_delay 943.4 -ignore_clock_latency -from [get_clocks ring_clk] -to $request_first
set_false_path -hold -from [get_clocks ring_clk] -to $request_first

# Acknowledge back into the ring domain, through the first flop of its synchronizer
set_max_delay 943.4 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_first
set_false_path -hold -from [get_clocks clk] -to $acknowledge_first

# Core reset into the ring domain, through its synchronizer. It returns the ring side to idle.
set_max_delay 943.4 -ignore_clock_latency -from [get_clocks clk] -to $core_reset_first
set_false_path -hold -from [get_clocks clk] -to $core_reset_first

# Send register into the core configuration. It is loaded only while request and acknowledge are low, and
# the core samples it only after the request has passed its synchronizer, at least a core cycle later.
set_max_delay 943.4 -ignore_clock_latency -from $send_register -to [get_clocks clk]
set_false_path -hold -from $send_register -to [get_clocks clk]

# Holding register into the ring side. The core writes it as it raises the acknowledge, and the ring side
# copies it only after the acknowledge has passed its synchronizer, at least a ring cycle later.
set_max_delay 943.4 -ignore_clock_latency -from $hold_register -to [get_clocks ring_clk]
set_false_path -hold -from $hold_register -to [get_clocks ring_clk]
