# icache_bank floorplan: die, macros, pins, taps and power grid

set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Macros by master, data SRAMs in quarter order (u_data0 holds line bits 127:0)
set data_names {}
set tag_sram {}
foreach inst [$block_db getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend data_names [$inst getName] }
        fakeram7_64x256 { set tag_sram $inst }
    }
}
if {[llength $data_names] != 4 || $tag_sram eq ""} {
    utl::error FLW 10 "expected four fakeram_256x128 and one fakeram7_64x256"
}
set data_srams {}
foreach name [lsort $data_names] {
    lappend data_srams [$block_db findInst $name]
}

# Die from the synthesized area
# Macros and cells fill the core to the starting utilization, at the width-to-height ratio of the plan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set row_height 0.270
set site_width 0.054
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {ceil(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {ceil($core_height * $aspect_ratio / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $tracks_tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# M5 straps, in pairs of VSS and VDD from the core's west edge
set strap_offset 0.3
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4

# A strap pair that straddles a macro's east or west edge only half covers the ends of the macro's
# M4 supply pins, and no via fits there. The macro is moved east until both edges are clear.
proc clear_of_straps {x width} {
    global core_left strap_offset strap_width strap_spacing strap_pitch
    set from [expr {$strap_offset - $strap_width / 2 - 0.05}]
    set to [expr {$strap_offset + 1.5 * $strap_width + $strap_spacing + 0.05}]
    while {1} {
        set clear 1
        foreach edge [list $x [expr {$x + $width}]] {
            set phase [expr {fmod($edge - $core_left, $strap_pitch)}]
            if {$phase > $from && $phase < $to} {
                set clear 0
            }
        }
        if {$clear} {
            return $x
        }
        set x [expr {$x + 0.054}]
    }
}

# Data SRAMs
# Two mirrored pairs each face a shared pin channel, u_data0 (MY) and u_data1 (R0) in the west pair
# and u_data2 (MY) and u_data3 (R0) in the east pair. The backs of u_data1 and u_data2 touch. The
# column west of the pairs takes the fill register, and the strip above them the return register.
set data_width [microns [[[lindex $data_srams 0] getMaster] getWidth]]
set data_height [microns [[[lindex $data_srams 0] getMaster] getHeight]]
set west_column 16.0
set pin_channel 16.0
set north_strip 8.1
set data_bottom [expr {$core_top - $north_strip - $macro_halo - $data_height}]
set x [clear_of_straps [expr {$core_left + $west_column}] $data_width]
foreach inst $data_srams orientation {MY R0 MY R0} gap [list $pin_channel 0 $pin_channel 0] {
    place_macro -macro_name [$inst getName] -location [list $x $data_bottom] -orientation $orientation
    set x [clear_of_straps [expr {$x + $data_width + $gap}] $data_width]
}
set pair_west [microns [[[lindex $data_srams 0] getBBox] xMin]]
set pair_west_end [microns [[[lindex $data_srams 1] getBBox] xMax]]
set pair_east [microns [[[lindex $data_srams 2] getBBox] xMin]]
set pair_east_end [microns [[[lindex $data_srams 3] getBBox] xMax]]

# Tag SRAM
# Flush with the south and east core edges, pins facing west into the merge logic.
set tag_width [microns [[$tag_sram getMaster] getWidth]]
place_macro -macro_name [$tag_sram getName] \
    -location [list [expr {$core_right - $tag_width}] $core_bottom] -orientation R0

foreach inst [concat $data_srams [list $tag_sram]] {
    $inst setPlacementStatus LOCKED
}

# Rows, keep-outs and taps
# Rows are cut around each macro by the halo, so no cell is legalized within it.
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL[cell_suffix [lindex $vt_flavours 0]] \
    -endcap_master TAPCELL[cell_suffix [lindex $vt_flavours 0]] \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins by edge
proc bus_bits {name low high} {
    set bits {}
    for {set i $low} {$i <= $high} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

proc pin_region {side from to} {
    return [format "%s:%.3f-%.3f" $side $from $to]
}

# South: each fetch port in its own slice, west of the tag SRAM
set tag_left [expr {$core_right - $tag_width - $macro_halo}]
set slice [expr {($tag_left - $core_left) / 8.0}]
for {set p 0} {$p < 8} {incr p} {
    set names [list "req_valid\[$p\]" "req_taken\[$p\]"]
    lappend names {*}[bus_bits req_slot [expr {4 * $p}] [expr {4 * $p + 3}]]
    lappend names {*}[bus_bits req_line [expr {40 * $p}] [expr {40 * $p + 39}]]
    set from [expr {$core_left + $p * $slice}]
    set_io_pin_constraint -pin_names $names -region [pin_region bottom $from [expr {$from + $slice}]]
}

# North: the return channel spread evenly over the whole edge, line first, then mask, address and valid.
# At the top, the south banks' return wires cross the north banks on M7 and must pass between the north
# banks' own return pins, so neither bank's pins may crowd one part of the edge.
set rsp_pins [concat [bus_bits rsp_data 0 511] [bus_bits rsp_mask 0 127] [bus_bits rsp_line 0 39] rsp_valid]
set m5_offset 0.012
set m5_pitch 0.048
set rsp_pitch [expr {floor(($core_right - $core_left) / [llength $rsp_pins] / $m5_pitch) * $m5_pitch}]
set x [expr {$m5_offset + ceil(($core_left - $m5_offset) / $m5_pitch) * $m5_pitch}]
foreach name $rsp_pins {
    place_pin -pin_name $name -layer M5 -location [list $x $die_height] -pin_size {0.024 0.084} \
        -force_to_die_boundary
    set x [expr {$x + $rsp_pitch}]
}

# West: miss, ring, clocks, resets and scan beside the merge logic, fill beside the SRAMs
set_io_pin_constraint -pin_names [port_names {miss_* ring_* clk rst_n scan_* cfg_ready}] \
    -region [pin_region left $core_bottom $data_bottom]
set_io_pin_constraint -pin_names [port_names {fill_*}] \
    -region [pin_region left $data_bottom $core_top]

# West-edge pins stand on M6 only. At the top, the fill-buffer macros beside the south banks block M4, and
# the top reaches these pins over them on M6.
place_pins -hor_layers M6 -ver_layers M5

# Power grid
# M1 and M2 rails, M5 and M6 straps. M5 crosses the SRAMs' M4 supply pins, and the M6 straps are
# the block's supply pins for the top.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Tie cells, one for each load
set tie_flavour [lindex $vt_flavours 0]
repair_tie_fanout */TIELOx1[cell_suffix $tie_flavour]/L
repair_tie_fanout */TIEHIx1[cell_suffix $tie_flavour]/H

# Floorplan report
set report [open $build/reports/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]
puts $report [format "utilization %.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach inst [concat $data_srams [list $tag_sram]] {
    set box [$inst getBBox]
    puts $report [format "macro %s %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report
