# Bank port budgets from the four placements in the top and from the placed bank, and the budgets against
# the routed top with the pin order of both levels

# Run on the top first (BLOCK=icache_top, and again with BUDGET_STAGE=global_route for the trial route),
# then on the bank (BLOCK=icache_bank), which adds the bank side and writes the report. With
# BUDGET_STAGE=final both runs read the final databases instead, and the bank's writes budgets.csv.
# Hold is measured by the same two runs with BUDGET_SIDE=min, at the fast corner (BUDGET_CORNER=FF) and at
# the slow one, the bank's writing hold_STAGE_fast.csv and hold_STAGE_slow.csv. At the final and route
# stages they come before the bank's run for setup, which adds the hold columns to budgets.csv. The route
# stage reads the top's routed database (5_2_route.odb) with the parasitics that its first ECO pass
# extracts (5_3_eco_routed.spef) and the bank's final database, and writes budgets_route.csv.
source [file join [file dirname [file normalize [info script]]] .. flow lib common.tcl]
set_thread_count 4

set stage place
if {[info exists ::env(BUDGET_STAGE)] && $::env(BUDGET_STAGE) ne ""} {
    set stage $::env(BUDGET_STAGE)
}
set database [dict get {place 3_place.odb global_route 5_1_global_route.odb route 5_2_route.odb final 6_final.odb} $stage]
set parasitics 6_final.spef
if {$block eq "icache_top" && $stage eq "route"} {
    set parasitics 5_3_eco_routed.spef
}
if {$block eq "icache_bank" && $stage eq "global_route"} {
    utl::error FLW 51 "the bank side is measured on its placement or its final database only"
}
if {$block eq "icache_bank" && $stage eq "route"} {
    set database 6_final.odb
}
set timed [expr {$stage in {route final}}]
set top_database [dict get {place 3_place.odb global_route 5_1_global_route.odb route 5_2_route.odb final 6_final.odb} $stage]

# Each corner is timed in a session of its own, so that every clock arrival and pin property belongs to
# that corner alone.
set corner SS
if {[info exists ::env(BUDGET_CORNER)] && $::env(BUDGET_CORNER) ne ""} {
    set corner $::env(BUDGET_CORNER)
}
if {$corner ni {SS FF}} {
    utl::error FLW 55 "BUDGET_CORNER is $corner, expected SS or FF"
}
set side [dict get {SS max FF min} $corner]
if {[info exists ::env(BUDGET_SIDE)] && $::env(BUDGET_SIDE) ne ""} {
    set side $::env(BUDGET_SIDE)
}
if {"$corner $side" ni {{SS max} {SS min} {FF min}}} {
    utl::error FLW 63 "BUDGET_SIDE $side at BUDGET_CORNER $corner: setup is measured at SS, hold at SS and FF"
}
set suffix [dict get {{SS max} "" {SS min} _slow {FF min} _fast} "$corner $side"]
set corner_name [dict get {SS "the slow corner (SS, 0.63 V, 100 C)" FF "the fast corner (FF, 0.77 V, 25 C)"} $corner]

# Databases and views are read from copies in build/budgets/db, because the flow may rebuild the
# originals while this runs. The final stage reads build/BLOCK in place, and the hand-off runs it in a
# staging tree that holds copies (flow/handoff.mk).
set budgets $root/build/budgets
set copies $budgets/db
if {$timed} {
    set copies $root/build
}
file mkdir $budgets

proc block_lef {root name} {
    return $::copies/$name/views/$name.lef
}

proc block_lib {root name corner} {
    return $::copies/$name/views/${name}_[dict get {SS slow TT typical FF fast} $corner].lib
}

if {$block eq "icache_top" && ![file readable [block_lib $root icache_bank $corner]]} {
    utl::error FLW 56 "[block_lib $root icache_bank $corner] is missing"
}
read_views $corner
read_db $copies/$block/$database

# With the flow's procedures loaded, the top's SDC adds 12 ps of hold uncertainty at the return registers
# for the flow's own repair. Hold at the bank pins is judged as sign-off reads the SDC, without it.
if {$side eq "min" && [info procs ::flow_bank_insertion] ne ""} {
    rename ::flow_bank_insertion ""
}

