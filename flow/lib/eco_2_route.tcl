# Detailed route of an ECO pass, in a session of its own that eco_procs.tcl starts (ECO_STAGE names the
# stage, ECO_DATABASE its database)

source [file join [file dirname [info script]] common.tcl]
source $root/flow/$block/route.tcl
source $flow_lib/eco_procs.tcl
set_thread_count $threads

set stage $::env(ECO_STAGE)
set name $::env(ECO_DATABASE)
read_eco_corners
read_db $build/${name}_unrouted.odb
set ::clock_tree_built 1
read_constraints
source $layer_rc_tcl
set_propagated_clock [all_clocks]
source $flow_lib/report.tcl

set route_args [list -output_drc $build/reports/${stage}_detail_route_drc.rpt -verbose 1]
if {[info exists route_rounds]} {
    lappend route_args -droute_end_iter $route_rounds
}
# A pin without an access point (DRT-1231) stops the route, and the pass routes its net again from a new
# session.
if {[catch {detailed_route {*}$route_args} message]} {
    puts "route of $stage stopped: $message"
    exit 3
}
# The router writes no report when it ends clean. An empty one is left, so that the final stage reads
# this route's count rather than an earlier route's.
if {![file exists $build/reports/${stage}_detail_route_drc.rpt]} {
    close [open $build/reports/${stage}_detail_route_drc.rpt w]
}
if {![design_is_routed]} {
    utl::error FLW 89 "nets are left unrouted after $stage"
}
global_connect

# Obstructions on cut layers only keep the router's vias away from a macro's edge (the top's
# global_route_setup.tcl and eco_2.tcl). They are no part of the layout, and the router's checker in
# sign-off would count every via beside them, so they go once the route is done.
set keepouts 0
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getType] eq "CUT"} {
        odb::dbObstruction_destroy $obstruction
        incr keepouts
    }
}
if {$keepouts} {
    utl::info FLW 83 "$keepouts via keep-outs removed after the route"
}

# The database is written before the extraction, which drops the router's patches: written after it, the
# bank's final layout had 10,997 V1 enclosure and 2,400 corner-spacing errors that the router had mended.
write_db $build/$name.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$name.spef
read_spef_corners $build/$name.spef
read_constraints
set_propagated_clock [all_clocks]
report_stage $stage
