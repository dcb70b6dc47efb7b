# Flat timing of the top with every bank copy linked in as its netlist, for one corner and one mode

set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "$name is not set"
    }
    return $default
}

proc fail {message} {
    puts "FAIL flat timing: $message"
    exit 1
}

proc input_file {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    return $path
}

if {[catch {
    set corner [setting FLAT_CORNER]
    set mode [setting FLAT_MODE]
    if {$corner ni {SS FF}} {
        error "FLAT_CORNER is $corner, expected SS or FF"
    }
    set sdc [input_file [setting FLAT_SDC $root/constraints/icache_top_$mode.sdc]]
    set top_netlist [input_file [setting FLAT_TOP_NETLIST $root/build/signoff/icache_top/layout/final.v]]
    set bank_netlist [input_file [setting FLAT_BANK_NETLIST $root/build/signoff/icache_bank/layout/final.v]]
    set parasitics [setting FLAT_PARASITICS extracted]
    if {$parasitics ni {extracted none}} {
        error "FLAT_PARASITICS is $parasitics, expected extracted or none"
    }
    if {$parasitics eq "extracted"} {
        set top_spef [input_file [setting FLAT_TOP_SPEF $root/build/signoff/icache_top/parasitics/$corner.spef]]
        set bank_spef [input_file [setting FLAT_BANK_SPEF $root/build/signoff/icache_bank/parasitics/$corner.spef]]
    }
    set clocks [setting FLAT_CLOCKS propagated]
    if {$clocks ni {propagated ideal}} {
        error "FLAT_CLOCKS is $clocks, expected propagated or ideal"
    }
    set report_dir [setting FLAT_REPORT_DIR $root/build/flat]
    file mkdir $report_dir
    set report $report_dir/${mode}_$corner.rpt

    # Liberty of the corner
    # The SRAMs and register files have a typical view only, which stands for every corner.
    source $root/flow/lib/platform.tcl
    set flavours {}
    foreach block {icache_top icache_bank} {
        source $root/flow/$block/setup.tcl
        foreach flavour $vt_flavours {
            if {$flavour ni $flavours} {
                lappend flavours $flavour
            }
        }
    }
    # The top's settings define the flow's own procedures, under which its SDC adds implementation-only
    # latency and hold uncertainty: flat timing reads the SDC as sign-off does.
    if {[info procs ::flow_bank_insertion] ne ""} {
        rename ::flow_bank_insertion ""
    }
    suppress_msg 1212 198 199
    foreach lib [stdcell_libs $corner $flavours] {
        read_liberty [input_file $lib]
    }
    foreach name {fakeram7_64x256 fakeram_256x128 fakeregfile_32x46} {
        read_liberty [input_file [macro_lib $name]]
    }

    # Netlists
    # The bank is read last, so that its netlist wins over any empty icache_bank in the top's netlist.
    read_verilog $top_netlist
    read_verilog $bank_netlist
    link_design icache_top

    # Cells without a timing view
    # Taps, fillers and decaps are physical only and stay unlinked. Any other cell without Liberty fails.
    set missing {}
    set references {}
    foreach cell [get_cells -hierarchical *] {
        dict set references [get_property $cell ref_name] 1
    }
    foreach reference [dict keys $references] {
        if {$reference eq "icache_bank" || [llength [get_lib_cells -quiet */$reference]]} {
            continue
        }
        if {![string match TAPCELL* $reference] && ![string match FILLER* $reference]
                && ![string match DECAP* $reference]} {
            lappend missing $reference
        }
    }
    if {[llength $missing]} {
        error "no timing view for [join $missing {, }]"
    }
    set banks {}
    foreach cell [get_cells -filter "ref_name == icache_bank" *] {
        lappend banks [get_full_name $cell]
    }
    set banks [lsort $banks]
    if {![llength $banks]} {
        error "the top netlist holds no icache_bank instance"
    }
    foreach bank $banks {
        if {[llength [get_cells -quiet $bank/*]] < 1000} {
            error "$bank holds [llength [get_cells -quiet $bank/*]] cells, not a bank netlist"
        }
    }

    # Parasitics, the top's own and the bank's under each copy
    if {$parasitics eq "extracted"} {
        read_spef $top_spef
        foreach bank $banks {
            read_spef -path $bank $bank_spef
        }

        # Every driver with a load must be annotated. Unloaded drivers, such as unused macro outputs, have
        # no wire to extract and are left out.
        set listing $report_dir/${mode}_${corner}_annotation.txt
        report_parasitic_annotation -report_unannotated > $listing
        set channel [open $listing]
        set unannotated {}
        foreach line [split [read $channel] \n] {
            set name [string trim $line]
            if {$name eq "" || [string match Found* $name]} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {[llength $pin]} {
                # The tree's dummy loads (clkload*) have no net on their output, which OpenSTA gives as NULL.
                set net [get_nets -quiet -of_objects $pin]
                if {$net eq "NULL"} {
                    set net {}
                }
            } elseif {[llength [get_ports -quiet $name]]} {
                set net [get_nets -quiet $name]
            } else {
                error "cannot find $name of the annotation report"
            }
            if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                    + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
                lappend unannotated $name
            }
        }
        close $channel
        if {[llength $unannotated]} {
            error "[llength $unannotated] loaded drivers have no parasitics, first [lindex $unannotated 0] (see $listing)"
        }
    }

    # Constraints
    # The SDC measures port budgets from the mean clock arrival once the tree is built.
    if {$clocks eq "propagated"} {
        set clock_tree_built 1
    }
    source $sdc

    # The top's SDC derates only its own register files. The bank SRAMs also have a typical view only,
    # so they get the same 10% here, as in the bank's own SDC.
    set bank_srams [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
    set_timing_derate -early -cell_delay 0.90 $bank_srams
    set_timing_derate -late -cell_delay 1.10 $bank_srams

    # Crossings inside the bank copies
    # The top's SDC bounds only its own node's handshake. Every bank copy carries the same handshake, so
    # the bank's bounds are set again under each instance: one core cycle at 1.06 GHz from launch to
    # capture in both modes, and no hold check between the asynchronous clocks.
    set core_cycle 943.4
    foreach bank $banks {
        set request_first [get_cells $bank/u_node*u_crossing*u_request_sync*stage\[0\]*]
        set acknowledge_first [get_cells $bank/u_node*u_crossing*u_acknowledge_sync*stage\[0\]*]
        set core_reset_first [get_cells $bank/u_node*u_crossing*u_core_rst_sync*stage\[0\]*]
        set send_register [get_cells $bank/u_node*u_crossing*send_register*]
        set hold_register [get_cells $bank/u_node*u_crossing*hold_register*]
        foreach {name cells} [list request $request_first acknowledge $acknowledge_first \
                core_reset $core_reset_first send $send_register hold $hold_register] {
            if {![llength $cells]} {
                error "no $name crossing cells under $bank"
            }
        }
        set_max_delay $core_cycle -ignore_clock_latency -from [get_clocks ring_clk] -to $request_first
        set_false_path -hold -from [get_clocks ring_clk] -to $request_first
        set_max_delay $core_cycle -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_first
        set_false_path -hold -from [get_clocks clk] -to $acknowledge_first
        set_max_delay $core_cycle -ignore_clock_latency -from [get_clocks clk] -to $core_reset_first
        set_false_path -hold -from [get_clocks clk] -to $core_reset_first
        set_max_delay $core_cycle -ignore_clock_latency -from $send_register -to [get_clocks clk]
        set_false_path -hold -from $send_register -to [get_clocks clk]
        set_max_delay $core_cycle -ignore_clock_latency -from $hold_register -to [get_clocks ring_clk]
        set_false_path -hold -from $hold_register -to [get_clocks ring_clk]
    }

    # Slack
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

    # Worst paths
    set header "Flat timing, mode $mode, corner $corner, parasitics $parasitics, clocks $clocks\n"
    append header "top $top_netlist\nbank $bank_netlist under [join $banks {, }]\nconstraints $sdc"
    set channel [open $report w]
    puts $channel $header
    close $channel
    report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 >> $report
    report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 >> $report
    report_check_types -violators -digits 1 >> $report
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock >> $report
} message]} {
    fail $message
}

# Result
# A slack that is infinite means that nothing was timed, which counts as a failure.
set result FAIL
if {abs($setup) > 1e20 || abs($hold) > 1e20} {
    set line "no timed path"
} else {
    set line [format "setup %.1f ps, hold %.1f ps" $setup $hold]
    if {$setup >= 0 && $hold >= 0} {
        set result PASS
    }
}
puts "$result flat timing $mode $corner: $line (paths in $report)"
set channel [open $report_dir/${mode}_$corner.result w]
puts $channel [list $result $mode $corner $setup $hold]
close $channel
exit [expr {$result eq "PASS" ? 0 : 1}]
