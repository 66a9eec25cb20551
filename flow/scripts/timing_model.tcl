# The constraints leave out their drivers for a timing view.
set timing_model_view 1
source flow/scripts/load.tcl
read_db $::env(LEVEL_DIR)/place.odb
read_constraints $::env(SDC)

# scan_en is freed, so that the view keeps its arcs for the top's shift mode.
unset_case_analysis [get_ports scan_en]

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $::env(LEVEL_DIR)/$::env(DESIGN)_$corner.lib
