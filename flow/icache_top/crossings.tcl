# Lines of the spine's logic over a bank
# The top has only M7 over a bank, and no repeater can stand there. A two-pin net of the spine's logic whose
# pins lie below and above one bank, within its width, therefore crosses the bank in one unbroken M7 span.
# Such nets come from buffers that the repairs put in the channel between the bank rows on the way from a
# strip's west end to the spine, and a repeater that a later repair puts at the channel end leaves the
# whole span to one driver, several times the slew limit of 320 ps at SS on a span of about 130 um.
# Where the pin in the channel belongs to a buffer or an inverter whose other net lies at the spine, that
# cell moves to the spine's edge at the height of the net's other pin. The line then runs along the strip
# and the spine, where the repairs can put repeaters on it. The caller legalizes.
#
# Returns the names of the nets whose pins moved.
proc move_bank_crossings {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match icache_bank* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $banks] != 4} {
        utl::error FLW 122 "[llength $banks] banks found, 4 expected"
    }
    # The spine lies between the columns, the channel between the rows.
    set middle_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
    set middle_y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
    set spine_left 0
    set spine_right [[$block getDieArea] xMax]
    set channel_bottom 0
    set channel_top [[$block getDieArea] yMax]
    foreach box $banks {
        lassign $box x0 y0 x1 y1
        if {$x1 < $middle_x} {
            set spine_left [expr {max($spine_left, $x1)}]
        } else {
            set spine_right [expr {min($spine_right, $x0)}]
        }
        if {$y1 < $middle_y} {
            set channel_bottom [expr {max($channel_bottom, $y1)}]
        } else {
            set channel_top [expr {min($channel_top, $y0)}]
        }
    }
    set spine_patterns {u_miss_unit/* u_fill_bus/* u_fill_buffer/* u_top_node/* u_reset_ctrl/*}
    # How far the cell's other net may reach from the spine's edge (um)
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
        if {!$spine_net} {
            continue
        }
        set points {}
        foreach iterm $iterms {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set points {}
                break
            }
            lassign [$iterm getAvgXY] found x y
            lappend points [list $iterm $x $y]
        }
        if {[llength $points] != 2} {
            continue
        }
        foreach box $banks {
            lassign $box x0 y0 x1 y1
            lassign [lindex $points 0] iterm_a xa ya
            lassign [lindex $points 1] iterm_b xb yb
            if {!($xa > $x0 && $xa < $x1 && $xb > $x0 && $xb < $x1)
                || !(($ya < $y0 && $yb > $y1) || ($yb < $y0 && $ya > $y1))} {
                continue
            }
            # The pin in the channel, and the other one
            if {$ya > $channel_bottom && $ya < $channel_top} {
                set channel_iterm $iterm_a
                set far_y $yb
            } elseif {$yb > $channel_bottom && $yb < $channel_top} {
                set channel_iterm $iterm_b
                set far_y $ya
            } else {
                incr left
                utl::warn FLW 123 "net [$net getName] crosses a bank with neither pin in the channel: left"
                break
            }
            set cell [$channel_iterm getInst]
            set signals [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] || [$iterm isOutputSignal] ? $iterm : [continue]}}]
            set master [[$cell getMaster] getName]
            if {[llength $signals] != 2 || ![regexp {^(BUF|INV|HB)} $master]} {
                incr left
                utl::warn FLW 124 "net [$net getName] crosses a bank at $master [$cell getName]: left"
                break
            }
            # The cell's other net must lie at the spine.
            set other [expr {[lindex $signals 0] eq $channel_iterm ? [lindex $signals 1] : [lindex $signals 0]}]
            set at_spine 1
            set east [expr {$x1 < $middle_x}]
            foreach iterm [[$other getNet] getITerms] {
                if {$iterm eq $other} {
                    continue
                }
                lassign [$iterm getAvgXY] found x y
                if {($east && $x < $spine_left - $reach) || (!$east && $x > $spine_right + $reach)} {
                    set at_spine 0
                }
            }
            if {!$at_spine} {
                incr left
                utl::warn FLW 125 "net [$net getName] crosses a bank at [$cell getName], whose other net leaves the spine: left"
                break
            }
            set width [[$cell getMaster] getWidth]
            set x [expr {$east ? $spine_left + $margin : $spine_right - $margin - $width}]
            $cell setLocation $x [expr {round($far_y)}]
            $cell setPlacementStatus PLACED
            lappend moved [$net getName] [[$other getNet] getName]
            break
        }
    }
    utl::info FLW 126 [format "%d cells of lines over a bank move to the spine's edge, %d such lines left" \
        [expr {[llength $moved] / 2}] $left]
    return $moved
}
