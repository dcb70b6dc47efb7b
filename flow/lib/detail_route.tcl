# Detailed route stage, with antenna repair rounds

source [file join [file dirname [info script]] common.tcl]
source $root/flow/$block/route.tcl
set_thread_count $threads

read_db $build/5_1_global_route.odb
if {![grt::have_routes]} {
    utl::error FLW 10 "the database holds no global routes"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set route_args [list -output_drc $build/reports/detail_route_drc.rpt -verbose 1]
if {[info exists route_rounds]} {
    lappend route_args -droute_end_iter $route_rounds
}
detailed_route {*}$route_args

# Diodes where a net breaks the antenna rules, then a route of what moved, for a few rounds
set round 0
while {$round < $antenna_rounds && [check_antennas]} {
    repair_antennas
    detailed_route {*}$route_args
    incr round
}
check_antennas -report_file $build/reports/detail_route_antennas.rpt

if {![design_is_routed]} {
    utl::error FLW 11 "nets are left unrouted"
}
global_connect
write_db $build/5_2_route.odb
