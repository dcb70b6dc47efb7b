# icache_bank flow settings

set design icache_bank
set threads 4

# Synthesis
set rtl_dirs {rtl/common rtl/bank}
set macros {fakeram7_64x256 fakeram_256x128}

# The first flavour gives the flops, tie cells and taps. SLVT may be at most 35% of the cells.
set vt_flavours {L R SL}

# DFFHQx4 has no scan twin, so every flop must come out as DFFHQN for the later swap to SDFH.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set clock_period 943.4
set keep_hierarchy_cost 1000

# Constraints
set sdc_file constraints/icache_bank_func.sdc

# Floorplan
set utilization 0.52
set aspect_ratio [expr {165.0 / 122.0}]
set core_margin 1.08
set macro_halo 2.0
set min_routing_layer M2
set max_routing_layer M6
set tap_distance 25

# Scan, chain 0 on ring_clk and chains 1 to 7 on clk
set scan_chains 8

# Placement
set place_density 0.60

# The merge logic below the data SRAMs overflowed the first global route by 6,141 (M2, M4 and M6 over the
# pair in the middle), so the placer spreads cells where its own route estimate is congested.
set place_routability 1
set setup_margin 20
