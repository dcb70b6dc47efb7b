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

# Register clock pins and tree buffers below a clock net, found by walking the tree through its buffers,
# inverters and clock gates. Returns a list of two lists: the registers' clock pins as
# instance/pin names, and the tree's buffer instances.
proc clock_tree_members {net} {
    set pins {}
    set buffers {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} {
                set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                if {[string match BUF* $master]} {
                    lappend buffers $inst
                }
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } elseif {[string match DFF* $master] || [string match SDF* $master]} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return [list $pins $buffers]
}

# The tree builder balances the gated branches against the free registers by delay buffers ahead of the
# register tree's root (clkbuf_regs_0_NET), but leaves the gated registers later on average: by 19 ps at
# the slow corner and 11 at the fast one on the bank. Buffers are added ahead of that root while the
# gated registers' mean arrival lies more than half a root buffer's delay after the free registers'.
proc balance_register_tree {clock_net buffer_cell} {
    set block_db [ord::get_db_block]
    set dbu [$block_db getDbUnitsPerMicron]
    set root [$block_db findInst clkbuf_regs_0_[$clock_net getName]]
    if {$root eq "NULL"} {
        utl::error FLW 65 "no register tree root clkbuf_regs_0_[$clock_net getName]"
    }
    for {set count 0} {$count < 4} {incr count} {
        estimate_parasitics -placement
        set_propagated_clock [all_clocks]
        set free [dict create]
        foreach name [lindex [clock_tree_members [[$root findITerm Y] getNet]] 0] {
            dict set free $name 1
        }
        set sums {0.0 0.0 0.0 0.0}
        set counts {0 0}
        foreach name [lindex [clock_tree_members $clock_net] 0] {
            set pin [get_pins $name]
            set side [expr {[dict exists $free $name] ? 0 : 1}]
            lset sums $side [expr {[lindex $sums $side] + [get_property $pin arrival_max_rise]}]
            lset sums [expr {$side + 2}] [expr {[lindex $sums [expr {$side + 2}]] + [get_property $pin arrival_min_rise]}]
            lset counts $side [expr {[lindex $counts $side] + 1}]
        }
        if {[lindex $counts 1] == 0} {
            return
        }
        set late_slow [expr {[lindex $sums 1] / [lindex $counts 1] - [lindex $sums 0] / [lindex $counts 0]}]
        set late_fast [expr {[lindex $sums 3] / [lindex $counts 1] - [lindex $sums 2] / [lindex $counts 0]}]
        set root_name [$root getName]
        set root_delay [expr {[get_property [get_pins $root_name/Y] arrival_max_rise]
            - [get_property [get_pins $root_name/A] arrival_max_rise]}]
        utl::info FLW 66 [format "gated registers %.1f / %.1f ps after the free ones (slow / fast), root buffer %.1f ps" \
            $late_slow $late_fast $root_delay]
        if {$late_slow < 0.5 * $root_delay} {
            return
        }
        lassign [$root getLocation] x y
        insert_buffer -buffer_cell $buffer_cell -load_pins [list $root_name/A] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name ${root_name}_balance_$count
    }
}

# Buffers of a delay line that bring late_slow late_fast closest, at a buffer's delay of step_slow step_fast
proc delay_count {late_slow late_fast step_slow step_fast} {
    set best 0
    set best_cost inf
    for {set count 0} {$count <= 40} {incr count} {
        set cost [expr {abs($late_slow - $count * $step_slow) + abs($late_fast - $count * $step_fast)}]
        if {$cost < $best_cost} {
            set best $count
            set best_cost $cost
        }
    }
    return $best
}
