# icache_top functional mode (ps, fF)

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

# The fill-buffer register files have a typical view only, so their delays carry 10% instead of 5%.
set typical_only [get_lib_cells */fakeregfile_32x46]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# The top's timing views are written with views_sdc set, because write_timing_model would add the
# clock driver's delay to every arc of the view.
if {![info exists ::views_sdc] || !$::views_sdc} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
}
set_load 4 [all_outputs]

# The banks' timing views give their inputs no transition limit, so the kit's 320 ps is set on the whole
# design. Without it the fetch wires that cross a bank on M7 reach the next bank unbuffered.
set_max_transition 320 [current_design]

# Implementation flow only (it defines flow_bank_insertion, sign-off does not)
# The banks' timing views count the bank's own tree into every arc, while an ideal clock reaches their pins
# at 0. Before the top's tree, the bank pins therefore get that tree's mean insertion as negative latency,
# as the built tree will give them, and the latency is taken off again once the tree stands.
if {[info procs ::flow_bank_insertion] ne ""} {
    set bank_clock_pins [get_pins {u_bank0/clk u_bank1/clk u_bank2/clk u_bank3/clk}]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        unset_clock_latency $bank_clock_pins
    } else {
        set_clock_latency [expr {-[::flow_bank_insertion]}] $bank_clock_pins
    }
    # The banks' Liberty views hold one table an arc, written from the latest clock-to-output, which at the
    # fast corner lies about 6 ps after the earliest on the return outputs, and flat timing reads hold
    # inside a block a further 4 to 6 ps worse than the block alone. Flat timing of the first top run
    # missed hold by 9.7 ps on return registers that sign-off on the views passed by 1.2 ps, and every
    # endpoint within 15 ps of a hold miss from a bank was a return register. The flow's hold repair
    # therefore counts 12 ps more hold uncertainty at the registers that capture the banks' returns.
    set_clock_uncertainty -hold 20 [get_pins u_return*/CLK]
}

# Scan enable is held low, so the shift path and the clock gates' test enable take no part in this mode.
set_case_analysis 0 [get_ports scan_en]

# Port budgets
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Fetch ports, south edge
set fetch_inputs [get_ports {fetch_valid* fetch_addr* fetch_slot*}]
set_input_delay {*}$core_clock -max 380 $fetch_inputs
set_input_delay {*}$core_clock -min 0 $fetch_inputs
set_output_delay {*}$core_clock -max 380 [get_ports fetch_ready*]
set_output_delay {*}$core_clock -min 0 [get_ports fetch_ready*]

# Return channels, north edge
set_output_delay {*}$core_clock -max 470 [get_ports ret_*]
set_output_delay {*}$core_clock -min 0 [get_ports ret_*]

# L2 port, west edge
set l2_inputs [get_ports {l2_req_ready l2_fill_valid l2_fill_id* l2_fill_beat l2_fill_data*}]
set l2_outputs [get_ports {l2_req_valid l2_req_addr* l2_req_id* l2_fill_ready}]
set_input_delay {*}$core_clock -max 420 $l2_inputs
set_input_delay {*}$core_clock -min 0 $l2_inputs
set_output_delay {*}$core_clock -max 420 $l2_outputs
set_output_delay {*}$core_clock -min 0 $l2_outputs

# Ring, west edge
set_input_delay {*}$ring_clock -max 2500 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 2500 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

# Scan ports, west edge
# Chain 0 runs on ring_clk and chains 1 to 7 on clk. The pins sit beside the ring and the L2 port and take
# their budgets in this mode.
set ring_scan_inputs [get_ports {scan_in[0]}]
set ring_scan_outputs [get_ports {scan_out[0]}]
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$ring_clock -max 2500 $ring_scan_inputs
set_input_delay {*}$ring_clock -min 0 $ring_scan_inputs
set_output_delay {*}$ring_clock -max 2500 $ring_scan_outputs
set_output_delay {*}$ring_clock -min 0 $ring_scan_outputs
set_input_delay {*}$core_clock -max 420 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 420 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

# Resets
# rst_n and ring_rst_n are asserted asynchronously and reach only the two flops of their synchronizers,
# which release them on a clock edge. The assertion is bounded to one core cycle, and hold does not apply
# to an asynchronous input.
set core_reset_sync [get_cells {u_reset_ctrl*u_core_reset_sync*}]
set ring_reset_sync [get_cells {u_reset_ctrl*u_ring_reset_sync*}]

# Core reset into its synchronizer
set_max_delay 943.4 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync

# Ring reset into its synchronizer
set_max_delay 943.4 -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_sync
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_sync

# Crossings between ring_clk and clk
# Every crossing belongs to the configuration handshake of the top node. Each is bounded to one core cycle
# from launch to capture, which keeps its wires short in every placement. Hold does not apply between the
# two clocks, since they are asynchronous.
set request_first [get_cells {u_top_node*u_crossing*u_request_sync*stage[0]*}]
set acknowledge_first [get_cells {u_top_node*u_crossing*u_acknowledge_sync*stage[0]*}]
set core_reset_first [get_cells {u_top_node*u_crossing*u_core_rst_sync*stage[0]*}]
set send_register [get_cells {u_top_node*u_crossing*send_register*}]
set hold_register [get_cells {u_top_node*u_crossing*hold_register*}]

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
