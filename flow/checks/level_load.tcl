# One level alone from its sign-off run: the kit's Liberty and the level's
# SRAM and partition views at CORNER, the routed netlist, the project's
# constraints of the mode and the corner's parasitics. Sourced with level
# (cme_channel or cme_top), mode, corner, top_dir and channel_dir set; a
# missing file is an error. The kit's Liberty, read first, sets the units to
# ps.
sta::set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
sta::suppress_msg_id 1212
set level_dir [dict get [list cme_top $top_dir cme_channel $channel_dir] $level]
set library_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
source [file join [file dirname [info script]] kit_liberty.tcl]
set view_files [lmap view [dict get {cme_top {fakeram_256x128} cme_channel {fakeram_256x64 fakeregfile_64x64}} $level] {
  string cat $library_dir/$view.lib
}]
if {$level eq "cme_top"} {
  lappend view_files [expr {[info exists ::env(CHANNEL_VIEW_DIR)] ? $::env(CHANNEL_VIEW_DIR) : "build/cme_channel/final"}]/cme_channel_$corner.lib
}
foreach file [concat $view_files $level_dir/layout/final.v constraints/$level.$mode.sdc $level_dir/parasitics/$corner.spef] {
  if {![file readable $file]} { error "$file is missing" }
}
foreach file $view_files { read_liberty $file }
read_verilog $level_dir/layout/final.v
link_design $level
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
read_spef $level_dir/parasitics/$corner.spef
check_register_clocks
