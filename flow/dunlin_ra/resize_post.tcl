# ==============================================================================
# resize_post.tcl  Long wires between ports and partitions buffered
# ==============================================================================

# The partitions' views set no slew limit on their pins, and repair_design
# judges a net by its loads' limits, so it left the 290 um wire from the
# scan_in[22] port buffer to u_quad2 bare, with 0.9 ns of slew. A second pass
# with a wire-length limit buffers every such net. Below 151 um the resizer
# warns that the limit adds delay.
repair_design -max_wire_length 150 -slew_margin $::env(SLEW_MARGIN)
