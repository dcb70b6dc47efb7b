# icache_top clock tree

# The trunks run on M5 (19 ohm/um), while the platform estimates clock wires at 51 ohm/um.
set_wire_rc -clock -layer M5

# The fill-buffer macros, the clock gates and the banks join the register tree after its build. On the
# tree builder's macro tree the banks' registers were clocked 200 ps ahead of the top's, and the top's own
# tree started 350 ps late. A bank's clock pin joins the tree near its root, so that the bank's own
# insertion delay (about 300 ps) brings its registers to where the top's leaves end: each bank pin hangs
# on the net of the tree's root buffer, behind a buffer of its own (the pin is 20 fF).
source $flow_lib/clock.tcl
set sram_clocks [detach_clock_pins fakeregfile_32x46 {wclk rclk}]
set bank_clocks [detach_clock_pins $hardened_blocks clk]
lassign [detach_clock_gates ICG*] gate_clocks gated_nets

set clock_flavour [lindex $vt_flavours 0]
set clock_buffer BUFx12f[cell_suffix $clock_flavour]
set gate_master [[ord::get_db] findMaster ICGx4[cell_suffix $clock_flavour]]
foreach {pin net} $gate_clocks {
    [$pin getInst] swapMaster $gate_master
}
clock_tree_synthesis -root_buf $clock_buffer \
    -buf_list [list BUFx4[cell_suffix $clock_flavour] BUFx8[cell_suffix $clock_flavour] $clock_buffer] \
    -sink_clustering_enable -repair_clock_nets

# Each gate (the kit's x4 gate in place of the wrapper's x1) joins the tree above the nearest leaf, and
# drives one buffer for every cluster of its registers (flow/lib/clock.tcl).
join_clock_pins $gate_clocks $gate_clock_levels_up
buffer_gated_clocks $gated_nets $clock_buffer $gate_cluster_size
join_clock_pins $sram_clocks $sram_clock_levels_up $clock_buffer
foreach {pin root_net} $bank_clocks {
    foreach iterm [$root_net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set trunk [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    $pin connect $trunk
    set box [$pin getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $clock_buffer -load_pins [list "[[$pin getInst] getName]/clk"] \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        -buffer_name [clock_buffer_name [[$pin getInst] getName]_clock_buffer]
}
estimate_parasitics -placement
