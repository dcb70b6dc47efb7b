# icache_top settings from the clock tree on (read by the stages after placement only)

set threads 8

# Hold is repaired with a margin for the difference between the banks' timing views and flat timing.
set hold_margin 6

set clock_min_layer M4

# SRAM clock pins join the register tree this many buffer levels above the nearest leaf (flow/lib/clock.tcl).
set sram_clock_levels_up 3

# Clock gates join the register tree at the nearest leaf net. Two levels up, the 41 gates of the return
# strip all landed on one tree net of 148 fF that spans the strip, and came 250 ps late behind its wire
# with a slew of 750 ps at the slow corner; their registers were clocked 750 ps after the root.
set gate_clock_levels_up 0

# Registers below one clock gate are split into clusters of at most this many, each behind a buffer of
# its own (flow/lib/clock.tcl). The return and fill registers have one gate per 32-bit slice.
set gate_cluster_size 16
set route_layer_adjustment 0.25

set antenna_rounds 3

set fill_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5}

# Passes of setup repair after the tree and after global routing
set repair_passes 100

# Global-route overflow, in gcell edges, that the detailed router is left to clear. After its 50 rip-up
# rounds the bank's route kept 152 of 908,000 units of demand, in a few gcells, which detailed routing
# clears locally; more than this stops the stage.
set route_overflow_limit 200
