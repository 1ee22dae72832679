source $::env(FLOW_DIR)/common/platform.tcl

read_db $::env(VIEW_ODB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# the platform's extraction rules hold one corner, which every timing corner reads
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
