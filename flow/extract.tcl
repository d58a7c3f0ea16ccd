source flow/setup.tcl
read_db $build/5_2_route.odb
source flow/parasitics.tcl

# Extraction drops the router's patches from the database, so this session writes only the parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_route.spef
