# Top supply: M8 and M9 carry it from the bumps, M7 steps it down to the partitions' M6
# straps and to the top's own rows in the channels and the port band.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rows and mesh
#
# The rails and the M5 and M6 straps exist only where the top has rows, since every
# partition blocks M1 to M6. M7 straps run over the partitions too, 0.544 um wide in
# pairs every 10.8 um, which leaves about 85% of M7 to the nets that cross the lane
# strip and the south groups. M8 and M9 are power only.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 5.4

# The stock via arrays between M6 and M7 break V6 spacing, and those between M8 and M9
# break the GDS check, so both take a wider cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
#
# Their supply pins are M6 straps, joined where the top's M7 straps cross them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {lds_lane lds_bank_group} \
  -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
