# Parasitics of the routed database for the ECO stage

source [file join [file dirname [info script]] common.tcl]
source $root/flow/$block/route.tcl
set_thread_count $threads

read_views_corners
read_db $build/5_2_route.odb
source $layer_rc_tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_3_eco_routed.spef
