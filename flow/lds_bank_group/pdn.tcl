# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
#
# Rails on M1 and M2, straps on M5 (vertical) and M6 (horizontal). The M6 straps are the
# partition's supply pins, for the top's grid to step down to. The 5.4 um M5 pitch puts
# at least one pair over every SRAM and every pocket.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
#
# The SRAM's supply pins are M4 bars across its width, reached from the M5 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x32 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
