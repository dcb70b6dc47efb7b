# Procedures of the ECO passes (eco.tcl, eco_2.tcl, eco_3.tcl) and their route sessions (eco_2_route.tcl)

# Sign-off limits slew at TT as well as at SS and FF, so every ECO session loads all three corners.
proc read_eco_corners {} {
    suppress_message STA 1212
    define_corners slow typical fast
    read_lefs
    read_libs SS slow
    read_libs TT typical
    read_libs FF fast
}

# Without -corner, read_spef annotates the first corner of the session alone, and the others keep what they
# had: placement estimates, or no wires at all. On the top's first ECO database the fast corner then read
# 307 ps of slew at u_miss_unit/_10643_/A2 where a session of that corner alone, as in sign-off, read 349 ps.
proc read_spef_corners {file} {
    foreach corner {slow typical fast} {
        read_spef -corner $corner $file
    }
}

# The timer's pin of a database pin. The database escapes the brackets of bus names (slice_word\[14\]),
# while the timer's names carry them bare.
proc sta_pin {iterm} {
    return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

# Cell pins over a fraction of the slew limit, or over their capacitance limit, at any corner, as pin and
# net names. The slew limit is the kit's 320 ps on every pin (and the top's SDC), so for the check the design's
# limit is lowered to the fraction and set back to 320 ps after it.
proc limit_violators {fraction} {
    set found [dict create]
    set_max_transition [expr {$fraction * 320}] [current_design]
    foreach check {max_slew max_capacitance} {
        utl::redirectStringBegin
        report_check_types -$check -violators -digits 4
        set text [utl::redirectStringEnd]
        foreach line [split $text "\n"] {
            if {[llength $line] < 4 || ![string is double -strict [lindex $line 1]]
                    || ![string is double -strict [lindex $line 2]]} {
                continue
            }
            set name [lindex $line 0]
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                dict set found $name [[$iterm getNet] getName]
            }
        }
    }
    set_max_transition 320 [current_design]
    return $found
}

