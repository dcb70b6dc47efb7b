# Fourth ECO pass of the top: the last violations, on the third pass's routed database
# It changes a few nets, each by one rule:
# - a chain of buffers in the channel that feeds a line of the spine's logic over a bank moves out, spread
#   along the line's way up the spine and along the strip (crossing_chains.tcl). The earlier stages' rule
#   (crossings.tcl) moves a lone buffer only, and runs before their repairs, which can add such chains;
# - a two-pin net on a path under eco_4_setup_floor with more extracted wire delay than eco_4_wire_limit
#   gets a repeater at the middle of its way;
# - a cell in the channel near the spine's edge whose net the last route named against a bank's abstract
#   moves to the spine's side of the edge, since it pulls that net's way onto the track nearest the edge,
#   whose vias stand in the keep-out; for this route the tracks of M5 and M7 inside the vias' keep-out
#   beside the banks are closed, and the nets with wires on them are routed again;
# - a hold cell on a path under eco_4_hold_setup_floor becomes a faster cell where hold stays above the
#   floor that flat timing needs.
# Nothing else is repaired or resized; the router may still reroute neighbours of the changed nets.

source [file join [file dirname [info script]] .. lib common.tcl]
source $root/flow/$block/route.tcl
source $flow_lib/hold.tcl
source $flow_lib/eco_procs.tcl
source $root/flow/$block/crossing_chains.tcl
set_thread_count $threads

read_eco_corners
read_db $build/5_5_eco_3.odb
set ::clock_tree_built 1
read_constraints
source $layer_rc_tcl
set_dont_use $dont_use
read_spef_corners $build/5_5_eco_3.spef
read_constraints
set_propagated_clock [all_clocks]

source $flow_lib/report.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# Slack at SS (ps) under which a path's two-pin nets are looked at, and the extracted wire delay (ps) from
# which such a net gets a repeater
set eco_4_setup_floor 5.0
set eco_4_wire_limit 30.0

set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]
set pins_before [net_pins]
set places_before [instance_places]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
global_route -start_incremental

# Two-pin nets with long wires on paths under the floor
# The path's pins are named first, since reading pin properties while the timer's path list is walked
# crashes the timer. The timer lists a path from its endpoint back.
set paths {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max $eco_4_setup_floor] {
    lappend paths [lreverse [lmap pin [[$path_end path] pins] {get_full_name $pin}]]
}
set long_nets [dict create]
foreach names $paths {
    set previous ""
    foreach name $names {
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
            set net [$iterm getNet]
            if {$wire > $eco_4_wire_limit && [$net getSigType] ne "CLOCK" && [llength [$net getITerms]] == 2
                    && ![llength [$net getBTerms]]} {
                dict set long_nets [$net getName] $wire
            }
        }
        set previous [expr {$direction eq "output" ? $pin : ""}]
    }
}
set repeaters 0
dict for {name wire} $long_nets {
    set net [$block_db findNet $name]
    set driver [$net getFirstOutput]
    set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq "NULL" || $load eq ""} {
        continue
    }
    lassign [$driver getAvgXY] found x0 y0
    lassign [$load getAvgXY] found x1 y1
    lassign [line_point [list $x0 $y0] [list $x1 $y1] 0.5] x y
    if {[over_bank $x $y]} {
        utl::warn FLW 129 [format "the middle of net %s stands over a bank at (%.1f, %.1f): left" $name \
            [expr {$x / $dbu}] [expr {$y / $dbu}]]
        continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {_ASAP7_75t_\w+$} $master suffix]} {
        set suffix _ASAP7_75t_R
    }
    incr repeaters
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx12f$suffix] 0] -net [get_nets [string map {\\ {}} $name]] \
        -load_pins [list [sta_pin $load]] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_4_setup_$repeaters -net_name eco_4_setup_net_$repeaters
    utl::info FLW 130 [format "net %s: %.1f ps of wire, repeater at (%.1f, %.1f)" $name $wire \
        [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
utl::info FLW 131 "[dict size $long_nets] two-pin nets with over $eco_4_wire_limit ps of wire on paths under $eco_4_setup_floor ps, $repeaters repeaters"

# Hold cells that a path near the setup limit carries with hold to spare
# Flat timing measures the port budgets from the mean clock arrival of both levels' registers, which on
# this top lies about 19 ps after the top's own at SS, so a path from an input port has that much less
# setup slack there than in the top's sign-off. A hold cell whose output has under eco_4_hold_setup_floor
# of setup at SS becomes the fastest of a BUFx2 and the smaller hold cells that keeps the hold slack through
# it at the block's margin plus the bank allowance of flat timing (12 ps, as in the first pass) or more.
set eco_4_hold_setup_floor 25.0
set hold_floor [expr {$hold_margin + 12.0}]
set swapped 0
foreach inst [$block_db getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^HB\w+(_ASAP7_75t_\w+)$} $master -> suffix]} {
        continue
    }
    set output [sta_pin [$inst findITerm Y]]
    set setup [get_property $output slack_max]
    if {$setup >= $eco_4_hold_setup_floor} {
        continue
    }
    # The fastest of these that keeps hold above the floor takes the cell's place.
    set taken ""
    foreach name {BUFx2 HB1xp67 HB2xp67 HB3xp67} {
        if {[string match $name* $master]} {
            break
        }
        $inst swapMaster [[ord::get_db] findMaster $name$suffix]
        set hold [get_property $output slack_min]
        if {$hold >= $hold_floor} {
            set taken $name
            break
        }
    }
    if {$taken eq ""} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        utl::warn FLW 144 [format "hold cell %s (%.1f ps of setup) keeps its size: a faster cell leaves under %.1f ps of hold" \
            [$inst getName] $setup $hold_floor]
        continue
    }
    incr swapped
    utl::info FLW 145 [format "hold cell %s %s with %.1f ps of setup becomes %s, %.1f ps of hold left" \
        [$inst getName] $master $setup $taken $hold]
}
utl::info FLW 146 "$swapped hold cells under $eco_4_hold_setup_floor ps of setup become faster cells"

