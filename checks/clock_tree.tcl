# Clock arrivals at every register, SRAM and partition clock pin of one level, one corner
foreach name {CLOCK_LEVEL CLOCK_ODB CLOCK_SDC CLOCK_LIBS CLOCK_CORNER CLOCK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "Clock report: $name is not set"
  }
}
foreach path [concat $::env(CLOCK_ODB) $::env(CLOCK_SDC) $::env(CLOCK_LIBS)] {
  if {![file readable $path]} {
    error "Clock report: cannot read $path"
  }
}

foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)

# Constraints
#
# The functional mode is read, because in shift test_mode holds every gate's SE high and
# OpenSTA then passes no edge through the gate. A partition's clock ports are left
# undriven, as for its timing views, so that its insertion delay counts from the pin
# that the top's tree drives.
set ::env(SIGNOFF_MODE) func
if {[info exists ::env(CLOCK_UNDRIVEN)] && $::env(CLOCK_UNDRIVEN)} {
  set ::env(TIMING_VIEW) 1
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Parasitics
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file readable $::env(CLOCK_SPEF)]} {
    error "Clock report: cannot read $::env(CLOCK_SPEF)"
  }
  read_spef $::env(CLOCK_SPEF)
  set parasitics "spef $::env(CLOCK_SPEF)"
} else {
  source $::env(PROJECT_DIR)/flow/common/clock_wire_rc.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Clock of each source port
set port_clock [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set port_clock [get_full_name $source] [get_name $clock]
  }
}

# Up the tree from a clock pin to its port, through buffers and inverters, noting each
# clock gate passed on the way
proc clock_root {iterm} {
  set gates {}
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list - $gates]
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [list [[lindex $ports 0] getName] $gates]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list - $gates]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates [$inst getName]
      set iterm [$inst findITerm CLK]
      continue
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      error "Clock report: the clock passes [$inst getName] ($master), which is neither a buffer nor a clock gate"
    }
    set iterm [lindex $inputs 0]
  }
}

# Clock pins
#
# Partition instances are the hardened blocks named in CLOCK_PARTITIONS, other macros
# are SRAMs. Clock gates are left out: they are the branches' roots, not their leaves.
set partitions {}
if {[info exists ::env(CLOCK_PARTITIONS)]} {
  set partitions $::env(CLOCK_PARTITIONS)
}
set out [open $::env(CLOCK_OUT) w]
puts $out "level\t$::env(CLOCK_LEVEL)"
puts $out "corner\t$::env(CLOCK_CORNER)"
puts $out "database\t$::env(CLOCK_ODB)"
puts $out "parasitics\t$parasitics"
foreach clock [all_clocks] {
  set sources {}
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
  puts $out "clock\t[get_name $clock]\t[get_property $clock period]\t[join $sources { }]"
}
set count 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    continue
  }
  if {[lsearch -exact $partitions [$master getName]] >= 0} {
    set kind partition
  } elseif {[$master isBlock]} {
    set kind sram
  } else {
    set kind register
  }
  lassign [clock_root $iterm] port gates
  set clock -
  if {[dict exists $port_clock $port]} {
    set clock [dict get $port_clock $port]
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts $out [join [list pin $kind $clock $port [join $gates ,] $late $early \
    [get_full_name $pin] [$master getName]] "\t"]
  incr count
}
puts $out "end\t$count"
close $out
puts "Clock report: $count clock pins of $::env(CLOCK_LEVEL) at $::env(CLOCK_CORNER) in $::env(CLOCK_OUT)"
