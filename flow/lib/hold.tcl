# Hold repair with the block's margin and buffer budget. The kit's hold buffers (HB*, kept from synthesis
# and setup repair by the platform's *xp* pattern) are freed for this repair alone where a block lists
# them in hold_cells: at the fast corner HB4xp67 delays about 35 ps in 0.073 um2, and BUFx2 13 ps in 0.102.
proc repair_hold {args} {
    global hold_margin hold_buffer_percent hold_cells vt_flavours dont_use
    set freed {}
    if {[info exists hold_cells]} {
        foreach name $hold_cells {
            foreach vt $vt_flavours {
                lappend freed $name[cell_suffix $vt]
            }
        }
    }
    if {[llength $freed]} {
        unset_dont_use [get_lib_cells [lmap name $freed {string cat */ $name}]]
    }
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent {*}$args
    if {[llength $freed]} {
        set_dont_use [get_lib_cells [lmap name $freed {string cat */ $name}]]
    }
}

# Rip-up rounds of an incremental global route after a repair, where a block bounds them
# (incremental_route_rounds): with overflow left from the first route, every incremental route runs the
# rounds again over the whole design.
proc incremental_route_args {} {
    global incremental_route_rounds
    if {[info exists incremental_route_rounds]} {
        return [list -congestion_iterations $incremental_route_rounds]
    }
    return {}
}
