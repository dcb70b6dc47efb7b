# End of the top's fourth ECO pass (eco_4.tcl): the obstructions that closed M5's and M7's tracks beside the banks'
# vertical edges for its route are no part of the layout, and sign-off's check of the routes would count
# every wire beside them, so they go from the routed database. The route session has already removed the
# vias' keep-outs. The parasitics are those of the route session, since obstructions carry none.

source [file join [file dirname [info script]] .. lib common.tcl]

read_db $build/5_6_eco_4_routed.odb
set removed 0
foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {[$layer getName] in {M5 M7} && [$box getDX] == [$layer getWidth]} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
if {!$removed} {
    utl::error FLW 139 "no M5 or M7 track obstruction found in 5_6_eco_4_routed.odb"
}
utl::info FLW 140 "$removed M5 and M7 track obstructions removed after the route"
write_db $build/5_6_eco_4.odb
file copy -force $build/5_6_eco_4_routed.spef $build/5_6_eco_4.spef
