# Detailed route of the ECO stage, in a session of its own that eco.tcl starts

source [file join [file dirname [info script]] common.tcl]
source $root/flow/$block/route.tcl
set_thread_count $threads

read_views_corners
read_db $build/5_3_eco_unrouted.odb
set ::clock_tree_built 1
read_constraints
source $layer_rc_tcl
set_propagated_clock [all_clocks]
source $flow_lib/report.tcl

set route_args [list -output_drc $build/reports/eco_detail_route_drc.rpt -verbose 1]
if {[info exists route_rounds]} {
    lappend route_args -droute_end_iter $route_rounds
}
utl::redirectStringBegin
set failed [catch {detailed_route {*}$route_args} message]
set log [utl::redirectStringEnd]
puts -nonewline $log

# Pins without an access point go back to eco.tcl, which routes their nets again from a new session.
if {$failed} {
    set pins [lmap {all pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {set pin}]
    if {![llength $pins]} {
        utl::error FLW 76 "the ECO's detailed route failed: $message"
    }
    set file [open $build/reports/eco_route_retry.txt w]
    puts $file [join $pins "\n"]
    close $file
    exit 3
}
if {![design_is_routed]} {
    utl::error FLW 71 "nets are left unrouted after the ECO"
}
global_connect

# Obstructions on cut layers only keep the router's vias away from a macro's edge (the top's
# global_route_setup.tcl). They are no part of the layout, and the router's checker in sign-off would
# count every via beside them, so they go once the last route is done.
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
write_db $build/5_3_eco.odb

# Timing after the ECO, on parasitics extracted again
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_3_eco.spef
read_spef $build/5_3_eco.spef
read_constraints
set_propagated_clock [all_clocks]
report_stage eco
