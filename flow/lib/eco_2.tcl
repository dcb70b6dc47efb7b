# Second ECO pass, on the first pass's routed database and its extracted parasitics. The first pass
# judges the nets that it buffers on placement estimates, and some of them come out of its route far
# longer: at the top a buffer that it put in front of 80 loads in the miss path drove 314 ps of slew at
# SS through 104 ps of wire. This pass sees those wires as routed, at all three corners. It runs again on
# its own result, in a new session, while its route leaves a violation (ECO_INPUT names the database that
# an iteration starts from, ECO_ITERATION counts them).

source [file join [file dirname [info script]] common.tcl]
source $root/flow/$block/route.tcl
source $flow_lib/hold.tcl
source $flow_lib/eco_procs.tcl
set_thread_count $threads

# Sign-off limits slew at TT as well, and at the first pass's end the top had 15 pins over at TT and 24
# at FF against 4 at SS, so every corner is loaded.
suppress_message STA 1212
define_corners slow typical fast
read_lefs
read_libs SS slow
read_libs TT typical
read_libs FF fast

set input 5_3_eco
set iteration 1
if {[info exists ::env(ECO_INPUT)]} {
    set input $::env(ECO_INPUT)
    set iteration $::env(ECO_ITERATION)
}
read_db $build/$input.odb
set ::clock_tree_built 1
read_constraints
source $layer_rc_tcl
set_dont_use $dont_use
read_spef_corners $build/$input.spef
read_constraints
set_propagated_clock [all_clocks]

source $flow_lib/report.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# Settings of the pass (eco_2_slew_margin, eco_2_setup_margin) and any block objects that the route needs
source $root/flow/$block/eco_2.tcl

set pins_before [net_pins]
set places_before [instance_places]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
global_route -start_incremental

# Setup is repaired by sizing first, on the extracted parasitics alone. A resized cell keeps its nets'
# extracted wires here, where after estimate_parasitics the repair would judge those nets on placement
# estimates: in the first trial of this pass two resized cells gained 13 ps on estimates, and the route
# took it back (request_addr[656] -1.9 ps before, -2.2 ps after).
# A later iteration repairs setup only where it fails: each resized cell's nets are routed again, and
# such routes moved endpoints by up to 12 ps either way.
if {$iteration == 1 || [sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -sequence "sizeup,swap,vt_swap" -setup_margin $eco_2_setup_margin -repair_tns 100 \
        -max_passes $repair_passes -verbose
}

# Then the new nets are estimated from placement while every other net keeps its extracted parasitics, as
# in the first pass, and slew, setup and hold are repaired. The setup repair here mends what the new
# buffers cost.
estimate_parasitics -placement
read_spef_corners $build/$input.spef
read_constraints
set_propagated_clock [all_clocks]
repair_design -slew_margin $eco_2_slew_margin
if {$iteration == 1 || [sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -sequence "sizeup,swap,vt_swap" -setup_margin $eco_2_setup_margin -repair_tns 100 \
        -max_passes $repair_passes -verbose
}
if {$iteration == 1 || [sta::worst_slack_cmd min] < 0} {
    if {[catch {repair_hold -verbose} message]} {
        utl::warn FLW 90 "hold repair stopped: $message"
    }
}
legalize_changed $places_before

global_route -end_incremental -allow_congestion {*}[incremental_route_args] \
    -congestion_report_file $build/reports/eco_2_global_route_congestion.rpt
set last_route [expr {$iteration == 1 ? "eco" : "eco_2"}]
set changed [unroute_changed $pins_before $build/reports/${last_route}_detail_route_drc.rpt]
utl::info FLW 91 "$changed nets changed by the repair or named in the last route's violations are routed again"

file delete $build/reports/eco_2_detail_route_drc.rpt
route_in_sessions eco_2 5_4_eco_2

# The route session's report decides whether another iteration runs.
set file [open $build/reports/eco_2_summary.txt]
set summary [read $file]
close $file
set file [open $build/reports/eco_2_drv.rpt]
set electrical [regexp -all {VIOLATED} [read $file]]
close $file
regexp -line {^wns_ps (\S+)} $summary -> setup
regexp -line {^hold_wns_ps (\S+)} $summary -> hold
utl::info FLW 92 "iteration $iteration: setup $setup ps, hold $hold ps, $electrical electrical violations"
if {($setup < 0 || $hold < 0 || $electrical > 0) && $iteration < $eco_2_iterations} {
    exec env ECO_INPUT=5_4_eco_2 ECO_ITERATION=[expr {$iteration + 1}] \
        openroad -no_init -no_splash -exit $flow_lib/eco_2.tcl >@ stdout 2>@ stderr
}
