# ==============================================================================
# pdn.tcl  Lane partition power grid, M1 to M5, pins on M5
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------
# The M5 straps are the partition's supply pins. The top crosses them with
# horizontal M6 straps. They end at the core's edge, since the signal pins on
# M5 along the south edge would otherwise short to them.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ------------------------------------------------------------------------------
# Memory grid
# ------------------------------------------------------------------------------
# The memories' supply pins are horizontal M4 bars. The core straps pass over
# them on M5 and drop onto every bar they cross.
define_pdn_grid -name memory -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memory -layers {M4 M5}
