source $::env(LEVEL_CONFIG)
source flow/scripts/load.tcl
source flow/scripts/util.tcl
read_db $::env(LEVEL_DIR)/place_legal.odb
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

optimize_mirroring
check_placement -verbose
stop_on_faults "macro placement" [check_macro_placement]

# SUPPLY
# Buffers and tie cells from repair join the grid only through global_connect.
global_connect
stop_on_faults "supply connections" [check_supply_connections]

# REPORTS
estimate_parasitics -placement
set reports $::env(LEVEL_DIR)/reports
report_checks -path_delay max -group_path_count 10 -format end > $reports/place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/place_paths.txt
report_checks -path_delay max -through [get_pins -hierarchical */RESETN] > $reports/place_resets.txt

set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set tap_cells 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr tap_cells
    set cell_area [expr {$cell_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set slvt_cells 0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt_cells
  }
}

set report [open $reports/place.txt w]
puts $report [format "worst setup slack (SS)  %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "total negative slack    %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "standard cells          %d (and %d taps)" $cells $tap_cells]
puts $report [format "SLVT cells              %.1f%%" [expr {100.0 * $slvt_cells / $cells}]]
puts $report [format "cell area               %.1f um2" $cell_area]
puts $report [format "macro area              %.1f um2" $macro_area]
puts $report [format "utilization             %.1f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $report
puts [exec cat $reports/place.txt]
report_design_area

save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $reports/place.png

write_db $::env(LEVEL_DIR)/place.odb
