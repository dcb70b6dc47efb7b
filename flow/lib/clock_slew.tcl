# Clock slew at every register and macro clock pin. Sign-off holds it to 60 ps at TT, which the flow's
# sessions do not load; the slow corner's slew is the larger (68.0 ps at SS against 64.0 at TT on the
# same pin of the allocation mend's bank), so with the slow corner loaded a pin over 60 ps stops the stage.
# The worst pin and its slew are appended to the summary file.
proc check_clock_pin_slew {summary_file {limit 60.0}} {
    set worst_slew 0.0
    set worst_pin ""
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
    if {$worst_pin eq ""} {
        utl::error FLW 118 "no clock pin with a slew found for the clock slew check"
    }
    set summary [open $summary_file a]
    puts $summary [format "clock_pin_slew_ps %.1f %s" $worst_slew $worst_pin]
    close $summary
    if {$worst_slew > $limit} {
        utl::error FLW 119 [format "clock slew %.1f ps at %s, over %.1f ps" $worst_slew $worst_pin $limit]
    }
    utl::info FLW 120 [format "clock slew at most %.1f ps (%s)" $worst_slew $worst_pin]
}
