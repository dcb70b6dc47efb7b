# Procedures of the second ECO pass (eco_2.tcl)

# Without -corner, read_spef annotates the first corner of the session alone, and the others keep what they
# had: placement estimates, or no wires at all. On the top's first ECO database the fast corner then read
# 307 ps of slew at u_miss_unit/_10643_/A2 where a session of that corner alone, as in sign-off, read 349 ps.
proc read_spef_corners {file} {
    foreach corner {slow typical fast} {
        read_spef -corner $corner $file
    }
}

# Each net's pins, with their cells' masters and places, so that the nets that a repair touched can be
# found afterwards
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set items {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend items "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $items]
    }
    return $pins
}

proc instance_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
    }
    return $places
}

# New and resized cells are legalized while every other cell is held where it stands.
proc legalize_changed {places_before} {
    global max_displacement
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name]
                && [dict get $places_before $name] eq "[[$inst getMaster] getName] [$inst getLocation]"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    if {[info exists max_displacement]} {
        detailed_placement -max_displacement $max_displacement
    } else {
        detailed_placement
    }
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

proc unroute {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Nets whose pins changed, moved or are new lose their wires, and so do the nets that the last route's
# violation report names. Returns the number of nets.
proc unroute_changed {pins_before drc_report} {
    set block [ord::get_db_block]
    set pins_after [net_pins]
    set changed 0
    dict for {name pins} $pins_after {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
            continue
        }
        incr changed
        unroute [$block findNet $name]
    }
    if {[file exists $drc_report]} {
        set report [open $drc_report]
        set names [lsort -unique [lmap {all name} [regexp -all -inline {net:(\S+)} [read $report]] {set name}]]
        close $report
        foreach name $names {
            # Bus names stand escaped in the report (ring_data\[16\]), and in the database either way.
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ ""} $name]]
            }
            if {$net eq "NULL"} {
                utl::warn FLW 84 "net $name of the last route's violations is not in the database"
            } elseif {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                incr changed
                unroute $net
            }
        }
    }
    return $changed
}

# Detailed route of the unrouted nets in sessions of their own (eco_2_route.tcl), from the database
# written here. A pin left without an access point (DRT-1231) stops the router on a net that the repair
# did not touch, so that net's wires are taken up as well and the route starts again in a new session.
# The session writes the stage's database (name.odb), its SPEF and its report.
proc route_in_sessions {stage name} {
    global build flow_lib
    set retry_file $build/reports/${stage}_route_retry.txt
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        write_db $build/${name}_unrouted.odb
        file delete $retry_file
        if {![catch {exec env ECO_STAGE=$stage ECO_DATABASE=$name openroad -no_init -no_splash -exit \
                $flow_lib/eco_2_route.tcl >@ stdout 2>@ stderr}]} {
            break
        }
        if {$attempt == 8 || ![file exists $retry_file]} {
            utl::error FLW 85 "the detailed route of $stage failed (try $attempt)"
        }
        set file [open $retry_file]
        set pins [split [string trim [read $file]] "\n"]
        close $file
        foreach pin $pins {
            set inst [$block findInst [file dirname $pin]]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin]]}]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                utl::error FLW 86 "pin $pin of DRT-1231 is not in the database"
            }
            utl::warn FLW 87 "pin $pin has no access point: net [[$iterm getNet] getName] is routed again"
            unroute [$iterm getNet]
        }
    }
    file delete $build/${name}_unrouted.odb
}
