# ==============================================================================
# global_route_pre.tcl  Vertical capacity for the memory channels
# ==============================================================================

# Every memory pin net leaves through its 5 um channel on M3 and M5, which the
# platform's flat 0.25 adjustment leaves short. The vertical layers keep more
# of their tracks.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.10

# The repairs of this stage legalize with the port buffers at their pins.
source $::env(FLOW_DIR)/common/pin_hold.tcl
