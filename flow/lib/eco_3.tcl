# Third ECO pass: slew alone, on the second pass's routed database. The second pass's route can lengthen
# a net that no repair touched (at the top a return bit of bank 0 went from 14.9 to 30.3 fF and 359 ps of
# slew), so only what is over the limit on the extracted wires is repaired here, and nothing else moves.
# Setup and hold are not repaired by sizing: each resized cell's nets are routed again, and on the top such
# routes moved the 114 um span into stage_valid by up to 18 ps. Long nets on failing paths are split, and
# a hold miss that starts at an input port gets a delay cell behind the port.

source [file join [file dirname [info script]] common.tcl]
source $root/flow/$block/route.tcl
source $flow_lib/hold.tcl
source $flow_lib/eco_procs.tcl
set_thread_count $threads

read_eco_corners

read_db $build/5_4_eco_2.odb
set ::clock_tree_built 1
read_constraints
source $layer_rc_tcl
set_dont_use $dont_use
read_spef_corners $build/5_4_eco_2.spef
read_constraints
set_propagated_clock [all_clocks]

source $flow_lib/report.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
set extracted_violators [limit_violators 0.9]

# The block's via keep-outs of the second pass (flow/BLOCK/eco_2.tcl) hold for this route too.
source $root/flow/$block/eco_2.tcl

set pins_before [net_pins]
set places_before [instance_places]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
global_route -start_incremental
estimate_parasitics -placement
read_spef_corners $build/5_4_eco_2.spef
read_constraints
set_propagated_clock [all_clocks]
split_slow_nets eco_3_setup 30.0 8
repair_design
split_limit_violators eco_3_split 10 $extracted_violators $pins_before
delay_port_hold eco_3_hold HB1xp67 150.0
legalize_changed $places_before

global_route -end_incremental -allow_congestion {*}[incremental_route_args] \
    -congestion_report_file $build/reports/eco_3_global_route_congestion.rpt
set changed [unroute_changed $pins_before $build/reports/eco_2_detail_route_drc.rpt]
utl::info FLW 93 "$changed nets changed by the slew repair or named in the last route's violations are routed again"

file delete $build/reports/eco_3_detail_route_drc.rpt
route_in_sessions eco_3 5_5_eco_3
