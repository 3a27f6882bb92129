# ==============================================================================
# handoff_sdc.tcl  One mode's constraints resolved on the final layout
# ==============================================================================

# The port budgets count from the mean clock arrival at the registers, which
# the constraints measure on the built tree at the slow corner. write_sdc then
# names the reference register pin of each budget, so that the file reads
# without the project's own procedures.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The chip reads the budgets as they are, without the flow's hold margin.
unset -nocomplain ::env(PORT_HOLD_MARGIN)
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(HANDOFF_OUT)
utl::info FLW 995 "[file tail $::env(HANDOFF_SDC)] resolved into $::env(HANDOFF_OUT)."
