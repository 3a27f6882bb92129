# ==============================================================================
# pdn.tcl  Top-level power grid, M1 to M9
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Top grid
# ------------------------------------------------------------------------------
# Straps are cut where a partition claims their layer, so M5 and M6 stop at
# the engine and M5 at the quads. The M6 offset puts a strap pair in the north
# strip above the engine and in the corridor beneath it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0

# A strap pair every 10 um on M8 and M9, so that a strap of each rail lies
# under every column and along every row of its bumps. VDD bumps stand at
# 25 + 50i um and VSS bumps 25 um further in both directions. Offsets count
# from the core's corner to a strap's center, and each pair starts with VDD.
# With one M8 strap per bump row, a quad's current ran up to 45 um along the
# 0.544 um M7 straps and dropped 10% (VSS).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10 -offset 4.46 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10 -offset 4.46 -starts_with POWER

# The default via arrays above M5 break the deck's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------
# The quads' supply pins are vertical M5 straps, met by the top's horizontal
# M6 straps. The engine's are horizontal M6 straps, met by the M7 straps.
define_pdn_grid -name quads -voltage_domains CORE -macro -cells lane_quad \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid quads -layers {M5 M6}

define_pdn_grid -name engine -voltage_domains CORE -macro -cells ra_engine \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
