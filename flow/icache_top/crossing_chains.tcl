# Chains of buffers in the channel that end in a line over a bank (fourth ECO pass, eco_4.tcl)
# The top has only M7 over a bank, and no repeater can stand there. The electrical repair of an ECO pass
# puts repeaters along a net's estimated way, and where that way runs west along the channel and then north
# or south over a bank, the repeaters stand in the channel and the last of them drives an unbroken M7 span
# over the bank, with several times the slew limit at its load. The rule of the earlier stages
# (crossings.tcl) moves one buffer whose other net lies at the spine and leaves such chains.
#
# Here each two-pin net of the spine's logic whose pins lie below and above one bank, within its width,
# is followed from its pin in the channel back through the buffers and inverters in the channel until a
# net whose other pins lie at the spine. Every cell of that chain moves onto the line's way along the
# spine's edge and the strip, the cells evenly spread along it between the pin at the spine and the far
# pin, in the chain's order. The caller legalizes and routes.

# Banks, spine and channel of the floorplan, in database units
proc bank_floorplan {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match icache_bank* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $banks] != 4} {
        utl::error FLW 134 "[llength $banks] banks found, 4 expected"
    }
    set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set plan [dict create banks $banks middle_x $middle_x spine_left 0 spine_right [$die xMax] \
        channel_bottom 0 channel_top [$die yMax]]
    foreach box $banks {
        lassign $box x0 y0 x1 y1
        if {$x1 < $middle_x} {
            dict set plan spine_left [expr {max([dict get $plan spine_left], $x1)}]
        } else {
            dict set plan spine_right [expr {min([dict get $plan spine_right], $x0)}]
        }
        if {$y1 < $middle_y} {
            dict set plan channel_bottom [expr {max([dict get $plan channel_bottom], $y1)}]
        } else {
            dict set plan channel_top [expr {min([dict get $plan channel_top], $y0)}]
        }
    }
    return $plan
}

