# icache_top ECO settings, the bank clock lines that it lengthens and the cells that it moves: the request
# enable beside the L2 request registers

# Slew is repaired to 80% of the limit. After the ECO of the first attempt 12 pins stood over 320 ps at SS
# (454.6 ps at u_miss_unit/place11315/A) on nets that the repair had judged on placement estimates.
set eco_slew_margin 20

set eco_block [ord::get_db_block]
set dbu [$eco_block getDbUnitsPerMicron]

# Bank clocks on the top's mean
# The tree is balanced on placement estimates, while the port budgets count from the banks' mean register
# arrival. On the extracted wires each bank's registers are compared with the mean of the top's registers
# at SS (late) and FF (early), the bank's mean taken with the SDC's derates of 1.05 and 0.95, and a bank
# that runs ahead of it gets the delay buffers that bring it closest, in front of its pin buffer
# (clkbuf_u_bankN).
source $flow_lib/clock.tcl
set top_slow 0.0
set top_fast 0.0
set top_count 0
foreach pin [all_registers -clock_pins -clock clk] {
    set cell [[$pin instance] cell]
    if {$cell eq "NULL" || [string match icache_bank* [$cell name]] || [string match fake* [$cell name]]} {
        continue
    }
    set top_slow [expr {$top_slow + [get_property $pin arrival_max_rise]}]
    set top_fast [expr {$top_fast + [get_property $pin arrival_min_rise]}]
    incr top_count
}
set top_slow [expr {$top_slow / $top_count}]
set top_fast [expr {$top_fast / $top_count}]

set delay_inst [$eco_block findInst clkbuf_u_bank0_delay_1]
if {$delay_inst eq "NULL"} {
    utl::error FLW 107 "no delay buffer clkbuf_u_bank0_delay_1 to measure a step on"
}
set delay_master [[$delay_inst getMaster] getName]
set step_slow [expr {[get_property [get_pins clkbuf_u_bank0_delay_1/Y] arrival_max_rise]
    - [get_property [get_pins clkbuf_u_bank0_delay_1/A] arrival_max_rise]}]
set step_fast [expr {[get_property [get_pins clkbuf_u_bank0_delay_1/Y] arrival_min_rise]
    - [get_property [get_pins clkbuf_u_bank0_delay_1/A] arrival_min_rise]}]

set bank_clock_buffers 0
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    set clock_pin [get_pins $bank/clk]
    set bank_slow [expr {[get_property $clock_pin arrival_max_rise] + 1.05 * [flow_bank_insertion SS]}]
    set bank_fast [expr {[get_property $clock_pin arrival_min_rise] + 0.95 * [flow_bank_insertion FF]}]
    set count [delay_count [expr {$top_slow - $bank_slow}] [expr {$top_fast - $bank_fast}] $step_slow $step_fast]
    utl::info FLW 106 [format "%s registers at %.1f / %.1f ps, the top's at %.1f / %.1f ps: %d delay buffers of %.1f / %.1f ps" \
        $bank $bank_slow $bank_fast $top_slow $top_fast $count $step_slow $step_fast]
    lassign [[$eco_block findInst clkbuf_$bank] getLocation] x y
    for {set step 1} {$step <= $count} {incr step} {
        set buffer_name [clock_buffer_name clkbuf_${bank}_eco_delay_$step]
        insert_buffer -buffer_cell [lindex [get_lib_cells */$delay_master] 0] -load_pins [get_pins clkbuf_$bank/A] \
            -location [list [expr {double($x) / $dbu + $step}] [expr {double($y) / $dbu}]] \
            -buffer_name $buffer_name -net_name clknet_${bank}_eco_delay_$step
        incr bank_clock_buffers
    }
}
foreach net [$eco_block getNets] {
    if {[string match clknet_u_bank*_eco_delay_* [$net getName]]} {
        $net setSigType CLOCK
    }
}
utl::info FLW 108 "$bank_clock_buffers delay buffers added in front of the bank clock pins"

# The request registers sit at the west end of the north strip by their pins, while the placement region
# of the miss path kept the gate that computes their enable from l2_req_ready, its buffers and the
# registers' input muxes in the spine. l2_req_ready thus ran 170 um east and its result 130 um back, and
# the release run missed setup there by 54.3 ps on the extracted wires. The cells on the paths from
# l2_req_ready to the request registers move to the registers, and the legalizer spreads them among them.

proc logic_cone {nets forward} {
    set cells [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {($forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal])
                    || [$master isBlock] || [$master isSequential] || [dict exists $cells [$inst getName]]} {
                continue
            }
            dict set cells [$inst getName] $inst
            foreach next [$inst getITerms] {
                if {($forward ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
                    lappend nets [$next getNet]
                }
            }
        }
    }
    return $cells
}

