source flow/channel/config.tcl
source flow/scripts/util.tcl

# READ
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
source flow/scripts/load.tcl
read_verilog $::env(LEVEL_DIR)/synth.v
link_design cme_channel
read_constraints $::env(SDC)

# CORE SIZE
# Flops are counted at the size of their scan twin, which replaces them next.
# The sides are rounded up to 0.54 um, two rows or ten sites.
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN(x[0-9])} [$master getName] {SDFH\1} scan_name]} {
    set master [$db findMaster $scan_name]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {0.54 * ceil(sqrt($core_area / $core_aspect_ratio) / 0.54)}]
set core_height [expr {0.54 * ceil($core_width * $core_aspect_ratio / 0.54)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# BANKS
# The banks stand in two stacks at mid-height on the west and east edges.
# The fakeram pins are all on the macro's west edge, so the west stack is
# mirrored to face the centre channel. Bank order follows the names.
set banks [instances_of fakeram_256x64]
if {[llength $banks] != 4} {
  error "expected four fakeram_256x64 banks, found [llength $banks]"
}
set bank_master [$db findMaster fakeram_256x64]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
# The upper bank of a stack stands one row above the lower one. The lowest
# fakeram pin lies 48 nm above the macro edge, and M4 asks 72 nm from the
# wide obstruction of an abutting bank, so abutted banks do not route clean.
set bank_gap 0.27
set stack_bottom [expr {$core_margin + 0.27 * round(($core_height - 2 * $bank_height - $bank_gap) / 2 / 0.27)}]
set upper_bottom [expr {$stack_bottom + $bank_height + $bank_gap}]

place_macro -macro_name [lindex $banks 0] -orientation MY -location [list $core_left $stack_bottom]
place_macro -macro_name [lindex $banks 1] -orientation MY -location [list $core_left $upper_bottom]
place_macro -macro_name [lindex $banks 2] -orientation R0 -location [list [expr {$core_right - $bank_width}] $stack_bottom]
place_macro -macro_name [lindex $banks 3] -orientation R0 -location [list [expr {$core_right - $bank_width}] $upper_bottom]

# SLOT BUFFER
# One row below the north edge, because place_macro moves the pins onto the
# tracks and can push a flush macro out of the core.
set regfile [instances_of fakeregfile_64x64]
set regfile_master [$db findMaster fakeregfile_64x64]
set regfile_x [expr {$core_margin + 0.54 * round($core_width / 2 / 0.54)}]
set regfile_y [expr {$core_top - 0.27 - [microns [$regfile_master getHeight]]}]
place_macro -macro_name $regfile -orientation R0 -location [list $regfile_x $regfile_y]

stop_on_faults "macro placement" [check_macro_placement]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# North edge from west to east: the stream to the merge, then clock, reset and
# scan enable at the centre, then sequencer, configuration, events and scan.
proc edge_range {fraction_from fraction_to} {
  global die_width
  return "[expr {$fraction_from * $die_width}]-[expr {$fraction_to * $die_width}]"
}
set_io_pin_constraint -region top:[edge_range 0.02 0.45] -pin_names [port_names {mrg_*}]
set_io_pin_constraint -region top:[edge_range 0.47 0.53] -pin_names [port_names {core_clk core_rst_n scan_en}]
set_io_pin_constraint -region top:[edge_range 0.55 0.98] \
  -pin_names [port_names {seq_* cfg_* cnt_* scan_in[*] scan_out[*]}]

# South edge: lane 0 of the group bus to the west, lane 1 to the east, clock,
# reset, valids and ready between them.
set lane0 {}
set lane1 {}
for {set bit 0} {$bit < 56} {incr bit} {
  lappend lane0 "grp_data\[$bit\]"
  lappend lane1 "grp_data\[[expr {$bit + 56}]\]"
}
set_io_pin_constraint -region bottom:[edge_range 0.02 0.46] -pin_names [port_names $lane0]
set_io_pin_constraint -region bottom:[edge_range 0.46 0.54] -pin_names [port_names {grp_clk grp_rst_n grp_valid[*] grp_ready}]
set_io_pin_constraint -region bottom:[edge_range 0.54 0.98] -pin_names [port_names $lane1]
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]

# REPORT
set report [open $::env(LEVEL_DIR)/reports/floorplan.txt w]
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts $report [format "cell area %.1f um2 (flops at scan size), macro area %.1f um2" $cell_area $macro_area]
puts $report [format "utilization at this size %.1f%%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach inst [macro_instances] {
  set box [$inst getBBox]
  puts $report [format "%-40s %-18s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
close $report

write_db $::env(LEVEL_DIR)/floorplan.odb
