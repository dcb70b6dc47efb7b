# icache_top clock tree

# The trunks run on M5 (19 ohm/um), while the platform estimates clock wires at 51 ohm/um.
set_wire_rc -clock -layer M5

# The fill-buffer macros join the register tree after the build. The banks stay on the tree as sinks
# with the insertion delay of their timing view, so that the top's registers on bank ports are balanced
# against the bank's own registers.
source $flow_lib/clock.tcl
set sram_clocks [detach_clock_pins fakeregfile_32x46 {wclk rclk}]

set clock_flavour [lindex $vt_flavours 0]
clock_tree_synthesis -root_buf BUFx12f[cell_suffix $clock_flavour] \
    -buf_list [list BUFx4[cell_suffix $clock_flavour] BUFx8[cell_suffix $clock_flavour] \
        BUFx12f[cell_suffix $clock_flavour]] \
    -sink_clustering_enable -balance_levels -repair_clock_nets

join_clock_pins $sram_clocks $sram_clock_levels_up
estimate_parasitics -placement
