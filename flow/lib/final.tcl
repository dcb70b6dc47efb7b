# Final stage, on the database after the ECO: fill, the database, DEF and netlist for the GDS and sign-off, and a report on extracted
# parasitics at both corners

source [file join [file dirname [info script]] common.tcl]
source $root/flow/$block/route.tcl
set_thread_count $threads

# The database of the last ECO pass: the first (5_3_eco) unless the block runs a second one, which the
# make rule names in ECO_STAGE and ECO_DATABASE.
set eco_stage eco
set eco_database 5_3_eco
if {[info exists ::env(ECO_DATABASE)]} {
    set eco_stage $::env(ECO_STAGE)
    set eco_database $::env(ECO_DATABASE)
}
read_views_corners
read_db $build/$eco_database.odb
set ::clock_tree_built 1
read_constraints
source $layer_rc_tcl
set_propagated_clock [all_clocks]

# Decap first, then fillers in what is left. The placer fills each gap with the flavour of its
# neighbours, since the implant layers must continue, so every flavour's fill cells are offered.
set fill_masters {}
foreach vt $vt_flavours {
    foreach name $fill_cells {
        lappend fill_masters $name[cell_suffix $vt]
    }
}
filler_placement $fill_masters
check_placement -verbose
global_connect

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [list {*}$fill_masters TAPCELL[cell_suffix [lindex $vt_flavours 0]]] $build/6_final.v

# Extraction with the platform's rules, for this report and the block's timing views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
# Without -corner, read_spef annotates the first corner alone, and the fast corner was timed without wires.
foreach corner {slow fast} {
    read_spef -corner $corner $build/6_final.spef
}

# The port budgets count from the registers' mean clock arrival, which is measured again on the extracted
# wires. Read before them, it came from the wireless tree, and this report read 47 ps worse than sign-off.
read_constraints
set_propagated_clock [all_clocks]

source $flow_lib/report.tcl
report_stage final

# Clock slew at the clock pins, held under sign-off's limit (flow/lib/clock_slew.tcl)
source $flow_lib/clock_slew.tcl
check_clock_pin_slew $build/reports/final_summary.txt

# Detailed-route violations left, from the router's last report: the last ECO pass's when it routed, else
# the detailed route stage's. The router writes no report when it ends clean, so without either the count
# is written as unknown, never as zero.
set violations unknown
foreach name [list ${eco_stage}_detail_route_drc.rpt detail_route_drc.rpt] {
    if {[file exists $build/reports/$name]} {
        set violations 0
        set drc [open $build/reports/$name r]
        while {[gets $drc line] >= 0} {
            if {[string match "violation type:*" [string trim $line]]} {
                incr violations
            }
        }
        close $drc
        break
    }
}
set summary [open $build/reports/final_summary.txt a]
puts $summary "route_violations $violations"
close $summary
