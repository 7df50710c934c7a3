# extraction of a routed layout as the sign-off extracts it, in OpenROAD's
# own extractor: the router's extraction read 0.17 ns more setup slack on
# the derivative's worst path
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
