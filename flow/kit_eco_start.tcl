# Frozen database for the ECO's sign-off

# Read the frozen DEF with the installed kit, which still has the banned cells, and keep it as a database.
# The ECO's sign-off reads its start from this file, because its own LEFs no longer hold those cells.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(FROZEN_DEF)
write_db $::env(FROZEN_DB)
puts "kit_eco_start: $::env(FROZEN_DB) written"
