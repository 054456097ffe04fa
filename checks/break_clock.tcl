# A copy of a database with its clock port cut from the tree, for the clock report's failing run
foreach name {CHECK_ODB CHECK_BROKEN_ODB CHECK_CLOCK_PORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "Break clock: $name is not set"
  }
}
read_db $::env(CHECK_ODB)
set port [[ord::get_db_block] findBTerm $::env(CHECK_CLOCK_PORT)]
if {$port eq "NULL"} {
  error "Break clock: no port $::env(CHECK_CLOCK_PORT)"
}
set loads [[$port getNet] getITerms]
foreach iterm $loads {
  $iterm disconnect
}
write_db $::env(CHECK_BROKEN_ODB)
puts "Break clock: [llength $loads] pins taken off $::env(CHECK_CLOCK_PORT) in $::env(CHECK_BROKEN_ODB)"