# repair_design finds slew and capacitance misses on the parasitics that it is given, the extracted wires
# included, but it places its repeaters by Steiner estimates, and a net that it touches is estimated again
# from placement. On the third pass of the release 1.0 budgets trial it judged a 392 ps net repaired and
# inserted nothing there. So the misses are listed on the extracted wires before the repair (extracted,
# from limit_violators), and after it every listed net whose pins the repair left as they were, and every
# net still over the fraction, is split: a repeater near the midpoint between the driver and the loads
# that see the miss (all its loads, where the miss is at the driver) takes those loads. The point is
# moved along the line toward either end until it lies outside every hardened block and macro, since the
# legalizer would otherwise take the repeater up to half a block away.
proc split_limit_violators {prefix margin_percent extracted pins_before} {
    global dont_use
    set fraction [expr {1.0 - $margin_percent / 100.0}]
    set violators [limit_violators $fraction]
    set block [ord::get_db_block]
    set kept 0
    dict for {name net_name} $extracted {
        if {[dict exists $violators $name]} {
            continue
        }
        set net [$block findNet $net_name]
        if {$net ne "NULL" && [dict exists $pins_before $net_name] && [dict get $pins_before $net_name] eq [net_signature $net]} {
            dict set violators $name $net_name
            incr kept
        }
    }
    set by_net [dict create]
    dict for {name net_name} $violators {
        dict lappend by_net $net_name $name
    }
    set dbu [$block getDbUnitsPerMicron]
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend blocks [$inst getBBox]
        }
    }
    set count 0
    dict for {net_name names} $by_net {
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isSpecial]} {
            utl::warn FLW 94 "net $net_name over its limit is not split"
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            utl::warn FLW 95 "net $net_name over its limit has no driver in the block and is not split"
            continue
        }
        set loads {}
        foreach name $names {
            set iterm [sta::sta_to_db_pin [get_pins $name]]
            if {$iterm ne "NULL" && [$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {![llength $loads]} {
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        }
        if {![llength $loads]} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set load_x 0
        set load_y 0
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            incr load_x $x
            incr load_y $y
        }
        set load_x [expr {$load_x / double([llength $loads])}]
        set load_y [expr {$load_y / double([llength $loads])}]

        # The driver keeps the span up to the repeater. A plain buffer becomes a BUFx12f and the repeater
        # stands at the midpoint; any other driver (a hold cell or a gate) keeps its size and the repeater
        # stands a third of the way from it. With the repeater at the midpoint of a weak driver's net, the
        # first round's top read 328.9 ps at the repeater's own input.
        set driver_inst [$driver getInst]
        set driver_master [[$driver_inst getMaster] getName]
        if {![regexp {_ASAP7_75t_\w+$} $driver_master suffix]} {
            set suffix _ASAP7_75t_R
        }
        set start 0.33
        if {[regexp {^BUFx(\d+)f?_} $driver_master -> size]} {
            set start 0.5
            if {$size < 12} {
                $driver_inst swapMaster [[ord::get_db] findMaster BUFx12f$suffix]
            }
        }
        foreach step {0.0 -0.1 0.1 -0.2 0.2 -0.3 0.3 0.4} {
            set fraction_along [expr {min(0.95, max(0.05, $start + $step))}]
            set x [expr {$driver_x + $fraction_along * ($load_x - $driver_x)}]
            set y [expr {$driver_y + $fraction_along * ($load_y - $driver_y)}]
            set inside 0
            foreach box $blocks {
                if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                    set inside 1
                }
            }
            if {!$inside} {
                break
            }
        }
        set x [expr {$x / $dbu}]
        set y [expr {$y / $dbu}]
        set pins [lmap iterm $loads {sta_pin $iterm}]
        incr count
        insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx12f$suffix] 0] -net [get_nets [string map {\\ {}} $net_name]] -load_pins $pins \
            -location [list $x $y] -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
        utl::info FLW 96 [format "net %s: repeater %s at (%.1f, %.1f) for %d loads" $net_name ${prefix}_$count $x $y [llength $loads]]
    }
    utl::info FLW 97 "$count nets over [format %.0f [expr {100 * $fraction}]]% of a limit are split, $kept of them left as they were by the repair"
    return $count
}

