# ============================================================================
# pdn.tcl  Top power grid from the cell rails to M9
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Cell rails reach M7 through sparse M5 and M6 straps, which leave most of
# those layers to the crossbar band. M8 and M9 carry no signals and are as
# dense as their 1 um spacing allows, so that every bump pad covers several
# straps of its rail and the end SRAMs, 30 um beyond the last bumps, are fed
# along both layers.
define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.160 -pitch 10.8 -offset 1.000
add_pdn_stripe -grid top -layer M8 -width 1.500 -spacing 1.000 -pitch 5.0  -offset 1.000
add_pdn_stripe -grid top -layer M9 -width 1.500 -spacing 1.000 -pitch 5.0  -offset 0.500

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The generated V6 and V8 arrays stand too close for the deck's cut spacing
# (45 nm on V6), so their pitch is set here.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The partition's supply pins are its M6 straps, joined by the top's M7.
define_pdn_grid -name partition -macro -cells wds_chan -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Staging SRAMs
# ----------------------------------------------------------------------------

# The SRAM's supply pins are M4 stripes across its width. Each SRAM draws
# about 4 mA from 8.36 by 33.6 um, the densest load on the die, and the
# grid of run top_route_1 read 4.4% of drop at the SRAMs, most of it in M6
# to M9. Each SRAM therefore has its own M5, M6 and M7 straps up to M8. Its
# M6 replaces the core grid's over the SRAM, so without its own M7 an SRAM
# between two core M7 straps was left unconnected.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -orient {R0 MY} -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12  -spacing 0.072 -pitch 1.0  -offset 0.5
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.513
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}
