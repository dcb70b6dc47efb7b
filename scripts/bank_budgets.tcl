# Bank port budgets from the four placements in the top and from the placed bank

# Run on the top first (BLOCK=icache_top, and again with BUDGET_STAGE=global_route for the trial route),
# then on the bank (BLOCK=icache_bank), which adds the bank side and writes the report.
source [file join [file dirname [file normalize [info script]]] .. flow lib common.tcl]
set_thread_count 4

# Databases and views are read from copies in build/budgets/db, because the flow may rebuild the
# originals while this runs.
set budgets $root/build/budgets
set copies $budgets/db
file mkdir $budgets

proc block_lef {root name} {
    return $::copies/$name/views/$name.lef
}

proc block_lib {root name corner} {
    return $::copies/$name/views/${name}_[dict get {SS slow TT typical FF fast} $corner].lib
}

set stage place
if {[info exists ::env(BUDGET_STAGE)] && $::env(BUDGET_STAGE) ne ""} {
    set stage $::env(BUDGET_STAGE)
}
set database [dict get {place 3_place.odb global_route 5_1_global_route.odb} $stage]
if {$block eq "icache_bank" && $stage ne "place"} {
    utl::error FLW 51 "the bank side is measured on its placement only"
}

read_views SS
read_db $copies/$block/$database
read_constraints
source $layer_rc_tcl
if {$stage eq "place"} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}

# Timing is updated before any pin property is read, since the tool crashes otherwise on the routed top.
report_worst_slack -max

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

set setup_uncertainty 30.0
foreach clock {clk ring_clk} {
    set cycle($clock) [expr {[get_property [get_clocks $clock] period] - $setup_uncertainty}]
}

# Top side
# For a bank input, the latest arrival at the pin from the launching register. For a bank output, the
# cycle less the earliest required time at the pin, back from the capturing register. The view's
# clock-to-output arcs, which carry its clock insertion delay, do not enter the second figure.
if {$block eq "icache_top"} {
    set banks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "icache_bank"} {
            lappend banks [$inst getName]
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
                set arrival [get_property $pin arrival_max_$edge]
                set slack [get_property $pin slack_max_$edge]
                if {![string is double -strict $arrival] || ![string is double -strict $slack]
                    || abs($arrival) > 1e6 || abs($slack) > 1e6} {
                    continue
                }
                if {$direction eq "input"} {
                    set delay $arrival
                } else {
                    set delay [expr {$cycle([group_clock $group]) - ($arrival + $slack)}]
                }
                if {$outside eq "" || $delay > $outside} {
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
            if {$outside ne "-" && ($outside_so_far eq "-" || $outside > $outside_so_far)} {
                set outside_so_far $outside
                set name_so_far $name
            }
            set worst($key) [list $outside_so_far $name_so_far [expr {max($condition_so_far, $condition)}]]
        }
    }

    set outside_file [open $budgets/top_$stage.txt w]
    foreach key [lsort [array names worst]] {
        lassign $worst($key) outside name condition
        puts $outside_file [list {*}$key $outside $name [format %.1f $condition]]
    }
    close $outside_file

    # Worst path of each group
    set paths_file $budgets/top_paths_$stage.rpt
    file delete $paths_file
    foreach key [lsort [array names worst]] {
        lassign $key group direction bank
        lassign $worst($key) outside name
        if {$outside eq "-"} {
            continue
        }
        set group_worst 1
        foreach other [array names worst [list $group $direction *]] {
            if {[lindex $worst($other) 0] ne "-" && [lindex $worst($other) 0] > $outside} {
                set group_worst 0
            }
        }
        if {!$group_worst} {
            continue
        }
        if {$direction eq "input"} {
            report_checks -to [get_pins $bank/$name] -path_delay max -format full -fields {slew cap fanout} \
                -digits 1 >> $paths_file
        } else {
            report_checks -through [get_pins $bank/$name] -path_delay max -format full -fields {slew cap fanout} \
                -digits 1 >> $paths_file
        }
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

set groups {req_* rsp_* miss_* fill_* cfg_ready rst_n ring_* {scan_*[0]} {scan_*[1:7]}}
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
