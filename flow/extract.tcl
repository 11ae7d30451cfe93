set platform $::env(PLATFORM_DIR)

# Extraction drops the router's patches from the database, so this session writes only
# the SPEF and never the database.
read_db $::env(ECO_IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
