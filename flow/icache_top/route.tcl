# icache_top settings from the clock tree on (read by the stages after placement only)

# Thread count of the clock tree, routing, ECO and final stages, pinned so that runs repeat. The detailed
# route takes most of the build: 1 h 56 min on 8 threads in the last build.
set threads 12

# Hold is repaired with a margin for the difference between the banks' timing views and flat timing.
set hold_margin 6

# Hold buffers that one repair may add, in percent of the instances. After the tree about 3,800 endpoints
# miss hold by up to 90 ps at the fast corner (bank returns into the return registers, fetch inputs into
# the fetch ports, scan links), and the repair stopped at the default 20% (RSZ-0060, 7,400 buffers).
set hold_buffer_percent 50

# The kit's hold buffers are offered to hold repair (flow/lib/hold.tcl). With buffers alone, the repair
# after the tree took 16,836 of them, and the return strip had no room left to legalize them (DPL-0036).
set hold_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}

# Port buffers of registered inputs become delay cells before hold repair (flow/lib/hold.tcl): their
# budget's minimum of 0 counts from the mean arrival, with OCV over the whole insertion.
set input_delay_cell HB4xp67[cell_suffix R]

set clock_min_layer M4

# SRAM clock pins join the register tree this many buffer levels above the nearest leaf (flow/lib/clock.tcl).
set sram_clock_levels_up 3


# Global-route capacity held back on every layer for the detailed router (0.25 left the bank with
# overflow that each incremental route after a repair tried to clear again)
set route_layer_adjustment 0.15

set antenna_rounds 3

set fill_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5}

# Passes of setup repair after the tree and after global routing
set repair_passes 100

# Rip-up rounds of the first global route. With M7 over the banks at its full capacity
# (flow/icache_top/global_route_setup.tcl) the route after the tree left 65 of overflow after three rounds
# and 7 after ten, so it gets thirty, and any overflow left stops the stage.
set global_route_rounds 30
set route_overflow_limit 0

# An incremental global route after a repair runs its rip-up rounds again over the whole design while
# overflow is left, about half a minute a round at the top.
set incremental_route_rounds 10

# Detailed routing stops after twenty rounds. On a trial of this floorplan it was at 8 violations after
# thirteen rounds and at 3 from the fifteenth to the twenty-second, about a minute a round; the ECO's
# route works on what is left.
set route_rounds 20
