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

# A top gate clocks up to 128 registers spread along a strip, too far apart for one buffer, so each gate
# drives one buffer for every run of up to 32 of its registers, taken in order along the strip.
join_clock_pins $gate_clocks $gate_clock_levels_up
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach net $gated_nets {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend sinks [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
                [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
    }
    set sinks [lsort -real -index 1 $sinks]
    set runs [expr {int(ceil([llength $sinks] / double($gate_run_length)))}]
    for {set run 0} {$run < $runs} {incr run} {
        set members [lrange $sinks [expr {$run * [llength $sinks] / $runs}] [expr {($run + 1) * [llength $sinks] / $runs - 1}]]
        set x 0.0
        set y 0.0
        foreach sink $members {
            set x [expr {$x + [lindex $sink 1]}]
            set y [expr {$y + [lindex $sink 2]}]
        }
        insert_buffer -buffer_cell $clock_buffer -load_pins [lmap sink $members {lindex $sink 0}] \
            -location [list [expr {$x / [llength $members] / $dbu}] [expr {$y / [llength $members] / $dbu}]] \
            -buffer_name [$net getName]_buffer$run
    }
}
join_clock_pins $sram_clocks $sram_clock_levels_up $clock_buffer
estimate_parasitics -placement
