# Extraction of the routed database, in a session of its own
# Extraction drops the router's patches from the database in memory, so the
# ECO that follows reads this SPEF and keeps the routed wires as saved.
source flow/lib/setup.tcl
source [block_file setup.tcl]

read_db [file join $::env(RESULTS_DIR) 5_2_route.odb]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file join $::env(RESULTS_DIR) 5_2_extract.spef]
puts "extract: wrote 5_2_extract.spef"
