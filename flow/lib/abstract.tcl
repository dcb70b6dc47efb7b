# Views of a hardened block for the level above: abstract LEF, or the Liberty of one corner
# (FLOW_DB names the database, VIEW the view: lef, SS, TT or FF)

source [file join [file dirname [info script]] common.tcl]

set view $::env(VIEW)
file mkdir $build/views

# Each corner is written in a session of its own. With several corners loaded, every view would get
# the slow corner's clock-to-output, which hides hold misses at the top.
if {$view eq "lef"} {
    read_db $::env(FLOW_DB)

    # Every layer that the block routes is blocked over its whole area, so the top crosses it on M7 only.
    write_abstract_lef -bloat_occupied_layers [block_lef $root $design]
    exit
}

read_views $view
read_db $::env(FLOW_DB)

# The clock ports keep no driving cell here, because write_timing_model would add its delay to every arc.
# A routed block has its tree, and its views carry the tree's insertion delay and extracted parasitics.
set ::views_sdc 1
# A database after the clock tree without routes (FLOW_CLOCK_TREE=1) gets placement parasitics, so that the
# top can start before the bank is routed.
set routed [expr {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""}]
set tree [expr {$routed || ([info exists ::env(FLOW_CLOCK_TREE)] && $::env(FLOW_CLOCK_TREE))}]
set ::clock_tree_built $tree
read_constraints
source $layer_rc_tcl
if {$tree} {
    set_propagated_clock [all_clocks]
}
if {$routed} {
    read_spef $::env(FLOW_SPEF)
} else {
    estimate_parasitics -placement
}

set view_file [block_lib $root $design $view]
write_timing_model -library_name [file rootname [file tail $view_file]] -cell_name $design $view_file

# Mean clock arrival at the registers
# The view's clock tree paths give the earliest and the latest clock pin, and the SRAMs, joined a few levels
# above the leaves, are the earliest: their midpoint lies well before the registers' mean, from which the
# port budgets count. The level above balances its own registers to this figure (ps).
set clock_file [open [file rootname $view_file]_clocks.txt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $clock_file [format "%s %.1f" $name [mean_clock_arrival $name]]
}
close $clock_file