proc over_bank {x y} {
    foreach box [dict get [bank_floorplan] banks] {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# The point at a fraction of the way from p0 to p1 along an L: first along x, or first along y where the
# first point stands over a bank
proc line_point {p0 p1 fraction} {
    lassign $p0 x0 y0
    lassign $p1 x1 y1
    set way [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]
    set point [way_point $way $fraction]
    if {[over_bank {*}$point]} {
        set way [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]
        set other [way_point $way $fraction]
        if {![over_bank {*}$other]} {
            return $other
        }
    }
    return $point
}

# The point at a fraction of the length of a way of corner points
proc way_point {way fraction} {
    set length 0.0
    foreach a [lrange $way 0 end-1] b [lrange $way 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    set left [expr {$fraction * $length}]
    foreach a [lrange $way 0 end-1] b [lrange $way 1 end] {
        lassign $a xa ya
        lassign $b xb yb
        set step [expr {abs($xb - $xa) + abs($yb - $ya)}]
        if {$left <= $step && $step > 0} {
            set f [expr {$left / $step}]
            return [list [expr {round($xa + $f * ($xb - $xa))}] [expr {round($ya + $f * ($yb - $ya))}]]
        }
        set left [expr {$left - $step}]
    }
    return [lindex $way end]
}

# A cell's two signal pins, or an empty list for a cell with more
proc signal_pins {cell} {
    set signals [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] || [$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $signals] != 2} {
        return {}
    }
    return $signals
}

# Returns the names of the moved cells.
proc move_bank_crossing_chains {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set plan [bank_floorplan]
    dict with plan {}
    set spine_patterns {u_miss_unit/* u_fill_bus/* u_fill_buffer/* u_top_node/* u_reset_ctrl/*}
    # How far a pin at the spine may stand from the spine's edge (um), and the cells' distance from it
    set reach [expr {20 * $dbu}]
    set margin [expr {round(0.5 * $dbu)}]
    set moved {}
    set left 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] != 2} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set spine_net 0
        foreach pattern $spine_patterns {
            if {[string match $pattern [[$driver getInst] getName]]} {
                set spine_net 1
            }
        }
        if {!$spine_net || [[[[lindex $iterms 0] getInst] getMaster] isBlock]
                || [[[[lindex $iterms 1] getInst] getMaster] isBlock]} {
            continue
        }
        lassign [[lindex $iterms 0] getAvgXY] found xa ya
        lassign [[lindex $iterms 1] getAvgXY] found xb yb
        foreach box $banks {
            lassign $box x0 y0 x1 y1
            if {!($xa > $x0 && $xa < $x1 && $xb > $x0 && $xb < $x1)
                || !(($ya < $y0 && $yb > $y1) || ($yb < $y0 && $ya > $y1))} {
                continue
            }
            if {$ya > $channel_bottom && $ya < $channel_top} {
                set iterm [lindex $iterms 0]
                set far [list $xb $yb]
            } elseif {$yb > $channel_bottom && $yb < $channel_top} {
                set iterm [lindex $iterms 1]
                set far [list $xa $ya]
            } else {
                incr left
                utl::warn FLW 135 "net [$net getName] crosses a bank with neither pin in the channel: left"
                break
            }
            set east [expr {$x1 < $middle_x}]
            # The chain, from the cell at the crossing net back to the net at the spine
            set chain {}
            set origin {}
            while {[llength $chain] < 8} {
                set cell [$iterm getInst]
                set signals [signal_pins $cell]
                if {![llength $signals] || ![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
                    break
                }
                lappend chain $cell
                set other [expr {[lindex $signals 0] eq $iterm ? [lindex $signals 1] : [lindex $signals 0]}]
                set others [lmap o [[$other getNet] getITerms] {expr {$o eq $other ? [continue] : $o}}]
                set at_spine [llength $others]
                foreach o $others {
                    lassign [$o getAvgXY] found x y
                    if {($east && $x < $spine_left - $reach) || (!$east && $x > $spine_right + $reach)} {
                        set at_spine 0
                    }
                }
                if {$at_spine} {
                    # The way starts at the pin nearest the spine's edge.
                    set best {}
                    foreach o $others {
                        lassign [$o getAvgXY] found x y
                        set distance [expr {$east ? abs($x - $spine_left) : abs($x - $spine_right)}]
                        if {![llength $best] || $distance < [lindex $best 0]} {
                            set best [list $distance $x $y]
                        }
                    }
                    set origin [lrange $best 1 2]
                    break
                }
                # Go on only through a two-pin net to a cell in the channel within the bank's width.
                if {[llength $others] != 1} {
                    break
                }
                set iterm [lindex $others 0]
                lassign [$iterm getAvgXY] found x y
                if {!($y > $channel_bottom && $y < $channel_top && $x > $x0 && $x < $x1)} {
                    break
                }
            }
            if {![llength $origin]} {
                incr left
                utl::warn FLW 136 "net [$net getName] crosses a bank from a chain of [llength $chain] cells in the channel that does not reach the spine: left"
                break
            }
            # The way: from the far pin along the strip to the spine's edge, along the edge to the height of
            # the pin at the spine, and to that pin. The first cell of the chain (at the crossing net)
            # stands nearest the far pin.
            set edge_x [expr {$east ? $spine_left + $margin : $spine_right - $margin}]
            set way [list $far [list $edge_x [lindex $far 1]] [list $edge_x [lindex $origin 1]] $origin]
            set count [llength $chain]
            set index 0
            foreach cell $chain {
                incr index
                lassign [way_point $way [expr {double($index) / ($count + 1)}]] x y
                set width [[$cell getMaster] getWidth]
                # On the spine's edge the cell stands beside it, not over the bank; elsewhere it is centred
                # on the way.
                if {$east} {
                    set x [expr {$x >= $edge_x ? $edge_x : $x - $width / 2}]
                } else {
                    set x [expr {$x <= $edge_x ? $edge_x - $width : $x - $width / 2}]
                }
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
                lappend moved [$cell getName]
            }
            utl::info FLW 137 [format "net %s over a bank: %d cells of its chain move along the spine's edge and the strip" \
                [$net getName] $count]
            break
        }
    }
    utl::info FLW 138 [format "%d cells of chains ending in a line over a bank moved, %d such lines left" \
        [llength $moved] $left]
    return $moved
}