# Chains of buffers in the channel that end in a line over a bank (crossing_chains.tcl)
move_bank_crossing_chains

# Cells that pull a route onto a bank's vertical edge
# A net of the last route's violations against a bank's abstract that runs from the spine to a cell in the
# channel a few um beside the spine's edge takes the track nearest the edge on its way up or down the
# spine, whose vias stand in the keep-out. Such a cell, in the channel within eco_4_edge_reach of the spine's edge, moves to the
# spine's side of the edge at its height, and the net's way runs where its other pins stand.
set eco_4_edge_reach 10.0
set plan [bank_floorplan]
set report [open $build/reports/eco_3_detail_route_drc.rpt]
set text [read $report]
set edge_nets [lsort -unique [concat \
    [lmap {all name} [regexp -all -inline {inst:u_bank\d+ net:(\S+)} $text] {set name}] \
    [lmap {all name} [regexp -all -inline {net:(\S+) inst:u_bank\d+} $text] {set name}]]]
close $report
set reach [expr {round($eco_4_edge_reach * $dbu)}]
set edge_cells 0
foreach name $edge_nets {
    set net [$block_db findNet [string map {\\ ""} $name]]
    if {$net eq "NULL"} {
        utl::error FLW 141 "net $name of the last route's violations is not in the database"
    }
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[[$cell getMaster] isBlock]} {
            continue
        }
        lassign [$cell getLocation] x y
        set width [[$cell getMaster] getWidth]
        if {$y <= [dict get $plan channel_bottom] || $y >= [dict get $plan channel_top]} {
            continue
        }
        set spine_left [dict get $plan spine_left]
        set spine_right [dict get $plan spine_right]
        if {$x + $width > $spine_left - $reach && $x < $spine_left} {
            set x [expr {$spine_left + $dbu}]
        } elseif {$x < $spine_right + $reach && $x + $width > $spine_right} {
            set x [expr {$spine_right - $dbu - $width}]
        } else {
            continue
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr edge_cells
        utl::info FLW 142 [format "%s of net %s moves to (%.1f, %.1f)" [$cell getName] $name [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu)}]]
    }
}
utl::info FLW 143 "[llength $edge_nets] nets of the last route's violations against a bank, $edge_cells cells moved off its edge"
legalize_changed $places_before

global_route -end_incremental -allow_congestion {*}[incremental_route_args] \
    -congestion_report_file $build/reports/eco_4_global_route_congestion.rpt

# The vias' keep-outs of the second pass (eco_2.tcl), and the tracks of M5 and M7 inside them closed. Each
# such track gets an obstruction of the layer's width on it, which keeps the next track free (a wider one
# counts as wide metal, whose spacing of 72 nm closes the next two tracks as well, and the router then
# reaches the banks' M6 pins from M7 over the bank, whose vias short to its obstruction). With M5 alone
# closed, a route beside a bank takes M7's first track and puts its via in the keep-out.
source $root/flow/$block/eco_2.tcl
set closed {}
foreach layer_name {M5 M7} {
    set layer [$tech findLayer $layer_name]
    set half_width [expr {[$layer getWidth] / 2}]
    set tracks [[$block_db findTrackGrid $layer] getGridX]
    foreach inst [$block_db getInsts] {
        if {[[$inst getMaster] getName] ne "icache_bank"} {
            continue
        }
        set box [$inst getBBox]
        foreach {x_low x_high} [list [expr {[$box xMin] - $via_keepout}] [$box xMin] [$box xMax] [expr {[$box xMax] + $via_keepout}]] {
            foreach x $tracks {
                if {$x - $half_width < $x_high && $x + $half_width > $x_low} {
                    lappend closed [list $layer_name [expr {$x - $half_width}] [$box yMin] [expr {$x + $half_width}] [$box yMax]]
                }
            }
        }
    }
}
foreach area $closed {
    odb::dbObstruction_create $block_db [$tech findLayer [lindex $area 0]] {*}[lrange $area 1 end]
}
# Nets with a wire on a closed track lose their wires.
proc wire_boxes {net layer_name} {
    set boxes {}
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}
set on_closed 0
foreach net [$block_db getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set hit 0
    foreach area $closed {
        lassign $area layer_name x0 y0 x1 y1
        foreach box [wire_boxes $net $layer_name] {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
                set hit 1
            }
        }
    }
    if {$hit} {
        unroute $net
        incr on_closed
    }
}
utl::info FLW 132 "[llength $closed] M5 and M7 tracks closed beside the banks' vertical edges, $on_closed nets with wires on them routed again"

set changed [unroute_changed $pins_before $build/reports/eco_3_detail_route_drc.rpt]
utl::info FLW 133 "$changed nets changed here or named in the last route's violations are routed again"

file delete $build/reports/eco_4_detail_route_drc.rpt
route_in_sessions eco_4 5_6_eco_4_routed