# Long nets on paths that miss setup at the slow corner
# The passes' setup repair only sizes cells, and a wide net that a repair buffered on placement estimates
# can come out of the route with far more wire than estimated: on the first round's top a 41-load select
# in the miss unit carried 84 ps of wire delay at SS after the second pass, and no pass split it. Each net
# on the worst path of a failing endpoint whose extracted wire delay from its driver to the path's load
# exceeds wire_limit (ps), with at least min_loads loads, keeps the loads of the failing paths on its
# driver, and its other loads go behind repeaters at the centres of clusters of at most 16 loads within
# 20 um. The driver then sees short wires to the critical loads and one pin for each cluster.
proc split_slow_nets {prefix wire_limit min_loads} {
    global dont_use
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # The paths' pin names are collected first: reading pin properties while the path list is
    # walked crashes the timer. The timer lists a path from its endpoint back, and a path begins with its
    # clock's network, whose nets are left out.
    set paths {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 10000 \
            -endpoint_path_count 1 -slack_max 0.0] {
        lappend paths [lreverse [lmap pin [[$path_end path] pins] {get_full_name $pin}]]
    }
    set critical [dict create]
    set slow_nets [dict create]
    foreach names $paths {
        set previous ""
        foreach name $names {
            # The path starts at the clock port, which is no pin.
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set previous ""
                continue
            }
            set direction [get_property $pin direction]
            if {$previous ne "" && $direction eq "input"} {
                set wire 0.0
                foreach edge {rise fall} {
                    set from [get_property $previous arrival_max_$edge]
                    set to [get_property $pin arrival_max_$edge]
                    if {[string is double -strict $from] && [string is double -strict $to]} {
                        set wire [expr {max($wire, $to - $from)}]
                    }
                }
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
                    set net_name [[$iterm getNet] getName]
                    dict set critical $net_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
                    if {$wire > $wire_limit && (![dict exists $slow_nets $net_name] || [dict get $slow_nets $net_name] < $wire)} {
                        dict set slow_nets $net_name $wire
                    }
                }
            }
            set previous [expr {$direction eq "output" ? $pin : ""}]
        }
    }

    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend blocks [$inst getBBox]
        }
    }
    set count 0
    dict for {net_name wire} $slow_nets {
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isSpecial]} {
            continue
        }
        set driver [$net getFirstOutput]
        set others {}
        set total 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr total
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {![dict exists $critical $net_name $name]} {
                lassign [$iterm getAvgXY] found x y
                lappend others [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm]
            }
        }
        if {$driver eq "NULL" || $total < $min_loads || ![llength $others]} {
            utl::warn FLW 102 [format "net %s on a failing path has %.1f ps of wire and %d loads, none off the failing paths: not split" \
                $net_name $wire $total]
            continue
        }
        set driver_master [[[$driver getInst] getMaster] getName]
        if {![regexp {_ASAP7_75t_\w+$} $driver_master suffix]} {
            set suffix _ASAP7_75t_R
        }
        set groups [load_clusters $others 16 20.0]
        foreach group $groups {
            set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
            foreach box $blocks {
                if {$x * $dbu > [$box xMin] && $x * $dbu < [$box xMax] && $y * $dbu > [$box yMin] && $y * $dbu < [$box yMax]} {
                    utl::warn FLW 103 [format "a repeater of net %s would stand over a block at (%.1f, %.1f)" $net_name $x $y]
                }
            }
            set pins [lmap item $group {sta_pin [lindex $item 2]}]
            incr count
            insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx6f$suffix] 0] -net [get_nets [string map {\\ {}} $net_name]] \
                -load_pins $pins -location [list $x $y] -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
        }
        utl::info FLW 104 [format "net %s: %.1f ps of wire, %d of %d loads behind %d repeaters" \
            $net_name $wire [llength $others] $total [llength $groups]]
    }
    utl::info FLW 105 "[dict size $slow_nets] nets on failing paths over $wire_limit ps of wire, $count repeaters inserted"
    return $count
}

# Clusters of x y item lists, split at the median of the longer side until each holds at most size
# items within span microns
proc load_clusters {items size span} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $size && max($width, $height) <= $span} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [load_clusters [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [load_clusters [lrange $sorted $half end] $size $span]]
}

# Each net's pins, with their cells' masters and places, so that the nets that a repair touched can be
# found afterwards
proc net_signature {net} {
    set items {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend items "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    return [lsort $items]
}

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set pins [$net getName] [net_signature $net]
    }
    return $pins
}

proc instance_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
    }
    return $places
}

# New and resized cells are legalized while every other cell is held where it stands.
proc legalize_changed {places_before} {
    global max_displacement
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name]
                && [dict get $places_before $name] eq "[[$inst getMaster] getName] [$inst getLocation]"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    if {[info exists max_displacement]} {
        detailed_placement -max_displacement $max_displacement
    } else {
        detailed_placement
    }
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

proc unroute {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Nets whose pins changed, moved or are new lose their wires, and so do the nets that the last route's
# violation report names. Returns the number of nets.
proc unroute_changed {pins_before drc_report} {
    set block [ord::get_db_block]
    set pins_after [net_pins]
    set changed 0
    dict for {name pins} $pins_after {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
            continue
        }
        incr changed
        unroute [$block findNet $name]
    }
    if {[file exists $drc_report]} {
        set report [open $drc_report]
        set names [lsort -unique [lmap {all name} [regexp -all -inline {net:(\S+)} [read $report]] {set name}]]
        close $report
        foreach name $names {
            # Bus names stand escaped in the report (ring_data\[16\]), and in the database either way.
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ ""} $name]]
            }
            if {$net eq "NULL"} {
                utl::warn FLW 84 "net $name of the last route's violations is not in the database"
            } elseif {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                incr changed
                unroute $net
            }
        }
    }
    return $changed
}

