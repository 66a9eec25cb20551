source $::env(LEVEL_CONFIG)
source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source flow/scripts/util.tcl
source eco/eco_procs.tcl
read_db $::env(LEVEL_DIR)/routed.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(LEVEL_DIR)/reports

# FILL
# A start filler goes back under its own name and in its own place unless a
# new cell, or a start cell that the repair resized or moved, now covers
# part of it. The gaps left around them get fillers of their own.
set new_boxes {}
foreach inst [eco_changed_cells] {
  set box [$inst getBBox]
  dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set removed [open $reports/eco_fillers_removed.txt w]
set file [open $::env(LEVEL_DIR)/start_fillers.txt]
foreach line [split [read $file] "\n"] {
  if {$line eq ""} continue
  lassign $line name master_name x y orient
  set master [$db findMaster $master_name]
  set covered 0
  if {[dict exists $new_boxes $y]} {
    set right [expr {$x + [$master getWidth]}]
    foreach span [dict get $new_boxes $y] {
      lassign $span left_edge right_edge
      if {$left_edge < $right && $right_edge > $x} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    puts $removed "$name $master_name"
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $file
close $removed
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix ECO_FILLER_ $fillers
puts "eco: $restored start fillers restored"
check_placement -verbose
global_connect
stop_on_faults "supply connections" [check_supply_connections]

# DATABASE, DEF AND NETLIST
write_db $::env(LEVEL_DIR)/final.odb
write_def $::env(LEVEL_DIR)/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $::env(LEVEL_DIR)/final.v

# PARASITICS AND REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/final.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(LEVEL_DIR)/final.spef
}
source flow/scripts/reports.tcl
report_timing_summary final
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/final.png
