# icache_top flow settings

set design icache_top
set threads 8

# Synthesis
set rtl_dirs {rtl/common rtl/top}
set macros {fakeregfile_32x46}
set hardened_blocks {icache_bank}

# The first flavour gives the flops, tie cells and taps. SLVT may be at most 35% of the cells.
set vt_flavours {L R SL}

# DFFHQx4 has no scan twin, so every flop must come out as DFFHQN for the later swap to SDFH.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set clock_period 943.4
set keep_hierarchy_cost 50

# Constraints
set sdc_file constraints/icache_top_func.sdc

# Floorplan
set aspect_ratio 1.3
set core_margin 1.08
set min_spine_width 24.0
set fill_pin_channel 6.6

# Width of the L2 port's register region at the west end of the channel
set l2_region_width 40.0
set channel_limit 12.0
set macro_halo 1.0
set min_routing_layer M2
set max_routing_layer M7
set tap_distance 25

# Share of the M4 and M6 tracks in a strip that is left for signals by the router's layer adjustment
set strip_track_share 0.75

# West-edge pins stand on every other track of M4 and M6.
set pin_spacing_tracks 2

# Bits of l2_fill_data below this one enter at the south strip's mouth, the others at the north strip's.
set south_fill_bits 112

# The outline's area limit, and the room left under it
set die_area_limit 108000.0
set die_area_room 0.005

# Scan, chain 0 on ring_clk and chains 1 to 7 on clk, each through the same chain of the four banks
set scan_chains 8

# Placement
set place_density 0.60
set setup_margin 20

# Repair buffers on wires that cross a bank are first put over it, up to half a bank from the nearest row.
set max_displacement {90 70}

# Global route
set route_layer_adjustment 0.25

# Mean clock arrival at the bank's registers behind its clock pin at one corner, in ps (clk unless named),
# as the bank's view step writes it beside the Liberty view. The bank's port budgets count from it. The
# top's SDC gives clk's to the bank clock pins as negative latency before the top's tree is built, and the
# tree brings the top's registers to it.
proc flow_bank_insertion {{corner SS} {clock clk}} {
    global root
    set path [file rootname [block_lib $root icache_bank $corner]]_clocks.txt
    set channel [open $path r]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    foreach line $lines {
        if {[lindex $line 0] eq $clock} {
            return [lindex $line 1]
        }
    }
    error "no mean clock arrival of $clock in $path"
}
