# Scan flops and chains, edited in odb (setup variable scan_chains)

# Flops of icache_reset_sync have an asynchronous clear, which no kit scan flop has, so they stay out of
# the chains.
set scan_kept_out {*_reset_sync[./]*}

# First flop of an icache_sync. A chain that ends there gives that flop a load at a port besides its second
# stage, which the crossing check rejects.
set sync_first_stage {_sync[./]stage\\?\[0\\?\]}

# Port clock that reaches a flop's clock pin, through clock gates and the tree
proc scan_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getInst] getMaster]
        switch -glob [$master getName] {
            ICG* { set input CLK }
            BUF* - HB* - INV* - CKINV* { set input A }
            default { break }
        }
        set net [[[$driver getInst] findITerm $input] getNet]
    }
    utl::error FLW 31 "clock of [$inst getName] traces to no clock port"
}

# The nets that a tied output port and its buffers leave behind are removed with their cells.
proc remove_constant_driver {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return
        }
        set inst [$driver getInst]
        set loads [expr {[$net getITermCount] - 1 + [$net getBTermCount]}]
        if {$loads > 0} {
            return
        }
        switch -glob [[$inst getMaster] getName] {
            TIELO* - TIEHI* { set input_net NULL }
            BUF* { set input_net [[$inst findITerm A] getNet] }
            default { utl::error FLW 32 "[$net getName] is driven by [$inst getName], not by a constant" }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input_net
    }
}

# Swap
# Every DFFHQN becomes the SDFH of the same drive and flavour. The SDFH has two pins more, which
# swapMaster refuses, so each flop is made again under its own name. It goes back into its placement
# group, or global placement would take it out of its region.
proc insert_scan_flops {} {
    global scan_kept_out
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]

    set flops {}
    set foreign {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match {DFF*} $master] && ![string match {SDF*} $master] && ![string match {D[HL]L*} $master]} {
            continue
        }
        set kept 0
        foreach pattern $scan_kept_out {
            if {[string match $pattern [$inst getName]]} {
                set kept 1
            }
        }
        if {$kept} {
            continue
        }
        if {[regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} $master]} {
            lappend flops $inst
        } else {
            lappend foreign "[$inst getName] ($master)"
        }
    }
    if {[llength $foreign] > 0} {
        utl::error FLW 33 "[llength $foreign] flops have no scan twin: [join [lrange $foreign 0 9] {, }]"
    }

    foreach inst $flops {
        set name [$inst getName]
        set scan_master [$db findMaster [string map {DFFHQN SDFH} [[$inst getMaster] getName]]]
        set nets {}
        foreach pin {D CLK QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        set status [$inst getPlacementStatus]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set group [$inst getGroup]
        odb::dbInst_destroy $inst

        set scan_inst [odb::dbInst_create $block $scan_master $name]
        if {$group ne "NULL"} {
            $group addInst $scan_inst
        }
        foreach {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $scan_enable
        if {$status ne "NONE"} {
            $scan_inst setLocation {*}$location
            $scan_inst setOrient $orient
            $scan_inst setPlacementStatus $status
        }
    }
    global_connect
    utl::info FLW 34 "[llength $flops] flops replaced by scan flops"
}

# Order of one chain
# The flops are cut by height into an even number of lanes of about lane_flops each, and the chain walks
# east along one lane and west along the next, so that it starts and ends on the west edge with the scan
# pins.
proc serpentine {flops {lane_flops 64}} {
    set count [llength $flops]
    set lanes [expr {2 * max(1, round($count / (2.0 * $lane_flops)))}]
    set by_height [lsort -real -index 2 $flops]
    set order {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set first [expr {$lane * $count / $lanes}]
        set last [expr {($lane + 1) * $count / $lanes - 1}]
        set direction [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -real $direction -index 1 [lrange $by_height $first $last]]
    }
    return $order
}

# Output net of a flop, made if the flop drove nothing
proc scan_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# Centre of a box, and the Manhattan distance between two points
proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc permutations {items} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set result {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
            lappend result [linsert $rest 0 $item]
        }
    }
    return $result
}

# Order of the blocks in chain k with the shortest wire from start through every block to finish. Each
# block is entered at its scan_in[k] pin and left at its scan_out[k] pin.
proc block_order {blocks k start finish} {
    set best {}
    set best_length 0
    foreach order [permutations $blocks] {
        set point $start
        set length 0
        foreach inst $order {
            set length [expr {$length + [distance $point [box_centre [[$inst findITerm "scan_in\[$k\]"] getBBox]]]}]
            set point [box_centre [[$inst findITerm "scan_out\[$k\]"] getBBox]]
        }
        set length [expr {$length + [distance $point $finish]}]
        if {$best eq {} || $length < $best_length} {
            set best $order
            set best_length $length
        }
    }
    return $best
}

