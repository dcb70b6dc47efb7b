# Clock pins of SRAM macros, taken off the clock for the tree build and joined to the register tree after it

# Name of a new clock buffer. A buffer goes into the module of the net that it drives, and a name with
# the module's path in it (u_return/...) came out of write_spef with the path twice, so that read_spef
# found no such net: the path's separators become underscores.
proc clock_buffer_name {name} {
    return [string map {/ _} $name]
}

# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers
# that feed them. Returns pin and net pairs for join_clock_pins.
proc detach_clock_pins {masters pin_names} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} {
            continue
        }
        foreach name $pin_names {
            set pin [$inst findITerm $name]
            set net [$pin getNet]
            if {$net eq "NULL"} {
                continue
            }
            lappend detached $pin $net
            $pin disconnect
        }
    }
    return $detached
}

# Each pin joins the tree levels_up buffer levels above the nearest leaf buffer of its own clock's register
# tree (clkbuf_leaf_N_NET or clkbuf_leaf_N_NET_regs), or the clock net itself where the tree has no leaf.
# The kit's SRAM models ask for about 50 ps of hold on every input, so a macro clocked a few levels ahead
# of the registers that feed it needs far fewer hold buffers, and its read paths gain the same time.
# With a buffer cell, each pin gets a buffer of its own beside it, so that a large pin (25 fF on an SRAM)
# does not load the tree net that it joins.
proc join_clock_pins {detached {levels_up 0} {buffer_cell ""}} {
    set block_db [ord::get_db_block]
    foreach {pin root_net} $detached {
        set pin_box [$pin getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set leaf_pattern "^clkbuf_leaf_\[0-9\]+_[regsub -all {[][\\.]} [$root_net getName] {\\\0}](_regs)?\$"
        set nearest $root_net
        set nearest_distance inf
        foreach inst [$block_db getInsts] {
            if {![regexp $leaf_pattern [$inst getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $nearest_distance} {
                set nearest [[$inst findITerm Y] getNet]
                set nearest_distance $distance
            }
        }
        for {set level 0} {$level < $levels_up && $nearest ne $root_net} {incr level} {
            set driver [$nearest getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set nearest [[[$driver getInst] findITerm A] getNet]
        }
        $pin connect $nearest
        if {$buffer_cell ne ""} {
            set dbu [$block_db getDbUnitsPerMicron]
            set inst_name [[$pin getInst] getName]
            insert_buffer -buffer_cell $buffer_cell -load_pins [list "$inst_name/[[$pin getMTerm] getName]"] \
                -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
                -buffer_name [clock_buffer_name ${inst_name}_clock_buffer]
        }
    }
}

# Clock gates, taken off the clock for the register tree's build. The tree builder would put them on the
# macro tree with the SRAMs and clock their registers about 200 ps after the ungated ones. Returns pin and
# net pairs for join_clock_pins, and the gated nets for buffer_gated_clocks.
proc detach_clock_gates {masters} {
    set detached {}
    set gated {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $masters [[$inst getMaster] getName]]} {
            continue
        }
        set pin [$inst findITerm CLK]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend detached $pin $net
        lappend gated [[$inst findITerm GCLK] getNet]
        $pin disconnect
    }
    return [list $detached $gated]
}

# Below each gate, a buffer in the middle of every cluster of at most max_sinks of its registers stands
# in for the tree below the gate. Clusters come from halving the sinks across the longer side of their
# bounding box until each is small enough, so that no buffer drives registers far apart.
proc cluster_sinks {sinks max_sinks} {
    if {[llength $sinks] <= $max_sinks} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [cluster_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_sinks] \
        [cluster_sinks [lrange $sorted $half end] $max_sinks]]
}

proc buffer_gated_clocks {gated_nets buffer_cell max_sinks} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set buffers 0
    foreach net $gated_nets {
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set box [[$iterm getInst] getBBox]
            lappend sinks [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
                [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
        if {[llength $sinks] == 0} {
            continue
        }
        set index 0
        foreach cluster [cluster_sinks $sinks $max_sinks] {
            set x 0.0
            set y 0.0
            foreach sink $cluster {
                set x [expr {$x + [lindex $sink 1]}]
                set y [expr {$y + [lindex $sink 2]}]
            }
            insert_buffer -buffer_cell $buffer_cell -load_pins [lmap sink $cluster {lindex $sink 0}] \
                -location [list [expr {$x / [llength $cluster] / $dbu}] [expr {$y / [llength $cluster] / $dbu}]] \
                -buffer_name [clock_buffer_name [$net getName]_buffer$index]
            incr index
            incr buffers
        }
    }
    utl::info FLW 60 "$buffers buffers below [llength $gated_nets] clock gates"
}
