# Stage reports: timing (setup at the slow corner, hold at every corner loaded), cell counts, Vt mix and utilization

proc report_stage {stage} {
    global build vt_flavours
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Timing
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout input_pin} -digits 1 > $build/reports/${stage}_paths.rpt
    report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end \
        > $build/reports/${stage}_endpoints.rpt
    report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout input_pin} -digits 1 > $build/reports/${stage}_hold_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${stage}_drv.rpt

    # Cells as placed, without fill, taps or decap
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set flops 0
    set buffers 0
    foreach vt $vt_flavours {
        set by_flavour($vt) 0
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [string match DECAP* $name]
            || [string match FILLER* $name]} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match DFF* $name] || [string match SDF* $name]} {
            incr flops
        }
        if {[string match BUF* $name]} {
            incr buffers
        }
        foreach vt $vt_flavours {
            if {[string match *[cell_suffix $vt] $name]} {
                incr by_flavour($vt)
            }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    set summary [open $build/reports/${stage}_summary.txt w]
    puts $summary [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $summary [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $summary [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    puts $summary [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    puts $summary "cells $cells"
    puts $summary "flops $flops"
    puts $summary "buffers $buffers"
    foreach vt $vt_flavours {
        puts $summary [format "cells_%s %d %.1f%%" $vt $by_flavour($vt) [expr {100.0 * $by_flavour($vt) / $cells}]]
    }
    puts $summary [format "cell_area_um2 %.1f" $cell_area]
    puts $summary [format "macro_area_um2 %.1f" $macro_area]
    puts $summary [format "utilization %.3f" [expr {($cell_area + $macro_area) / $core_area}]]
    close $summary
}
