# Start of every OpenROAD stage (BLOCK in the environment)

set flow_lib [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $flow_lib]]
set block $::env(BLOCK)
source $flow_lib/platform.tcl
source $root/flow/$block/setup.tcl
set build $root/build/$block
file mkdir $build/reports

set_thread_count $threads

# A run can name another SDC, for example to show that the checks catch a bad one.
if {[info exists ::env(FLOW_SDC)] && $::env(FLOW_SDC) ne ""} {
    set sdc_file [file normalize $::env(FLOW_SDC)]
} else {
    set sdc_file $root/$sdc_file
}

proc read_lefs {} {
    global tech_lef vt_flavours macros root
    read_lef $tech_lef
    foreach lef [stdcell_lefs $vt_flavours] {
        read_lef $lef
    }
    foreach name $macros {
        read_lef [macro_lef $name]
    }
    if {[info exists ::hardened_blocks]} {
        foreach name $::hardened_blocks {
            read_lef [block_lef $root $name]
        }
    }
}

# Liberty of one corner (SS, TT or FF), for every cell, macro and hardened block. With a corner name,
# the views are read into that corner of a multi-corner session.
proc read_libs {lib_corner {corner ""}} {
    global vt_flavours macros root
    set files [stdcell_libs $lib_corner $vt_flavours]
    foreach name $macros {
        lappend files [macro_lib $name]
    }
    if {[info exists ::hardened_blocks]} {
        foreach name $::hardened_blocks {
            lappend files [block_lib $root $name $lib_corner]
        }
    }
    foreach lib $files {
        if {$corner eq ""} {
            read_liberty $lib
        } else {
            read_liberty -corner $corner $lib
        }
    }
}

# One corner: synthesis checks, placement and the views of a block
proc read_views {corner} {
    # Liberty timing groups on output pins, harmless
    suppress_message STA 1212
    read_lefs
    read_libs $corner
}

# The slow and the fast corner in one session, from the clock tree on, so that hold is repaired at the
# fast corner while setup is repaired at the slow one. A block's timing views are never written from such
# a session (flow/lib/abstract.tcl).
proc read_views_corners {} {
    suppress_message STA 1212
    define_corners slow fast
    read_lefs
    read_libs SS slow
    read_libs FF fast
}

# A pattern in the SDC that matches nothing stops the stage.
proc read_constraints {} {
    global sdc_file build
    file delete $build/reports/sdc_unmatched.txt
    utl::redirectStringBegin
    set failed [catch {read_sdc $sdc_file} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$failed} {
        utl::error FLW 1 "reading $sdc_file failed: $message"
    }
    set unmatched [regexp -all -inline -line {^.*WARNING STA-[0-9]+.* not found.*$} $log]
    if {[llength $unmatched] > 0} {
        set report [open $build/reports/sdc_unmatched.txt w]
        puts $report [join $unmatched "\n"]
        close $report
        utl::error FLW 2 "[llength $unmatched] SDC patterns match nothing in $sdc_file"
    }
}
