# ECO stage on the routed database: timing repair on extracted parasitics, then a route of only the nets
# that the repair changed. Hold misses that the global route's parasitics hid, and setup paths that
# detailed routing made longer, are mended here without routing the block again.

source [file join [file dirname [info script]] common.tcl]
source $root/flow/$block/route.tcl
source $flow_lib/hold.tcl
source $flow_lib/eco_procs.tcl
set_thread_count $threads

read_eco_corners
read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_constraints
source $layer_rc_tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]

# Parasitics of the routed wires, extracted in a session of its own (eco_extract.tcl): extraction
# drops the detailed router's patches from the database in memory, and the ECO keeps the wires.
read_spef_corners $build/5_3_eco_routed.spef

# Port budgets from the mean clock arrival on the extracted wires
read_constraints
set_propagated_clock [all_clocks]

source $flow_lib/report.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
set extracted_violators [limit_violators 0.9]

# A block may skip the repair (eco_repair 0): the routed database then passes on unchanged.
file delete $build/reports/eco_detail_route_drc.rpt
# Extraction drops the detailed router's patches from the database in memory, so the routed database is
# copied rather than written again.
if {[info exists eco_repair] && !$eco_repair} {
    report_stage eco
    file copy -force $build/5_2_route.odb $build/5_3_eco.odb
    exit
}

set pins_before [net_pins]
set places_before [instance_places]

# The global routes in the database are taken up, so that only what changes is routed again.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
global_route -start_incremental

# Hold cells on paths that miss setup
# Hold after the tree is repaired on placement parasitics, and on the top's fetch inputs it stacked up to
# three HB4 cells (226 ps at SS) on paths that then missed setup by 19 ps on the extracted wires with 22 ps
# of hold to spare at FF (release run). Each hold cell on the worst path of an endpoint that misses setup
# at the slow corner becomes the smallest buffer of its threshold, and the hold repair below puts back what
# hold needs within the setup slack. The cells are swapped rather than removed, because the parasitics
# then stay consistent: with the cells removed, the electrical repair stopped with EST-0104.
set failing_hold_cells [dict create]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    foreach pin [[$path_end path] pins] {
        set lib_cell [[$pin instance] liberty_cell]
        if {$lib_cell ne "NULL" && [lsearch -exact [lmap name $hold_cells {string match $name* [$lib_cell name]}] 1] >= 0} {
            dict set failing_hold_cells [get_full_name [$pin instance]] [sta::sta_to_db_inst [$pin instance]]
        }
    }
}
dict for {name inst} $failing_hold_cells {
    regexp {_ASAP7_75t_\w+$} [[$inst getMaster] getName] suffix
    $inst swapMaster [[ord::get_db] findMaster BUFx2$suffix]
}
utl::info FLW 79 "[dict size $failing_hold_cells] hold cells on paths that miss setup become buffers"

# Placement estimates go in ahead of the extracted parasitics, so that each net that the repair creates or
# changes is estimated from its pins' places while the others keep their extracted values. Without them the
# repair judged such nets by wire load (EST-0027): in the first top ECO a hold cell at l2_fill_data[151]
# then drove 178 ps over its new wire, and sign-off read -118.6 ps of setup there. Made before the
# incremental route was started, they stopped the top's setup repair with GRT-0703.
#
# A block may move cells before the repair (flow/BLOCK/eco.tcl). Their nets keep the placement estimates:
# their extracted parasitics are left out of the SPEF that is read.
set eco_estimated_nets {}
if {[file exists $root/flow/$block/eco.tcl]} {
    source $root/flow/$block/eco.tcl
}
estimate_parasitics -placement
set spef $build/5_3_eco_routed.spef
if {[llength $eco_estimated_nets]} {
    set dropped [dict create]
    foreach name $eco_estimated_nets {
        dict set dropped $name 1
    }
    set ids [dict create]
    set source [open $spef]
    set spef $build/5_3_eco_routed_kept.spef
    set kept [open $spef w]
    set in_map 0
    set skip 0
    while {[gets $source line] >= 0} {
        if {$line eq "*NAME_MAP"} {
            set in_map 1
        } elseif {$in_map && [regexp {^(\*\d+) (\S+)$} $line -> id name]} {
            if {[dict exists $dropped $name]} {
                dict set ids $id 1
            }
        } elseif {[regexp {^\*D_NET (\S+)} $line -> id]} {
            set in_map 0
            set skip [dict exists $ids $id]
        }
        if {!$skip} {
            puts $kept $line
        } elseif {$line eq "*END"} {
            set skip 0
        }
    }
    close $source
    close $kept
    utl::info FLW 80 "[dict size $ids] of [llength $eco_estimated_nets] nets of moved cells are estimated from placement"
}
read_spef_corners $spef
read_constraints
set_propagated_clock [all_clocks]

# The repair: slew and capacitance first (the incremental route after the global route's own repair
# can leave long detours behind, 350 ps of slew on the bank), then setup, then hold with the block's
# margin. Unchanged cells are held where they stand while the new and resized ones are legalized.
# A block may ask for a slew margin (eco_slew_margin, percent of the limit), for nets whose route will be
# longer than their placement estimate.
# A block's longest unbuffered wire (max_wire_length, um) holds here as at placement.
set design_args {}
if {[info exists eco_slew_margin]} {
    lappend design_args -slew_margin $eco_slew_margin
}
if {[info exists max_wire_length]} {
    lappend design_args -max_wire_length $max_wire_length
}
split_slow_nets eco_setup 30.0 8
repair_design {*}$design_args
split_limit_violators eco_split 10 $extracted_violators $pins_before

# Setup is repaired by sizing and threshold swaps only. With buffering and cloning as well, the top's
# repair stopped with GRT-0703 in its 63rd iteration, whatever max_passes said. The block's setup margin
# covers the route that follows: the nets of resized cells are routed again, and on the top the repair's
# -13.0 ps on placement estimates became -27.0 ps on the extracted wires.
repair_timing -setup -sequence "sizeup,swap,vt_swap" -setup_margin $setup_margin -repair_tns 100 \
    -max_passes $repair_passes -verbose
# A hold repair that reaches its buffer budget (RSZ-0060) keeps what it inserted; the hold that is left
# shows in the stage report and in sign-off.
if {[catch {repair_hold -verbose} message]} {
    utl::warn FLW 72 "hold repair stopped: $message"
}

legalize_changed $places_before

# Overflow that the incremental route leaves is left to the detailed router, with a report of it.
global_route -end_incremental -allow_congestion {*}[incremental_route_args] \
    -congestion_report_file $build/reports/eco_global_route_congestion.rpt

# Only the nets whose pins changed, moved or are new lose their wires, and the nets of the violations that
# the detailed route left: in the first top run its two M3 spacing violations beside a supply via stack
# were on nets that the repair did not touch, and one of them stayed through the ECO's route. The wires go
# after the global route, which otherwise takes every net without wires as new and stopped with GRT-0232.
set changed [unroute_changed $pins_before $build/reports/detail_route_drc.rpt]
utl::info FLW 70 "$changed nets changed by the repair or named in the detailed route's violations are routed again"

route_in_sessions eco 5_3_eco
