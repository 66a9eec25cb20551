source $::env(LEVEL_CONFIG)
source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source flow/scripts/util.tcl
read_db $::env(LEVEL_DIR)/shift_hold.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(LEVEL_DIR)/reports

# PARTITION INPUTS
# The shift hold step may have changed drivers of partition inputs since the
# tree. This runs on placement wires: insert_buffer on global-route
# parasitics took a minute a buffer at the top.
if {[info exists partition_input_slew]} {
  estimate_parasitics -placement
  repair_partition_input_slew {*}$partition_input_slew
}

# GLOBAL ROUTE
# The router stops with an error if overflow is left after its iterations, so
# detailed routing never starts on a congested result.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
source flow/scripts/reports.tcl
report_timing_summary global_route

# REPAIR ON GLOBAL ROUTES
# Setup reads 40 to 60 ps worse on the global routes than on the placement
# estimate after the tree, so it is repaired again here. Cells that the repair
# moves are routed again incrementally.
unset_case_analysis [get_ports scan_en]
set_input_delay $scan_enable_delay -clock core_clk [get_ports scan_en]
repair_design -slew_margin $route_slew_margin -cap_margin 15
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_timing_summary global_route_repaired

# ANTENNAS
# The kit's technology LEF has no antenna rules, so nothing is expected here.
repair_antennas -iterations 5
check_antennas -report_file $reports/global_route_antennas.txt

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $reports/route_antennas.txt

# FILL
# Every row is filled, with plain fillers only, because decap cells have metal
# that can break spacing to the routed wires.
# Each Vt has its own fillers, which must match the implant of the cells beside them.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect
stop_on_faults "supply connections" [check_supply_connections]

write_db $::env(LEVEL_DIR)/route.odb
