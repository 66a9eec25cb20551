# Failing endpoints of routed sign-off runs at a core period, sorted by class.
#
# Reads one level alone, or the flat design through both levels, from the
# sign-off runs' netlists and parasitics, with the project's constraints at
# the period of CLOCK_PERIOD_PS. Every endpoint under zero slack (or under
# ESTIMATE_SLACK_PS, to see the paths near it) is put in the first class that
# it matches, and each class is reported with its count, worst slack, worst
# path and, in the flat design at setup, the reach of a clock offset at its
# worst end: the room under the 600 ps insertion limit at the end register
# (in its own copy) and the setup slack of the paths out of it, and the
# shortfall of the worst path against that reach.
#
#   LEVEL=flat|cme_channel|cme_top MODE=func|shift CORNER=SS|FF
#   SIGNOFF_TOP=... SIGNOFF_CHANNEL=... CHANNEL_VIEW_DIR=... CLOCK_PERIOD_PS=1176
#   sta -no_init -no_splash -exit flow/checks/grade_estimate.tcl
#
# The verdict line is GRADE_ESTIMATE DONE, or GRADE_ESTIMATE FAIL when a
# file, a clock or a timed path is missing. It judges nothing: the counts are
# the estimate that the plan's closure classes start from.
if {[catch {
  set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "flat"}]
  set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
  set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
  if {$level ni {flat cme_channel cme_top}} { error "LEVEL is '$level', not flat, cme_channel or cme_top" }
  if {$mode ni {func shift}} { error "MODE is '$mode', not func or shift" }
  set sides [dict get {SS {max min} FF {min}} $corner]
  set threshold [expr {[info exists ::env(ESTIMATE_SLACK_PS)] ? double($::env(ESTIMATE_SLACK_PS)) : 0.0}]
  set insertion_limit 600.0
  if {![info exists ::env(CLOCK_PERIOD_PS)]} { error "CLOCK_PERIOD_PS is not set" }
  set top_dir [expr {[info exists ::env(SIGNOFF_TOP)] ? $::env(SIGNOFF_TOP) : "build/signoff/cme_top"}]
  set channel_dir [expr {[info exists ::env(SIGNOFF_CHANNEL)] ? $::env(SIGNOFF_CHANNEL) : "build/signoff/cme_channel"}]
  source [file join [file dirname [info script]] path_procs.tcl]

  # LOAD
  if {$level eq "flat"} {
    source [file join [file dirname [info script]] flat_load.tcl]
    set partition_srams [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
    set_timing_derate -early -cell_delay 0.90 $partition_srams
    set_timing_derate -late -cell_delay 1.10 $partition_srams
    if {$mode eq "func"} {
      foreach group {0 1 2 3} {
        set group_clock [get_clocks grp_clk$group]
        set_max_delay $::env(CLOCK_PERIOD_PS) -ignore_clock_latency -from $group_clock -to [get_clocks core_clk]
        set_max_delay $::env(CLOCK_PERIOD_PS) -ignore_clock_latency -from [get_clocks core_clk] -to $group_clock
        set_false_path -hold -from $group_clock -to [get_clocks core_clk]
        set_false_path -hold -from [get_clocks core_clk] -to $group_clock
      }
    } else {
      read_sdc [require_file constraints/cme_top.flat.$mode.sdc "flat constraints"]
    }
  } else {
    source [file join [file dirname [info script]] level_load.tcl]
  }
  # The kit's Liberty, read first, sets the session's units to ps.
  set period [expr {[llength [get_clocks -quiet core_clk]] ? [get_property [get_clocks core_clk] period] : 0.0}]
  puts "$level, mode $mode, corner $corner, core_clk period [format %.1f $period] ps, endpoints under [format %.1f $threshold] ps"

  # CLASSES
  # The first class that a path matches takes it. Names are those of the flat
  # design, where a partition's are prefixed with its copy.
  proc copy_of {name} {
    if {[regexp {^(u_channel[0-3])/} $name -> copy]} { return $copy }
    return top
  }
  # The unit and the block inside it, with indices as [*]: u_calendar.g_bank[*].u_bank.
  proc unit_of {name} {
    regsub {^u_channel[0-3]/} $name {} name
    set parts [split $name .]
    if {[llength $parts] < 2} { return "(own registers)" }
    set unit [lindex $parts 0]
    if {[llength $parts] > 3} { append unit . [lindex $parts 1] . [lindex $parts 2] }
    regsub -all {\[[0-9]+\]} $unit {[*]} unit
    return $unit
  }
  proc class_of {end} {
    set start_pin [get_property $end startpoint]
    set end_pin [$end pin]
    set start [get_full_name $start_pin]
    set finish [get_full_name $end_pin]
    set start_port [$start_pin is_top_level_port]
    set end_port [$end_pin is_top_level_port]
    set start_ref [expr {$start_port ? "" : [get_property [get_cells -of_objects $start_pin] ref_name]}]
    set end_ref [expr {$end_port ? "" : [get_property [get_cells -of_objects $end_pin] ref_name]}]
    set end_lib_pin [expr {$end_port ? "" : [get_property $end_pin lib_pin_name]}]
    set where [expr {$::level eq "cme_channel" ? "partition" : ""}]
    if {[string match *odd_index* $start] && [regexp {\.head\[} $finish]} { return "merge head (odd_index to head)" }
    if {[string match *fifo_stop_reg* $start]} { return "fifo_stop_reg onward" }
    if {$end_lib_pin eq "SI"} {
      if {[copy_of $finish] ne "top" && [copy_of $start] ne [copy_of $finish]} { return "scan into a partition's scan_in" }
      return "scan, other"
    }
    if {$end_port} { return "port out: [regsub {\[.*} $finish {}]" }
    if {$start_port} { return "port in: [regsub {\[.*} $start {}]" }
    if {[string match fake* $end_ref]} {
      set what [expr {[string match addr* $end_lib_pin] ? "address" : ([string match *w_mask* $end_lib_pin] || [string match *we* $end_lib_pin] || [string match *ce* $end_lib_pin] ? "control" : "data")}]
      return "SRAM $what in, [expr {[copy_of $finish] eq "top" ? ($where eq "" ? "top" : $where) : "partition"}]"
    }
    if {[string match fake* $start_ref]} {
      return "SRAM out, [expr {[copy_of $start] eq "top" ? ($where eq "" ? "top" : $where) : "partition"}]"
    }
    if {[copy_of $start] ne [copy_of $finish]} { return "partition boundary" }
    if {[copy_of $finish] ne "top" || $where ne ""} { return "partition: [unit_of $finish]" }
    return "top: [unit_of $finish]"
  }

  # Reach of a clock offset at the end register of a path, flat only: the
  # room under the insertion limit at its arrival, and the worst setup slack
  # of the paths out of it.
  proc reach_of {end_name} {
    set end_pin [get_pins -quiet $end_name]
    if {$end_pin eq ""} { return {- - -} }
    if {[$end_pin is_top_level_port]} { return {- - -} }
    set clock [clock_pin $end_pin]
    if {$clock eq ""} { return {- - -} }
    # The insertion is taken midway between the early and the late arrival,
    # as the project's clock check takes it, which removes the OCV derates.
    set early [clock_arrival $clock min]
    set late [clock_arrival $clock max]
    set room [expr {$late eq "" || $early eq "" ? "" : $::insertion_limit - ($early + $late) / 2.0}]
    set out [output_slack [get_cells -of_objects $end_pin] max]
    if {$room eq ""} { return [list - $out -] }
    set reach $room
    if {[string is double -strict $out]} { set reach [expr {min($room, $out)}] }
    list [format %.1f $room] $out [format %.1f [expr {max(0.0, $reach)}]]
  }

  foreach side $sides {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set worst [worst_slack -$side]
    if {![string is double -strict $worst] || abs($worst) > 1e6} { error "no $check path is timed" }
    set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
      -sort_by_slack -slack_max $threshold]
    # A path end lives only until the next timing query, so every end is read
    # into its class first, and the reach is found afterwards.
    set classes [dict create]
    set total 0
    foreach end $ends {
      set slack [expr {[get_property $end slack]}]
      set class [class_of $end]
      incr total
      if {![dict exists $classes $class]} {
        dict set classes $class [list 0 $slack [path_row $end $side] {- - -} [get_full_name [$end pin]]]
      }
      dict set classes $class [lreplace [dict get $classes $class] 0 0 [expr {[lindex [dict get $classes $class] 0] + 1}]]
    }
    if {$::level eq "flat" && $side eq "max"} {
      dict for {class data} $classes {
        dict set classes $class [lreplace $data 3 3 [reach_of [lindex $data 4]]]
      }
    }
    set rows {}
    dict for {class data} $classes {
      lassign $data count slack row reach
      lassign $row - start finish launch capture
      lassign $reach room out usable
      set shortfall -
      if {$usable ne "-"} { set shortfall [format %.1f [expr {max(0.0, -$slack - $usable)}]] }
      lappend rows [list $class $count [format %.1f $slack] $start $finish $launch $capture $room $out $shortfall]
    }
    set rows [lsort -real -index 2 $rows]
    puts [format "%s %s %s %s: worst %.1f ps, %d endpoints under %.1f ps" $level $check $mode $corner \
      $worst $total $threshold]
    if {[llength $rows]} {
      rst_table "Endpoints of $level under [format %.1f $threshold] ps, $check, $mode at $corner, core_clk [format %.1f $period] ps" \
        {Class Count Worst Start End Launch Capture Room {Out of end} Shortfall} $rows
    }
    foreach row $rows { puts "CLASS\t$check\t$mode\t$corner\t[join $row \t]" }
  }
  puts "GRADE_ESTIMATE DONE"
} message]} {
  puts "GRADE_ESTIMATE FAIL $message"
  exit 1
}
exit 0
