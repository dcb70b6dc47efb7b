# icache_top floorplan: die from the bank, banks and fill buffers, pins, taps and power grid

# Synthesis keeps the logic behind an unread output of a module that stays a hierarchy of its own
# (u_top_node.u_crossing.cfg_load). It is removed before the scan swap, since a chain would give it a load.
eliminate_dead_logic

set block_db [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block_db getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc round_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Banks and fill-buffer macros
set banks {}
set fill_rams {}
foreach inst [$block_db getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $hardened_blocks} {
        lappend banks [$inst getName]
    } elseif {$master eq "fakeregfile_32x46"} {
        lappend fill_rams [$inst getName]
    }
}
set banks [lsort -dictionary $banks]
set fill_rams [lsort -dictionary $fill_rams]
if {$banks ne {u_bank0 u_bank1 u_bank2 u_bank3} || [llength $fill_rams] != 12} {
    utl::error FLW 20 "expected banks u_bank0 to u_bank3 and twelve fakeregfile_32x46, found $banks and $fill_rams"
}
set bank_master [[$block_db findInst u_bank0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set ram_master [[$block_db findInst [lindex $fill_rams 0]] getMaster]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

# Edge of a bank pin in the bank's own frame
proc pin_edge {mterm} {
    global bank_master
    set box [$mterm getBBox]
    set distances [list \
        south [$box yMin] \
        north [expr {[$bank_master getHeight] - [$box yMax]}] \
        west [$box xMin] \
        east [expr {[$bank_master getWidth] - [$box xMax]}]]
    set nearest {}
    foreach {edge distance} $distances {
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $edge
            set nearest_distance $distance
        }
    }
    return $nearest
}

# Horizontal tracks a micron on M4 and M6, the layers that cross the strips and channels
set strip_tracks 0.0
foreach name {M4 M6} {
    set strip_tracks [expr {$strip_tracks + 1.0 / [microns [[$tech findLayer $name] getPitch]]}]
}

# South strip
# Every fetch bus reaches the south pins of both south banks, so each of its wires crosses an edge of
# the spine inside the strip.
set fetch_nets [dict create]
foreach name {u_bank0 u_bank1} {
    foreach iterm [[$block_db findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [pin_edge [$iterm getMTerm]] eq "south"} {
            dict set fetch_nets [$net getName] 1
        }
    }
}
set fetch_wires [dict size $fetch_nets]
set south_strip [round_up [expr {$fetch_wires / ($strip_track_share * $strip_tracks)}] $row_height]

# Channel between the bank rows, at most the specification's limit
set channel [expr {floor($channel_limit / $row_height) * $row_height}]

# West-edge pins by mouth
# The L2 port stays out of the channel, which the south banks' returns and the spine's wires to the west
# bank fill already: the low fill bits and the fill handshake enter at the south strip's mouth and run
# along it to the fill buffer at the spine's south end, the high fill bits and the request at the north
# strip's mouth. The channel's mouth keeps the ring, scan, clocks and resets. Each mouth's L2 registers
# sit at that mouth.
set west_ports [get_ports {l2_* ring_* clk rst_n ring_clk ring_rst_n scan_*}]
set south_ports {}
set north_ports {}
set channel_ports {}
foreach port $west_ports {
    set name [get_full_name $port]
    if {[regexp {^l2_fill_data\[(\d+)\]$} $name -> bit]} {
        if {$bit < $south_fill_bits} {
            lappend south_ports $name
        } else {
            lappend north_ports $name
        }
    } elseif {[string match l2_fill_* $name]} {
        lappend south_ports $name
    } elseif {[string match l2_req_* $name]} {
        lappend north_ports $name
    } else {
        lappend channel_ports $name
    }
}

# North strip
# Its mouth takes the high fill bits and the request on every other track of M4 and M6.
set pin_slots [expr {$strip_tracks / $pin_spacing_tracks}]
foreach {mouth ports height} [list channel $channel_ports $channel south $south_ports $south_strip] {
    if {[llength $ports] > $pin_slots * $height} {
        utl::error FLW 25 "[llength $ports] west pins do not fit the $mouth mouth of $height um"
    }
}
set north_for_pins [expr {[llength $north_ports] / $pin_slots}]
set return_area 0.0
foreach inst [$block_db getInsts] {
    if {[string match u_return* [$inst getName]]} {
        set master [$inst getMaster]
        set return_area [expr {$return_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set north_for_registers [expr {$return_area / ($place_density * 2 * $bank_width)}]
set north_for_wires [expr {[llength $north_ports] / ($strip_track_share * $strip_tracks)}]

# Die at the outline's aspect ratio and area limit
# The north strip takes every row that the area limit leaves, for the wires along it and for the hold
# buffers of the return registers.
set die_height [expr {sqrt($die_area_limit * (1.0 - $die_area_room) / $aspect_ratio)}]
set core_height [expr {floor(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
set north_strip [expr {$core_height - $south_strip - 2 * $bank_height - $channel}]
set north_needed [expr {max($north_for_pins, $north_for_registers, $north_for_wires)}]
if {$north_strip < $north_needed} {
    utl::error FLW 26 "the area limit leaves a north strip of $north_strip um, less than $north_needed um"
}
set die_height [expr {$core_height + 2 * $core_margin}]
set core_width [expr {floor(($aspect_ratio * $die_height - 2 * $core_margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
# The west banks stand at the core's west edge, and the spine takes all the width that the two bank
# columns leave. Every fill, miss and read wire of the spine runs north and south through it, on M3, M5
# and M7 beside and over the fill-buffer macros, so its width sets the vertical tracks there.
set west_room 0.0
set spine_width [expr {floor(($core_width - 2 * $bank_width) / $site_width) * $site_width}]
if {$spine_width < $min_spine_width} {
    utl::error FLW 21 "two bank columns leave a spine of $spine_width um, less than $min_spine_width um"
}

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $tracks_tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Banks
# The west banks are mirrored, so every bank's west edge (fill, miss, ring and clock) faces the spine.
# place_macro moves each copy onto the routing tracks by up to a pitch, so a copy that then ends
# beyond the core is moved back until it fits.
set west_x [expr {$core_left + $west_room}]
set east_x [expr {$west_x + $bank_width + $spine_width}]
set south_y [expr {$core_bottom + $south_strip}]
set north_y [expr {$south_y + $bank_height + $channel}]
set core_right_dbu [expr {round($core_right * $dbu)}]
foreach {name x y orientation} [list \
        u_bank0 $west_x $south_y MY \
        u_bank1 $east_x $south_y R0 \
        u_bank2 $west_x $north_y MY \
        u_bank3 $east_x $north_y R0] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    while {[[[$block_db findInst $name] getBBox] xMax] > $core_right_dbu} {
        set x [expr {$x - $site_width}]
        [$block_db findInst $name] setPlacementStatus UNPLACED
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    }
}

proc bank_box {name} {
    global block_db
    set box [[$block_db findInst $name] getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
lassign [bank_box u_bank0] bank0_left bank0_bottom bank0_right bank0_top
lassign [bank_box u_bank1] bank1_left bank1_bottom bank1_right bank1_top
lassign [bank_box u_bank2] bank2_left bank2_bottom bank2_right bank2_top
lassign [bank_box u_bank3] bank3_left bank3_bottom bank3_right bank3_top

# Plain channels and spine as placed
set west_channel [expr {$bank2_bottom - $bank0_top}]
set east_channel [expr {$bank3_bottom - $bank1_top}]
set south_spine [expr {$bank1_left - $bank0_right}]
set north_spine [expr {$bank3_left - $bank2_right}]
foreach {name width} [list west $west_channel east $east_channel] {
    if {$width > $channel_limit + 1e-6} {
        utl::error FLW 22 "$name channel is $width um, above the limit of $channel_limit um"
    }
}
if {$bank1_right > $core_right + 1e-6 || $bank3_top > $core_top + 1e-6} {
    utl::error FLW 23 "banks reach beyond the core"
}

# Fill-buffer pairs in the spine
# Six mirrored pairs are stacked from the south end of the spine, each pair facing its shared pin
# channel in the middle of the spine. A strip on each side, between the macros' backs and the bank edge,
# holds the fill registers of the south bank on that side next to its fill pins. Macros along the bank
# edges would leave those pins reachable only over the macros, and the fill wires then spilled over the
# banks. The spine above the stack stays whole for the miss path and the north banks' fill registers.
set spine_left [expr {max($bank0_right, $bank2_right)}]
set spine_right [expr {min($bank1_left, $bank3_left)}]
set spine_middle [expr {($spine_left + $spine_right) / 2}]
set pair_pitch [expr {$ram_height + 2 * $macro_halo}]
set channel_middle [expr {($bank0_top + $bank2_bottom) / 2}]
set pair_y [expr {$bank0_bottom + $macro_halo}]
set ram_west_x [expr {floor(($spine_middle - $fill_pin_channel / 2 - $ram_width) / $site_width) * $site_width}]
set ram_east_x [expr {ceil(($spine_middle + $fill_pin_channel / 2) / $site_width) * $site_width}]
foreach {west east} $fill_rams {
    place_macro -macro_name $west -location [list $ram_west_x $pair_y] -orientation MY
    place_macro -macro_name $east -location [list $ram_east_x $pair_y] -orientation R0
    set pair_y [expr {$pair_y + $pair_pitch}]
}
set west_ram_box [[$block_db findInst [lindex $fill_rams 0]] getBBox]
set east_ram_box [[$block_db findInst [lindex $fill_rams 1]] getBBox]
set pin_channel [microns [expr {[$east_ram_box xMin] - [$west_ram_box xMax]}]]

foreach name [concat $banks $fill_rams] {
    [$block_db findInst $name] setPlacementStatus LOCKED
}

# Rows, keep-outs and taps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL[cell_suffix [lindex $vt_flavours 0]] \
    -endcap_master TAPCELL[cell_suffix [lindex $vt_flavours 0]] \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Regions of the plan
# Without them the placer pulls the south banks' return registers into the channel and the spine, and
# the miss path towards the L2 pins into the channel, the north strip and the west room, and their nets
# then turn over the banks, where only M7 is free. A region leaves fixed instances out of its density,
# so the spine region starts above the fill-buffer stack. The channels get no placement blockage,
# because the placer counts a blockage into the fixed area of every region. The regions guide global
# placement only, and the place stage removes them before legalization.
proc placement_region {name left bottom right top} {
    global block_db dbu
    set region [odb::dbRegion_create $block_db $name]
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    $region setRegionType INCLUSIVE
    return [odb::dbGroup_create $region $name]
}

set stack_top [microns [[[$block_db findInst [lindex $fill_rams end]] getBBox] yMax]]

# The fill registers of each south bank sit in the strip between the stack and that bank's fill pins,
# placed by hand beside the pins (preplace.tcl). Their clock gates and entry registers join no region,
# so that the placer keeps them by those registers: in the spine region above the stack, their lines
# would cross the stack a second time, and a region of their own, whose area the fixed registers fill,
# made the global placer diverge (GPL-0305) once each bank had sixteen gates.
set south_fill_cells {{u_fill_bus/g_bank\\\[0\\\]*} {u_fill_bus/g_bank\\\[1\\\]*}}
set region_cells [list \
    [placement_region return_strip $core_left $bank2_top $core_right $core_top] {u_return*} \
    [placement_region spine $spine_left [expr {$stack_top + $macro_halo}] $spine_right $bank2_top] \
        {u_miss_unit* u_fill_bus* u_top_node* u_reset_ctrl*}]
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[lsearch -exact [lmap pattern $south_fill_cells {string match $pattern $name}] 1] >= 0} {
        continue
    }
    set grouped 0
    foreach {group patterns} $region_cells {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                $group addInst $inst
                set grouped 1
                break
            }
        }
        if {$grouped} {
            break
        }
    }
}

# Registers of the L2 port
# The L2 pins stand on the west edge at the mouths of the south and north strips, 170 um from the miss
# path and the fill buffer in the spine, and a port budget of 420 ps leaves about 490 ps for the register
# and the wire. The registers that drive or take an L2 pin directly, or through one inverter, therefore
# sit at the west end of the strip whose mouth holds the pin, and the wire across the die runs inside the
# cycle between them and the spine.
set l2_group [placement_region l2_port $core_left $core_bottom [expr {$core_left + $l2_region_width}] $bank0_bottom]
proc move_to_group {group inst} {
    if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
    }
    $group addInst $inst
}
# The request registers get a region of their own at the strip's west end. In the whole return strip the
# placer took them to the spine (x = 170 um), and the request paths missed by 65 ps at placement. The high
# fill bits stay in the return strip: with them in that region too, the global route after the repairs
# overflowed in 151 gcells of that corner (GRT-0232).
set north_l2_group [lindex $region_cells 0]
set request_group [placement_region l2_request $core_left $bank2_top [expr {$core_left + $l2_region_width}] $core_top]
foreach bterm [$block_db getBTerms] {
    set net [$bterm getNet]
    if {![string match l2_* [$bterm getName]] || $net eq "NULL"} {
        continue
    }
    set group [expr {[$bterm getName] in $north_ports ? $north_l2_group : $l2_group}]
    if {[string match l2_req_* [$bterm getName]]} {
        set group $request_group
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            set next [expr {[$iterm isInputSignal] ? [[$inst findITerm Y] getNet] : [[$inst findITerm A] getNet]}]
            foreach far [$next getITerms] {
                if {[string match {DFF*} [[[$far getInst] getMaster] getName]]} {
                    move_to_group $group [$far getInst]
                }
            }
            move_to_group $group $inst
        } elseif {[string match {DFF*} $master]} {
            move_to_group $group $inst
        }
    }
}

# Every kit scan flop has only QN, so synthesis puts an inverter after each register output. The inverter
# of a grouped register joins its group, or the placer leaves it where the group's area is full and the
# register's wire runs back from there.
foreach group [$block_db getGroups] {
    foreach inst [$group getInsts] {
        set output [$inst findITerm QN]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            set load_inst [$load getInst]
            if {[string match INV* [[$load_inst getMaster] getName]] && [$load_inst getGroup] eq "NULL"} {
                $group addInst $load_inst
            }
        }
    }
}

# Fill data from the south L2 pins
# The inverter after each fill-data register of the south L2 port drives only fill RAMs, two in the stack
# each, whose pin channel the south strip reaches from below. In the spine region, which starts above the
# stack, the placer held these inverters at the region's south edge, so the line from the strip's west
# end to them turned over bank 0 on M7, and the repairs could put no repeater on that 127 um span, whose
# delay and slew then exceed the period's share and the slew limit.
# These inverters join the L2 port region with their registers, and the line then runs along the strip.
set fill_inverters 0
foreach inst [$l2_group getInsts] {
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    foreach load [[$output getNet] getITerms] {
        set load_inst [$load getInst]
        if {![string match INV* [[$load_inst getMaster] getName]] || [$load_inst getGroup] eq $l2_group} {
            continue
        }
        set inverted [[$load_inst findITerm Y] getNet]
        set rams_only 1
        foreach far [$inverted getITerms] {
            if {[$far isInputSignal] && ![string match fakeregfile* [[[$far getInst] getMaster] getName]]} {
                set rams_only 0
            }
        }
        if {$rams_only} {
            move_to_group $l2_group $load_inst
            incr fill_inverters
        }
    }
}
utl::info FLW 121 "$fill_inverters fill-data inverters of the south L2 registers join the L2 port region"

# North pins
# Each return bit leaves straight above the bank pin that feeds it. The north banks' lanes use M5 like
# the bank pins below them, and the south banks' lanes, which cross the north banks on M7, use M7. Two
# lanes therefore share a column of the edge without sharing a track.
set lane_fields {
    ret_valid rsp_valid 1 0
    ret_data rsp_data 512 0
    ret_addr rsp_line 42 2
    ret_mask rsp_mask 128 0
}
set used_tracks [dict create]

proc free_track {layer_name x} {
    global block_db tech used_tracks
    set layer [$tech findLayer $layer_name]
    set grid [[$block_db findTrackGrid $layer] getGridX]
    set first [lindex $grid 0]
    set pitch [expr {[lindex $grid 1] - $first}]
    set index [expr {round(($x - $first) / double($pitch))}]
    for {set step 0} {$step < 200} {incr step} {
        foreach candidate [list [expr {$index + $step}] [expr {$index - $step}]] {
            if {$candidate >= 0 && $candidate < [llength $grid]
                && ![dict exists $used_tracks $layer_name $candidate]} {
                dict set used_tracks $layer_name $candidate 1
                return [lindex $grid $candidate]
            }
        }
    }
    utl::error FLW 24 "no free $layer_name track near $x"
}

set die_top_dbu [[$block_db getDieArea] yMax]
proc place_north_pin {name layer_name x} {
    global tech die_top_dbu
    set layer [$tech findLayer $layer_name]
    set width [microns [$layer getWidth]]
    set depth [round_up [expr {max(4 * $width, [$layer getArea] / $width)}] 0.004]
    set track [free_track $layer_name $x]
    place_pin -pin_name $name -layer $layer_name -pin_size [list $width $depth] \
        -location [list [microns $track] [expr {[microns $die_top_dbu] - $depth / 2}]]
}

foreach lane {0 1 2 3} {
    set bank [$block_db findInst u_bank$lane]
    set layer [expr {[microns [[$bank getBBox] yMin]] > $channel_middle ? "M5" : "M7"}]
    foreach {port bank_port width offset} $lane_fields {
        for {set bit 0} {$bit < $width} {incr bit} {
            # The two lowest address bits are the lane's own number and stand beside the next one.
            set source_bit [expr {max($bit - $offset, 0)}]
            set source_name [expr {$width == 1 ? $bank_port : "$bank_port\[$source_bit\]"}]
            set source [[$bank findITerm $source_name] getBBox]
            set x [expr {([$source xMin] + [$source xMax]) / 2}]
            place_north_pin "$port\[[expr {$lane * $width + $bit}]\]" $layer $x
        }
    }
}

# South pins
# The fetch ports stand in index order from west to east across the two bank columns.
set fetch_slice [expr {($bank1_right - $bank0_left) / 8.0}]
for {set port 0} {$port < 8} {incr port} {
    set names [list "fetch_valid\[$port\]" "fetch_ready\[$port\]"]
    for {set bit [expr {42 * $port}]} {$bit < 42 * $port + 42} {incr bit} {
        lappend names "fetch_addr\[$bit\]"
    }
    for {set bit [expr {4 * $port}]} {$bit < 4 * $port + 4} {incr bit} {
        lappend names "fetch_slot\[$bit\]"
    }
    set from [expr {$bank0_left + $port * $fetch_slice}]
    set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $from [expr {$from + $fetch_slice}]]
}

# West pins
# Each group enters at the mouth chosen above and runs east to the spine there. Nothing crosses a bank,
# so the edge beside the banks is left out.
set_io_pin_constraint -pin_names $south_ports -region [format "left:%.3f-%.3f" 0 $bank0_bottom]
set_io_pin_constraint -pin_names $channel_ports -region [format "left:%.3f-%.3f" $bank0_top $bank2_bottom]
set_io_pin_constraint -pin_names $north_ports -region [format "left:%.3f-%.3f" $bank2_top [microns $die_top_dbu]]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance $pin_spacing_tracks -min_distance_in_tracks \
    -exclude [format "left:%.3f-%.3f" $bank2_bottom $bank2_top]

# Power grid
source $root/flow/icache_top/power.tcl

# Tie cells, one for each load
set tie_flavour [lindex $vt_flavours 0]
repair_tie_fanout */TIELOx1[cell_suffix $tie_flavour]/L
repair_tie_fanout */TIEHIx1[cell_suffix $tie_flavour]/H

# Floorplan report
set report [open $build/reports/floorplan.txt w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]
puts $report [format "aspect_ratio %.4f" [expr {$die_width / $die_height}]]
puts $report [format "fetch_wires %d" $fetch_wires]
puts $report [format "west_pins %d (south strip %d, channel %d, north strip %d)" [llength $west_ports] \
    [llength $south_ports] [llength $channel_ports] [llength $north_ports]]
puts $report [format "south_strip_um %.3f" [expr {$bank0_bottom - $core_bottom}]]
puts $report [format "north_strip_um %.3f (pins %.2f, registers %.2f, wires %.2f)" \
    [expr {$core_top - $bank2_top}] $north_for_pins $north_for_registers $north_for_wires]
puts $report [format "west_room_um %.3f" [expr {$bank0_left - $core_left}]]
puts $report [format "spine_um %.3f %.3f" $south_spine $north_spine]
puts $report [format "channel_um %.3f %.3f (limit %.1f)" $west_channel $east_channel $channel_limit]
puts $report [format "fill_pin_channel_um %.3f" $pin_channel]
foreach name [concat $banks $fill_rams] {
    set inst [$block_db findInst $name]
    set box [$inst getBBox]
    puts $report [format "macro %s %s %s %.3f %.3f %.3f %.3f" $name [[$inst getMaster] getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report
