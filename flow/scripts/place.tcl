source $::env(LEVEL_CONFIG)
source flow/scripts/load.tcl
source flow/scripts/util.tcl
read_db $::env(LEVEL_DIR)/pdn.odb
read_constraints $::env(SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)

# GLOBAL PLACEMENT
# scan_en is timed as a core input here, with the tree that the resizer gives
# it, and that tree is taken apart after placement. Left constant, scan_en had
# no pull on the placement, and the partition's calendar and its 144 clock
# gates went to the south band, far from the clock port on the north edge:
# the partition's tree then came out 60 ps longer on global routes.
unset_case_analysis [get_ports scan_en]
set_input_delay $scan_enable_delay -clock core_clk [get_ports scan_en]
buffer_ports
repair_design -pre_placement
global_placement -timing_driven -density $place_density

proc scan_enable_tree {net buffers_name loads_name} {
  upvar $buffers_name buffers $loads_name loads
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend buffers $inst
      scan_enable_tree [[$inst findITerm Y] getNet] buffers loads
    } elseif {[string match INV* $master]} {
      error "the scan_en tree has an inverter ([$inst getName])"
    } else {
      lappend loads $iterm
    }
  }
}

set scan_enable_db_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set placement_buffers {}
set scan_enable_iterms {}
scan_enable_tree $scan_enable_db_net placement_buffers scan_enable_iterms
foreach iterm $scan_enable_iterms {
  $iterm disconnect
  $iterm connect $scan_enable_db_net
}
set placement_nets [lmap buffer $placement_buffers { [$buffer findITerm Y] getNet }]
foreach buffer $placement_buffers {
  odb::dbInst_destroy $buffer
}
foreach net $placement_nets {
  odb::dbNet_destroy $net
}
set_case_analysis 0 [get_ports scan_en]
puts "scan enable: [llength $placement_buffers] placement buffers removed"

# SPARE CELLS
# Spare flops are made ahead of the stitch, clocked and on scan_en, so that
# the stitch, the tree and the checks take them as they take the others.
source flow/scripts/spares.tcl

# SCAN CHAINS
source flow/scripts/scan_stitch.tcl

# SCAN ENABLE
# The loads of scan_en (every scan flop and clock gate) are split by place
# into groups of at most scan_enable_group_size, halving the longer side of a
# group's box each time. Each group gets a buffer at the centre of its loads,
# sized for their number. The resizer then builds the tree from the port to
# these buffers, with scan_en timed as a core input, because an untimed wide
# net gets its buffers in a chain.
proc split_by_place {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_place [lrange $sorted $half end] $limit]]
}

set scan_enable_net [get_nets [[[[ord::get_db_block] findBTerm scan_en] getNet] getName]]
set loads {}
foreach pin [get_pins -of_objects $scan_enable_net -filter "direction == input"] {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend loads [list $pin [microns $x] [microns $y]]
}
set group_index 0
foreach group [split_by_place $loads $scan_enable_group_size] {
  set pins [lmap load $group { lindex $load 0 }]
  set x 0.0
  set y 0.0
  foreach load $group {
    set x [expr {$x + [lindex $load 1]}]
    set y [expr {$y + [lindex $load 2]}]
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  set cell [expr {[llength $group] <= $scan_enable_group_size / 2 ? "BUFx4f_ASAP7_75t_R" : "BUFx6f_ASAP7_75t_R"}]
  insert_buffer -buffer_cell $cell -net $scan_enable_net -load_pins $pins \
    -location [list $x $y] -buffer_name scan_enable_group_$group_index
  incr group_index
}
puts "scan enable: [llength $loads] loads in $group_index groups"

# REPAIR
unset_case_analysis [get_ports scan_en]
set_input_delay $scan_enable_delay -clock core_clk [get_ports scan_en]
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# MIRRORING
# optimize_mirroring gave one of two results from the same inputs (two flops
# mirrored otherwise), in the order of objects in memory that this session's
# threads leave, and in a session that reads the legal database it gave one.
write_db $::env(LEVEL_DIR)/place_legal.odb
