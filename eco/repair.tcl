source $::env(LEVEL_CONFIG)
source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source flow/scripts/util.tcl
source flow/scripts/reports.tcl
source eco/eco_procs.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
read_db $::env(LEVEL_DIR)/$input.odb
set ::clock_tree_built 1
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]

# OpenSTA passes no edge through a clock gate whose SE is held at 1, so in
# shift mode scan_en is freed and timed as an input of the scan clock, as in
# the flow's shift hold stage, without that stage's extra margins.
if {$mode eq "shift"} {
  read_constraints $::env(SHIFT_SDC) {
    unset_case_analysis [get_ports scan_en]
    set_input_delay -max $scan_enable_delay -clock scan_clk [get_ports scan_en]
    set_input_delay -min 0 -clock scan_clk [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
  }
} else {
  read_constraints $::env(SDC)
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports

# REPAIR
# Only in place and in free sites: a Vt swap or a size of the same footprint
# for any cell, and new buffers, which are then legalized with every start
# cell locked. No start cell is moved, removed or cloned.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set repair_options {-match_cell_footprint -skip_pin_swap -skip_gate_cloning -skip_buffer_removal}

# SLEW AND CAPACITANCE
# Before the first route the new nets have no wires, so slew and load are
# repaired on placement estimates of every net, with a margin of 20%. After
# a route the repair reads that route's extracted wires, with no margin.
# Placement's estimate crosses a partition, where the routed wire goes round
# its edge, up to twice as long: a load pin still over its slew limit after
# a route gets buffers along the wire's own route, one each 100 um of it
# (eco_split_slew_wires), and the round routes again.
set first [expr {$input eq "place"}]
if {$first} {
  estimate_parasitics -placement
} else {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
# On a routed database the global router follows every change, as in the
# flow's ECO stage, since the router's callback on a cell swap needs its
# incremental state.
set routed [expr {[lindex [split $input _] 0] in {route check}}]
if {$routed} {
  global_route -start_incremental
}
if {$mode eq "func"} {
  repair_design -slew_margin [expr {$first ? 20 : 0}] -cap_margin 0 -match_cell_footprint
  if {!$first} {
    eco_split_slew_wires ${output}_slew 100 BUFx4f_ASAP7_75t_R
  }
}

# TIMING
# Before the first route these are the start's extracted wires, and the new
# cells' nets have none yet. After a route they are that route's, extracted
# in a session of its own.
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# FLAT PORT HOLD
# In shift mode the top's own constraints put an output port's hold
# requirement at the top's mean scan_clk arrival, while the own flat timing
# check, timing through the partitions, puts it at the flat design's, which
# is later. A port that eco/flat_port_hold.tcl listed from the start's flat
# timing with a slack S under the margin M needs M - S more delay, which is
# the same in the top's view and in the flat one. The first shift-mode
# repair (ECO_PORT_HOLD, the list) reads each listed port's arrival A in the
# top's view, still the start's, and writes A - S + M as the port's hold
# target (ECO_PORT_HOLD_TARGETS); every shift-mode repair holds the ports to
# their targets, so that the hold repair below gives them the delay. Each
# port's top-level required time is read back and must equal its target.
proc port_hold_end {port} {
  set ends [find_timing_paths -path_delay min -to [get_ports $port] -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "eco: no hold path to the port $port"
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set arrival [get_property [lindex [get_property $end points] end] arrival]
  return [list $arrival [expr {$arrival - $slack}]]
}

proc read_port_rows {path columns} {
  set file [open $path]
  set rows {}
  foreach line [split [read $file] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != $columns || ![string is double -strict [lindex $line 1]]} {
      error "eco: $path: cannot read '$line'"
    }
    lappend rows $line
  }
  close $file
  return $rows
}

set port_list [expr {[info exists ::env(ECO_PORT_HOLD)] ? $::env(ECO_PORT_HOLD) : ""}]
set port_targets [expr {[info exists ::env(ECO_PORT_HOLD_TARGETS)] ? $::env(ECO_PORT_HOLD_TARGETS) : ""}]
if {$mode eq "shift" && $port_targets ne ""} {
  if {$port_list ne ""} {
    set port_margin [expr {double($::env(ECO_PORT_HOLD_MARGIN))}]
    set file [open $port_targets w]
    puts $file "# Written by eco/repair.tcl from $port_list: port, hold target (ps), start arrival (ps), flat slack (ps)"
    foreach row [read_port_rows $port_list 3] {
      lassign $row port flat_required flat_slack
      lassign [port_hold_end $port] arrival required
      puts $file [format "%s %.1f %.1f %.1f" $port [expr {$arrival - $flat_slack + $port_margin}] $arrival $flat_slack]
    }
    close $file
  }
  set port_rows [read_port_rows $port_targets 4]
  foreach row $port_rows {
    lassign $row port target start_arrival flat_slack
    # The hold requirement is the clock edge, its uncertainty and the
    # negated -min delay, so the delay is corrected once from the first read.
    set value [expr {-$target}]
    for {set attempt 0} {$attempt < 3} {incr attempt} {
      set_output_delay -clock scan_clk -min $value [get_ports $port]
      lassign [port_hold_end $port] arrival required
      if {abs($required - $target) < 0.05} break
      set value [expr {$value - ($target - $required)}]
    }
    if {abs($required - $target) >= 0.05} {
      error "eco: the port $port has a hold required time of $required ps, not $target ps"
    }
    puts [format "eco: port %s held to %.1f ps (start arrival %.1f ps, flat slack %.1f ps), arrival %.1f ps" \
      $port $target $start_arrival $flat_slack $arrival]
  }
  puts "eco: [llength $port_rows] ports held to their flat hold targets"
}
report_timing_summary ${output}_${mode}_before
# On a routed database the buffering moves rebuild a net's tree from its
# global route, and stop (RSZ-0074) on a net whose route reaches only some of
# its pins; the repair then goes on without buffering.
if {$mode eq "func"} {
  if {[catch {repair_timing -setup -setup_margin 0 {*}$repair_options} message]} {
    if {!$routed || ![string match "*RSZ-0074*" $message]} {
      error $message
    }
    puts "eco: setup repair stopped ($message); repaired again without buffering"
    repair_timing -setup -setup_margin 0 -skip_buffering {*}$repair_options
  }
}
if {[info exists hold_delay_cells]} {
  unset_dont_use [get_lib_cells $hold_delay_cells]
}
repair_timing -hold -hold_margin 0 {*}$repair_options

set changes [open $::env(LEVEL_DIR)/${output}_changes.txt w]
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    puts $changes "added $name $master"
    incr added
  } elseif {[dict get $before $name] ne $master} {
    puts $changes "resized $name [dict get $before $name] $master"
    incr resized
  }
}
close $changes
# A cell of the same footprint may be wider (NOR2x1 and NOR2x2), so a resize
# is legalized as an addition is.
if {$added || $resized} {
  eco_lock_start_cells
  detailed_placement
  eco_unlock_start_cells
  check_placement -verbose
}
if {$routed} {
  global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt
}
report_timing_summary ${output}_${mode}_after
write_db $::env(LEVEL_DIR)/$output.odb
