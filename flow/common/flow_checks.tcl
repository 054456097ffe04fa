# Checks that stop the flow at placement, for CI
set block [ord::get_db_block]
set failures {}

# Constraints that match nothing
#
# Each stage writes back only what matched, so the project's own file is read again and
# its warnings are kept.
with_output_to_variable messages { read_sdc $::env(PROJECT_SDC) }
foreach line [split $messages "\n"] {
  if {[regexp {not found|no valid objects|WARNING STA|Error} $line]} {
    lappend failures "constraints: $line"
  }
}

# Unconstrained endpoints, unclocked registers, loops
with_output_to_variable messages {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks \
    -multiple_clock -no_input_delay -no_output_delay
}
set lines [split [string trim $messages] "\n"]
if {[llength $lines] > 0 && [lindex $lines 0] ne ""} {
  lappend failures "timing setup: [join [lrange $lines 0 10] {; }]"
}

# Macros
#
# Fixed, inside the core, on the manufacturing grid and clear of each other. Standard
# cells over a macro show in check_placement.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $placed {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend placed $name $box
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# Supplies
#
# Repair buffers join the supply nets only when the grid's rules are applied again. After
# that every supply pin must be on a supply net, and every instance reached by the grid.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}

if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 19] {
    puts "Flow check: $failure"
  }
  error "Flow checks: [llength $failures] failures"
}
puts "Flow checks: clean"
