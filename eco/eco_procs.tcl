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