# Nets with a wire end cut on a pin's metal away from the pin's access points (scripts/route_hazards.py)
# stop a later detailed route with DRT-1231. They lose their wires before each ECO route.
proc unroute_hazards {stage database} {
    global build root
    set list_file $build/reports/${stage}_hazard_nets.txt
    file delete $list_file
    catch {exec openroad -python -no_init -no_splash -exit $root/scripts/route_hazards.py $database $list_file \
        >@ stdout 2>@ stderr}
    if {![file exists $list_file]} {
        utl::error FLW 98 "the route hazard scan of $database wrote no net list"
    }
    set file [open $list_file]
    set names [split [string trim [read $file]] "\n"]
    close $file
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 99 "net $name of the route hazards is not in the database"
        }
        unroute $net
    }
    utl::info FLW 100 "[llength $names] nets with a route hazard lose their wires"
    return [llength $names]
}

# Detailed route of the unrouted nets in sessions of their own (eco_2_route.tcl), from the database
# written here. A pin left without an access point (DRT-1231) stops the router on a net that the repair
# did not touch, so that net's wires are taken up as well and the route starts again in a new session.
# The session writes the stage's database (name.odb), its SPEF and its report.
proc route_in_sessions {stage name} {
    global build flow_lib
    set block [ord::get_db_block]
    write_db $build/${name}_unrouted.odb
    unroute_hazards $stage $build/${name}_unrouted.odb

    # The route's own log shows its rounds as they finish, and the pins of a DRT-1231 are read back from it.
    set route_log $build/logs/${name}_route.log
    for {set attempt 1} {1} {incr attempt} {
        write_db $build/${name}_unrouted.odb
        if {![catch {exec env ECO_STAGE=$stage ECO_DATABASE=$name openroad -no_init -no_splash -exit \
                $flow_lib/eco_2_route.tcl |& tee $route_log >@ stdout}]} {
            break
        }
        set file [open $route_log]
        set log [read $file]
        close $file
        set pins [lsort -unique [lmap {all pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {set pin}]]
        if {$attempt == 8 || ![llength $pins]} {
            utl::error FLW 85 "the detailed route of $stage failed (try $attempt), see $route_log"
        }
        foreach pin $pins {
            set inst [$block findInst [file dirname $pin]]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin]]}]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                utl::error FLW 86 "pin $pin of DRT-1231 is not in the database"
            }
            utl::warn FLW 87 "pin $pin has no access point: net [[$iterm getNet] getName] is routed again"
            unroute [$iterm getNet]
        }
    }
    file delete $build/${name}_unrouted.odb
}

