# icache_top power grid
# M1 and M2 rails in the strips, spine and west room, M7 straps, then M8 and M9 straps. The M7 straps
# cross every bank's M6 straps and every fill-buffer column, and M9 carries the supply pins under the
# cluster's bumps.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 pairs at less than a fill buffer's width, so both supplies cross every buffer column
set m7_width 0.288
set m7_pitch 5.4
if {$m7_pitch >= $ram_width} {
    utl::error FLW 30 "M7 straps at $m7_pitch um miss fill-buffer columns $ram_width um wide"
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
    -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 18.4 -pitch 40.0 -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}

# Vias at the default pitch break the deck's cut spacing between M8 and M9, and between M6 and M7 in
# the macro grids below.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks: their M6 straps are the supply pins
define_pdn_grid -name banks -macro -cells $hardened_blocks -voltage_domains CORE
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

# Fill buffers: M5 straps over their M4 supply pins, and M6 straps that cross both M5 and the M7 straps
define_pdn_grid -name fill_rams -macro -cells fakeregfile_32x46 -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
# Two M5 pairs cross each macro, which leaves most of M5 over the stack to the spine's vertical wires.
add_pdn_stripe -grid fill_rams -layer M5 -width 0.12 -spacing 0.072 -pitch 3.072 -offset 0.3
add_pdn_stripe -grid fill_rams -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.0
add_pdn_connect -grid fill_rams -layers {M4 M5}
add_pdn_connect -grid fill_rams -layers {M5 M6}
add_pdn_connect -grid fill_rams -layers {M6 M7} -cut_pitch 0.078

pdngen
