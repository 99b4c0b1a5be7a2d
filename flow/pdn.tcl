# ===========================================================================
# pdn.tcl : block power grid, M1 rails to M7 pins
# ===========================================================================

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# M7 straps are the block's supply pins, and the top's grid joins them from
# M8. M6 straps stand 10.8 um apart, twice the kit's pitch, because M6 is
# the only east-west layer over the banks (about 44 of 730 tracks there).
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 1.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's V6 rule wants 45 nm between cuts, wider than pdngen's default
# array, so the M6 to M7 arrays take the rule's own 78 nm cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------
# Each macro's M4 supply stripes meet the core grid's M5 straps over it.
# The core grid sets no rail vias within a macro's halo. The rows stand
# 1.08 um (MACRO_ROWS_HALO_Y) above and below each macro, so the halo is
# 1.0 um: at 2.0 um the three rails next to each bank's north or south edge
# had no via to M5 and were fed from their ends only, and run main dropped
# 35 mV (5.0%) on the first VDD rail above bank 3.
define_pdn_grid -name plane_banks -voltage_domains CORE -macro \
  -cells fakeram7_64x256 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid plane_banks -layers {M4 M5}

define_pdn_grid -name quad_buffers -voltage_domains CORE -macro \
  -cells fakeram7_256x32 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid quad_buffers -layers {M4 M5}
