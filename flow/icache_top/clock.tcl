# icache_top clock tree

# The trunks run on M5 (19 ohm/um), while the platform estimates clock wires at 51 ohm/um.
set_wire_rc -clock -layer M5

# The fill-buffer macros and the clock gates join the register tree after its build. The banks stay on the
# tree as sinks with the insertion delay of their timing view, so that the top's registers on bank ports
# are balanced against the bank's own registers.
source $flow_lib/clock.tcl
set sram_clocks [detach_clock_pins fakeregfile_32x46 {wclk rclk}]
lassign [detach_clock_gates ICG*] gate_clocks gated_nets

set clock_flavour [lindex $vt_flavours 0]
set clock_buffer BUFx12f[cell_suffix $clock_flavour]
clock_tree_synthesis -root_buf $clock_buffer \
    -buf_list [list BUFx4[cell_suffix $clock_flavour] BUFx8[cell_suffix $clock_flavour] $clock_buffer] \
    -sink_clustering_enable -repair_clock_nets

join_clock_pins $gate_clocks $gate_clock_levels_up
buffer_gated_clocks $gated_nets $clock_buffer
join_clock_pins $sram_clocks $sram_clock_levels_up $clock_buffer
estimate_parasitics -placement
