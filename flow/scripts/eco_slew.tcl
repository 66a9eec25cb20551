source $::env(LEVEL_CONFIG)
source flow/scripts/load.tcl
# TYPICAL CORNER
# Sign-off judges clock-pin slew at TT, so a third scene reads the kit's TT
# Liberty and the partition's TT view; the SRAMs' one view serves all three.
# Liberty is read before the first scene is defined, and the SS and FF scenes
# are then defined again without the TT libraries.
proc typical_libraries_read {} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set files [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]
      read_liberty [lindex [lsort $files] 0]
    }
  }
  foreach lib $::env(MACRO_LIBS) {
    set typical [string map {_SS.lib _TT.lib} $lib]
    if {$typical ne $lib} {
      read_liberty $typical
    }
  }
}
proc scene_libraries {corner} {
  set names {}
  set others [lsearch -all -inline -not -exact {SS TT FF} $corner]
  foreach library [get_libs *] {
    set name [get_name $library]
    if {![regexp "_([join $others |])(_|\$)" $name]} {
      lappend names $name
    }
  }
  return $names
}
# The FF Liberty is read as the back-end stages' corner setup reads it, but
# the three scenes are each defined once here: define_scene with a name in
# use adds a second scene rather than replacing the first, and a first
# version of this stage, which sourced that setup and then defined SS and FF
# again, left its repair_timing two stale scenes whose libraries mixed TT
# cells into SS and FF (507 hold misses at 800 MHz that no other scene
# showed, and 463 hold buffers for them).
proc fast_libraries_read {} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set files [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_2*.lib*]
      read_liberty [lindex [lsort $files] 0]
    }
  }
  foreach lib [expr {[info exists ::env(FAST_MACRO_LIBS)] ? $::env(FAST_MACRO_LIBS) : ""}] {
    read_liberty $lib
  }
}
if {[info exists ::env(ECO_SLEW_PHASE)] && $::env(ECO_SLEW_PHASE) eq "route"} {
  source flow/scripts/corners.tcl
} else {
  typical_libraries_read
  fast_libraries_read
  set mode [lindex [sta::get_modes *] 0]
  foreach corner {SS FF TT} {
    define_scene $corner -mode $mode -liberty [scene_libraries $corner]
  }
  set names [sta::scenes]
  if {[lsort $names] ne {FF SS TT}} {
    error "slew eco: scenes $names, not SS, FF and TT once each"
  }
}
source flow/scripts/util.tcl
source flow/scripts/reports.tcl
source flow/scripts/eco_route.tcl
# SLEW ECO (top level)
# The routed, Vt-tuned top is read with the parasitics extracted from it, and
# the slews that sign-off limits are repaired on those wires: clock-pin slew
# at TT (sign-off's 60 ps) and data slew at every corner (the SDC's 320 ps).
# The ECO stage before it repairs data slew only where the route stage's
# global routes showed it, and clock slew against 75 ps at SS, which leaves
# leaves whose slew comes from the wire rather than the buffer.
# ECO_SLEW_PHASE=route only routes again, in a session of its own, what the
# first session's detailed route left with violations.
#
# PASSES
# The stage runs in passes (ECO_SLEW_PASS, 1 by default). The first reads
# the Vt stage's database; each later one reads the previous pass's database
# on wires extracted from it afresh, since a pass's route takes new wires for
# every net of a cell that its repairs moved or resized, clock leaves
# included, and the slews read before that route no longer hold. A later
# pass repairs only where a register clock pin still reads over the clock
# target at TT or a long wire over the data target; where none does, it
# writes nothing and marks the pass clean, and the passes after it do
# nothing.
set phase [expr {[info exists ::env(ECO_SLEW_PHASE)] ? $::env(ECO_SLEW_PHASE) : "repair"}]
set pass [expr {[info exists ::env(ECO_SLEW_PASS)] ? $::env(ECO_SLEW_PASS) : 1}]
if {![string is integer -strict $pass] || $pass < 1} {
  error "slew eco: ECO_SLEW_PASS is '$pass', not a pass number"
}
set eco_slew_input [expr {$pass == 1 ? "eco_vt" : "eco_slew"}]
# Reports and new cells of the first pass keep their names; later passes add
# the pass number (slew_eco_design_2.log, clock_slew_split_2_1).
set suffix [expr {$pass == 1 ? "" : "_$pass"}]
set infix [expr {$pass == 1 ? "" : "_${pass}_"}]
set reports $::env(LEVEL_DIR)/reports
set drc_report $reports/slew_eco_drc$suffix.rpt
set pass_file $reports/slew_eco_pass$pass.txt
proc pass_state {number} {
  set name $::reports/slew_eco_pass$number.txt
  if {![file readable $name]} {
    error "slew eco: pass $number left no state in $name"
  }
  set file [open $name]
  set state [string trim [read $file]]
  close $file
  if {$state ni {clean repaired}} {
    error "slew eco: pass $number state '$state' in $name, not clean or repaired"
  }
  return $state
}
proc write_pass_state {state} {
  set file [open $::pass_file w]
  puts $file $state
  close $file
}
if {$phase ne "route"} {
  file delete -force $pass_file
}
if {$pass > 1 && [pass_state [expr {$pass - 1}]] eq "clean"} {
  if {$phase ne "route"} {
    write_pass_state clean
  }
  puts "slew eco: pass $pass not run, pass [expr {$pass - 1}] was clean"
  exit 0
}
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
proc finish_database {block} {
  check_antennas -report_file $::reports/slew_eco_antennas.txt
  filler_placement $::fillers
  check_placement -verbose
  global_connect
  stop_on_faults "supply connections" [check_supply_connections]
  write_db $::env(LEVEL_DIR)/eco_slew.odb
}

