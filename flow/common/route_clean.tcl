# The route stage's last markers routed again on their own nets
#
# Runs after the via trim (route_via_trim.tcl), on its database (5_3_route_via_trim.odb)
# and its report (5_3_route_via_trim_drc.rpt), and writes 5_route.odb, which the timing
# ECO reads, and 5_3_route_clean_drc.rpt. The route stage stops at
# DETAILED_ROUTE_END_ITERATION with the markers that it has not cleared. Here each signal
# net that a marker names loses its detailed wires, and the router runs pass by pass:
#   - a first, incremental pass, which routes the nets without wires and leaves every
#     other wire as it stands;
#   - up to ROUTE_CLEAN_PASSES repair passes in the router's marker mode, which rip up
#     and reroute only the nets of each marker in a small window around it, with the
#     window's tiling shifted and the cost of markers and of fixed shapes raised from
#     pass to pass, until no marker is left.
# The router's own schedule would go on with passes that rip up every net in every region
# of the strip, and the timing met on the old wires would be lost. Supply nets keep
# their wires: a marker between a signal and a supply shape is cleared by routing the
# signal again.
#
# The clock tree's nets carry the tree builder's non-default rule (double spacing). Read
# back from a routed database, the router's workers hold the rule's spacing against the
# rails and the neighbours of the lane's 31 such nets, about 140 markers on M1 and
# M2 that its checker (drt::check_drc) and sign-off's routing check, which hold nets to
# the LEF's spacing, do not find, and a marker pass would rework each of their regions. The rule is therefore
# taken off those nets for the router's run and put back before the database is written;
# their wires do not change.
#
# The stage's report is the router's own at its end: its incremental pass checks every
# region of the strip, and each repair pass checks again where it works. With no signal
# net in a marker, the database and the report are written as they were read.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_route_via_trim.odb 5_route.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach name {ROUTE_CLEAN_PASSES} {
  if {![env_var_exists_and_non_empty $name]} {
    utl::error FLW 830 "Route clean: $name is not set."
  }
}

source $::env(PROJECT_DIR)/flow/common/route_markers.tcl

proc clean_find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 833 "Route clean: the marker's net $name is not in the database."
  }
  return $net
}

# Signal nets of a list of markers that are not yet in the dictionary of routed nets
proc clean_marker_nets {markers routed_name} {
  upvar 1 $routed_name routed
  set names {}
  foreach marker $markers {
    foreach name [lindex $marker 3] {
      set net [clean_find_net $name]
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set name [$net getName]
      if {![dict exists $routed $name] && $name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

set source_report $::env(REPORTS_DIR)/5_3_route_via_trim_drc.rpt
set report $::env(REPORTS_DIR)/5_3_route_clean_drc.rpt
set markers [route_read_markers $source_report "Route clean"]
puts "Route clean: [llength $markers] markers in [file tail $source_report]"
set routed [dict create]
set names [clean_marker_nets $markers routed]
if {[llength $names] == 0} {
  puts "Route clean: no signal net in a marker, the database is written as it was read"
  file copy -force $source_report $report
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

set_thread_count $::env(NUM_CORES)
source $::env(PROJECT_DIR)/flow/common/route_arguments.tcl
set arguments [route_stage_arguments]
source_step_tcl PRE DETAIL_ROUTE
puts "Route clean: [llength $names] nets routed again: [join $names {, }]"
foreach name $names {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set routed $name 1
}
set rules [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict set rules [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}
puts "Route clean: the non-default rule taken off [dict size $rules] nets for the router's run"

# The router's passes (arguments as FlexDR's SearchRepairArgs: window size in global-route
# cells, window offset, maze iterations, costs of markers in the window, of the markers
# of earlier passes and of fixed shapes, the decay of marker costs, the rip-up mode (3
# incremental, 0 markers' nets) and whether to follow the guides)
set shape_cost 8
set marker_cost 32
set router_report $::env(REPORTS_DIR)/5_3_route_clean_router.rpt
log_cmd detailed_route -single_step_dr -output_drc $router_report \
  -output_maze $::env(RESULTS_DIR)/maze_clean.log -verbose 1 {*}$arguments
drt::step_dr 7 0 3 $shape_cost 0 $shape_cost 0.95 3 1
set count [detailed_route_num_drvs]
puts "Route clean: $count markers after the incremental pass"
set offsets {0 -2 -4 -6 -1 -3 -5}
for {set pass 1} {$pass <= $::env(ROUTE_CLEAN_PASSES) && $count > 0} {incr pass} {
  set offset [lindex $offsets [expr {($pass - 1) % [llength $offsets]}]]
  drt::step_dr 7 $offset 8 [expr {$shape_cost * (1 + $pass)}] [expr {$marker_cost * (1 + $pass / 2)}] \
    [expr {$shape_cost * (1 + $pass)}] 0.95 0 0
  set count [detailed_route_num_drvs]
  puts "Route clean: $count markers after repair pass $pass"
}
drt::step_end
if {![design_is_routed]} {
  utl::error FLW 834 "Route clean: the design has unrouted nets."
}
dict for {name rule} $rules {
  [$block findNet $name] setNonDefaultRule $rule
}

# The router's report holds the markers of the whole strip: its incremental pass checks
# every region, and each repair pass checks again where it works.
set after [llength [route_read_markers $router_report "Route clean"]]
file copy -force $router_report $report
puts "Route clean: [dict size $routed] nets routed again; $after markers left, against [llength $markers]"
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
