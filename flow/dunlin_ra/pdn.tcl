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
# the engine and M5 at the quads. M7 stops at the keep-out. The M6 offset puts
# a strap pair in the north strip above the engine and in the corridor beneath
# it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.5

# The drop analysis feeds each quad's whole current into its pins at their
# midpoints (y = 66.84 um for VSS, 66.94 um for VDD). This M6 pair crosses
# them there, VSS exactly and VDD 0.28 um higher. Keep that when changing
# the M6 width or offset: widened to 0.544 um, the pair put the VDD strap
# 0.54 um off them, and the VDD drop rose by 1 mV.

# One M7 pair on every pitch of the quads' M5 pins. The pairs are centred
# 2.14 um past each multiple of 5.4 um, so that every pin in all four quads,
# the mirrored ones too, lies within 0.6 um of its own rail's M7 strap and
# takes its current almost straight down a via stack. With a pair every
# 10.8 um, the runs along M7 and then along M6 to the pin made three
# quarters of the drop.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4  -offset 1.28

# A strap pair every 10 um on M8 and M9, VSS first. Offsets count from the
# core's corner, 0.54 um in, to a strap's center, so VSS straps lie at
# 5 + 10i um and VDD straps at 10 + 10i um. VDD bumps stand at 25 + 50i um
# and VSS bumps 25 um further in both directions, so two straps of a bump's
# own rail pass under each of its 16 um pads, 5 um either side of its
# center. With a single strap under a pad, the bump's whole current ran
# along one 1.6 um M9 strap.
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 3.4   -pitch 10   -offset 4.46 -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 3.4   -pitch 10   -offset 4.46 -starts_with GROUND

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
