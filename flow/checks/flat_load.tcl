# SESSION
set thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
sta::set_thread_count $thread_count
# The kit's Liberty has arcs from output pins that OpenSTA skips.
sta::suppress_msg_id 1212

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {$corner ni {SS TT FF}} {
  error "CORNER is '$corner', not SS, TT or FF"
}
set top_dir [expr {[info exists ::env(SIGNOFF_TOP)] ? $::env(SIGNOFF_TOP) : "build/signoff/cme_top"}]
set channel_dir [expr {[info exists ::env(SIGNOFF_CHANNEL)] ? $::env(SIGNOFF_CHANNEL) : "build/signoff/cme_channel"}]
set without_top_spef [expr {[info exists ::env(FLAT_WITHOUT_TOP_SPEF)] && $::env(FLAT_WITHOUT_TOP_SPEF) eq "1"}]
puts "corner $corner, mode $mode, $thread_count threads"
puts "top: $top_dir"
puts "partition: $channel_dir"

# Every warning while linking, constraining or annotating is an error, so
# that a name which matches nothing cannot leave a path untimed.
proc run_clean {what args} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $args} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "$what failed: $message"
  }
  if {[regexp -line {^(Warning|Error)|\[(WARNING|ERROR) } $log]} {
    error "$what gave warnings"
  }
}

proc require_file {path what} {
  if {![file readable $path]} {
    error "$what $path is missing"
  }
  return $path
}

# LIBRARIES
set library_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
source [file join [file dirname [info script]] kit_liberty.tcl]
foreach sram {fakeram_256x64 fakeregfile_64x64 fakeram_256x128} {
  read_liberty [require_file $library_dir/$sram.lib "SRAM view"]
}

# NETLISTS
# The partition is read as a netlist, never as its Liberty view, so that
# every copy is timed through its own cells and parasitics.
read_verilog [require_file $channel_dir/layout/final.v "partition netlist"]
read_verilog [require_file $top_dir/layout/final.v "top netlist"]
run_clean "linking cme_top" link_design cme_top
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
foreach name $partitions {
  set cell [get_cells -quiet $name]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} {
    error "$name is not a hierarchical cme_channel"
  }
}
puts "linked cme_top with [llength $partitions] copies of cme_channel, [llength [get_cells -hierarchical *]] instances"

# CONSTRAINTS
# The signoff helper propagates every clock once this is set.
set ::clock_tree_built 1
set sdc_file [require_file constraints/cme_top.$mode.sdc "constraints"]
run_clean "reading $sdc_file" read_sdc $sdc_file

# PARASITICS
set top_spef $top_dir/parasitics/$corner.spef
set spef_faults {}
if {[file readable $top_spef]} {
  run_clean "reading $top_spef" read_spef $top_spef
  puts "top parasitics: $top_spef"
} elseif {$without_top_spef} {
  puts "top parasitics: $top_spef is missing, skipped by FLAT_WITHOUT_TOP_SPEF=1 (top wires are not timed, so the figures are not sign-off figures)"
} else {
  puts "top parasitics: $top_spef is missing"
  lappend spef_faults "top SPEF $top_spef missing"
}
set channel_spef $channel_dir/parasitics/$corner.spef
if {[file readable $channel_spef]} {
  foreach name $partitions {
    run_clean "reading $channel_spef into $name" read_spef -path $name $channel_spef
  }
  puts "partition parasitics: $channel_spef, read into [join $partitions {, }]"
} else {
  puts "partition parasitics: $channel_spef is missing"
  lappend spef_faults "partition SPEF $channel_spef missing"
}
if {[llength $spef_faults]} {
  error [join $spef_faults ", "]
}
check_register_clocks
