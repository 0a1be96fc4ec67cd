# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 and M6, mesh on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 12.5 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 12.5 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Widen the cut pitch of the stacked vias to M8, and of M8 to M9, to keep the cut spacing rules
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros: their M4 supply pins join the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
