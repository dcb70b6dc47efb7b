# icache_bank clock tree

# The trunks run on M5 (19 ohm/um), while the platform estimates clock wires at 51 ohm/um.
set_wire_rc -clock -layer M5

source $flow_lib/clock.tcl
set sram_clocks [detach_clock_pins {fakeram7_64x256 fakeram_256x128} clk]

set clock_flavour [lindex $vt_flavours 0]
clock_tree_synthesis -root_buf BUFx12f[cell_suffix $clock_flavour] \
    -buf_list [list BUFx4[cell_suffix $clock_flavour] BUFx8[cell_suffix $clock_flavour] \
        BUFx12f[cell_suffix $clock_flavour]] \
    -sink_clustering_enable -balance_levels -repair_clock_nets

join_clock_pins $sram_clocks $sram_clock_levels_up
estimate_parasitics -placement
