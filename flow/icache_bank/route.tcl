# icache_bank settings from the clock tree on (read by the stages after placement only, so that a change
# here leaves synthesis and placement as they are)

# Thread count of the clock tree, routing and final stages, pinned so that runs repeat
set threads 8

# Hold inside a block reads a few ps worse in flat timing than alone, so the bank keeps a margin.
set hold_margin 6

# Routing layers: the bank routes to M6, and clock nets start on M5. On M4 the tree's long branches
# turned round the SRAMs, which block M1 to M4: in the first routed bank a leaf buffer 80 um from its
# driver came 330 ps late at the slow corner, and its registers 270 ps after the mean arrival.
set clock_min_layer M5

# SRAM clock pins join the register tree this many buffer levels above the nearest leaf (flow/lib/clock.tcl).
set sram_clock_levels_up 3

# Clock gates join the register tree this many levels above the nearest leaf, so that a gate and the
# buffer below it end about where the ungated registers' leaves do.
set gate_clock_levels_up 2

# Registers below one clock gate are split into clusters of at most this many, each behind a buffer of
# its own (flow/lib/clock.tcl). One buffer for all 64 registers of a slice gave 155 ps of clock slew at
# the typical corner, against the limit of 60.
set gate_cluster_size 16
set route_layer_adjustment 0.25

# Antenna repair rounds after detailed routing
set antenna_rounds 3

# Fill
set fill_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5}

# Passes of setup repair after the tree and after global routing
set repair_passes 100

# Global-route overflow, in gcell edges, that the detailed router is left to clear. After its 50 rip-up
# rounds the bank's route kept 152 of 908,000 units of demand, in a few gcells, which detailed routing
# clears locally; more than this stops the stage.
set route_overflow_limit 200

# Detailed routing runs to its end: the first pass, stopped after four rounds, kept 33 violations, and its
# last round took a minute.
