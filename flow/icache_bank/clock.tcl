# icache_bank clock tree

# The trunks run on M5 (19 ohm/um), while the platform estimates clock wires at 51 ohm/um.
set_wire_rc -clock -layer M5

# The SRAMs and the clock gates join the register tree after its build.
source $flow_lib/clock.tcl
set sram_clocks [detach_clock_pins {fakeram7_64x256 fakeram_256x128} clk]
lassign [detach_clock_gates ICG*] gate_clocks gated_nets

set clock_flavour [lindex $vt_flavours 0]
set clock_buffer BUFx12f[cell_suffix $clock_flavour]

# The wrapper's gate (ICGx1, regular Vt) took 227 ps from clock to gated clock at the slow corner in the
# first routed bank, so its registers came 80 ps after the mean arrival. Each gate becomes the kit's x4
# gate in the clock tree's flavour, the same function.
set gate_master [[ord::get_db] findMaster ICGx4[cell_suffix $clock_flavour]]
foreach {pin net} $gate_clocks {
    [$pin getInst] swapMaster $gate_master
}
clock_tree_synthesis -root_buf $clock_buffer \
    -buf_list [list BUFx4[cell_suffix $clock_flavour] BUFx8[cell_suffix $clock_flavour] $clock_buffer] \
    -sink_clustering_enable -repair_clock_nets

join_clock_pins $gate_clocks $gate_clock_levels_up
buffer_gated_clocks $gated_nets $clock_buffer $gate_cluster_size
join_clock_pins $sram_clocks $sram_clock_levels_up $clock_buffer
estimate_parasitics -placement
