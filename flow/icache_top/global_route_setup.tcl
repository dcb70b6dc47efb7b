# The global router treats the top routing layer as blocked wherever a block obstructs the layer below it,
# so with M7 on top it would find no track over the banks, which route to M6. The global route therefore
# reaches M8, and an obstruction over the whole die keeps signals off M8, which carries power only.
set block_db [ord::get_db_block]
set die [$block_db getDieArea]
set tech [ord::get_db_tech]
set power_layer [$tech findLayer M8]
odb::dbObstruction_create $block_db $power_layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
set_routing_layers -signal $min_routing_layer-[$power_layer getName] -clock $clock_min_layer-$max_routing_layer

# M7 over the banks
# The router halves a layer's capacity wherever a macro obstructs the layer below, when the default via
# from that layer up lands wider than 0.8 of its pitch, to leave room for the vias. VIA78 lands 54 nm on
# M7 (pitch 64 nm), so M7 lost half its tracks over every bank, where no signal via can stand at all:
# M6 below is the bank's and M8 above carries power. The south banks' returns and the north banks'
# fetch buses then found too few tracks over the other row, and the rip-up rounds pushed them into the
# channel's mouth at the spine, which took more overflow the more rounds ran. A via from M7 up with a
# 32 nm landing is named the router's default for M7, so M7 is not halved. The default vias of the layers
# below are named as well, since naming any default replaces the router's own choice for every layer,
# and they are the kit's only vias. The detailed router keeps VIA78, and no signal is routed above M7,
# so the new via is never drawn.
if {[$tech findVia VIA78_ROUTE] eq "NULL"} {
    foreach name {VIA12 VIA23 VIA34 VIA45 VIA56 VIA67} {
        odb::dbStringProperty_create [$tech findVia $name] OR_DEFAULT ""
    }
    set via [odb::dbTechVia_create $tech VIA78_ROUTE]
    odb::dbBox_create $via [$tech findLayer M7] -16 -16 16 16
    odb::dbBox_create $via [$tech findLayer V7] -16 -16 16 16
    odb::dbBox_create $via $power_layer -27 -20 27 20
    odb::dbStringProperty_create $via OR_DEFAULT ""
}

# M7 over a bank carries only straight runs, so it gets no adjustment.
set_global_routing_layer_adjustment M7 0.0

# A route without overflow writes no congestion report, so one left by an earlier run is removed.
file delete $build/reports/global_route_congestion.rpt

# Via keep-out beside the banks' vertical edges
# A bank's abstract obstructs M1 to M6 up to its edge. A via from M7 down on the last track before the edge
# leaves its landing on M6 21 nm from that obstruction, and the detailed router leaves such pairs as
# spacing and end-of-line violations. The cut layers V4 to V6 are kept free of vias for 0.1 um outside each vertical
# edge of a bank, which leaves the pins inside the edge and the tracks further out as they were.
# The routing layers M5 and M7 stay open over the strip: kept free there as well, they made the router reach
# the bank's M6 pins from M7 over the bank, and those vias short to the bank's obstruction. The fourth ECO
# pass closes them for its own small route only (eco_4.tcl).
set via_keepout 100
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] ne "icache_bank"} {
        continue
    }
    set box [$inst getBBox]
    foreach name {V4 V5 V6} {
        set layer [$tech findLayer $name]
        odb::dbObstruction_create $block_db $layer [expr {[$box xMin] - $via_keepout}] [$box yMin] [$box xMin] [$box yMax]
        odb::dbObstruction_create $block_db $layer [$box xMax] [$box yMin] [expr {[$box xMax] + $via_keepout}] [$box yMax]
    }
}

# Return drivers
# The south banks' return bits run from a buffer in the channel across the north bank to their
# registers in the north strip. A repeater cannot stand at mid-span, which lies over the north bank, so
# the buffer at the channel end drives the whole span: in release 1.0 a BUFx3 drove 143 um with 319 ps of
# slew at SS against the 320 ps limit, most of it from the driver's resistance. Each smaller buffer that
# drives a return register's data input more than 100 um away becomes a BUFx6f of its threshold, which has
# half a BUFx3's resistance and fits the crowded channel better than the larger sizes. This is done before
# the first route: done in the ECO, it sent the 2,720 nets of 1,360 such buffers back to the detailed router.
set dbu [$block_db getDbUnitsPerMicron]
set strong_drivers [dict create]
foreach inst [$block_db getInsts] {
    if {![string match u_return* [$inst getName]] || ![[$inst getMaster] isSequential]} {
        continue
    }
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        continue
    }
    set driver [[$data getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set buffer [$driver getInst]
    set master [[$buffer getMaster] getName]
    if {![regexp {^BUFx(\d+)f?(_ASAP7_75t_\w+)$} $master -> size suffix] || $size >= 6} {
        continue
    }
    lassign [$buffer getLocation] bx by
    lassign [$inst getLocation] rx ry
    if {(abs($bx - $rx) + abs($by - $ry)) / double($dbu) > 100.0} {
        dict set strong_drivers [$buffer getName] [list $buffer BUFx6f$suffix]
    }
}
dict for {name entry} $strong_drivers {
    lassign $entry buffer master
    $buffer swapMaster [[ord::get_db] findMaster $master]
}
utl::info FLW 101 "[dict size $strong_drivers] buffers that drive return registers over 100 um become BUFx6f"
if {[dict size $strong_drivers]} {
    detailed_placement
    check_placement -verbose
}

# Lines of the spine's logic over a bank (flow/icache_top/crossings.tcl)
source $root/flow/$block/crossings.tcl
if {[llength [move_bank_crossings]]} {
    detailed_placement
    check_placement -verbose
}
