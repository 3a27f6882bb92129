# ==============================================================================
# flow_exceptions.tcl  rx data hold left out of the top's repair
# ==============================================================================

# The quads take rx_data with their hold met against data that arrives at
# their registers' mean rx clock, while the top counts it from the rx clock at
# the quad's pin. The difference, the quad's own insertion delay, shows as a
# hold miss of up to 136 ps on all 1,056 lane inputs, which top-level buffers
# cannot repair (3,223 buffers took it to 66 ps). The top's repair leaves these
# paths alone, and sign-off, which reads only the project's constraints, keeps
# the miss in view until the budget between the levels is split again.
set_false_path -hold -from [get_ports rx*_data*]
