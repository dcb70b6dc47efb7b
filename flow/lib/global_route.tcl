# Global route stage: routes of every net on the built tree, then electrical, setup and hold repair on
# global-route parasitics, and antenna repair

source [file join [file dirname [info script]] common.tcl]
source $root/flow/$block/route.tcl
source $flow_lib/hold.tcl
set_thread_count $threads

# A trial route (FLOW_TRIAL=1) takes the placed database before the clock tree, to judge a floorplan by
# its congestion. It stops after the first route.
set trial [expr {[info exists ::env(FLOW_TRIAL)] && $::env(FLOW_TRIAL)}]
read_views_corners
if {$trial} {
    read_db $build/3_place.odb
} else {
    read_db $build/4_cts.odb
}
set ::clock_tree_built [expr {!$trial}]
read_constraints
source $layer_rc_tcl
set_dont_use $dont_use
if {!$trial} {
    set_propagated_clock [all_clocks]
}

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# A block may add its own obstructions or layer settings (flow/BLOCK/global_route_setup.tcl).
if {[file exists $root/flow/$block/global_route_setup.tcl]} {
    source $root/flow/$block/global_route_setup.tcl
}

# The first route keeps its overflow, so that the congestion report and a database show where it is. A
# route whose overflow is above the block's limit stops the stage after both are written.
pin_access
# A trial bounds the rip-up rounds, since each takes over a minute on the top.
set route_args [list -verbose -allow_congestion -congestion_report_file $build/reports/global_route_congestion.rpt]
if {$trial} {
    lappend route_args -congestion_iterations 5
} elseif {[info exists global_route_rounds]} {
    lappend route_args -congestion_iterations $global_route_rounds
}
tee -variable route_log [list global_route {*}$route_args]
set overflow ""
foreach line [split $route_log "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} [string trim $line] -> total]} {
        set overflow $total
    }
}
if {$overflow eq ""} {
    utl::error FLW 13 "no congestion total in the global router's log"
}
if {[file exists $root/flow/$block/global_route_report.tcl]} {
    source $root/flow/$block/global_route_report.tcl
}
if {$trial} {
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    write_db $build/5_1_trial_route.odb
    exit
}
if {$overflow > $route_overflow_limit} {
    write_db $build/5_1_global_route_congested.odb
    utl::error FLW 12 "global route overflow $overflow, see $build/reports/global_route_congestion.rpt"
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# A block may leave the repair to the ECO on the routed wires (global_route_repair 0).
if {![info exists global_route_repair] || $global_route_repair} {
    # Electrical repair, then setup and hold, each followed by legalization and an incremental route of
    # the nets that moved
    repair_design
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental {*}[incremental_route_args] -congestion_report_file $build/reports/global_route_congestion_design.rpt
    estimate_parasitics -global_routing

    # Setup repair is bounded in passes: with the tree's latencies in, a pass takes seconds, and the endpoints
    # that are left after a hundred passes are mostly limited by skew, which no pass can change.
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $repair_passes -verbose
    repair_hold
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental {*}[incremental_route_args] -congestion_report_file $build/reports/global_route_congestion_timing.rpt
}

# No antenna repair: the kit has no antenna rules in its technology LEF and no diode cell. Run on a route
# that had no repair before it, repair_antennas left no global routes behind (EST-0005 below).
check_placement -verbose

estimate_parasitics -global_routing
source $flow_lib/report.tcl
report_stage global_route
global_connect
write_db $build/5_1_global_route.odb
