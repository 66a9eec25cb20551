set_thread_count $::env(NUM_THREADS)

# The kit's Liberty has arcs from output pins that OpenSTA skips.
suppress_message STA 1212

# LIBRARIES
# Standard cells come first, so the session's units are the kit's ps and fF.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
    read_liberty [lindex [lsort $files] 0]
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# A port delay with the level's margins: port_budget_margin (ps) is added to
# every -max delay, and port_hold_margin (clock and ps) is taken off the -min
# input delays of that clock.
proc with_port_margins {direction arguments} {
  set margin 0
  if {"-max" in $arguments && [info exists ::port_budget_margin]} {
    set margin $::port_budget_margin
  } elseif {"-min" in $arguments && $direction eq "input" && [info exists ::port_hold_margin]} {
    set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
    if {[dict exists $::port_hold_margin $clock]} {
      set margin [expr {-[dict get $::port_hold_margin $clock]}]
    }
  }
  if {$margin == 0} {
    return $arguments
  }
  set result {}
  set value_done 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-clock -reference_pin}} {
      lappend result $word [lindex $arguments [incr index]]
    } elseif {!$value_done && [string is double -strict $word]} {
      lappend result [expr {$word + $margin}]
      set value_done 1
    } else {
      lappend result $word
    }
  }
  if {!$value_done} {
    error "no delay found in: $arguments"
  }
  return $result
}

# Every warning while reading the constraints is an error, so that a
# constraint that matches nothing stops the flow. check_setup must be clean too.
# Amendments that the flow makes to the constraints run before that check.
#
# A level's port margins make repair leave room that sign-off's reading of
# the same constraints does not show. Sign-off reads them as written.
proc read_constraints {sdc_file {amendments ""}} {
  sta::redirect_string_begin
  set port_margins [expr {[info exists ::port_budget_margin] || [info exists ::port_hold_margin]}]
  if {$port_margins} {
    rename ::set_input_delay ::flow_set_input_delay
    rename ::set_output_delay ::flow_set_output_delay
    proc ::set_input_delay {args} {
      uplevel 1 [list ::flow_set_input_delay {*}[with_port_margins input $args]]
    }
    proc ::set_output_delay {args} {
      uplevel 1 [list ::flow_set_output_delay {*}[with_port_margins output $args]]
    }
  }
  set failed [catch {read_sdc $sdc_file} message]
  if {$port_margins} {
    rename ::set_input_delay ""
    rename ::set_output_delay ""
    rename ::flow_set_input_delay ::set_input_delay
    rename ::flow_set_output_delay ::set_output_delay
  }
  if {!$failed} {
    set failed [catch {uplevel #0 $amendments} message]
  }
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "reading $sdc_file failed: $message"
  }
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $log]} {
    error "$sdc_file names objects that do not exist or is otherwise faulty"
  }
  sta::redirect_string_begin
  check_setup -verbose
  set report [sta::redirect_string_end]
  # Until the chains are stitched after placement, scan inputs are open and
  # scan outputs have no path.
  set open_scan_inputs {}
  set stitched 0
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL"} continue
    if {[$scan_input getNet] eq "NULL"} {
      dict set open_scan_inputs [string map {\\ ""} [$inst getName]]/SI 1
    } else {
      set stitched 1
    }
  }
  set faults 0
  foreach line [split $report "\n"] {
    set item [string map {\\ ""} [string trim $line]]
    if {$item eq "" || [string match "Warning: *" $item] || [dict exists $open_scan_inputs $item]} continue
    if {!$stitched && [string match {scan_out\[*\]} $item]} continue
    incr faults
  }
  if {$faults} {
    puts $report
    error "check_setup is not clean with $sdc_file"
  }
}
