# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 to M7, mesh on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Join M6 to M8 through M7 straps. Both run east to west, so without M7 they met only where an M6
# strap happened to lie under an M8 strap, on one row in 38 um.
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.352 -pitch 10.8 -offset 2.0

# Centre a rail's M9 straps 5 um either side of its bumps, so that two straps of each rail run
# under every 16 um bump pad. M8 and M9 carry no signals and take their widest allowed width.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 1.42

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Widen the cut pitch above M6, to keep the spacing rules of V6 (45 nm) and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros: their M4 supply pins join the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
