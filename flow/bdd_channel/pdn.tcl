# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CHANNEL GRID
# The M6 straps are the supply pins, which the top joins from its M7 straps.
define_pdn_grid -name channel -voltage_domains CORE -pins M6
add_pdn_stripe -grid channel -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid channel -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid channel -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid channel -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid channel -layers {M1 M2}
add_pdn_connect -grid channel -layers {M2 M5}
add_pdn_connect -grid channel -layers {M5 M6}
