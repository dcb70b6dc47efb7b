# icache_top settings from the clock tree on (read by the stages after placement only)

set threads 8

# Hold is repaired with a margin for the difference between the banks' timing views and flat timing.
set hold_margin 6

# Hold buffers that one repair may add, in percent of the instances. After the tree about 3,800 endpoints
# miss hold by up to 90 ps at the fast corner (bank returns into the return registers, fetch inputs into
# the fetch ports, scan links), and the repair stopped at the default 20% (RSZ-0060, 7,400 buffers).
set hold_buffer_percent 50

# The kit's hold buffers are offered to hold repair (flow/lib/hold.tcl). With buffers alone, the repair
# after the tree took 16,836 of them, and the return strip had no room left to legalize them (DPL-0036).
set hold_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}

set clock_min_layer M4

# SRAM clock pins join the register tree this many buffer levels above the nearest leaf (flow/lib/clock.tcl).
set sram_clock_levels_up 3

set route_layer_adjustment 0.25

set antenna_rounds 3

set fill_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5}

# Passes of setup repair after the tree and after global routing
set repair_passes 100

# Global-route overflow, in gcell edges, that the detailed router is left to clear. After its 50 rip-up
# rounds the bank's route kept 152 of 908,000 units of demand, in a few gcells, which detailed routing
# clears locally; more than this stops the stage.
set route_overflow_limit 200
