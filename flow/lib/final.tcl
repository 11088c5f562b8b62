# Final stage: the written views, extraction and timing
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source [block_file setup.tcl]

set ::clock_tree_built 1
load_stage 5_3_fill.odb both
set_propagated_clock [all_clocks]

# Write the database, DEF and netlist
# Extraction drops the router's patches, so these are written first.
write_verilog [file join $::env(RESULTS_DIR) 6_final.v]
write_def [file join $::env(RESULTS_DIR) 6_final.def]
save_stage 6_final.odb

# Extract
# The kit has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file join $::env(RESULTS_DIR) 6_final.spef]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# Read the constraints again so that port budgets count from the extracted tree
read_constraints
set_propagated_clock [all_clocks]

# Report
report_slack 6_final 50
report_hold 6_final 50
report_worst_paths 6_final_paths 30
report_clock_tree 6_final
tee -quiet -file [file join $::env(REPORTS_DIR) 6_final_electrical.rpt] \
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
