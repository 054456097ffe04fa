# Timing view of one corner, and the abstract, for the level above
#
# Each corner is written in a session of its own (CORNERS holds one name), because with
# several corners loaded every view gets the slow corner's clock to output.
foreach name {CORNERS VIEW_SOURCE PROJECT_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "Views: $name is not set"
  }
}
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  error "Views: one corner per session, not '$view_corner'"
}
set database $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
if {![file readable $database]} {
  error "Views: cannot read $database"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database

# Constraints with the tree built, parasitics from the final extraction
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
set parasitics $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
if {![file readable $parasitics]} {
  error "Views: cannot read $parasitics"
}
read_spef $parasitics

write_timing_model -scene $view_corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
puts "Views: $::env(DESIGN_NAME)_$view_corner.lib"
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  puts "Views: $::env(DESIGN_NAME).lef"
}
