# Clock pins of SRAM macros, taken off the clock for the tree build and joined to the register tree after it

# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers
# that feed them. Returns pin and net pairs for join_clock_pins.
proc detach_clock_pins {masters pin_names} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} {
            continue
        }
        foreach name $pin_names {
            set pin [$inst findITerm $name]
            set net [$pin getNet]
            if {$net eq "NULL"} {
                continue
            }
            lappend detached $pin $net
            $pin disconnect
        }
    }
    return $detached
}

# Each pin joins the tree levels_up buffer levels above the nearest leaf buffer of its own clock's register
# tree (clkbuf_leaf_N_NET or clkbuf_leaf_N_NET_regs), or the clock net itself where the tree has no leaf.
# The kit's SRAM models ask for about 50 ps of hold on every input, so a macro clocked a few levels ahead
# of the registers that feed it needs far fewer hold buffers, and its read paths gain the same time.
proc join_clock_pins {detached {levels_up 0}} {
    set block_db [ord::get_db_block]
    foreach {pin root_net} $detached {
        set pin_box [$pin getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set leaf_pattern "^clkbuf_leaf_\[0-9\]+_[regsub -all {[][\\.]} [$root_net getName] {\\\0}](_regs)?\$"
        set nearest $root_net
        set nearest_distance inf
        foreach inst [$block_db getInsts] {
            if {![regexp $leaf_pattern [$inst getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $nearest_distance} {
                set nearest [[$inst findITerm Y] getNet]
                set nearest_distance $distance
            }
        }
        for {set level 0} {$level < $levels_up && $nearest ne $root_net} {incr level} {
            set driver [$nearest getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set nearest [[[$driver getInst] findITerm A] getNet]
        }
        $pin connect $nearest
    }
}
