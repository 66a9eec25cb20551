source $::env(LEVEL_CONFIG)
source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source flow/scripts/util.tcl
# The top is finished from its slew ECO, the partition from its Vt stage.
read_db $::env(LEVEL_DIR)/$::env(FINISH_INPUT).odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set reports $::env(LEVEL_DIR)/reports

# DATABASE, DEF AND NETLIST
# These are written ahead of extraction, which drops the router's patches.
write_db $::env(LEVEL_DIR)/final.odb
write_def $::env(LEVEL_DIR)/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R} \
  $::env(LEVEL_DIR)/final.v
report_wire_length -detailed_route -summary -file $reports/final_wire_length.txt

# PARASITICS
# ASAP7 has one set of extraction rules. Each corner reads the SPEF, because a
# single read annotates only the first corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/final.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(LEVEL_DIR)/final.spef
}

# REPORTS
source flow/scripts/reports.tcl
report_clock_tree final
report_timing_summary final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt

save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/final.png