if {$phase eq "route"} {
  if {[pass_state $pass] eq "clean"} {
    puts "slew eco: pass $pass clean, nothing routed"
    exit 0
  }
  lassign [eco_violations $drc_report] nets boxes
  if {![llength $boxes]} {
    puts "slew eco: no violations after the repair session's route"
    exit 0
  }
  puts "slew eco: [llength $boxes] violations after the repair session's route, routed in a new session"
  read_db $::env(LEVEL_DIR)/eco_slew.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set block [ord::get_db_block]
  remove_fillers
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $reports/slew_eco_reroute_congestion$suffix.rpt
  set left [route_eco $block $reports/slew_eco_reroute$suffix.log $drc_report 2]
  puts "slew eco: $left violations after the route in a new session"
  finish_database $block
  exit 0
}

read_db $::env(LEVEL_DIR)/$eco_slew_input.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
file delete -force $drc_report
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(LEVEL_DIR)/$eco_slew_input.spef
}
report_timing_summary slew_eco_before$suffix

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# CLOCK LEAVES
# A leaf whose worst sink reads more than clock_slew_target at TT takes the
# first of these drivers, in rising strength, that brings every sink under
# it. Where none does, the slew comes from a long wire, and a BUFx6f placed
# at the far sinks drives those over the target, so that the leaf's driver
# keeps the near ones.
set clock_slew_target 56.0
# A later pass takes a leaf that a route moved over the target after a pass
# had read it under, so it sizes that leaf's driver 4 ps lower. A route gives
# a changed leaf a new wire, whose paths to the far sinks need not be the old
# ones: on a copy of the partition's Vt-stage database, a leaf driver sized
# to read 45.0 ps on its old wire read 53.6 ps after the route, the same
# driver slew (39.0 against 39.4 ps) with a longer way to one sink.
set clock_slew_aim [expr {$pass == 1 ? $clock_slew_target : $clock_slew_target - 4.0}]
# get_property gives the worst scene's slew, so the TT one is read from
# report_slews, which prints rise and fall as min:max.
proc typical_slew {pin} {
  sta::redirect_string_begin
  report_slews -scene TT $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    error "no TT slew read for [get_full_name $pin]: $text"
  }
  return [expr {max($rise, $fall)}]
}
set clock_sinks [all_registers -clock_pins]
set leaves {}
# Sign-off holds the registers' clock pins to the limit. The partitions' and
# SRAMs' clock pins are left out, since a buffer ahead of a partition would
# move its latency, and so are the clock gates' CLK pins (up to 74 ps at TT
# in release 2.1's 800 MHz top, which sign-off passes), since a buffer there
# would move every register behind the gate.
foreach pin $clock_sinks {
  set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  if {[typical_slew $pin] <= $clock_slew_target} continue
  set net [get_nets -of_objects $pin]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  dict lappend leaves [get_full_name $driver] $pin
}
# LONG WIRES
# A data net of one or two sinks whose driver is already a large buffer, and
# whose sink reads over the data slew target at any corner on the extracted
# wires, gets its slew from the wire, as the split clock leaves do. A BUFx6f
# placed halfway between the driver and its sinks' centre takes the sinks.
# repair_design cannot be left these nets: it estimates the nets that it
# makes without wires, and in a first form of this stage it put a BUFx2 next
# to such a driver at 800 MHz and left it the whole 183 um wire, which took
# the sink from 0.336 to 0.362 ns at SS. The wires are found before any
# change, and split after the clock leaves; the clock changes touch no data
# net.
set data_slew_target [expr {0.95 * 320.0}]
set long_wire_drivers {}
foreach driver [get_cells -filter "ref_name =~ BUFx*"] {
  if {![regexp {^BUFx(12|16|24)} [get_property $driver ref_name]]} continue
  set output [get_pins -of_objects $driver -filter "direction == output"]
  set net [get_nets -of_objects $output]
  if {$net eq ""} continue
  set sinks [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $sinks] == 0 || [llength $sinks] > 2} continue
  if {[llength [lsearch -all -inline [lmap sink $sinks {get_property $sink is_clock}] 1]]} continue
  set worst 0.0
  foreach sink $sinks {
    set worst [expr {max($worst, [get_property $sink slew_max])}]
  }
  if {$worst <= $data_slew_target} continue
  lappend long_wire_drivers [list [get_full_name $driver] $worst]
}

