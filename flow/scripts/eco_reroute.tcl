source $::env(LEVEL_CONFIG)
source flow/scripts/load.tcl
source flow/scripts/util.tcl
source flow/scripts/eco_route.tcl

# The pass's route report decides whether this session routes at all.
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set eco_output [expr {$eco_mode eq "shift" ? "eco" : "eco_func"}]
set reports $::env(LEVEL_DIR)/reports
lassign [eco_violations $reports/${eco_mode}_eco_drc.rpt] nets boxes
if {![llength $boxes]} {
  puts "eco: no violations after the $eco_mode pass"
  exit 0
}
puts "eco: [llength $boxes] violations after the $eco_mode pass, routed in a new session"

read_db $::env(LEVEL_DIR)/$eco_output.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ROUTE
# As in the shift pass, whose route of an unchanged database cleared such
# markers, the fillers come out and the incremental global route is opened
# and closed before the detailed route. What a third route leaves is left to
# sign-off's checks.
remove_fillers
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/${eco_mode}_eco_reroute_congestion.rpt
set left [route_eco $block $reports/${eco_mode}_eco_reroute.log $reports/${eco_mode}_eco_drc.rpt 2]
puts "eco: $left violations after the route in a new session"
check_antennas -report_file $reports/${eco_mode}_eco_antennas.txt
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect
stop_on_faults "supply connections" [check_supply_connections]

write_db $::env(LEVEL_DIR)/$eco_output.odb
