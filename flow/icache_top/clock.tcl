# icache_top clock trees

# The trunks run on M5 (19 ohm/um), while the platform estimates clock wires at 51 ohm/um.
set_wire_rc -clock -layer M5

source $flow_lib/clock.tcl
set sram_clocks [detach_clock_pins fakeregfile_32x46 {wclk rclk}]
set bank_clocks [detach_clock_pins $hardened_blocks clk]

set clock_flavour [lindex $vt_flavours 0]
set suffix [cell_suffix $clock_flavour]
set clock_buffer BUFx12f$suffix
set trunk_buffer BUFx16f$suffix
set leaf_buffer BUFx6f$suffix
set delay_buffer BUFx4$suffix

# The wrapper's gate is the kit's x1 gate: each becomes the x4 gate in the tree's flavour, the same function.
set gate_master [[ord::get_db] findMaster ICGx4$suffix]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A buffer centred at x y (microns) on the net input, driving a clock net of its own
proc tree_buffer {name master x y input} {
    global block dbu
    set master [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] \
        [expr {round($y * $dbu) - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect $input
    return $inst
}

proc output_net {inst} {
    return [[$inst findITerm Y] getNet]
}

# Floorplan lines
lassign [lmap name {u_bank0 u_bank1 u_bank2 u_bank3} {[$block findInst $name] getBBox}] box0 box1 box2 box3
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set spine_left [microns [$box0 xMax]]
set spine_right [microns [$box1 xMin]]
set spine_x [expr {($spine_left + $spine_right) / 2}]
set spine_bottom [microns [$box0 yMin]]
set spine_top [microns [$box2 yMax]]
set channel_bottom [microns [$box0 yMax]]
set channel_top [microns [$box2 yMin]]
set channel_y [expr {($channel_bottom + $channel_top) / 2}]
set north_y [expr {($spine_top + [microns [$core yMax]]) / 2}]
set south_y [expr {([microns [$core yMin]] + $spine_bottom) / 2}]

# Leaf clusters, split at the median of the longer side until each is small and tight enough
proc clusters {items size span} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $size && max($width, $height) <= $span} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [clusters [lrange $sorted $half end] $size $span]]
}

# A leaf buffer for each cluster of the register clock pins on net, on that net. Returns the leaves. The
# SRAM pins join the tree above the leaves named after their own clock (flow/lib/clock.tcl), never above
# a gate.
set leaf_count 0
proc leaf_buffers {net pins root_name} {
    global leaf_count leaf_buffer
    set items [lmap iterm $pins {concat [pin_point $iterm] $iterm}]
    set leaves {}
    foreach cluster [clusters $items 16 20.0] {
        set x [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 0}]] / [llength $cluster]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / [llength $cluster]}]
        set leaf [tree_buffer clkbuf_leaf_${leaf_count}_$root_name $leaf_buffer $x $y $net]
        foreach item $cluster {
            [lindex $item 2] disconnect
            [lindex $item 2] connect [output_net $leaf]
        }
        lappend leaves $leaf
        incr leaf_count
    }
    return $leaves
}

# Loads of the core clock's tree
# Every register hangs on a leaf buffer. The leaves of the ungated registers are driven by the taps of the
# tree, and the leaves below each clock gate by the gate, which therefore stands one level up, in place
# of a tap. The fill registers of one gate run 40 to 100 um along their bank's fill pins.
set clock_net [$block findNet clk]
set registers {}
set gates {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $master]} {
        lappend gates $iterm
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        lappend registers $iterm
    } else {
        utl::error FLW 80 "unexpected clock sink [[$iterm getInst] getName] ($master)"
    }
}

