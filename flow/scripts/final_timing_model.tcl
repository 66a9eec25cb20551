# The constraints leave out their drivers for a timing view.
set timing_model_view 1
source flow/scripts/load.tcl
read_db $::env(LEVEL_DIR)/final.odb
read_constraints $::env(SDC)

# scan_en is freed, so that the view keeps its arcs for the top's shift mode.
unset_case_analysis [get_ports scan_en]

# The routed view is timed on its extracted wires with the built tree, so the
# insertion delay inside the partition is part of every arc.
read_spef $::env(LEVEL_DIR)/final.spef
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $::env(LEVEL_DIR)/final/$::env(DESIGN)_$corner.lib
