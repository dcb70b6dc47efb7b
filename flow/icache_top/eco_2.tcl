# icache_top settings of the second ECO pass

# The nets that this pass buffers are judged on placement estimates again, so slew keeps the first pass's
# margin of 20% of the limit.
set eco_2_slew_margin 20

# The first pass left -1.9 ps at SS on three request-address endpoints. The nets of resized cells are
# routed again, and in the first trial of this pass such a route moved an endpoint by 12 ps, so setup is
# repaired to 15 ps of slack.
set eco_2_setup_margin 15

# Via keep-out beside the banks' vertical edges, as for the first route (global_route_setup.tcl). The
# route session removes it again.
set via_keepout 100
set block_db [ord::get_db_block]
set tech [ord::get_db_tech]
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] ne "icache_bank"} {
        continue
    }
    set box [$inst getBBox]
    foreach name {V4 V5 V6} {
        set cut [$tech findLayer $name]
        odb::dbObstruction_create $block_db $cut [expr {[$box xMin] - $via_keepout}] [$box yMin] [$box xMin] [$box yMax]
        odb::dbObstruction_create $block_db $cut [$box xMax] [$box yMin] [expr {[$box xMax] + $via_keepout}] [$box yMax]
    }
}
