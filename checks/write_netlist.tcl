# Verilog netlist of a placed database
foreach name {CHECK_ODB CHECK_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "Netlist: $name is not set"
  }
}
read_db $::env(CHECK_ODB)
write_verilog $::env(CHECK_NETLIST)
puts "Netlist: $::env(CHECK_NETLIST) from $::env(CHECK_ODB)"
