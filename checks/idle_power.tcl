# Standard-cell power of one instance of a level in each power window
foreach name {POWER_ODB POWER_SDC POWER_SCOPE POWER_WINDOWS POWER_RUN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "Power: $name is not set"
  }
}

# Typical corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {[llength $files] != 1} {
      error "Power: no single $group $vt typical library in $lib_dir"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $lib_dir/fakeram7_256x32.lib

read_db $::env(POWER_ODB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(POWER_SDC)

# Parasitics
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "POWER parasitics spef $::env(POWER_SPEF)"
} else {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "POWER parasitics placement"
}

# Clock tree cells, found from the clock ports through buffers, inverters and gates
set frontier {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [get_nets -quiet [get_full_name $source]]
    if {$net eq ""} {
      error "Power: no net on the clock port [get_full_name $source]"
    }
    lappend frontier $net
  }
}
array set tree {}
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if {[info exists tree($name)] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [get_property $inst ref_name]]} {
        continue
      }
      set tree($name) 1

      # The tree's dummy loads (clkload) drive no net, and OpenSTA gives NULL for it.
      foreach output [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == output"]] {
        if {$output ne "NULL"} {
          lappend next $output
        }
      }
    }
  }
  set frontier $next
}
puts "POWER clock tree cells [array size tree]"

# The SDC's clocks become virtual with the same period. On a clock network the power
# analysis takes the clock's own rate and ignores the dump, which would leave a stopped
# tree running at idle.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  delete_clock $clock
  create_clock -name $name -period $period
  puts "POWER clock $name period $period"
}

set scene [sta::cmd_scene]
set drivers [concat [get_pins -hierarchical * -filter "direction == output"] [all_inputs]]
set cells [get_cells *]
set macro_names {fakeram7_256x32 lds_bank_group lds_lane}

foreach {window vcd} $::env(POWER_WINDOWS) {
  read_vcd -scope $::env(POWER_SCOPE) $vcd

  # Annotated nets, counted by their drivers
  set report $::env(POWER_RUN)/unannotated_[string map {/ _} $::env(POWER_SCOPE)]_$window.txt
  report_activity_annotation -report_unannotated > $report
  set stream [open $report]
  array unset unannotated
  foreach line [split [read $stream] "\n"] {
    set unannotated([string trim $line]) 1
  }
  close $stream
  set annotated 0
  foreach pin $drivers {
    if {![info exists unannotated([get_full_name $pin])]} {
      incr annotated
    }
  }
  puts "POWER $window drivers [llength $drivers] annotated $annotated"

  set total [sta::design_power $scene]
  puts "POWER $window design [join $total]"

  # Instances by kind: internal, switching and leakage of each
  foreach kind {tree flop_clocked flop_stopped logic macro} {
    set sum($kind) {0.0 0.0 0.0}
    set count($kind) 0
  }
  foreach inst $cells {
    set ref [get_property $inst ref_name]
    set name [get_full_name $inst]
    if {[lsearch -exact $macro_names $ref] >= 0} {
      set kind macro
    } elseif {[info exists tree($name)]} {
      set kind tree
    } elseif {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $ref]} {
      set clock_pin [get_pins -quiet $name/CLK]
      set density 0.0
      if {$clock_pin ne ""} {
        set density [lindex [get_property $clock_pin activity] 0]
      }
      set kind [expr {$density > 0.0 ? "flop_clocked" : "flop_stopped"}]
    } else {
      set kind logic
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage
    lassign $sum($kind) sum_internal sum_switching sum_leakage
    set sum($kind) [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
      [expr {$sum_leakage + $leakage}]]
    incr count($kind)
  }
  foreach kind {tree flop_clocked flop_stopped logic macro} {
    puts "POWER $window kind $kind $count($kind) [join $sum($kind)]"
  }
}
puts "POWER done"
