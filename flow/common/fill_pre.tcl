# ==============================================================================
# fill_pre.tcl  Plain fillers only after detailed routing
# ==============================================================================

# The platform lists decap cells among its fillers. Fill goes in after the
# router, which never saw their metal, so only the plain fillers are used.
set ::env(FILL_CELLS) [lsearch -all -inline -not $::env(FILL_CELLS) DECAP*]
utl::info FLW 985 "Fill cells: $::env(FILL_CELLS)"
