# Flat timing of lds_top with its partitions' netlists, one mode and one corner
foreach name {FLAT_LIBS FLAT_NETLISTS FLAT_TOP FLAT_SDC FLAT_TOP_SPEF FLAT_INSTANCE_SPEF FLAT_MODE
              FLAT_CORNER FLAT_DELAY FLAT_PATHS FLAT_OUT FLAT_DETAIL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "Flat timing: $name is not set"
  }
}
foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC) $::env(FLAT_TOP_SPEF)] {
  if {![file readable $path]} {
    error "Flat timing: cannot read $path"
  }
}
set delay $::env(FLAT_DELAY)

# Netlists
#
# The partitions are linked as the top's hierarchical instances. Their Liberty views
# are not read, so that no partition can fall back to its timing model.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -no_black_boxes $::env(FLAT_TOP)
foreach {instance spef} $::env(FLAT_INSTANCE_SPEF) {
  if {![get_property [get_cells $instance] is_hierarchical]} {
    error "Flat timing: $instance is a leaf cell, not a netlist"
  }
}

# Parasitics, each partition copy under its own instance
#
# OpenSTA joins a port's net inside a partition to the top's net only when the top's
# SPEF is read first. The top's port loads are set by the SDC, after which every SPEF
# is read again, in the same order, so that those loads are timed.
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach {instance spef} $::env(FLAT_INSTANCE_SPEF) {
    if {![file readable $spef]} {
      error "Flat timing: cannot read $spef"
    }
    read_spef -path $instance $spef
  }
}
read_parasitics

# Constraints
#
# The top's SDC reads the mode from SIGNOFF_MODE.
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# Test pins in shift
#
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so the
# constants on scan_en and test_mode, which reach the gates' SE pins, would leave every
# gated register without a clock. Both ports are freed, and each scan flop's own SE pin
# is held at 1 in their place, so that the flops still shift. The SRAMs' enables, which
# scan_en also reaches, are then timed at both of its values.
set held_scan_flops 0
if {$::env(FLAT_MODE) eq "shift" && ![info exists ::env(FLAT_KEEP_SCAN_EN)]} {
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach cell [get_cells -hierarchical * -filter "ref_name =~ SDFH*"] {
    lappend scan_enables [get_pins [get_full_name $cell]/SE]
  }
  if {[llength $scan_enables] == 0} {
    error "Flat timing: no scan flop found to hold in shift"
  }
  set_case_analysis 1 $scan_enables
  set held_scan_flops [llength $scan_enables]
}

# The SRAM has a typical view only. The bank group's constraints derate it by 10%, and
# the top's, which have no SRAM of their own, do not, so the derate is set here.
set sram [get_lib_cells -quiet */fakeram7_256x32]
if {[llength $sram] > 0} {
  set_timing_derate -early 0.90 -cell_delay $sram
  set_timing_derate -late 1.10 -cell_delay $sram
  set_timing_derate -late 1.10 -cell_check $sram
}

set out [open $::env(FLAT_OUT) w]
puts $out "session\t$::env(FLAT_MODE)\t$::env(FLAT_CORNER)\t$delay"

# Annotation
#
# A driver whose output drives no load (the tree's dummy loads, an unused partition
# output) has no net to extract, and is listed apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $out "annotation_begin"
puts $out $annotation
puts $out "annotation_end"
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section full
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set loads 0
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && $net ne "NULL"} {
        sta::redirect_string_begin
        report_net [get_full_name $net]
        regexp {Number of loads: (\d+)} [sta::redirect_string_end] -> loads
      }
    }
    puts $out "driver\t$section\t$name\t$loads"
  }
}

# Registers without a clock
#
# A clock pin that no rising or no falling edge of any clock reaches belongs to a
# register whose paths this session does not time.
set unclocked {}
set clock_pin_count 0
foreach pin [all_registers -clock_pins] {
  incr clock_pin_count
  foreach property {arrival_max_rise arrival_max_fall} {
    set arrival [get_property $pin $property]
    if {$arrival eq "INF" || $arrival eq "-INF" || abs($arrival) > 1e9} {
      lappend unclocked [get_full_name $pin]
      break
    }
  }
}
puts $out "clocking\t$clock_pin_count\t[llength $unclocked]\t$held_scan_flops"
foreach pin [lrange $unclocked 0 49] {
  puts $out "unclocked\t$pin"
}

# Slack of every endpoint: register and macro data pins, and output ports
set count 0
foreach pin [all_registers -data_pins] {
  puts $out "endpoint\t[get_full_name $pin]\t[get_property $pin slack_$delay]"
  incr count
}
foreach port [all_outputs] {
  puts $out "endpoint\t[get_full_name $port]\t[get_property $port slack_$delay]"
  incr count
}

# Worst paths through each partition's pins
foreach {instance spef} $::env(FLAT_INSTANCE_SPEF) {
  set boundary [get_pins $instance/*]
  foreach path_end [find_timing_paths -through $boundary -path_delay $delay -sort_by_slack \
                      -group_path_count $::env(FLAT_PATHS) -endpoint_path_count 1] {
    puts $out [join [list crossing $instance [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]] "\t"]
  }
}
puts $out "end\t$count"
close $out

# Reports for reading
sta::redirect_file_begin $::env(FLAT_DETAIL)
report_worst_slack -$delay -digits 1
report_tns -$delay -digits 1
report_checks -path_delay $delay -group_path_count 5 -sort_by_slack -fields {slew capacitance input_pin} -digits 1
foreach {instance spef} $::env(FLAT_INSTANCE_SPEF) {
  report_checks -through [get_pins $instance/*] -path_delay $delay -sort_by_slack \
    -fields {slew capacitance input_pin} -digits 1
}
sta::redirect_file_end
puts "Flat timing: $::env(FLAT_MODE) at $::env(FLAT_CORNER), $count endpoints in $::env(FLAT_OUT)"
