# Netlist and placement-estimated SPEF of one level, for flat timing ahead of routing
foreach name {FLAT_LEVEL FLAT_ODB FLAT_LIBS FLAT_NETLIST FLAT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "Placement parasitics: $name is not set"
  }
}
foreach path [concat $::env(FLAT_ODB) $::env(FLAT_LIBS)] {
  if {![file readable $path]} {
    error "Placement parasitics: cannot read $path"
  }
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_db $::env(FLAT_ODB)

# The clocks must be known for the tree's nets to take the clock wire figures.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/constraints/$::env(FLAT_LEVEL).sdc
set_propagated_clock [all_clocks]

source $::env(PROJECT_DIR)/flow/common/clock_wire_rc.tcl
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)

# Cells without signal pins (taps) have no Liberty, and the flow's final netlist leaves
# them out too.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
puts "Placement parasitics: $::env(FLAT_NETLIST) and $::env(FLAT_SPEF) from $::env(FLAT_ODB)"
