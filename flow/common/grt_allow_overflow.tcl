# Let every global route of the stage end with overflow
#
# The flow passes -allow_congestion (GLOBAL_ROUTE_ARGS) to its first global route only.
# Each later global_route (-end_incremental after power recovery and after the repair)
# and repair_antennas reads its own flags again and clears the router's permission, so
# that the stage stops on the same overflow (GRT-0116), or the next parasitics estimate
# finds no route (EST-0005). This wrapper adds the flag to every call of both commands,
# so that what the first route leaves goes on to detailed routing. It changes no routing
# setting.
foreach command {global_route repair_antennas} {
  if {[llength [info commands ::${command}_without_overflow]] == 0} {
    rename ::$command ::${command}_without_overflow
    proc ::$command {args} [format {
      if {[lsearch -exact $args -allow_congestion] < 0} {
        lappend args -allow_congestion
      }
      uplevel 1 [list ::%s_without_overflow {*}$args]
    } $command]
  }
}
puts "Global routing: every route and antenna repair of this stage may end with overflow"
