# Global placement stage

source [file join [file dirname [info script]] common.tcl]

read_views SS
read_db $build/2_floorplan.odb
read_constraints
source $layer_rc_tcl
set_dont_use $dont_use

# Synthesis buffers are removed so that the placer sees only the logic. The timing-driven passes of
# the placer buffer the long and wide nets again, and those buffers are kept.
remove_buffers

set place_args [list -timing_driven -density $place_density]
if {[info exists place_routability] && $place_routability} {
    lappend place_args -routability_driven
}
global_placement {*}$place_args

# Scan chains, stitched by placed location
if {[info exists scan_chains]} {
    source $flow_lib/scan.tcl
    stitch_scan_chains $scan_chains
}

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

# Supplies of the cells added here
global_connect

write_db $build/3_1_global_place.odb
