# icache_top clock tree

# The trunks run on M5 (19 ohm/um), while the platform estimates clock wires at 51 ohm/um.
set_wire_rc -clock -layer M5

# The fill-buffer macros and the banks join the register tree after its build. On the tree builder's
# macro tree the banks' registers were clocked 200 ps ahead of the top's, and the top's own tree started
# 350 ps late. A bank's clock pin joins the tree at the buffer from which the bank's own insertion delay
# (its slow view's mean clock tree path) brings its registers to the mean arrival of the top's registers
# (flow/lib/clock.tcl, join_block_clocks), behind a buffer of its own (the pin is 20 fF). Hung on the
# root, the banks launched their return data 220 ps before the return registers' clock at the fast
# corner, where the top's long clock wires count for more than at the slow one.
#
# The clock gates stay on the clock, and the tree builder balances the gated branches against the free
# ones (-balance_levels). Gates taken off the clock and joined to the tree afterwards came 560 to 740 ps
# after the root, and their registers up to 830 ps, against 430 to 570 for the ungated ones; built by the
# tree builder, the gated registers came at 525 to 637 ps (the slow corner, placement parasitics). The
# tree builder puts a buffer every 50 um on its long branches: unbuffered, branches of 150 to 200 um
# took 100 to 150 ps of wire delay at every corner, and hold from the banks to the return registers
# failed by 219 ps at the fast corner; with the buffers, by 93 ps before any repair.
source $flow_lib/clock.tcl
set sram_clocks [detach_clock_pins fakeregfile_32x46 {wclk rclk}]
set bank_clocks [detach_clock_pins $hardened_blocks clk]

set clock_flavour [lindex $vt_flavours 0]
set clock_buffer BUFx12f[cell_suffix $clock_flavour]
# The wrapper's gate is the kit's x1 gate, too weak for the branch below it: each becomes the x4 gate in
# the tree's flavour, the same function.
set gate_master [[ord::get_db] findMaster ICGx4[cell_suffix $clock_flavour]]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}
clock_tree_synthesis -root_buf $clock_buffer \
    -buf_list [list BUFx4[cell_suffix $clock_flavour] BUFx8[cell_suffix $clock_flavour] $clock_buffer] \
    -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 25 \
    -balance_levels -distance_between_buffers 50 -repair_clock_nets

join_clock_pins $sram_clocks $sram_clock_levels_up $clock_buffer
join_block_clocks $bank_clocks [lindex $bank_clocks 1] [list [flow_bank_insertion SS] [flow_bank_insertion FF]] \
    $clock_buffer 0.4 150
estimate_parasitics -placement
