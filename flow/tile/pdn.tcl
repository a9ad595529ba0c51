source flow/common.tcl

read_libraries
read_db $::env(OUT_DIR)/floorplan.odb

# grid
# M1 and M2 rails follow the rows. M5 and M6 straps carry the supply, and
# the M6 straps are the tile's supply pins, which the top joins from M7.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# checks
global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_DIR)/pdn.odb
