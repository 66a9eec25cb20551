# Hold cost of the skew schedule's late offsets (design review G5): for each
# row of the schedule whose sinks lie in the level, the worst hold slack of
# the paths into those sinks (every timed input of the registers and SRAMs
# that it names), in one mode at one corner, on a sign-off run's netlist and
# parasitics, with the worst path's start.
#
#   LEVEL=cme_channel|cme_top MODE=func|shift CORNER=SS|FF
#   SKEW_SCHEDULE=doc/skew_schedule_850.rst SIGNOFF_TOP=... SIGNOFF_CHANNEL=...
#   CHANNEL_VIEW_DIR=... CLOCK_PERIOD_PS=1176
#   sta -no_init -no_splash -exit flow/checks/offset_hold.tcl
#
# The path served column names the row's level (Partition or Top). The
# verdict line is OFFSET_HOLD PASS when every row of the level was timed and
# holds, and OFFSET_HOLD FAIL when a file is missing, a row names no level or
# matches no instance of its level, its sinks have no timed hold path or one
# misses hold.
if {[catch {
  set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "cme_channel"}]
  set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
  set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "FF"}]
  if {$level ni {cme_channel cme_top}} { error "LEVEL is '$level', not cme_channel or cme_top" }
  if {$mode ni {func shift}} { error "MODE is '$mode', not func or shift" }
  if {$corner ni {SS FF}} { error "CORNER is '$corner', not SS or FF" }
  if {![info exists ::env(CLOCK_PERIOD_PS)]} { error "CLOCK_PERIOD_PS is not set" }
  if {![info exists ::env(SKEW_SCHEDULE)]} { error "SKEW_SCHEDULE is not set" }
  set top_dir [expr {[info exists ::env(SIGNOFF_TOP)] ? $::env(SIGNOFF_TOP) : "build/signoff/cme_top"}]
  set channel_dir [expr {[info exists ::env(SIGNOFF_CHANNEL)] ? $::env(SIGNOFF_CHANNEL) : "build/signoff/cme_channel"}]
  source [file join [file dirname [info script]] .. scripts skew_schedule.tcl]
  set schedule [read_skew_schedule $::env(SKEW_SCHEDULE)]
  source [file join [file dirname [info script]] level_load.tcl]

  proc worst_hold_into {pins} {
    set ends [find_timing_paths -path_delay min -to $pins -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    # A path end lives only until the next timing query: read it at once.
    set worst ""
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $end startpoint]]]
      }
    }
    return $worst
  }

  set faults {}
  set timed 0
  foreach row $schedule {
    lassign $row names path_served offset
    # The path served names the level: "Partition, ..." or "Top, ...".
    if {[regexp {^Partition\M} $path_served]} {
      set row_level cme_channel
    } elseif {[regexp {^Top\M} $path_served]} {
      set row_level cme_top
    } else {
      lappend faults "row [join $names]: the path served names no level (Partition or Top)"
      continue
    }
    if {$row_level ne $level} continue
    set pins {}
    set found 0
    foreach name $names {
      foreach cell [get_cells -quiet $name] {
        incr found
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction==input"] {
          if {![sta::is_clock $pin] && ![get_property $pin is_register_clock]} {
            lappend pins $pin
          }
        }
      }
    }
    if {!$found} {
      lappend faults "row [join $names] matches no instance of $level"
      continue
    }
    set slack [worst_hold_into $pins]
    if {$slack eq ""} {
      lappend faults "row [join $names]: no timed hold path into its sinks"
      continue
    }
    lassign $slack value start
    incr timed
    puts [format "OFFSET_ROW\t%s\t%s\t%s\t%s\t%s ps\t%d sinks\t%.1f ps\tfrom %s" $level [join $names] $mode $corner \
      $offset $found $value $start]
    if {$value < 0} { lappend faults "row [join $names] misses hold by [format %.1f [expr {-$value}]] ps at $corner in $mode" }
  }
  if {[llength $faults]} { error [join $faults "; "] }
  puts "$level $mode $corner: $timed rows timed"
  puts "OFFSET_HOLD PASS"
} message]} {
  puts "OFFSET_HOLD FAIL $message"
  exit 1
}
exit 0
