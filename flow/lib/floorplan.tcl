# Floorplan stage: netlist, constraints and the block's own floorplan

source [file join [file dirname [info script]] common.tcl]

read_views SS
read_verilog $build/1_synth.v
link_design $design
read_constraints

source $root/flow/$block/floorplan.tcl

# Scan flops
if {[info exists scan_chains]} {
    source $flow_lib/scan.tcl
    insert_scan_flops
}

# Cells that the block places by hand, once they have their final masters
if {[file exists $root/flow/$block/preplace.tcl]} {
    source $root/flow/$block/preplace.tcl
}

write_db $build/2_floorplan.odb
