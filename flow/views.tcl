# Hand-off views of the routed block

# Read the routed design
read_db $::env(ROUTED_ODB)

# Write the abstract
# Every layer that the block uses is blocked over the whole die, so the top routes over it
# on M8 and M9 only and reaches the signal pins at the edges.
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
  puts "views: wrote $::env(ABSTRACT_LEF)"
}

if {[info exists ::env(TIMING_MODEL)]} {
  # Read the corner's libraries
  foreach lib_file $::env(LIB_FILES) {
    read_liberty $lib_file
  }

  # Time the routed design with its extracted parasitics
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(ROUTED_SPEF)
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  # Write the corner's timing model
  write_timing_model -library_name ldm_top_$::env(VIEW_CORNER) -cell_name ldm_top $::env(TIMING_MODEL)
  puts "views: wrote $::env(TIMING_MODEL) ($::env(VIEW_CORNER) corner)"
}
