# Congested gcells of the first global route by region of the floorplan
set report [open $build/reports/global_route.txt w]
set in_table 0
foreach line [split $route_log "\n"] {
    if {[string match "*Final congestion report*" $line]} {
        set in_table 1
    }
    if {$in_table} {
        puts $report $line
        if {[string match "Total*" [string trim $line]]} {
            set in_table 0
        }
    }
}

# Overflow by region of the floorplan
set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]
proc box_of {name} {
    global block_db
    return [[$block_db findInst $name] getBBox]
}
set core [$block_db getCoreArea]
set bank0 [box_of u_bank0]
set bank1 [box_of u_bank1]
set bank2 [box_of u_bank2]
set bank3 [box_of u_bank3]
set regions [list \
    "south strip" [list [$core xMin] [$core yMin] [$core xMax] [$bank0 yMin]] \
    "north strip" [list [$core xMin] [$bank2 yMax] [$core xMax] [$core yMax]] \
    "west channel" [list [$bank0 xMin] [$bank0 yMax] [$bank0 xMax] [$bank2 yMin]] \
    "east channel" [list [$bank1 xMin] [$bank1 yMax] [$bank1 xMax] [$bank3 yMin]] \
    "spine" [list [$bank0 xMax] [$bank0 yMin] [$bank1 xMin] [$bank3 yMax]] \
    "west room" [list [$core xMin] [$bank0 yMin] [$bank0 xMin] [$bank2 yMax]] \
    "over banks" {}]

# Each marker of the congestion report names a congested gcell and its direction.
set markers [dict create]
# The router writes no congestion report for a route without overflow.
set congestion_lines {}
if {[file exists $build/reports/global_route_congestion.rpt]} {
    set congestion [open $build/reports/global_route_congestion.rpt r]
    set congestion_lines [split [read $congestion] "\n"]
    close $congestion
}
set direction ""
foreach line $congestion_lines {
    regexp {violation type: *(\S+)} $line -> direction
    if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x0 y0 x1 y1]} {
        set x [expr {round(($x0 + $x1) / 2 * $dbu)}]
        set y [expr {round(($y0 + $y1) / 2 * $dbu)}]
        set where "over banks"
        foreach {name box} $regions {
            if {$box ne {} && $x >= [lindex $box 0] && $x <= [lindex $box 2] && $y >= [lindex $box 1] && $y <= [lindex $box 3]} {
                set where $name
                break
            }
        }
        dict incr markers "$where, [string tolower $direction]"
    }
}
puts $report "\nCongested gcells by region and direction (the report holds at most 20000)"
foreach key [lsort [dict keys $markers]] {
    puts $report [format "%-24s %d" $key [dict get $markers $key]]
}
close $report