# The final databases are timed with their trees and extracted parasitics. The parasitics are read before
# the SDC, because the SDC picks the register at the mean clock arrival as it is read, and again after it,
# so that its loads are timed. The bank's SDC leaves its clock ports without a driving cell here, as for its
# timing views, so that its clock arrivals are those that the views carry into the top.
source $layer_rc_tcl
if {$timed} {
    read_spef $copies/$block/$parasitics
    set ::views_sdc 1
    set ::clock_tree_built 1
}
read_constraints
switch $stage {
    place {
        estimate_parasitics -placement
    }
    global_route {
        estimate_parasitics -global_routing
    }
    route -
    final {
        set_propagated_clock [all_clocks]
        read_spef $copies/$block/$parasitics
    }
}

# Timing is updated before any pin property is read, since the tool crashes otherwise on the routed top.
report_worst_slack -max
if {$side eq "min"} {
    report_worst_slack -min
}

# Port groups
# Scan chain 0 runs on ring_clk and takes the ring's budget. The clocks and scan_en, which is held
# low in this mode, belong to no group.
proc port_group {name} {
    switch -glob -- $name {
        req_* { return req_* }
        rsp_* { return rsp_* }
        miss_* { return miss_* }
        fill_* { return fill_* }
        cfg_ready { return cfg_ready }
        rst_n { return rst_n }
        ring_clk { return "" }
        ring_* { return ring_* }
        scan_en { return "" }
        {scan_in\[0\]} - {scan_out\[0\]} { return {scan_*[0]} }
        scan_* { return {scan_*[1:7]} }
    }
    return ""
}

proc group_clock {group} {
    if {$group in {ring_* {scan_*[0]}}} {
        return ring_clk
    }
    return clk
}

set groups {req_* rsp_* miss_* fill_* cfg_ready rst_n ring_* {scan_*[0]} {scan_*[1:7]}}

# Whether one outside delay is worse than another, which is later for setup and earlier for hold
proc worse {figure other} {
    if {$::side eq "max"} {
        return [expr {$figure > $other}]
    }
    return [expr {$figure < $other}]
}

set setup_uncertainty 30.0
foreach clock {clk ring_clk} {
    set cycle($clock) [expr {[get_property [get_clocks $clock] period] - $setup_uncertainty}]
}

# Pin order of the level's outline: every pin with its edge, layer and offset along that edge from the
# south-west corner. Supply pins are straps over the block, listed as such by their offset along the west
# edge (horizontal straps) or the south edge (vertical ones).
proc write_pin_order {path source} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set rows {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
                if {[$bterm getSigType] in {POWER GROUND}} {
                    set edge strap
                    set offset [expr {[$box getDX] >= [$box getDY] ? $y : $x}]
                } else {
                    set distance [dict create \
                        west [expr {[$box xMin] - [$die xMin]}] \
                        south [expr {[$box yMin] - [$die yMin]}] \
                        east [expr {[$die xMax] - [$box xMax]}] \
                        north [expr {[$die yMax] - [$box yMax]}]]
                    set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
                    set offset [expr {$edge in {west east} ? $y : $x}]
                }
                lappend rows [list [lsearch {west south east north strap} $edge] $offset \
                    [$bterm getName] [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] $x $y]
            }
        }
    }

    set channel [open $path w]
    puts $channel "# Generated by scripts/bank_budgets.tcl (BUDGET_STAGE=final) from $source. Do not edit."
    puts $channel "pin,direction,edge,layer,offset_um,x_um,y_um"
    foreach row [lsort -real -index 1 [lsort -dictionary -index 2 $rows]] {
        lappend by_edge([lindex $row 0]) $row
    }
    foreach rank [lsort -integer [array names by_edge]] {
        foreach row $by_edge($rank) {
            lassign $row rank offset name direction edge layer x y
            puts $channel [format "%s,%s,%s,%s,%.3f,%.3f,%.3f" $name $direction $edge $layer \
                [expr {$offset / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}]]
        }
    }
    close $channel
}

