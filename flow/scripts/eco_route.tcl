# ECO DETAILED ROUTE
# The router can stop on a pin that it finds no access point for (DRT-1231),
# on a cell that was not touched, whose old wires block the pin. That cell's
# nets lose their wires too, and the router starts again. Its error carries
# only the message number, so the pin is read from the router's log. Up to
# five such restarts are made.
# After a route that ends with violations, up to extra_routes more follow, in
# which the signal nets named in the report lose their wires first, together
# with every signal net of the cells within 1 um of a marker, because five
# routes of the named nets alone did not clear one M2 short in the partition.
proc eco_violations {report} {
  set names {}
  set boxes {}
  if {[file readable $report]} {
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        foreach source $sources {
          if {[regexp {^net:(.+)$} $source -> name]} {
            dict set names $name 1
          }
        }
      } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend boxes [list $x0 $y0 $x1 $y1]
      }
    }
    close $file
  }
  return [list [dict keys $names] $boxes]
}

proc destroy_signal_wire {net} {
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    return 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

proc route_eco {block route_log drc_report extra_routes} {
  set violation_routes 0
  set restarts 0
  while {1} {
    if {![catch {tee -file $route_log [list detailed_route -output_drc $drc_report -verbose 1]} message]} {
      lassign [eco_violations $drc_report] nets boxes
      if {![llength $boxes]} {
        return 0
      }
      if {[incr violation_routes] > $extra_routes} {
        puts "eco: [llength $boxes] violations left after [expr {$violation_routes}] routes"
        return [llength $boxes]
      }
      set destroyed 0
      foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ ""} $name]]
        }
        incr destroyed [destroy_signal_wire $net]
      }
      set margin [ord::microns_to_dbu 1.0]
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach marker $boxes {
          lassign [lmap value $marker { ord::microns_to_dbu $value }] x0 y0 x1 y1
          if {[$box xMax] < $x0 - $margin || [$box xMin] > $x1 + $margin ||
              [$box yMax] < $y0 - $margin || [$box yMin] > $y1 + $margin} continue
          foreach iterm [$inst getITerms] {
            incr destroyed [destroy_signal_wire [$iterm getNet]]
          }
          break
        }
      }
      if {!$destroyed} {
        puts "eco: the violations name no signal net that can be routed again"
        return [llength $boxes]
      }
      puts "eco: [llength $boxes] violations, $destroyed nets routed again"
      continue
    }
    set file [open $route_log]
    set text [read $file]
    close $file
    if {[incr restarts] > 5 || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
      error $message
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]]
    foreach iterm [$inst getITerms] {
      destroy_signal_wire [$iterm getNet]
    }
    puts "eco: the nets of [$inst getName] routed again for $pin_name"
  }
}