# A later pass with no clock leaf and no long wire over its target is clean.
if {$pass > 1 && ![dict size $leaves] && ![llength $long_wire_drivers]} {
  puts [format "slew eco: pass %d clean: every register clock pin at or under %.1f ps at TT, no long wire over %.1f ps" \
    $pass $clock_slew_target $data_slew_target]
  write_pass_state clean
  exit 0
}
write_pass_state repaired
puts [format "slew eco: pass %d repairs %d clock leaves and %d long wires" $pass [dict size $leaves] \
  [llength $long_wire_drivers]]

proc worst_sink_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [typical_slew $pin])}]
  }
  return $worst
}
set strengths {BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_SL}
set split 0
dict for {name sinks} $leaves {
  set driver [get_cells $name]
  set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]]
  set master [get_property $driver ref_name]
  set start [lsearch -exact $strengths $master]
  set before_slew [worst_sink_slew $net]
  set chosen ""
  if {$start >= 0} {
    foreach target [lrange $strengths [expr {$start + 1}] end] {
      replace_cell $driver [lindex [get_lib_cells */$target] 0]
      if {[worst_sink_slew $net] <= $clock_slew_aim} {
        set chosen $target
        break
      }
    }
    if {$chosen eq ""} {
      replace_cell $driver [lindex [get_lib_cells */$master] 0]
    }
  }
  if {$chosen ne ""} {
    puts [format "clock slew: %s %s to %s, %.1f to %.1f ps at TT" $name $master $chosen $before_slew [worst_sink_slew $net]]
    continue
  }
  # The far sinks' centre, on the row grid through the legalizer below.
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $sink]] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [ord::dbu_to_microns [expr {round($x / [llength $sinks])}]]
  set y [ord::dbu_to_microns [expr {round($y / [llength $sinks])}]]
  incr split
  insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx6f_ASAP7_75t_L] 0] -net [get_full_name $net] \
    -load_pins $sinks -location [list $x $y] \
    -buffer_name clock_slew_split$infix$split -net_name clock_slew_split_net$infix$split
  puts [format "clock slew: %s %s, %.1f ps at TT, %d far sinks moved to clock_slew_split%s%d at (%.1f, %.1f)" \
    $name $master $before_slew [llength $sinks] $infix $split $x $y]
}
puts "clock slew: [dict size $leaves] leaves over $clock_slew_target ps at TT, $split split"

# The long wires found above are split here.
set long_wires 0
foreach entry $long_wire_drivers {
  lassign $entry name worst
  set driver [get_cells $name]
  set output [get_pins -of_objects $driver -filter "direction == output"]
  set net [get_nets -of_objects $output]
  set sinks [get_pins -of_objects $net -filter "direction == input"]
  set box [[sta::sta_to_db_inst $driver] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set sx 0.0
  set sy 0.0
  foreach sink $sinks {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $sink]] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [ord::dbu_to_microns [expr {round(($x + $sx / [llength $sinks]) / 2.0)}]]
  set y [ord::dbu_to_microns [expr {round(($y + $sy / [llength $sinks]) / 2.0)}]]
  incr long_wires
  insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx6f_ASAP7_75t_L] 0] -net [get_full_name $net] \
    -load_pins $sinks -location [list $x $y] \
    -buffer_name data_slew_split$infix$long_wires -net_name data_slew_split_net$infix$long_wires
  puts [format "data slew: %s %s, %.1f ps, %d sinks moved to data_slew_split%s%d at (%.1f, %.1f)" \
    $name [get_property $driver ref_name] $worst [llength $sinks] $infix $long_wires $x $y]
}
puts "data slew: $long_wires long wires split"

# REPAIR
# Data slew and capacitance are repaired on the extracted wires with 5% of
# margin; the leaves' new latencies and the new buffers then get the ECO
# stage's setup and hold repair. repair_timing can stop with RSZ-0074 on a
# net whose global route misses a pin; it then runs again without buffering,
# as in the ECO stage.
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
  puts "slew eco: $fault"
  puts "slew eco: repair again without buffering, cloning or buffer removal"
  repair_timing {*}$args -skip_buffering -skip_gate_cloning -skip_buffer_removal
}
remove_fillers
global_route -start_incremental
tee -file $reports/slew_eco_design$suffix.log {repair_design -slew_margin 5 -cap_margin 5 -verbose}
repair_around_route_faults $reports/slew_eco_setup$suffix.log -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap
set hold_margin [expr {[info exists eco_hold_margin] ? $eco_hold_margin : 5}]
repair_around_route_faults $reports/slew_eco_hold$suffix.log -hold -hold_margin $hold_margin

# Cells that no repair touched stay where they are; placed cells only, so
# that fixed ones, the spare cells among them, stay fixed.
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
    if {$net ne "NULL" && ![$net isSpecial] && ([$net getSigType] eq "SIGNAL" || [$net getSigType] eq "CLOCK")} {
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
puts "slew eco: $changed_cells cells changed, [dict size $changed_nets] nets routed again"
global_route -end_incremental -congestion_report_file $reports/slew_eco_congestion$suffix.rpt
route_eco $block $reports/slew_eco_route$suffix.log $drc_report 0
finish_database $block
