source $::env(LEVEL_CONFIG)
source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source flow/scripts/util.tcl
source flow/scripts/reports.tcl
# A second pass times shift mode on the database of the first, and repairs
# its hold where the level's configuration sets eco_shift_repair. The shift
# hold step before routing judges on placement wires, and the top's scan_out
# ports and grp*_ready came out 25 ps and 3 ps short at FF on routed ones.
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set eco_input [expr {$eco_mode eq "shift" ? "eco_func" : "route"}]
set eco_output [expr {$eco_mode eq "shift" ? "eco" : "eco_func"}]
read_db $::env(LEVEL_DIR)/$eco_input.odb
set ::clock_tree_built 1
if {$eco_mode eq "shift"} {
  read_constraints $::env(SHIFT_SDC) {
    unset_case_analysis [get_ports scan_en]
    set_input_delay -max $scan_enable_delay -clock scan_clk [get_ports scan_en]
    set_input_delay -min 0 -clock scan_clk [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
    # The shift hold step's extra margins, for the reasons given there
    if {[info exists shift_hold_outputs]} {
      dict for {ports extra} $shift_hold_outputs {
        set_output_delay {*}[at_mean_arrival scan_clk] -min -$extra [get_ports $ports]
      }
    }
    if {[info exists shift_hold_inputs]} {
      set_input_delay {*}[at_mean_arrival scan_clk] -min -20 [get_ports $shift_hold_inputs]
    }
    if {[info exists shift_hold_capture_pins]} {
      set_clock_uncertainty -hold 30 [get_pins $shift_hold_capture_pins]
    }
  }
} else {
  read_constraints $::env(SDC)
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(LEVEL_DIR)/reports
set block [ord::get_db_block]
# A pass that does not route must leave no route report of an earlier run.
file delete -force $reports/${eco_mode}_eco_drc.rpt

# ROUTED PARASITICS
# Setup is judged on the extracted wires, which read 10 to 20 ps worse than
# the global routes that the route stage repaired on.
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(LEVEL_DIR)/$eco_input.spef
}
report_timing_summary ${eco_mode}_eco_before

# In the partition the shift pass only reports. Its hold buffers in the FIFO
# band left 14 M2 shorts that five routes did not clear, which is worse than
# the 3.3 ps that they repaired.
set shift_repair [expr {[info exists eco_shift_repair] && $eco_shift_repair}]
if {$eco_mode eq "shift" && !$shift_repair} {
  write_db $::env(LEVEL_DIR)/$eco_output.odb
  exit 0
}
if {$eco_mode eq "shift" && [info exists hold_delay_cells]} {
  unset_dont_use [get_lib_cells $hold_delay_cells]
}

# Cells keep their place unless a repair below resizes or adds them. Every net
# of a new, resized or moved cell loses its wires and is routed again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# CLOCK SLEW
# Sign-off limits clock slew to 60 ps at TT, about 75 ps at SS. A leaf buffer
# whose sinks see more is swapped to SLVT, or to the next size once it is
# SLVT, which keeps its footprint or nearly so.
set clock_slew_limit 75
set strengthened {}
if {$eco_mode eq "shift"} {
  set clock_pins {}
} else {
  set clock_pins [concat [all_registers -clock_pins] [get_pins -quiet -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"]]
}
foreach pin $clock_pins {
  if {[get_property $pin slew_max] <= $clock_slew_limit} continue
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set master [get_property $driver ref_name]
  if {![regexp {^BUFx([0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> size vt]} continue
  dict set strengthened [get_full_name $driver] [list $size $vt]
}
set sizes {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
dict for {name cell} $strengthened {
  lassign $cell size vt
  if {$vt ne "SL"} {
    set target BUFx${size}_ASAP7_75t_SL
  } else {
    set index [lsearch $sizes $size]
    set target BUFx[lindex $sizes [expr {min($index + 1, [llength $sizes] - 1)}]]_ASAP7_75t_SL
  }
  replace_cell [get_cells $name] [lindex [get_lib_cells */$target] 0]
  puts "clock slew: $name to $target"
}

# REPAIR
# repair_timing can stop with RSZ-0074 when a move needs the global route of
# a net that misses one of its pins (at the top a three-pin net within one
# routing cell). Keeping that net out was not enough, because moves on its
# driver still build a buffered tree from the route. The repair then runs
# again with sizing and Vt swaps alone, which build none. The error carries
# only the message number, so it is read from the log.
proc repair_around_route_faults {log args} {
  if {![catch {tee -file $log [concat repair_timing $args]} message]} {
    return
  }
  set file [open $log]
  set text [read $file]
  close $file
  if {![regexp {RSZ-0074\] [^\n]*} $text fault]} {
    error $message
  }
  puts "eco: $fault"
  puts "eco: repair again without buffering, cloning or buffer removal"
  repair_timing {*}$args -skip_buffering -skip_gate_cloning -skip_buffer_removal
}

remove_fillers
global_route -start_incremental
if {$eco_mode eq "func"} {
  repair_around_route_faults $reports/${eco_mode}_eco_setup.log -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap
}
# A level's settings may ask for more than the 5 ps of hold margin.
set hold_margin [expr {[info exists eco_hold_margin] ? $eco_hold_margin : 5}]
repair_around_route_faults $reports/${eco_mode}_eco_hold.log -hold -hold_margin $hold_margin
# Cells that the repair left as they were stay where they are. A resized
# cell is free to move, because locked at its old place a wider master
# overlapped its neighbour (two overlaps in the 850 MHz top, top-850-a).
# Only placed cells are locked and freed again, so that fixed ones, the
# spare cells among them, stay fixed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set changed_nets {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed_cells cells changed, [dict size $changed_nets] nets routed again"
global_route -end_incremental -congestion_report_file $reports/${eco_mode}_eco_congestion.rpt

# DETAILED ROUTE AND FILL
# A route that ends with violations is not repeated here. In this session the
# router's later iterations took no time and left the same markers (121 in the
# 850 MHz top, 10 in the 800 MHz top of release 1.3), while a route of the
# same database in a new session cleared them in its first iteration, so the
# markers go to flow/scripts/eco_reroute.tcl.
source flow/scripts/eco_route.tcl
route_eco $block $reports/${eco_mode}_eco_route.log $reports/${eco_mode}_eco_drc.rpt 0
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
