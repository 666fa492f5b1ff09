# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The block's supply pins are its M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Feed straps
# M6 and M8 both run east to west, so M8 is fed from the M5 straps below it. Each M8
# pair sits in the gap between two M6 pairs, so that the stacked vias from M5 never
# cross an M6 strap of the other net. Straps over 1 um wide need 1 um between them.
# An M8 pair in every other gap keeps the M5 straps in the macro channels short,
# where the M6 straps stop at the macros.
# The pair spans 4.2 um of a 4.73 um gap, so the offset leaves about 0.26 um to
# each M6 pair. pdngen drops a whole stack that would cross an M6 strap of the
# other net, and at an offset of 1.4 um it dropped every VSS stack of the core grid.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.1
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.4

# Vias between the grid layers
# pdngen's own cut pitch is narrower than the deck's V6 spacing and V8 rules allow,
# so the stacks from M5 to M8 and from M8 to M9 take a wider one. A stack to M8 is
# held to eight rows of cuts, because its pads on M6, a horizontal layer, may be
# at most 640 nm tall (M6.W.2).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins
# The fakeram supplies are M4 stripes across each macro. M5 straps over the macro reach
# them and join the M8 straps that cross it, since the core grid's M6 straps stop at
# the macro. The M5 straps stop short of the macro's east end, where the M4 stripes end.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.0 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