# Stitch
# Chain 0 holds the ring_clk flops and chains 1 to count-1 the clk flops, balanced and cut by height.
# At a level with hardened blocks, each chain runs through this level's own flops first and then through
# the same chain of every block, in the order with the shortest wire to the scan_out port. Writes
# build/BLOCK/scan_chains.txt.
proc stitch_scan_chains {count} {
    global build sync_first_stage
    set block [ord::get_db_block]

    # Flops by clock
    set ring_flops {}
    set core_flops {}
    foreach inst [$block getInsts] {
        if {![string match {SDFH*} [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        switch [scan_clock $inst] {
            ring_clk { lappend ring_flops $flop }
            clk { lappend core_flops $flop }
            default { utl::error FLW 35 "[$inst getName] is clocked by [scan_clock $inst]" }
        }
    }

    # Blocks with their own chains
    set scan_blocks {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {[[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} {
            lappend scan_blocks $inst
        }
    }

    # Chains
    set chains [list [serpentine $ring_flops]]
    set core_chains [expr {$count - 1}]
    set by_height [lsort -real -index 2 $core_flops]
    for {set k 0} {$k < $core_chains} {incr k} {
        set first [expr {$k * [llength $by_height] / $core_chains}]
        set last [expr {($k + 1) * [llength $by_height] / $core_chains - 1}]
        lappend chains [serpentine [lrange $by_height $first $last]]
    }

    set listing [open $build/scan_chains.txt w]
    puts $listing "# chain position instance clock"
    for {set k 0} {$k < $count} {incr k} {
        set chain [lmap flop [lindex $chains $k] {lindex $flop 0}]
        if {[llength $chain] == 0 && [llength $scan_blocks] == 0} {
            utl::error FLW 36 "chain $k has no flops"
        }

        # The last flop of a chain must not be a synchronizer's first stage: it moves inward.
        set end [expr {[llength $chain] - 1}]
        set inward $end
        while {$inward >= 0 && [regexp $sync_first_stage [[lindex $chain $inward] getName]]} {
            incr inward -1
        }
        if {$inward < 0 && $end >= 0} {
            utl::error FLW 37 "chain $k holds only synchronizer first stages"
        }
        if {$inward != $end} {
            set last_flop [lindex $chain $end]
            lset chain $end [lindex $chain $inward]
            lset chain $inward $last_flop
        }

        set scan_in [$block findBTerm "scan_in\[$k\]"]
        set scan_out [$block findBTerm "scan_out\[$k\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$k\]"]
            $scan_in connect $net
        }
        set position 0
        set clock [expr {$k == 0 ? "ring_clk" : "clk"}]
        foreach inst $chain {
            [$inst findITerm SI] connect $net
            puts $listing "$k $position [$inst getName] $clock"
            incr position
            set net [scan_output_net $inst]
        }

        # Blocks, from where this level's segment ends
        if {[llength $chain] > 0} {
            set segment_end [box_centre [[lindex $chain end] getBBox]]
        } else {
            set segment_end [box_centre [$scan_in getBBox]]
        }
        set blocks_in_order [block_order $scan_blocks $k $segment_end [box_centre [$scan_out getBBox]]]
        foreach inst $blocks_in_order {
            set block_in [$inst findITerm "scan_in\[$k\]"]
            set tie [$block_in getNet]
            $block_in disconnect
            remove_constant_driver $tie
            $block_in connect $net
            puts $listing "$k $position [$inst getName] block [[$inst getMaster] getName]"
            incr position
            set block_out [$inst findITerm "scan_out\[$k\]"]
            set net [$block_out getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan_out\[$k\]"]
                $block_out connect $net
            }
        }

        # The port was tied low in the RTL.
        set tie [$scan_out getNet]
        $scan_out disconnect
        remove_constant_driver $tie
        $scan_out connect $net
        utl::info FLW 38 "scan chain $k: [llength $chain] $clock flops, [llength $scan_blocks] blocks"
    }
    close $listing

    # Scan enable tree
    # Both modes hold scan_en by case analysis, and repair_design leaves such a net alone, so its buffers
    # are placed here, by the resizer's net repair, from the placed flops.
    estimate_parasitics -placement
    set scan_enable [[$block findBTerm scan_en] getNet]
    rsz::repair_net_cmd [get_nets [$scan_enable getName]] 0 0 0
}
