proc microns_of {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Cell lists: name, master, x, y and orientation, a line each. The patch
# stage lists the start's cells, and each route the cells that it routed.
proc eco_read_cells {path} {
  set cells {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {$line eq ""} continue
    dict set cells [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  return $cells
}

proc eco_write_cells {path} {
  set file [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} continue
    lassign [$inst getLocation] x y
    puts $file [list [$inst getName] $master $x $y [$inst getOrient]]
  }
  close $file
}

proc eco_start_cells {} {
  return [eco_read_cells $::env(LEVEL_DIR)/start_cells.txt]
}

proc eco_destroy_wire {net} {
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    return
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Signal nets that a detailed route's violation report names.
proc eco_violation_nets {report} {
  set names {}
  if {[file readable $report]} {
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        foreach source $sources {
          if {[regexp {^net:(.+)$} $source -> name]} {
            dict set names $name 1
          }
        }
      }
    }
    close $file
  }
  set found {}
  foreach name [dict keys $names] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      set net [[ord::get_db_block] findNet [string map {\\ ""} $name]]
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend found [$net getName]
    }
  }
  return $found
}

proc eco_new_cells {} {
  set start [eco_start_cells]
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Start cells are locked while new ones are legalized, and get their status
# back afterwards.
proc eco_lock_start_cells {} {
  set start [eco_start_cells]
  set ::eco_locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start [$inst getName]]} continue
    set status [$inst getPlacementStatus]
    if {$status in {PLACED UNPLACED}} {
      dict set ::eco_locked [$inst getName] $status
      $inst setPlacementStatus LOCKED
    }
  }
}

proc eco_unlock_start_cells {} {
  set block [ord::get_db_block]
  dict for {name status} $::eco_locked {
    [$block findInst $name] setPlacementStatus $status
  }
}

# Start cells whose master or place differs from the start's, and new cells.
proc eco_changed_cells {} {
  set start [eco_start_cells]
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} continue
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {![dict exists $start $name] || [lrange [dict get $start $name] 0 2] ne [list $master $x $y]} {
      lappend changed $inst
    }
  }
  return $changed
}

# LONG ROUTED WIRES
# Pins over their slew limit, from report_check_types on the loaded
# parasitics.
proc eco_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      dict set pins $pin 1
    } elseif {[string match "*VIOLATED*" $line]} {
      error "eco: cannot read the slew report line '$line'"
    }
  }
  return [dict keys $pins]
}

# The routed wire of a net as a graph of its segments' end points ("x y" in
# database units), with each segment's length.
proc eco_wire_graph {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "eco: net [$net getName] has no routed wire"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set graph {}
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $last ne $point} {
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict lappend graph $point [list $last $length]
        dict lappend graph $last [list $point $length]
      } elseif {![dict exists $graph $point]} {
        dict set graph $point {}
      }
      set last $point
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                          $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last ""
    }
  }
  return $graph
}

proc eco_nearest_point {graph x y} {
  set best ""
  foreach point [dict keys $graph] {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# The shortest path along the wire from one point to another, as a list of
# points, by Dijkstra's method.
proc eco_wire_path {graph from to} {
  set distance [dict create $from 0]
  set previous {}
  set open [list $from]
  set done {}
  while {[llength $open]} {
    set best ""
    foreach point $open {
      if {$best eq "" || [dict get $distance $point] < [dict get $distance $best]} {
        set best $point
      }
    }
    set open [lsearch -all -inline -not -exact $open $best]
    dict set done $best 1
    if {$best eq $to} break
    foreach edge [dict get $graph $best] {
      lassign $edge next length
      if {[dict exists $done $next]} continue
      set through [expr {[dict get $distance $best] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        if {![dict exists $distance $next]} {
          lappend open $next
        }
        dict set distance $next $through
        dict set previous $next $best
      }
    }
  }
  if {![dict exists $done $to]} {
    return {}
  }
  set path [list $to]
  while {[lindex $path 0] ne $from} {
    set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
  }
  return $path
}

# The point at a distance along a path.
proc eco_path_point {path distance} {
  set walked 0
  for {set index 1} {$index < [llength $path]} {incr index} {
    lassign [lindex $path [expr {$index - 1}]] x0 y0
    lassign [lindex $path $index] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$walked + $length >= $distance && $length > 0} {
      set part [expr {double($distance - $walked) / $length}]
      return [list [expr {round($x0 + $part * ($x1 - $x0))}] [expr {round($y0 + $part * ($y1 - $y0))}]]
    }
    set walked [expr {$walked + $length}]
  }
  return [lindex $path end]
}

# A load pin over its slew limit on a routed net gets buffers along the
# wire's own route, one each segment_um of it, since the router takes a
# partition's edge round where placement's estimate crosses it. Sizing the
# driver cannot mend a wire whose resistance sets the slew. The buffers are
# placed at their points on the route, then legalized with the rest of the
# new cells. The buffers' names begin with prefix. Returns the number of
# buffers made.
proc eco_split_slew_wires {prefix segment_um default_buffer} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set made 0
  foreach pin_name [eco_slew_violators] {
    set pin [get_pins $pin_name]
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      puts "eco: slew at $pin_name, not a cell input, is left to the repair"
      continue
    }
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      puts "eco: slew at $pin_name, on a net without a cell driver, is left to the repair"
      continue
    }
    set graph [eco_wire_graph $net]
    lassign [$driver getAvgXY] ok dx dy
    lassign [$iterm getAvgXY] ok lx ly
    set path [eco_wire_path $graph [eco_nearest_point $graph $dx $dy] [eco_nearest_point $graph $lx $ly]]
    if {![llength $path]} {
      error "eco: no routed path from [[$driver getInst] getName] to $pin_name on [$net getName]"
    }
    set length 0
    for {set index 1} {$index < [llength $path]} {incr index} {
      lassign [lindex $path [expr {$index - 1}]] x0 y0
      lassign [lindex $path $index] x1 y1
      incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set pieces [expr {max(2, int(ceil(double($length) / ($segment_um * $units))))}]
    set master [[[$driver getInst] getMaster] getName]
    set buffer [expr {[string match BUF* $master] ? $master : $default_buffer}]
    puts [format "eco: %s at %.1f ps of slew, %.1f um of wire from %s: %d buffers %s" $pin_name \
      [expr {[get_property $pin slew_max]}] [expr {double($length) / $units}] \
      [[$driver getInst] getName] [expr {$pieces - 1}] $buffer]
    set loads [list $pin]
    for {set piece [expr {$pieces - 1}]} {$piece >= 1} {incr piece -1} {
      lassign [eco_path_point $path [expr {$length * $piece / $pieces}]] x y
      set name [format "%s_%s_%d" $prefix [string map {/ _ . _ \[ _ \] _} [$net getName]] $piece]
      set made_inst [insert_buffer -buffer_cell [lindex [get_lib_cells $buffer] 0] -net [get_nets [$net getName]] \
        -load_pins $loads -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] -buffer_name $name]
      if {$made_inst eq "NULL"} {
        error "eco: no buffer made on [$net getName] for $loads"
      }
      set name [get_full_name $made_inst]
      puts [format "eco:   %s at (%.2f, %.2f) um" $name [expr {double($x) / $units}] [expr {double($y) / $units}]]
      set loads [get_pins $name/A]
      incr made
    }
  }
  return $made
}
