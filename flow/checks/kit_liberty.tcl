# The kit's Liberty at one corner, and a count of the registers that it clocks.
# Sourced by flat_load.tcl and level_load.tcl with library_dir, corner and
# mode set.

# KIT LIBERTY
# In shift mode scan_en holds every clock gate's SE at 1. The kit gives the
# gate's falling CLK to GCLK arc the condition (ENA) + (!ENA * SE), and with SE
# held at 1 OpenSTA then passes no clock edge through the gate, so every
# register behind it goes untimed. Shift mode therefore reads a copy of the
# sequential Liberty without that condition. The copy lives only for the read.
proc read_sequential_liberty_for_shift {file} {
  set input [open $file]
  set lines [split [read $input] "\n"]
  close $input
  set gates [regexp -all -line {^\s*cell\s*\(\s*ICG} [join $lines "\n"]]
  set kept {}
  set removed 0
  set previous ""
  foreach line $lines {
    if {[string trim $line] eq {when : "(ENA) + (!ENA * SE)";}
        && [string trim $previous] eq {timing_type : combinational_fall;}} {
      incr removed
      continue
    }
    lappend kept $line
    if {[string trim $line] ne ""} {
      set previous $line
    }
  }
  if {$gates == 0 || $removed != $gates} {
    error "$file: $removed gate arc conditions found for $gates clock gate cells"
  }
  set handle [file tempfile copy [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] shift_seq.lib]]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
  read_liberty $copy
  file delete $copy
  puts "shift mode: [file tail $file] read without the clock gate arc condition of $removed cells"
}

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if {![llength $files]} {
      error "no $group $vt Liberty at $corner in $library_dir"
    }
    if {$mode eq "shift" && $group eq "SEQ"} {
      read_sequential_liberty_for_shift [lindex $files 0]
    } else {
      read_liberty [lindex $files 0]
    }
  }
}

# CLOCKED REGISTERS
# Every edge-triggered register must see a clock edge at its clock pin in
# both modes, and the timed hold endpoints are counted beside it, so that a
# run that loses registers fails.
proc check_register_clocks {} {
  set registers [all_registers -edge_triggered -cells]
  set unclocked {}
  foreach register $registers {
    set clocked 0
    foreach pin [get_pins -quiet -of_objects $register -filter "is_register_clock"] {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
        set clocked 1
      }
    }
    if {!$clocked} {
      lappend unclocked [get_full_name $register]
    }
  }
  set endpoints [sta::endpoints]
  set timed 0
  foreach pin $endpoints {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      incr timed
    }
  }
  puts [format "registers with a clock edge: %d of %d, endpoints with a hold path: %d of %d" \
    [expr {[llength $registers] - [llength $unclocked]}] [llength $registers] $timed [llength $endpoints]]
  if {[llength $unclocked]} {
    error "[llength $unclocked] registers see no clock edge, first [lrange $unclocked 0 4]"
  }
}