# The bank whose inputs a register drives, directly or through an inverter, or else ""
proc fed_bank {register} {
    set pending [list [[$register findITerm QN] getNet]]
    for {set depth 0} {$depth < 2 && [llength $pending]} {incr depth} {
        set next {}
        foreach net $pending {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal]} {
                    continue
                } elseif {[[$inst getMaster] isBlock]} {
                    return [$inst getName]
                } elseif {[string match INV* [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set pending $next
    }
    return ""
}

# Whether a register takes a top-level input port on its data or scan input, directly or through buffers
proc port_fed {register} {
    foreach name {D SI} {
        set iterm [$register findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        for {set depth 0} {$depth < 10} {incr depth} {
            if {[llength [$net getBTerms]]} {
                return 1
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
    return 0
}

# Each load is a list of x, y, pin, the level of the tree that drives it (0 for a tap, 1 for the level
# above) and its branch, where that is not the region that it stands in. The gates of the fill registers
# that drive a bank's fill inputs form a branch of their own for each bank, unless one of their registers
# starts a scan chain (its port budget counts from the mean).
set loads {}
foreach leaf [leaf_buffers $clock_net $registers clk] {
    lappend loads [concat [pin_point [$leaf findITerm A]] [$leaf findITerm A] 0 {""}]
}
foreach gate $gates {
    set gated_net [[[$gate getInst] findITerm GCLK] getNet]
    set pins {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    set bank [fed_bank [[lindex $pins 0] getInst]]
    foreach iterm $pins {
        if {[port_fed [$iterm getInst]]} {
            set bank ""
        }
    }
    leaf_buffers $gated_net $pins gated
    $gate disconnect
    lappend loads [concat [pin_point $gate] $gate 1 [expr {$bank eq "" ? {""} : "fill_$bank"}]]
}
foreach load $loads {
    if {[lindex $load 3] == 0} {
        [lindex $load 2] disconnect
    }
}

# Branches
# Each load belongs to the strip, the spine or the channel half that it stands in. A branch is a binary
# tree along its line: the buffer at the middle drives the two halves, down to the taps, and a load is
# driven by the node of its level whose segment holds it. Every branch has the same number of buffers
# from the centre to its taps, so a line of fewer taps has feeds in front of it.
set branch_levels 6
set branches [list \
    north [list $core_left $north_y $core_right $north_y 4] \
    south [list $core_left $south_y $core_right $south_y 4] \
    spine [list $spine_x $spine_bottom $spine_x $spine_top 5] \
    west [list $core_left $channel_y $spine_left $channel_y 2] \
    east [list $spine_right $channel_y $core_right $channel_y 2]]

proc branch_of {x y} {
    global spine_left spine_right spine_bottom spine_top channel_bottom channel_top
    if {$y >= $spine_top} {
        return north
    } elseif {$y <= $spine_bottom} {
        return south
    } elseif {$x >= $spine_left && $x <= $spine_right} {
        return spine
    } elseif {$y >= $channel_bottom && $y <= $channel_top} {
        return [expr {$x < $spine_left ? "west" : "east"}]
    }
    utl::error FLW 81 [format "clock sink at %.1f %.1f lies over a bank" $x $y]
}

set branch_loads [dict create]
foreach load $loads {
    set branch [lindex $load 4]
    if {$branch eq ""} {
        set branch [branch_of {*}[lrange $load 0 1]]
    }
    dict lappend branch_loads $branch $load
}

# A bank's fill branch runs along its gates, the height of the bank.
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
    if {![dict exists $branch_loads fill_$name]} {
        continue
    }
    set xs [lmap load [dict get $branch_loads fill_$name] {lindex $load 0}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set box [[$block findInst $name] getBBox]
    dict set branches fill_$name [list $x [microns [$box yMin]] $x [microns [$box yMax]] 5]
}

proc line_tree {name x0 y0 x1 y1 depth loads input} {
    global clock_buffer
    set vertical [expr {$x0 == $x1}]
    set from [expr {$vertical ? $y0 : $x0}]
    set to [expr {$vertical ? $y1 : $x1}]
    set inside {}
    foreach load $loads {
        set position [lindex $load [expr {$vertical ? 1 : 0}]]
        if {$position >= $from && $position < $to} {
            lappend inside $load
        }
    }
    if {![llength $inside]} {
        return
    }
    set buffer [tree_buffer $name $clock_buffer [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $input]
    set below {}
    foreach load $inside {
        if {[lindex $load 3] == $depth} {
            [lindex $load 2] connect [output_net $buffer]
        } else {
            lappend below $load
        }
    }
    if {$depth == 0 || ![llength $below]} {
        return
    }
    set xm [expr {($x0 + $x1) / 2.0}]
    set ym [expr {($y0 + $y1) / 2.0}]
    line_tree ${name}_0 $x0 $y0 $xm $ym [expr {$depth - 1}] $below [output_net $buffer]
    line_tree ${name}_1 $xm $ym $x1 $y1 [expr {$depth - 1}] $below [output_net $buffer]
}

# Trunk
# The root buffer stands at the clock pin on the west edge, and the trunk runs east along the channel to
# the spine's centre, from where the branches spread. The bank pins hang on the centre.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set pin_x [expr {max([microns [$pin_box xMax]], $core_left)}]
set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set root_buffer [tree_buffer clkbuf_root $trunk_buffer $pin_x $pin_y $clock_net]
set trunk [tree_buffer clkbuf_trunk $trunk_buffer [expr {($pin_x + $spine_x) / 2}] $channel_y [output_net $root_buffer]]
set centre [tree_buffer clkbuf_centre $trunk_buffer $spine_x $channel_y [output_net $trunk]]
set spread [tree_buffer clkbuf_spread $trunk_buffer $spine_x [expr {$channel_y + 2.0}] [output_net $centre]]

set branch_roots [dict create]
dict for {branch line} $branches {
    if {![dict exists $branch_loads $branch]} {
        continue
    }
    lassign $line x0 y0 x1 y1 depth
    set xm [expr {($x0 + $x1) / 2.0}]
    set ym [expr {($y0 + $y1) / 2.0}]
    set feeds [expr {$branch_levels - $depth - 1}]
    set input [output_net $spread]
    for {set feed 1} {$feed <= $feeds} {incr feed} {
        set fraction [expr {double($feed) / ($feeds + 1)}]
        set x [expr {$spine_x + $fraction * ($xm - $spine_x)}]
        set y [expr {$channel_y + $fraction * ($ym - $channel_y)}]
        set input [output_net [tree_buffer clkbuf_${branch}_feed_$feed $trunk_buffer $x $y $input]]
    }
    line_tree clkbuf_$branch $x0 $y0 $x1 $y1 $depth [dict get $branch_loads $branch] $input
    dict set branch_roots $branch [$block findInst clkbuf_$branch]
}

# Each fill-buffer SRAM pin joins the register tree a few levels above its nearest leaf (flow/lib/clock.tcl).
join_clock_pins $sram_clocks $sram_clock_levels_up $clock_buffer

# Delay lines
# A line of count buffers is put in front of the pin, at x y or else beside its instance.
proc delay_line {iterm count name {x ""} {y ""}} {
    global delay_buffer
    if {$x eq ""} {
        lassign [pin_point $iterm] x y
    }
    set net [$iterm getNet]
    for {set step 1} {$step <= $count} {incr step} {
        set net [output_net [tree_buffer ${name}_$step $delay_buffer [expr {$x + 1.0 * $step}] $y $net]]
    }
    $iterm disconnect
    $iterm connect $net
}

# Mean arrival at the register clock pins below a net, at the slow corner (late) and the fast (early)
proc mean_arrival {net} {
    lassign [clock_tree_members $net] pins
    set slow 0.0
    set fast 0.0
    foreach name $pins {
        set slow [expr {$slow + [get_property [get_pins $name] arrival_max_rise]}]
        set fast [expr {$fast + [get_property [get_pins $name] arrival_min_rise]}]
    }
    return [list [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}] [llength $pins]]
}

# The constraints are read again as for the built tree, so that the bank pins lose the latency that stands
# in for the tree before it is built and the port budgets count from the registers' mean arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# A delay buffer's own delay, measured on a line of one in front of the spread buffer
delay_line [$spread findITerm A] 1 clkbuf_probe
set probe [$block findInst clkbuf_probe_1]
estimate_parasitics -placement
set step_slow [expr {[get_property [get_pins clkbuf_probe_1/Y] arrival_max_rise] - [get_property [get_pins clkbuf_probe_1/A] arrival_max_rise]}]
set step_fast [expr {[get_property [get_pins clkbuf_probe_1/Y] arrival_min_rise] - [get_property [get_pins clkbuf_probe_1/A] arrival_min_rise]}]
[$spread findITerm A] disconnect
[$spread findITerm A] connect [output_net $centre]
odb::dbNet_destroy [output_net $probe]
odb::dbInst_destroy $probe

# Branch balance
# The branches differ in wire and load, the strips' long lines most, so each branch but the latest gets a
# delay line in front of its root that brings its registers' mean arrival to the latest branch's. The fill
# branches are brought one delay buffer short of it, and each bank then sets its own fill line below.
estimate_parasitics -placement
set branch_means [dict create]
dict for {branch branch_root} $branch_roots {
    dict set branch_means $branch [mean_arrival [output_net $branch_root]]
}
set latest_slow [tcl::mathfunc::max {*}[lmap {branch mean} $branch_means {lindex $mean 0}]]
set latest_fast [tcl::mathfunc::max {*}[lmap {branch mean} $branch_means {lindex $mean 1}]]
dict for {branch mean} $branch_means {
    lassign $mean slow fast count
    set early [expr {[string match fill_* $branch] ? 1 : 0}]
    set lines [delay_count [expr {$latest_slow - $slow - $early * $step_slow}] \
        [expr {$latest_fast - $fast - $early * $step_fast}] $step_slow $step_fast]
    utl::info FLW 82 [format "clock branch %s: %d registers at %.1f / %.1f ps (slow / fast), delay line of %d" \
        $branch $count $slow $fast $lines]
    if {$lines} {
        delay_line [[dict get $branch_roots $branch] findITerm A] $lines clkbuf_${branch}_delay
    }
}

# Tap balance
# Within a branch, a tap with few or near loads runs early. Each tap off the fill branches (a buffer that
# drives leaves or gates) takes the drive strength that brings its registers' mean arrival nearest the
# mean of all registers, at the slow and the fast corner together.
estimate_parasitics -placement
lassign [mean_arrival [output_net $centre]] mean_slow mean_fast
set fill_buffers {}
dict for {branch branch_root} $branch_roots {
    if {[string match fill_* $branch]} {
        lappend fill_buffers {*}[lindex [clock_tree_members [output_net $branch_root]] 1]
    }
}
set tap_masters [lmap size {16f 12f 10 8 6f 4 3 2} {string cat BUFx $size $suffix}]
set resized 0
foreach {branch branch_root} $branch_roots {
    foreach buffer [lindex [clock_tree_members [output_net $branch_root]] 1] {
        if {$buffer in $fill_buffers || [string match clkbuf_leaf_* [$buffer getName]]} {
            continue
        }
        set tap 0
        foreach iterm [[output_net $buffer] getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && ([string match clkbuf_leaf_* [$load getName]]
                    || [string match ICG* [[$load getMaster] getName]])} {
                set tap 1
            }
        }
        if {!$tap} {
            continue
        }
        set original [$buffer getMaster]
        set best $original
        set best_cost inf
        foreach name $tap_masters {
            $buffer swapMaster [[ord::get_db] findMaster $name]
            lassign [mean_arrival [output_net $buffer]] slow fast
            set cost [expr {abs($slow - $mean_slow) + abs($fast - $mean_fast)}]
            if {$cost < $best_cost} {
                set best [$buffer getMaster]
                set best_cost $cost
            }
        }
        $buffer swapMaster $best
        if {$best ne $original} {
            incr resized
        }
    }
}
utl::info FLW 86 "$resized of the taps resized toward the registers' mean arrival of [format %.1f $mean_slow] / [format %.1f $mean_fast] ps"

# Bank pins
# Each bank pin gets a buffer of its own beside it (the pin is 20 fF), fed from the centre directly or
# through a delay line halfway between them. A bank's registers lie its own insertion delay (its timing
# views' mean clock tree path) behind its pin, and the line between the centre and the spread buffer
# holds the top's registers back until they meet the banks' at the slow and the fast corner together
# with each bank line in the middle of its range.
set bank_range 6
set fill_range 3
set bank_lines {}
foreach {pin net} $bank_clocks {
    set name [[$pin getInst] getName]
    lassign [pin_point $pin] x y
    set buffer [tree_buffer clkbuf_$name $clock_buffer $x $y [output_net $centre]]
    $pin connect [output_net $buffer]
    set line_x [expr {($x + $spine_x) / 2}]
    set line_y [expr {($y + $channel_y) / 2}]
    delay_line [$buffer findITerm A] $bank_range clkbuf_${name}_delay $line_x $line_y
    lappend bank_lines $name $buffer
}

estimate_parasitics -placement
lassign [mean_arrival [output_net $centre]] mean_slow mean_fast
set middle [expr {$bank_range / 2}]
set bank_slow 0.0
set bank_fast 0.0
foreach {name buffer} $bank_lines {
    set output [get_pins [$buffer getName]/Y]
    set bank_slow [expr {$bank_slow + ([get_property $output arrival_max_rise] - ($bank_range - $middle) * $step_slow) / 4}]
    set bank_fast [expr {$bank_fast + ([get_property $output arrival_min_rise] - ($bank_range - $middle) * $step_fast) / 4}]
}
set insertion_slow [flow_bank_insertion SS]
set insertion_fast [flow_bank_insertion FF]
set lines [delay_count [expr {$bank_slow + $insertion_slow - $mean_slow}] [expr {$bank_fast + $insertion_fast - $mean_fast}] \
    $step_slow $step_fast]
utl::info FLW 83 [format "registers at %.1f / %.1f ps, bank pins at %.1f / %.1f ps with insertion %.1f / %.1f ps: delay line of %d (%.1f / %.1f ps a buffer)" \
    $mean_slow $mean_fast $bank_slow $bank_fast $insertion_slow $insertion_fast $lines $step_slow $step_fast]
if {$lines} {
    delay_line [$spread findITerm A] $lines clkbuf_delay
}

# Bank interfaces
# With the bank's first-pass views, a bank's fill inputs hold their data 240 to 265 ps past its clock pin
# at the fast corner, while the north banks' mask returns leave 175 to 190 ps after it and reach their
# return registers within a few microns: no single join of the bank pin serves both. Each bank therefore takes
# the length of its pin line and of its fill branch's line together that leave the least negative setup
# and hold slack at its pins and at its fill registers' inputs. Fill registers held back pull the mean
# arrival of all registers, from which the port budgets count, away from the port registers: a fill line
# is taken only while that mean stays within mean_room of theirs at the slow corner. The banks go in order
# of their negative slack, worst first, so that the bank that needs the room most gets it.
set mean_room 12.0

proc negative_slack {pins} {
    set total 0.0
    foreach pin $pins {
        foreach kind {slack_max slack_min} {
            set slack [get_property $pin $kind]
            if {$slack ne "INF" && $slack < 0} {
                set total [expr {$total + $slack}]
            }
        }
    }
    return $total
}

# The slow-corner mean arrival of all registers less that of the registers off the fill branches
proc mean_pull {} {
    global centre branch_roots
    set other 0.0
    set other_count 0
    dict for {branch branch_root} $branch_roots {
        if {![string match fill_* $branch]} {
            lassign [mean_arrival [output_net $branch_root]] slow fast count
            set other [expr {$other + $slow * $count}]
            incr other_count $count
        }
    }
    return [expr {[lindex [mean_arrival [output_net $centre]] 0] - $other / $other_count}]
}

# The net that feeds a line of buffers named prefix_1 to prefix_N after count of them
proc line_net {prefix count first_net} {
    global block
    if {$count == 0} {
        return $first_net
    }
    return [output_net [$block findInst ${prefix}_$count]]
}

proc cut_line {prefix count} {
    global block
    while {[set extra [$block findInst ${prefix}_[incr count]]] ne "NULL"} {
        odb::dbNet_destroy [output_net $extra]
        odb::dbInst_destroy $extra
    }
}

set fill_base 1
set interfaces {}
foreach {name buffer} $bank_lines {
    set pins {}
    foreach pin [get_pins $name/*] {
        if {[get_property $pin lib_pin_name] ni {clk ring_clk}} {
            lappend pins $pin
        }
    }
    set bank_input [$buffer findITerm A]
    set bank_first [output_net $centre]
    set fill_input ""
    set fill_first ""
    if {[dict exists $branch_roots fill_$name]} {
        set fill_input [[dict get $branch_roots fill_$name] findITerm A]
        set fill_first [$fill_input getNet]
        delay_line $fill_input $fill_range clkbuf_fill_${name}_line
        $fill_input disconnect
        $fill_input connect [line_net clkbuf_fill_${name}_line $fill_base $fill_first]
        lassign [clock_tree_members [output_net [dict get $branch_roots fill_$name]]] clock_pins
        foreach clock_pin $clock_pins {
            set inst [file dirname $clock_pin]
            lappend pins {*}[get_pins -quiet [list $inst/D $inst/SI]]
        }
    }
    $bank_input disconnect
    $bank_input connect [line_net clkbuf_${name}_delay $middle $bank_first]
    lappend interfaces [list $name $bank_input $bank_first $fill_input $fill_first $pins]
}
estimate_parasitics -placement
set ranked {}
foreach interface $interfaces {
    lappend ranked [list [negative_slack [lindex $interface 5]] $interface]
}

# Lengths are tried nearest the balanced ones first, and another is taken only for a gain of more than 1 ps
# of negative slack, so that a bank keeps its registers on the top's mean unless its pins gain by leaving
# it. Tried from the shortest, equal sums went to the shortest line.
proc nearest_first {low high centre} {
    set values {}
    for {set value $low} {$value <= $high} {incr value} {
        lappend values [list [expr {abs($value - $centre)}] $value]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $values]] {lindex $entry 1}]
}

foreach entry [lsort -real -index 0 $ranked] {
    lassign [lindex $entry 1] name bank_input bank_first fill_input fill_first pins
    set best [list $middle $fill_base]
    set best_slack -inf
    foreach fill [nearest_first 0 [expr {$fill_input eq "" ? 0 : $fill_range}] $fill_base] {
        if {$fill_input ne ""} {
            $fill_input disconnect
            $fill_input connect [line_net clkbuf_fill_${name}_line $fill $fill_first]
            estimate_parasitics -placement
            set pull [mean_pull]
            if {$fill > $fill_base && $pull > $mean_room} {
                continue
            }
        }
        foreach count [nearest_first 0 $bank_range $middle] {
            $bank_input disconnect
            $bank_input connect [line_net clkbuf_${name}_delay $count $bank_first]
            estimate_parasitics -placement
            set slack [negative_slack $pins]
            if {$slack > $best_slack + 1.0} {
                set best [list $count $fill]
                set best_slack $slack
            }
        }
    }
    lassign $best count fill
    $bank_input disconnect
    $bank_input connect [line_net clkbuf_${name}_delay $count $bank_first]
    cut_line clkbuf_${name}_delay $count
    if {$fill_input ne ""} {
        $fill_input disconnect
        $fill_input connect [line_net clkbuf_fill_${name}_line $fill $fill_first]
        cut_line clkbuf_fill_${name}_line $fill
    }
    estimate_parasitics -placement
    utl::info FLW 84 [format "%s joins behind %d delay buffers, its fill registers behind %d, leaving %.0f ps of negative slack (mean pulled %.1f ps)" \
        $name $count $fill $best_slack [mean_pull]]
}

# Port registers on the mean
# Fill registers held back pull the mean arrival of all registers after them, while the port registers'
# budgets count from that mean: every other branch gets the delay line that brings its registers back to
# it.
estimate_parasitics -placement
lassign [mean_arrival [output_net $centre]] mean_slow mean_fast
set other_slow 0.0
set other_fast 0.0
set other_count 0
dict for {branch branch_root} $branch_roots {
    if {![string match fill_* $branch]} {
        lassign [mean_arrival [output_net $branch_root]] slow fast count
        set other_slow [expr {$other_slow + $slow * $count}]
        set other_fast [expr {$other_fast + $fast * $count}]
        incr other_count $count
    }
}
set other_slow [expr {$other_slow / $other_count}]
set other_fast [expr {$other_fast / $other_count}]
set lines [delay_count [expr {$mean_slow - $other_slow}] [expr {$mean_fast - $other_fast}] $step_slow $step_fast]
utl::info FLW 85 [format "registers at %.1f / %.1f ps, those off the fill branches at %.1f / %.1f ps: delay line of %d" \
    $mean_slow $mean_fast $other_slow $other_fast $lines]
if {$lines} {
    dict for {branch branch_root} $branch_roots {
        if {![string match fill_* $branch]} {
            delay_line [$branch_root findITerm A] $lines clkbuf_${branch}_mean
        }
    }
}

# Ring clock
# The ring's registers sit in the top node in the spine, with the ring outputs by the west edge, and the
# bank ring pins on the spine's edges. A trunk runs from the pin east along the channel to the spine, and
# from there up and down the spine, with a buffer at most every 50 um, and each leaf and bank pin hangs on
# the nearest trunk buffer. The ring's port registers may lie 250 ps from its mean. A trunk drawn straight
# from the pin to the north strip crossed bank 2, and the legalizer moved its buffers there up to 50 um
# off their line after the ring had been balanced.
set ring_net [$block findNet ring_clk]
set ring_registers {}
set ring_pins {}
foreach iterm [$ring_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend ring_pins $iterm
    } else {
        lappend ring_registers $iterm
    }
}
set ring_leaves [leaf_buffers $ring_net $ring_registers ring_clk]
set ring_loads [lmap leaf $ring_leaves {$leaf findITerm A}]
lappend ring_loads {*}$ring_pins
set load_ys [lmap iterm $ring_loads {lindex [pin_point $iterm] 1}]
set lowest [tcl::mathfunc::min {*}$load_ys]
set highest [tcl::mathfunc::max {*}$load_ys]
set ring_pin [lindex [[$block findBTerm ring_clk] getBPins] 0]
set ring_box [$ring_pin getBBox]
set ring_x [expr {max([microns [$ring_box xMax]], $core_left)}]
set ring_y [microns [expr {([$ring_box yMin] + [$ring_box yMax]) / 2}]]
set ring_trunk [list [tree_buffer clkbuf_ring_0 $trunk_buffer $ring_x $ring_y $ring_net]]

# Buffers from x0 y0 to x1 y1, fed from the trunk buffer first. Returns the last.
proc trunk_line {first x0 y0 x1 y1} {
    global ring_trunk clock_buffer
    set previous $first
    set steps [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / 50.0))}]
    for {set step 1} {$step <= $steps} {incr step} {
        set fraction [expr {double($step) / $steps}]
        set previous [tree_buffer clkbuf_ring_[llength $ring_trunk] $clock_buffer \
            [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}] [output_net $previous]]
        lappend ring_trunk $previous
    }
    return $previous
}

set junction [trunk_line [lindex $ring_trunk 0] $ring_x $channel_y $spine_x $channel_y]
if {$highest > $channel_y} {
    trunk_line $junction $spine_x $channel_y $spine_x $highest
}
if {$lowest < $channel_y} {
    trunk_line $junction $spine_x $channel_y $spine_x $lowest
}

# The trunk and the leaves are legalized before the ring is balanced on their places.
detailed_placement
foreach iterm $ring_loads {
    lassign [pin_point $iterm] x y
    set nearest ""
    set nearest_distance inf
    foreach buffer $ring_trunk {
        lassign [pin_point [$buffer findITerm Y]] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $buffer
            set nearest_distance $distance
        }
    }
    $iterm disconnect
    $iterm connect [output_net $nearest]
}

estimate_parasitics -placement

# Ring balance
# A leaf on a trunk buffer near the pin runs far ahead of those at the trunk's end in the spine: the ring
# outputs by the west edge were clocked 304 ps before the ring's port registers' mean at the slow corner
# in the first top run, against a limit of 250 ps. The banks' ring registers lie their own insertion delay
# behind their pins, and flat timing takes the ring's budgets from the mean of all ring registers, the
# banks' included. Balanced to the top's registers alone, the ring outputs were clocked 77.5 ps before
# that mean in the raised-budget build and missed hold at FF by 1.3 ps in flat timing. Each leaf therefore
# gets the delay line that brings its registers' mean arrival nearest the banks' ring registers, at the
# slow and the fast corner together.
lassign [mean_arrival $ring_net] ring_slow ring_fast ring_count
set ring_insertion_slow [flow_bank_insertion SS ring_clk]
set ring_insertion_fast [flow_bank_insertion FF ring_clk]
set bank_ring_slow 0.0
set bank_ring_fast 0.0
foreach iterm $ring_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set bank_ring_slow [expr {$bank_ring_slow + ([get_property $pin arrival_max_rise] + $ring_insertion_slow) / [llength $ring_pins]}]
    set bank_ring_fast [expr {$bank_ring_fast + ([get_property $pin arrival_min_rise] + $ring_insertion_fast) / [llength $ring_pins]}]
}
set ring_lines 0
foreach leaf $ring_leaves {
    lassign [mean_arrival [output_net $leaf]] slow fast
    set count [delay_count [expr {$bank_ring_slow - $slow}] [expr {$bank_ring_fast - $fast}] $step_slow $step_fast]
    if {$count} {
        delay_line [$leaf findITerm A] $count [$leaf getName]_delay
        incr ring_lines $count
    }
}
estimate_parasitics -placement
lassign [mean_arrival $ring_net] balanced_slow balanced_fast
utl::info FLW 87 [format "ring registers at %.1f / %.1f ps (slow / fast), the banks' at %.1f / %.1f ps: %d delay buffers before their leaves bring the top's to %.1f / %.1f ps" \
    $ring_slow $ring_fast $bank_ring_slow $bank_ring_fast $ring_lines $balanced_slow $balanced_fast]
