# ============================================================================
# pdn.tcl  Power grid, M1 rails to the M8 and M9 mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The block is fed from above on its M9 straps, which are also its pins.
# At a 21.6 um pitch the last M7 to M9 straps stopped 10 um short of the
# east SRAMs, whose supply then dropped 4.4% through M6. At 10.8 um a VDD
# strap on each of those layers lies within 4 um of them.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 10.80 -offset 2.70

# The clock root stands in the 10 um pocket between the keep-out and the
# first capture bank, whose halo ends the rails there. The nearest M5 strap
# was at the keep-out's edge, 9 um from the root buffers, and those rails
# alone took the root to 3.2% of drop in one build. Three more M5 straps at
# half pitch over the west columns put one through the middle of the
# pocket, beside the M7 strap there.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 10.80 -offset 8.10 -number_of_straps 3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.80 -offset 2.70
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.80 -offset 5.40
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 0.800 -pitch 10.80 -offset 5.40
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 0.800 -pitch 10.80 -offset 5.40

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7 need a wider cut pitch than pdngen's default, or
# V6 spacing fails.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Vias between M8 and M9 need this cut pitch, or the GDS shapes fail.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAM supply pins are M4 stripes across the whole macro. M5 straps over
# each SRAM pick them up and reach the core M6 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 1.08

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

