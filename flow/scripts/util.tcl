proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Names of the instances of one master, in dictionary order.
proc instances_of {master_name} {
  set names {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Port names for the pin placer, which takes no port objects.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Each macro must be placed, lie inside the core on the manufacturing grid and
# overlap no other macro.
proc check_macro_placement {} {
  set block [ord::get_db_block]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set core [$block getCoreArea]
  set faults {}
  set macros [macro_instances]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {[$other getName] <= $name} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  return $faults
}

# Every instance with supply pins must have them on VDD and VSS.
proc check_supply_connections {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
  return $faults
}

proc stop_on_faults {what faults} {
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
      puts "  $fault"
    }
    error "$what: [llength $faults] faults"
  }
}

# CLOCK DOMAIN OF A FLOP
# The clock pin is followed back through clock gates and buffers to a port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# PARTITION INPUT SLEW
# The partition's timing views have scalar setup and hold arcs at its inputs,
# written for a sharp edge. At the top, a scan input came to partition 3 with
# 134 ps of slew, and the delay cell behind the pin then took 187 ps where the
# view allowed about 110: flat timing read that path 105 ps worse than the
# top did. A partition input whose slew is over the limit (ps, at the
# session's corner) and whose setup slack is under slack_limit (ps) gets a
# buffer at its pin, which drives only that pin. Buffering every input over
# 30 ps put 613 buffers along the partitions' edges, and the group buses'
# ones on the south edge overflowed global routing there (GRT-0116), for
# inputs with a whole group clock period to spare.
proc repair_partition_input_slew {limit buffer_cell slack_limit} {
  set block [ord::get_db_block]
  set inserted 0
  foreach inst [macro_instances] {
    if {[string match fake* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "" || [get_property $pin is_clock]} continue
      if {[get_property $pin slew_max] <= $limit} continue
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack] || $slack >= $slack_limit} continue
      set box [$iterm getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_full_name [get_nets -of_objects $pin]] \
        -load_pins $pin -location [list $x $y] -buffer_name partition_input]

      # Later timing repair removed such a buffer (partition 3's scan_in[0],
      # top-route-p3), and flat setup then missed there. A dont_touch on the
      # net to the pin stops removal but leaves the buffer free to be sized.
      set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
      incr inserted
    }
  }
  puts "partition inputs buffered for slew: $inserted"
  return $inserted
}