# The request registers are the ones that drive an l2_req_* pin through buffers and inverters alone.
set request_registers [dict create]
foreach bterm [$eco_block getBTerms] {
    if {![string match l2_req_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set driver [[$bterm getNet] getFirstOutput]
    for {set level 0} {$level < 4 && $driver ne "NULL"} {incr level} {
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            dict set request_registers [$inst getName] $inst
            break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set driver [[$input getNet] getFirstOutput]
    }
}
if {![dict size $request_registers]} {
    utl::error FLW 81 "no L2 request registers found behind the l2_req_* pins"
}

set register_inputs {}
set x_sum 0
set y_sum 0
dict for {name inst} $request_registers {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend register_inputs [$iterm getNet]
        }
    }
    lassign [$inst getLocation] x y
    incr x_sum $x
    incr y_sum $y
}
set x [expr {$x_sum / [dict size $request_registers]}]
set y [expr {$y_sum / [dict size $request_registers]}]

set ready_cone [logic_cone [list [[$eco_block findBTerm l2_req_ready] getNet]] 1]
set register_cone [logic_cone $register_inputs 0]
set moving [dict create]
dict for {name inst} $ready_cone {
    if {[dict exists $register_cone $name]} {
        dict set moving $name $inst
    }
}

# A moving cell that also drives logic outside the request registers' cone (the miss unit's stage_valid
# in the spine) leaves a copy of itself in place for those loads. Moved alone, it put 114 um between the
# enable and stage_valid, and release 1.0 signed off with +0.98 ps of setup on that path.
set copies 0
dict for {name inst} $moving {
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output $iterm
        }
    }
    if {$output eq ""} {
        continue
    }
    set others {}
    foreach iterm [[$output getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && ![dict exists $moving [$load getName]]
                && ![dict exists $request_registers [$load getName]]} {
            lappend others $iterm
        }
    }
    if {![llength $others]} {
        continue
    }
    incr copies
    set copy [odb::dbInst_create $eco_block [$inst getMaster] ${name}_stay]
    $copy setLocation {*}[$inst getLocation]
    $copy setOrient [$inst getOrient]
    $copy setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    set copy_net [odb::dbNet_create $eco_block ${name}_stay_net]
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    foreach iterm $others {
        $iterm disconnect
        $iterm connect $copy_net
    }
    foreach iterm [$copy getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend eco_estimated_nets [[$iterm getNet] getName]
        }
    }
}

set moved 0
dict for {name inst} $moving {
    $inst setLocation $x $y
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend eco_estimated_nets [[$iterm getNet] getName]
        }
    }
    incr moved
}
utl::info FLW 82 "$moved cells between l2_req_ready and [dict size $request_registers] request registers move beside them, $copies copies stay for their other loads"

# Lines of the spine's logic over a bank that the global route stage's repairs made
# (flow/icache_top/crossings.tcl)
source $root/flow/$block/crossings.tcl
lappend eco_estimated_nets {*}[move_bank_crossings]

# Hold into the banks, with the allowance of flat timing
# Flat timing (both levels' netlists on their extracted wires) reads hold into a bank's registers worse
# than the top does on the bank's fast view when the bank's registers run behind the top's, as bank 2's
# do by about 25 ps at FF; bank_hold_allowance (ps) covers that difference. A bank input whose hold slack at FF is under the block's margin plus that allowance gets a hold cell in
# front of it, unless its setup slack at SS is below bank_hold_setup_floor (ps). The hold repair below
# keeps the block's margin.
set bank_hold_allowance 12.0
set bank_hold_setup_floor 80.0
set bank_hold_pins [dict create]
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max [expr {$hold_margin + $bank_hold_allowance}]] {
    set pin [$path_end pin]
    set name [get_full_name $pin]
    if {[llength [split $name /]] == 2 && [string match u_bank* $name]} {
        dict set bank_hold_pins $name [expr {[$path_end slack] * 1e12}]
    }
}
set bank_hold_cells 0
dict for {name slack} $bank_hold_pins {
    set setup [get_property [get_pins $name] slack_max]
    if {$setup < $bank_hold_setup_floor} {
        utl::warn FLW 127 [format "bank input %s with %.1f ps of hold at FF has %.1f ps of setup at SS: left" $name $slack $setup]
        continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    lassign [$iterm getAvgXY] found x y
    set net [$iterm getNet]
    incr bank_hold_cells
    insert_buffer -buffer_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0] \
        -net [get_nets [string map {\\ {}} [$net getName]]] -load_pins [get_pins $name] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_bank_hold_$bank_hold_cells -net_name eco_bank_hold_net_$bank_hold_cells
    lappend eco_estimated_nets [$net getName] eco_bank_hold_net_$bank_hold_cells
}
utl::info FLW 128 "$bank_hold_cells hold cells in front of bank inputs with under [expr {$hold_margin + $bank_hold_allowance}] ps of hold at FF"
set eco_estimated_nets [lsort -unique $eco_estimated_nets]
