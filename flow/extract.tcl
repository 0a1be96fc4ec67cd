# Parasitics of a routed DEF, extracted as sign-off extracts them

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# Give the cut layers the via resistances that sign-off uses; the kit's LEF has none
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_SPEF) written"
