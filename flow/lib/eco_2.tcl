# Second ECO pass, on the first pass's routed database and its extracted parasitics. The first pass
# judges the nets that it buffers on placement estimates, and some of them come out of its route far
# longer: at the top a buffer that it put in front of 80 loads in the miss path drove 314 ps of slew at
# SS through 104 ps of wire. This pass sees those wires as routed, at all three corners.

source [file join [file dirname [info script]] common.tcl]
source $root/flow/$block/route.tcl
source $flow_lib/hold.tcl
source $flow_lib/eco_procs.tcl
set_thread_count $threads

# Sign-off limits slew at TT as well, and at the first pass's end the top had 15 pins over at TT and 24
# at FF against 4 at SS, so every corner is loaded (read_eco_corners).
read_eco_corners

read_db $build/5_3_eco.odb
set ::clock_tree_built 1
read_constraints
source $layer_rc_tcl
set_dont_use $dont_use
read_spef_corners $build/5_3_eco.spef
read_constraints
set_propagated_clock [all_clocks]

source $flow_lib/report.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
set extracted_violators [limit_violators 0.9]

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
repair_timing -setup -sequence "sizeup,swap,vt_swap" -setup_margin $eco_2_setup_margin -repair_tns 100 \
    -max_passes $repair_passes -verbose

# Then the new nets are estimated from placement while every other net keeps its extracted parasitics, as
# in the first pass, and slew, setup and hold are repaired. The setup repair here mends what the new
# buffers cost.
estimate_parasitics -placement
read_spef_corners $build/5_3_eco.spef
read_constraints
set_propagated_clock [all_clocks]
split_slow_nets eco_2_setup 30.0 8
repair_design -slew_margin $eco_2_slew_margin
split_limit_violators eco_2_split 10 $extracted_violators $pins_before
repair_timing -setup -sequence "sizeup,swap,vt_swap" -setup_margin $eco_2_setup_margin -repair_tns 100 \
    -max_passes $repair_passes -verbose
if {[catch {repair_hold -verbose} message]} {
    utl::warn FLW 90 "hold repair stopped: $message"
}
legalize_changed $places_before

global_route -end_incremental -allow_congestion {*}[incremental_route_args] \
    -congestion_report_file $build/reports/eco_2_global_route_congestion.rpt
set changed [unroute_changed $pins_before $build/reports/eco_detail_route_drc.rpt]
utl::info FLW 91 "$changed nets changed by the repair or named in the first pass's route violations are routed again"

file delete $build/reports/eco_2_detail_route_drc.rpt
route_in_sessions eco_2 5_4_eco_2
