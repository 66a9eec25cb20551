source $::env(LEVEL_CONFIG)
source flow/scripts/load.tcl
read_db $::env(START_DIR)/final.odb
source $::env(LEVEL_DIR)/cones.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(LEVEL_DIR)/reports

# UNNAMED REGISTERS
# Registers that Yosys left unnamed take the patched netlist's names, which
# sign-off's equivalence check pairs registers by, before the start's cells
# are listed, so that they stay start cells. A start cell that holds such a
# name is renamed out of the way first. The cones name them by their start
# names, which find_inst maps. renames.txt maps the scan chain list.
set eco_rename_map {}
foreach pair $eco_renames {
  lassign $pair old new
  set holder [$block findInst $new]
  if {$holder ne "NULL"} {
    $holder rename eco_renamed_$new
  }
}
set file [open $::env(LEVEL_DIR)/renames.txt w]
foreach pair $eco_renames {
  lassign $pair old new
  set inst [$block findInst $old]
  if {$inst eq "NULL"} {
    error "eco: no unnamed register $old in the start database"
  }
  $inst rename $new
  dict set eco_rename_map $old $new
  puts $file "$old $new"
  puts "eco: register $old renamed $new"
}
close $file

# START
# Every later stage compares its cells with the start's. Fillers are taken
# out here and put back by the fill stage wherever no cell has taken their
# place, under their own names.
set file [open $::env(LEVEL_DIR)/start_cells.txt w]
set fillers [open $::env(LEVEL_DIR)/start_fillers.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set line [list [$inst getName] $master $x $y [$inst getOrient]]
  if {[string match FILLER* $master]} {
    puts $fillers $line
    odb::dbInst_destroy $inst
  } else {
    puts $file $line
  }
}
close $file
close $fillers

# The database keeps the brackets of a bus bit's register escaped.
proc find_inst {name} {
  if {[dict exists $::eco_rename_map $name]} {
    set name [dict get $::eco_rename_map $name]
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start database"
  }
  return $inst
}

# FUNCTIONAL PATCH
# The changed registers' cones from the patched netlist, with new names. A
# leaf is the net that a start register, macro or port already drives.
set nets {}
set net_count 0
proc eco_net {key} {
  global nets net_count block
  if {[dict exists $nets $key]} {
    return [dict get $nets $key]
  }
  switch -- [lindex $key 0] {
    pin {
      set net [[[find_inst [lindex $key 1]] findITerm [lindex $key 2]] getNet]
    }
    port {
      set net [[$block findBTerm [lindex $key 1]] getNet]
    }
    net {
      set net [odb::dbNet_create $block eco_net_[incr net_count]]
    }
    default {
      error "eco: no rule for the leaf $key"
    }
  }
  if {$net eq "NULL"} {
    error "eco: the leaf $key has no net"
  }
  dict set nets $key $net
  return $net
}

set added [open $reports/eco_added.txt w]
set cell_count 0
foreach cell $eco_cells {
  lassign $cell source master connections
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $lib_master eco_cell_[incr cell_count]]
  foreach {pin key} $connections {
    [$inst findITerm $pin] connect [eco_net $key]
  }
  puts $added "[$inst getName] $master $source"
}
close $added

set old_nets {}
foreach end $eco_ends {
  lassign $end name pin key
  set iterm [[find_inst $name] findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $key]
  if {$old_net ne "NULL"} {
    lappend old_nets $old_net
  }
}

# DEAD GATES
# A start gate whose outputs no longer reach a load is removed, and so on
# back through its inputs. Registers, macros and clock cells never are.
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

set removed [open $reports/eco_removed.txt w]
set work $old_nets
set destroyed_nets {}
set swept_inputs {}
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[dict exists $destroyed_nets $net] || [has_loads $net]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
    set dead 1
    set inputs {}
    foreach pin [$inst getITerms] {
      set pin_net [$pin getNet]
      if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
      if {[$pin getIoType] eq "OUTPUT"} {
        if {[has_loads $pin_net]} {
          set dead 0
        }
      } else {
        lappend inputs $pin_net
      }
    }
    if {!$dead} continue
    puts $removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    lappend work {*}$inputs
    lappend swept_inputs {*}$inputs
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict set destroyed_nets $net 1
    odb::dbNet_destroy $net
  }
}
close $removed

# Start nets that lost a pin keep wires that lead nowhere, so the route stage
# routes them again with the new cells' nets.
set file [open $::env(LEVEL_DIR)/touched_nets.txt w]
foreach net [lsort -unique [concat $old_nets $swept_inputs]] {
  if {[dict exists $destroyed_nets $net]} continue
  puts $file [$net getName]
}
close $file

puts "eco: $cell_count cells added, [llength $eco_ends] register inputs moved to them"
write_db $::env(LEVEL_DIR)/patch.odb