# Top side
# For a bank input, the latest arrival at the pin from the launching register. For a bank output, the
# cycle less the earliest required time at the pin, back from the capturing register. The view's
# clock-to-output arcs, which carry its clock insertion delay, do not enter the second figure. On the
# routed top both count from the clock's arrival at the bank's clock pin, and the bank side adds the
# arrival inside the bank. The hold figures (BUDGET_SIDE=min) are the earliest arrival at an input, and
# for an output the reference less the hold required time at the pin, to which the bank side also adds
# its hold uncertainty. The arrival at the clock pin is taken at the edge that the check itself uses: late
# where the bank launches for setup or captures for hold, early where it captures for setup or launches
# for hold. The top's required times hold the common path's pessimism credit, which belongs to that
# pairing; counted from the midpoint, the hold figure of a north bank's return read 6.8 ps too early.
if {$block eq "icache_top"} {
    set banks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "icache_bank"} {
            lappend banks [$inst getName]
        }
    }

    foreach bank $banks {
        foreach clock {clk ring_clk} {
            foreach direction {input output} {
                set reference($bank,$clock,$direction) 0.0
            }
            if {$timed} {
                set clock_pin [get_pins $bank/$clock]
                set late [get_property $clock_pin arrival_max_rise]
                set early [get_property $clock_pin arrival_min_rise]
                set reference($bank,$clock,output) [expr {$side eq "max" ? $late : $early}]
                set reference($bank,$clock,input) [expr {$side eq "max" ? $early : $late}]
            }
        }
    }

    foreach bank [lsort $banks] {
        foreach pin [get_pins $bank/*] {
            set name [get_property $pin lib_pin_name]
            set group [port_group $name]
            if {$group eq ""} {
                continue
            }
            set direction [get_property $pin direction]
            set key [list $group $direction $bank]
            set outside ""
            foreach edge {rise fall} {
                set arrival [get_property $pin arrival_${side}_$edge]
                set slack [get_property $pin slack_${side}_$edge]
                if {![string is double -strict $arrival] || ![string is double -strict $slack]
                    || abs($arrival) > 1e6 || abs($slack) > 1e6} {
                    continue
                }
                set clock [group_clock $group]
                set point $reference($bank,$clock,$direction)
                if {$direction eq "input"} {
                    set delay [expr {$arrival - $point}]
                } elseif {$side eq "max"} {
                    set delay [expr {$cycle($clock) - ($arrival + $slack) + $point}]
                } else {
                    set delay [expr {$point - ($arrival - $slack)}]
                }
                if {$outside eq "" || [worse $delay $outside]} {
                    set outside $delay
                }
            }
            if {$outside eq ""} {
                set outside -
            }

            # Slew into a bank input and load on a bank output, for the bank side
            set condition 0.0
            if {$direction eq "input"} {
                set condition [get_property $pin slew_max]
            } else {
                set net [get_nets -quiet -of_objects $pin]
                if {$net ne ""} {
                    set condition [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] max]]
                }
            }

            if {![info exists worst($key)]} {
                set worst($key) [list - - 0.0]
            }
            lassign $worst($key) outside_so_far name_so_far condition_so_far
            if {$outside ne "-" && ($outside_so_far eq "-" || [worse $outside $outside_so_far])} {
                set outside_so_far $outside
                set name_so_far $name
            }
            set worst($key) [list $outside_so_far $name_so_far [expr {max($condition_so_far, $condition)}]]
        }
    }

    set outside_file [open $budgets/top_$stage$suffix.txt w]
    foreach key [lsort [array names worst]] {
        lassign $worst($key) outside name condition
        puts $outside_file [list {*}$key $outside $name [format %.1f $condition]]
    }
    close $outside_file

    # Worst path of each group
    set paths_file $budgets/top_paths_$stage$suffix.rpt
    file delete $paths_file
    foreach key [lsort [array names worst]] {
        lassign $key group direction bank
        lassign $worst($key) outside name
        if {$outside eq "-"} {
            continue
        }
        set group_worst 1
        foreach other [array names worst [list $group $direction *]] {
            if {[lindex $worst($other) 0] ne "-" && [worse [lindex $worst($other) 0] $outside]} {
                set group_worst 0
            }
        }
        if {!$group_worst} {
            continue
        }
        if {$direction eq "input"} {
            report_checks -to [get_pins $bank/$name] -path_delay $side -format full -fields {slew cap fanout} \
                -digits 1 >> $paths_file
        } else {
            report_checks -through [get_pins $bank/$name] -path_delay $side -format full -fields {slew cap fanout} \
                -digits 1 >> $paths_file
        }
    }

    if {$stage eq "final" && $side eq "max"} {
        write_pin_order $budgets/top_pin_order.csv build/icache_top/6_final.odb
    }
    exit
}

# Top figures, by group and direction over the four instances
proc read_top {path} {
    set figures [dict create]
    set top_file [open $path r]
    while {[gets $top_file line] >= 0} {
        lassign $line group direction bank outside name condition
        dict set figures [list $group $direction] $bank [list $outside $name $condition]
    }
    close $top_file
    return $figures
}

# Budgets of one side (max or min) of the bank's SDC as the tool holds it, one port a line, by group and
# direction
proc read_budgets {sdc_copy side} {
    write_sdc -no_timestamp $sdc_copy
    set other [dict get {max min min max} $side]
    set values [dict create]
    set sdc_channel [open $sdc_copy r]
    while {[gets $sdc_channel line] >= 0} {
        if {![regexp {^set_(input|output)_delay (\S+) (.*) \[get_ports (?:\{([^\}]+)\}|([^\s\]]+))\]$} $line -> kind value \
                options braced plain]} {
            continue
        }
        if {[regexp " -${other}( |\$)" " $options"]} {
            continue
        }
        set group [port_group $braced$plain]
        if {$group ne ""} {
            dict lappend values [list $group $kind] $value
        }
    }
    close $sdc_channel

    set budgets [dict create]
    dict for {key found} $values {
        set found [lsort -real -unique $found]
        if {[llength $found] > 1} {
            utl::error FLW 54 "the SDC gives [join $key { }] ports several -$side budgets: [join $found {, }]"
        }
        dict set budgets $key [lindex $found 0]
    }
    return $budgets
}

# Parasitics of both levels, by the file that each final database's 6_final.spef links to in the hand-off
proc parasitics_name {} {
    if {!$::timed} {
        return "placement parasitics"
    }
    set names {}
    foreach name {icache_top icache_bank} {
        set path $::copies/$name/[expr {$name eq "icache_top" && $::stage eq "route" ? "5_3_eco_routed.spef" : "6_final.spef"}]
        if {[file type $path] eq "link"} {
            set path [file readlink $path]
        }
        lappend names [file join {*}[lrange [file split $path] end-1 end]]
    }
    return "the parasitics in [join $names { and }]"
}

# Hold budgets, at the fast or the slow corner
# The bank's own check holds an output until the mean register arrival plus the hold uncertainty less the
# -min output delay, and assumes that an input changes no earlier than the mean arrival plus the -min input
# delay. The top needs an output held until its hold required time at the pin, and may change an input at
# its earliest arrival. A negative outside delay on an output therefore asks for a negative -min budget.
if {$side eq "min"} {
    set tag [string tolower $corner]
    file delete $budgets/hold_$stage$suffix.csv
    set top_path $budgets/top_$stage$suffix.txt
    if {![file readable $top_path]} {
        utl::error FLW 57 "$top_path is missing, so run this script with BLOCK=icache_top BUDGET_CORNER=$corner BUDGET_SIDE=min first"
    }
    set figures [read_top $top_path]

    foreach clock {clk ring_clk} {
        set inside_arrival($clock) [mean_clock_arrival $clock]
    }

    set sdc_copy $budgets/bank_$stage$suffix.sdc
    set budget [read_budgets $sdc_copy min]
    set sdc_channel [open $sdc_copy r]
    while {[gets $sdc_channel line] >= 0} {
        if {[regexp {^set_clock_uncertainty (?:-hold )?([-0-9.]+) (\S+)$} $line -> value clock]} {
            set uncertainty($clock) $value
        }
    }
    close $sdc_channel
    foreach clock {clk ring_clk} {
        if {![info exists uncertainty($clock)]} {
            utl::error FLW 58 "the bank's SDC sets no hold uncertainty on $clock"
        }
    }

    set instances [lsort [dict keys [lindex [dict values $figures] 0]]]
    set header {group direction clock min_budget_ps}
    foreach bank $instances {
        lappend header outside_min_${tag}_${bank}_ps
    }
    lappend header least_outside_min_${tag}_ps least_outside_min_${tag}_pin least_hold_margin_${tag}_ps
    set rows [list [join $header ,]]
    foreach group $groups {
        foreach direction {input output} {
            set key [list $group $direction]
            if {![dict exists $budget $key]} {
                continue
            }
            set clock [group_clock $group]
            set value [dict get $budget $key]
            set row [list $group $direction $clock [format %.1f $value]]
            set least -
            set least_pin -
            foreach bank $instances {
                set figure -
                if {[dict exists $figures $key $bank]} {
                    lassign [dict get $figures $key $bank] figure name
                }
                if {$figure ne "-"} {
                    if {$direction eq "input"} {
                        set figure [expr {$figure - $inside_arrival($clock)}]
                    } else {
                        set figure [expr {$figure + $inside_arrival($clock) + $uncertainty($clock)}]
                    }
                    if {$least eq "-" || $figure < $least} {
                        set least $figure
                        set least_pin $bank/$name
                    }
                    set figure [format %.1f $figure]
                }
                lappend row $figure
            }
            if {$least eq "-"} {
                utl::error FLW 59 "no $group $direction pin of any placement has hold timing at $corner_name in $top_path"
            }
            lappend row [format %.1f $least] $least_pin [format %.1f [expr {$least - $value}]]
            lappend rows [join $row ,]
        }
    }

    set sources [string range $copies [expr {[string length $root] + 1}] end]
    set hold_channel [open $budgets/hold_$stage$suffix.csv w]
    puts $hold_channel "# Generated by scripts/bank_budgets.tcl (BUDGET_STAGE=$stage BUDGET_CORNER=$corner BUDGET_SIDE=min) from $sources/icache_top/$top_database and $sources/icache_bank/$database. Do not edit."
    puts $hold_channel [format "# Hold columns (%s) at %s with %s, mean clock arrival inside the bank clk %.1f ps and ring_clk %.1f ps, hold uncertainty clk %.1f ps and ring_clk %.1f ps" \
        $tag $corner_name [parasitics_name] $inside_arrival(clk) $inside_arrival(ring_clk) $uncertainty(clk) $uncertainty(ring_clk)]
    puts $hold_channel [join $rows \n]
    close $hold_channel
    puts [join $rows \n]
    exit
}

# Budgets against the routed top
# Each budget is the delay outside the bank that the bank's SDC sets, counted from the mean clock arrival
# at the bank's registers. The top's figure for each placement counts from the same point: the arrival at
# that bank's clock pin, from the top, and the mean arrival inside the bank, from here.
if {$timed} {
    if {![file readable $budgets/top_$stage.txt]} {
        utl::error FLW 53 "$budgets/top_$stage.txt is missing, so run this script with BLOCK=icache_top first"
    }
    set routed [read_top $budgets/top_$stage.txt]

    foreach clock {clk ring_clk} {
        set inside_arrival($clock) [mean_clock_arrival $clock]
    }

    set budget [read_budgets $budgets/bank_final.sdc max]

    # Hold columns from the bank's runs at the fast and the slow corner. The -min budget is given once,
    # ahead of the fast corner's columns.
    set hold_rows [dict create]
    set hold_header {}
    set hold_descriptions {}
    foreach hold_suffix {_fast _slow} first {3 4} {
        set hold_path $budgets/hold_$stage$hold_suffix.csv
        if {![file readable $hold_path]} {
            utl::error FLW 60 "$hold_path is missing, so run this script with BUDGET_SIDE=min at that corner on the top and then on the bank first"
        }
        set description ""
        set header ""
        set rows_of_file [dict create]
        set hold_channel [open $hold_path r]
        while {[gets $hold_channel line] >= 0} {
            set fields [split $line ,]
            if {[string match "# Hold columns *" $line]} {
                set description $line
            } elseif {[lindex $fields 0] eq "group"} {
                set header [lrange $fields $first end]
            } elseif {![string match "#*" $line]} {
                dict set rows_of_file [lrange $fields 0 2] [lrange $fields $first end]
            }
        }
        close $hold_channel
        if {$description eq "" || $header eq ""} {
            utl::error FLW 61 "$hold_path has no description or header line"
        }
        set setup_keys [lmap key [dict keys $budget] {list {*}$key [group_clock [lindex $key 0]]}]
        if {[lsort $setup_keys] ne [lsort [dict keys $rows_of_file]]} {
            utl::error FLW 62 "the groups of $hold_path differ from those of the slow corner's budgets"
        }
        lappend hold_descriptions $description
        lappend hold_header {*}$header
        dict for {key values} $rows_of_file {
            dict lappend hold_rows $key {*}$values
        }
    }

    set instances [lsort [dict keys [lindex [dict values $routed] 0]]]
    set csv [open $budgets/[expr {$stage eq "final" ? "budgets.csv" : "budgets_$stage.csv"}] w]
    puts $csv "# Generated by scripts/bank_budgets.tcl (BUDGET_STAGE=$stage) from build/icache_top/$top_database and build/icache_bank/$database. Do not edit."
    puts $csv [format "# Setup columns at the slow corner (SS, 0.63 V, 100 C) with %s, mean clock arrival inside the bank clk %.1f ps and ring_clk %.1f ps" \
        [parasitics_name] $inside_arrival(clk) $inside_arrival(ring_clk)]
    puts $csv [join $hold_descriptions \n]
    set header {group direction clock budget_ps}
    foreach bank $instances {
        lappend header outside_${bank}_ps
    }
    lappend header worst_outside_ps worst_pin
    foreach bank $instances {
        lappend header margin_${bank}_ps
    }
    puts $csv [join [list {*}[lappend header least_margin_ps] {*}$hold_header] ,]
    foreach group $groups {
        foreach direction {input output} {
            set key [list $group $direction]
            if {![dict exists $budget $key]} {
                continue
            }
            set clock [group_clock $group]
            set values [dict get $budget $key]
            set row [list $group $direction $clock [format %.1f $values]]
            set outside {}
            set worst -
            set worst_pin -
            foreach bank $instances {
                set figure -
                if {[dict exists $routed $key $bank]} {
                    lassign [dict get $routed $key $bank] figure name
                }
                if {$figure ne "-"} {
                    set sign [expr {$direction eq "input" ? -1.0 : 1.0}]
                    set figure [expr {$figure + $sign * $inside_arrival($clock)}]
                    if {$worst eq "-" || $figure > $worst} {
                        set worst $figure
                        set worst_pin $bank/$name
                    }
                    set figure [format %.1f $figure]
                }
                lappend outside $figure
            }
            lappend row {*}$outside [expr {$worst eq "-" ? "-" : [format %.1f $worst]}] $worst_pin
            set least -
            foreach figure $outside {
                if {$figure eq "-"} {
                    lappend row -
                    continue
                }
                set margin [expr {$values - $figure}]
                lappend row [format %.1f $margin]
                if {$least eq "-" || $margin < $least} {
                    set least $margin
                }
            }
            lappend row [expr {$least eq "-" ? "-" : [format %.1f $least]}]
            puts $csv [join [list {*}$row {*}[dict get $hold_rows [list $group $direction $clock]]] ,]
        }
    }
    close $csv

    if {$stage eq "final"} {
        write_pin_order $budgets/pin_order.csv build/icache_bank/6_final.odb
    }
    exit
}

if {![file readable $budgets/top_place.txt]} {
    utl::error FLW 50 "$budgets/top_place.txt is missing, so run this script with BLOCK=icache_top first"
}
set placed [read_top $budgets/top_place.txt]
set routed [dict create]
if {[file readable $budgets/top_global_route.txt]} {
    set routed [read_top $budgets/top_global_route.txt]
}

proc group_worst {figures key} {
    set worst -
    set where "no timed path in the top"
    set condition 0.0
    if {![dict exists $figures $key]} {
        return [list $worst $where $condition]
    }
    dict for {bank figure} [dict get $figures $key] {
        lassign $figure outside name pin_condition
        if {$outside ne "-" && ($worst eq "-" || $outside > $worst)} {
            set worst $outside
            set where $bank/$name
        }
        set condition [expr {max($condition, $pin_condition)}]
    }
    return [list $worst $where $condition]
}

# Bank side
# For an input, the delay from the input delay's edge to the first register's setup, and for an output,
# from the clock edge to the pin. Each is the worst path of the five ports with the least slack in the
# group, first with the bank's own drivers and loads, then with the slew and load that the top presents.
proc inside_delays {} {
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set group [port_group $name]
        if {$group eq ""} {
            continue
        }
        set slack [get_property $port slack_max]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            continue
        }
        lappend by_slack([list $group [get_property $port direction]]) [list $slack $name]
    }

    set delays [dict create]
    foreach key [array names by_slack] {
        set direction [lindex $key 1]
        set worst_inside ""
        foreach candidate [lrange [lsort -real -index 0 $by_slack($key)] 0 4] {
            set name [lindex $candidate 1]
            if {$direction eq "input"} {
                set path_end [lindex [find_timing_paths -from [get_ports $name] -path_delay max] 0]
                set start_arrival [[[$path_end path] start_path] arrival]
                set inside [expr {[$path_end data_arrival_time] - $start_arrival + [$path_end margin]}]
            } else {
                set path_end [lindex [find_timing_paths -to [get_ports $name] -path_delay max] 0]
                set inside [$path_end data_arrival_time]
            }
            set inside [sta::time_sta_ui $inside]
            if {$worst_inside eq "" || $inside > $worst_inside} {
                set worst_inside $inside
                set worst_port $name
            }
        }
        dict set delays $key [list $worst_inside $worst_port]
    }
    return $delays
}

set own [inside_delays]

set paths_file $budgets/bank_paths.rpt
file delete $paths_file
dict for {key figure} $own {
    set port [get_ports [lindex $figure 1]]
    if {[lindex $key 1] eq "input"} {
        report_checks -from $port -path_delay max -format full -fields {slew cap fanout} -digits 1 >> $paths_file
    } else {
        report_checks -to $port -path_delay max -format full -fields {slew cap fanout} -digits 1 >> $paths_file
    }
}

# The top's worst slew and load of each group replace the bank's driving cell and load. The driving cell
# would override an input transition on the port, so the slew is assigned to the pins that the port drives.
proc present_top {figures} {
    global groups
    set presented [dict create]
    foreach group $groups {
        foreach direction {input output} {
            set condition [lindex [group_worst $figures [list $group $direction]] 2]
            dict set presented [list $group $direction] $condition
            if {$condition <= 0.0} {
                continue
            }
            foreach port [get_ports *] {
                set name [get_full_name $port]
                if {[port_group $name] ne $group || [get_property $port direction] ne $direction} {
                    continue
                }
                if {$direction eq "output"} {
                    set_load $condition $port
                    continue
                }
                set net [get_nets -quiet $name]
                if {$net eq ""} {
                    utl::error FLW 52 "no net of the same name on input $name"
                }
                foreach pin [get_pins -quiet -of_objects $net] {
                    if {[get_property $pin direction] eq "input"} {
                        set_assigned_transition -rise -fall $condition $pin
                    }
                }
            }
        }
    }
    return $presented
}

set presented_placed [present_top $placed]
set inside_placed [inside_delays]
if {[dict size $routed] > 0} {
    set presented_routed [present_top $routed]
    set inside_routed [inside_delays]
}

# Proposal for the core ports
# The margin covers the clock tree and routing, which placement does not see. A launching or capturing
# register in the top may sit up to 5% of the period (47 ps) from the mean clock arrival that the budgets
# count from, and routed wires come out longer and more coupled than the placement estimate. The ring and
# the scan pins keep their budgets, because a ring hop between banks also carries the sending bank's own
# inside, and the top does not stitch its scan chains yet.
set clock_margin 50.0
set route_share 0.15
set present_budget(clk) 600.0
set present_budget(ring_clk) 4000.0

proc figure {value} {
    if {$value eq "-"} {
        return [format %9s -]
    }
    return [format %9.1f $value]
}

set report [open $budgets/bank_budgets.rpt w]
puts $report "Bank port budgets at the slow corner (SS, 0.63 V, 100 C), 5% derates, ideal clocks"
puts $report "Top: $copies/icache_top/3_place.odb with [block_lib $root icache_bank SS], placement parasitics"
if {[dict size $routed] > 0} {
    puts $report "Top, trial route: $copies/icache_top/5_1_global_route.odb, global route parasitics"
}
puts $report "Bank: $copies/icache_bank/3_place.odb with its own SDC, placement parasitics"
puts $report [format "Cycle: clk %.1f ps, ring_clk %.1f ps, after %.0f ps setup uncertainty" $cycle(clk) \
    $cycle(ring_clk) $setup_uncertainty]
puts $report "Outside: for an input, the latest arrival at the bank pin; for an output, the cycle less the earliest"
puts $report "required time at the pin. Inside: input to the first register's setup, or clock edge to the output."

puts $report ""
puts $report "Outside delay by instance, placed top (ps)"
set instances [lsort [dict keys [lindex [dict values $placed] 0]]]
set header [format "%-12s %-7s" group dir]
foreach bank $instances {
    append header [format " %9s" $bank]
}
puts $report [append header [format " %9s  %s" worst "worst pin"]]
foreach group $groups {
    foreach direction {input output} {
        set key [list $group $direction]
        if {![dict exists $placed $key]} {
            continue
        }
        set row [format "%-12s %-7s" $group $direction]
        foreach bank $instances {
            append row " [figure [lindex [dict get $placed $key $bank] 0]]"
        }
        lassign [group_worst $placed $key] outside where
        puts $report "$row [figure $outside]  $where"
    }
}

puts $report ""
puts $report "Inside delay of the bank (ps), with its own drivers and loads and with the top's worst slew (ps) and load (fF)"
puts $report [format "%-12s %-7s %9s %9s %9s %9s %9s  %s" group dir own "placed" inside "routed" inside "worst port, own"]
foreach group $groups {
    foreach direction {input output} {
        set key [list $group $direction]
        if {![dict exists $own $key]} {
            continue
        }
        set row [format "%-12s %-7s %s %s %s" $group $direction [figure [lindex [dict get $own $key] 0]] \
            [figure [dict get $presented_placed $key]] [figure [lindex [dict get $inside_placed $key] 0]]]
        if {[dict size $routed] > 0} {
            append row " [figure [dict get $presented_routed $key]] [figure [lindex [dict get $inside_routed $key] 0]]"
        } else {
            append row " [figure -] [figure -]"
        }
        puts $report "$row  [lindex [dict get $own $key] 1]"
    }
}

puts $report ""
puts $report [format "Proposal: worst placed outside + %.0f ps + %.0f%% of it, rounded up to 10 ps (ps)" $clock_margin \
    [expr {100.0 * $route_share}]]
puts $report "left: the bank's slack on its worst port under the proposal, with its own drivers and with the top's"
puts $report [format "%-12s %-7s %9s %9s %9s %9s %9s %9s %9s" group dir outside present proposed "inside" left \
    "inside" left]
puts $report [format "%-12s %-7s %9s %9s %9s %9s %9s %9s %9s" "" "" placed "" "" own own placed placed]
foreach group $groups {
    foreach direction {input output} {
        set key [list $group $direction]
        if {![dict exists $own $key]} {
            continue
        }
        set clock [group_clock $group]
        set outside [lindex [group_worst $placed $key] 0]
        set budget $present_budget($clock)
        if {$clock eq "clk" && $outside ne "-"} {
            set budget [expr {10.0 * ceil(($outside * (1.0 + $route_share) + $clock_margin) / 10.0)}]
        }
        set inside_own [lindex [dict get $own $key] 0]
        set inside_top [expr {max($inside_own, [lindex [dict get $inside_placed $key] 0])}]
        puts $report [format "%-12s %-7s %s %9.0f %9.0f %s %s %s %s" $group $direction [figure $outside] \
            $present_budget($clock) $budget [figure $inside_own] [figure [expr {$cycle($clock) - $budget - $inside_own}]] \
            [figure $inside_top] [figure [expr {$cycle($clock) - $budget - $inside_top}]]]
    }
}

if {[dict size $routed] > 0} {
    puts $report ""
    puts $report "Trial global route of the top: worst outside against placement, and both sides against the cycle (ps)"
    puts $report [format "%-12s %-7s %9s %9s %9s %9s %9s  %s" group dir placed routed change inside slack \
        "worst pin, routed"]
    foreach group $groups {
        foreach direction {input output} {
            set key [list $group $direction]
            lassign [group_worst $placed $key] before
            lassign [group_worst $routed $key] after where
            if {$before eq "-" || $after eq "-"} {
                continue
            }
            set inside [expr {max([lindex [dict get $own $key] 0], [lindex [dict get $inside_routed $key] 0])}]
            puts $report [format "%-12s %-7s %s %s %s %s %s  %s" $group $direction [figure $before] [figure $after] \
                [figure [expr {$after - $before}]] [figure $inside] \
                [figure [expr {$cycle([group_clock $group]) - $after - $inside}]] $where]
        }
    }
}
close $report
