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

# Constraints with the tree built, parasitics from the final extraction. The parasitics
# come first, so that the port delays count from the register that sign-off's helper picks
# on the routed wires, and again after the constraints, whose loads are timed wrongly
# until they are read once more.
set parasitics $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
if {![file readable $parasitics]} {
  error "Views: cannot read $parasitics"
}
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
read_spef $parasitics

set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
write_timing_model -scene $view_corner $view

# Slew limit at the data inputs
#
# The model gives each input's setup and hold as one value, taken under this level's SDC,
# whose BUFx2 driving cell puts a sharp edge on the pin. A slower edge delays the first
# cells inside, which the value does not show: on the top's third pass its BUFx2 port
# buffers drove request nets 120 um to the lane's pins, and flat timing read 400 ps of
# slew at the lane's first cells and 110 ps more delay than the top had seen through
# the view. Each data input therefore gets a max_transition, which the top's repair and
# its sign-off both hold its nets to. Clock pins keep none, since the tree builder
# shapes their edges.
set view_pin_slew 100
set stream [open $view]
set lines [split [read $stream] \n]
close $stream
set limited {}
set limit_count 0
for {set k 0} {$k < [llength $lines]} {incr k} {
  set line [lindex $lines $k]
  lappend limited $line
  if {![regexp {^(\s*)direction : input;$} $line -> indent]} {
    continue
  }
  if {![regexp {^\s*pin\(} [lindex $lines [expr {$k - 1}]]]} {
    continue
  }
  if {[string match "*clock : true;*" [lindex $lines [expr {$k + 1}]]]} {
    continue
  }
  lappend limited "${indent}max_transition : $view_pin_slew;"
  incr limit_count
}
if {$limit_count == 0} {
  error "Views: no data input pin found in $view"
}
set stream [open $view w]
puts -nonewline $stream [join $limited \n]
close $stream
puts "Views: $::env(DESIGN_NAME)_$view_corner.lib, $limit_count data inputs limited to $view_pin_slew ps"
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  puts "Views: $::env(DESIGN_NAME).lef"
}
