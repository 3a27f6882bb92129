# ==============================================================================
# floorplan_post.tcl  Engine scan replacement and fanout limit
# ==============================================================================

source $::env(FLOW_DIR)/common/scan_replace.tcl

# Fanout limit for the resizer
# The routed engines of run L2 missed the slew limit by up to 32 ps on the
# far loads of crossbar selects (34 to 40 loads) and of the host_col_ready
# enable (110 loads on one BUFx24), while the resizer's estimate of the same
# nets stayed under its margin. The limit is the flow's own: write_sdc keeps
# it in every stage's constraints, and sign-off reads none of it.
set_max_fanout 24 [current_design]
