set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1

# One corner a session, because with several loaded every view gets the slow corner's clock to output.
define_corners $corner
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(VIEW_DB)

# The SPEF is read again after the constraints, since a port load set later is otherwise timed without it.
read_spef -corner $corner $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
read_spef -corner $corner $::env(VIEW_SPEF)

write_timing_model -scene $corner -library_name forssa_cce_$corner -cell_name forssa_cce $::env(VIEW_LIB)
