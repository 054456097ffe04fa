# A register's clock arrival at one corner, as sign-off measures port skew
#
# With several corners loaded, a pin's arrival properties give the extremes over all of
# them: the flow's sessions load the slow and the fast corner, and on the lane's
# eleventh pass the early arrival of the multi-pass flag's clock read 202.5 ps there (the
# fast corner's) against 338.7 ps at the slow one. The arrival at one corner comes from
# the clock network delay of the worst path that the register launches, timed at that
# corner alone. The midpoint of the early and late arrival is what sign-off compares
# with the mean arrival of the clock's registers. A register that launches no timed path
# gives an empty arrival, and each caller decides what that means.
proc clock_pin_arrival {pin corner delay} {
  # The report runs in the redirect's own scope, so its arguments go in as values
  with_output_to_variable text [list report_checks -from $pin -path_delay $delay \
    -corner $corner -group_path_count 1 -format full -digits 4]
  if {![regexp {([-0-9.]+)\s+([-0-9.]+)\s+clock network delay \(propagated\)} $text -> latency time]} {
    return ""
  }
  return $time
}

proc clock_pin_mid {pin corner} {
  set late [clock_pin_arrival $pin $corner max]
  set early [clock_pin_arrival $pin $corner min]
  if {$late eq "" || $early eq ""} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}