# Hold misses from input ports that the hold repair leaves (RSZ-0064)
# A delay cell goes between the port and its input buffer rather than in front of the endpoint. The input
# buffer's net, which crosses the die to the register, then keeps its pins and its route. A buffer at the
# endpoint made that net change, and its new route gave 398 ps of slew at the top. Ports whose worst
# setup slack at the slow corner is below setup_floor (ps) are left and reported.
proc delay_port_hold {prefix cell_name setup_floor {slack_limit 0.0}} {
    set block [ord::get_db_block]
    set starts {}
    foreach corner {slow typical fast} {
        foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $slack_limit] {
            lappend starts [get_full_name [lindex [[$path_end path] pins] end]]
        }
    }
    # A register's path starts at its clock's port.
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set count 0
    foreach name [lsort -unique $starts] {
        if {$name in $clock_ports} {
            utl::warn FLW 115 "hold miss on a path launched by clock port $name: left"
            continue
        }
        set port [get_ports -quiet $name]
        set bterm [$block findBTerm $name]
        if {$port eq "" || $bterm eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
            utl::warn FLW 110 "hold miss from $name, not an input port: left"
            continue
        }
        set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            utl::warn FLW 111 "hold miss from port $name, which drives no single input buffer: left"
            continue
        }
        set setup [get_property $port slack_max]
        if {$setup < $setup_floor} {
            utl::warn FLW 112 [format "hold miss from port %s with %.1f ps of setup slack: left" $name $setup]
            continue
        }
        set buffer [[lindex $loads 0] getInst]
        if {![regexp {_ASAP7_75t_\w+$} [[$buffer getMaster] getName] suffix]} {
            set suffix _ASAP7_75t_R
        }
        lassign [[lindex $loads 0] getAvgXY] found x y
        set dbu [$block getDbUnitsPerMicron]
        incr count
        insert_buffer -buffer_cell [lindex [get_lib_cells */$cell_name$suffix] 0] \
            -net [get_nets [string map {\\ {}} [[$bterm getNet] getName]]] -load_pins [sta_pin [lindex $loads 0]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
        utl::info FLW 113 [format "port %s: %s before its input buffer %s, %.1f ps of setup slack" \
            $name $cell_name$suffix [$buffer getName] $setup]
    }
    utl::info FLW 114 "$count delay cells put behind input ports for hold"
    return $count
}

# The tree builder leaves a register now and then on a branch net of its H-tree (clknet_L_N__leaf_ROOT,
# driven by clkbuf_L_N__f_ROOT), where the net's other loads are leaf buffers. Far from the branch's driver
# such a register sits at the end of a long, loaded wire: on the bank of the allocation mend, in_slot[14]
# hung 67 um from its BUFx12f with 15.5 fF of wire and read 64.0 ps of clock slew at TT, against 60 ps in
# sign-off. Each register clock pin on a branch net more than min_distance um from the branch's driver
# moves to the net of the nearest leaf buffer of the same tree, where it sits behind one more buffer like
# the registers around it. Returns the names of the nets whose pins changed.
proc rehang_branch_sinks {min_distance} {
    set block_db [ord::get_db_block]
    set dbu [$block_db getDbUnitsPerMicron]
    set leaves [dict create]
    foreach inst [$block_db getInsts] {
        if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> root]} {
            dict lappend leaves $root $inst
        }
    }
    set changed [dict create]
    set moved 0
    foreach inst [$block_db getInsts] {
        if {![regexp {^clkbuf_[0-9]+_[0-9]+__f_(.+)$} [$inst getName] -> root]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || ![dict exists $leaves $root]} {
            continue
        }
        lassign [$inst getLocation] driver_x driver_y
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set sink [$iterm getInst]
            set master [[$sink getMaster] getName]
            if {![string match DFF* $master] && ![string match SDF* $master]} {
                continue
            }
            lassign [$sink getLocation] x y
            set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
            if {$distance <= $min_distance} {
                continue
            }
            set nearest ""
            set nearest_distance inf
            foreach leaf [dict get $leaves $root] {
                lassign [$leaf getLocation] leaf_x leaf_y
                set leaf_distance [expr {double(abs($x - $leaf_x) + abs($y - $leaf_y)) / $dbu}]
                if {$leaf_distance < $nearest_distance} {
                    set nearest $leaf
                    set nearest_distance $leaf_distance
                }
            }
            set leaf_net [[$nearest findITerm Y] getNet]
            $iterm disconnect
            $iterm connect $leaf_net
            dict set changed [$net getName] 1
            dict set changed [$leaf_net getName] 1
            incr moved
            utl::info FLW 116 [format "%s/%s: %.1f um from %s, moved to %s at %.1f um" [$sink getName] \
                [[$iterm getMTerm] getName] $distance [$inst getName] [$nearest getName] $nearest_distance]
        }
    }
    utl::info FLW 117 "$moved register clock pins moved from branch nets to leaf nets"
    return [dict keys $changed]
}
