# Not part of any flow: the lane's clean stage at commit e8ee28c (lane.mk's eco-lane ran
# it after the route stage and before the via trim), kept here for that commit's layout.
# It runs the router again from its first pass on the whole routed strip for
# ROUTE_CLEAN_END_ITERATION passes, and the router's later passes then rework every
# region where its workers see a marker, which on the lane moved wires of paths far from
# the markers. The flow's clean stage now routes the markers' own nets alone
# (flow/common/route_clean.tcl).
#
# Detailed routing again on the routed database, for the markers that the route stage left
#
# Runs on 5_route.odb after the route stage and before the timing ECO, which then reads
# the new wires. The route stage stops at DETAILED_ROUTE_END_ITERATION with what it has
# not cleared; here the router starts again from its first pass on the wires as they
# stand, with the stage's own settings and ROUTE_CLEAN_END_ITERATION passes. Nothing is
# destroyed first. The markers to clear are those of the newest report of the route
# stage (5_route_drc.rpt), this stage (5_3_route_clean_drc.rpt) and the via trim that
# follows it (5_3_route_via_trim_drc.rpt). The database is written again only when there
# were markers and the new run ends with fewer, so that a second run leaves the later
# stages as they are.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

foreach name {ROUTE_CLEAN_END_ITERATION} {
  if {![env_var_exists_and_non_empty $name]} {
    utl::error FLW 800 "Route clean: $name is not set."
  }
}

proc count_markers {report} {
  if {![file readable $report]} {
    utl::error FLW 801 "Route clean: cannot read $report."
  }
  set stream [open $report]
  set count 0
  foreach line [split [read $stream] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $stream
  return $count
}

set report $::env(REPORTS_DIR)/5_3_route_clean_drc.rpt
set newest $::env(REPORTS_DIR)/5_route_drc.rpt
foreach name {5_3_route_clean_drc.rpt 5_3_route_via_trim_drc.rpt} {
  set path $::env(REPORTS_DIR)/$name
  if {[file exists $path] && [file mtime $path] >= [file mtime $newest]} {
    set newest $path
  }
}
set before [count_markers $newest]
puts "Route clean: $before markers in [file tail $newest]"
if {$before == 0} {
  puts "Route clean: nothing to clean, the database stays as it is"
  exit
}

set_thread_count $::env(NUM_CORES)
source $::env(PROJECT_DIR)/flow/common/route_arguments.tcl
set arguments [route_stage_arguments]
source_step_tcl PRE DETAIL_ROUTE
set attempt $::env(REPORTS_DIR)/5_3_route_clean_attempt_drc.rpt
log_cmd detailed_route -output_drc $attempt -output_maze $::env(RESULTS_DIR)/maze_clean.log \
  -droute_end_iter $::env(ROUTE_CLEAN_END_ITERATION) -verbose 1 {*}$arguments
if {![design_is_routed]} {
  utl::error FLW 802 "Route clean: the design has unrouted nets."
}
set after [count_markers $attempt]
puts "Route clean: $after markers after $::env(ROUTE_CLEAN_END_ITERATION) passes, against $before"
if {$after >= $before} {
  puts "Route clean: no fewer markers, the database stays as it is"
  exit
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file rename -force $attempt $report
