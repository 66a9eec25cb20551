source $::env(LEVEL_CONFIG)
source flow/scripts/load.tcl
source eco/eco_procs.tcl
read_db $::env(LEVEL_DIR)/patch.odb
set block [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports

# TARGETS
# A new cell drives only new nets, which reach new cells and the changed
# registers' inputs. Each new cell starts at the mean place of the changed
# registers that it reaches, so that a cone's gates sit together at its
# registers and a far input comes in over one wire, which the repair
# buffers, rather than lying scattered between far inputs and the registers.
set new_cells [eco_new_cells]
set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
proc reached_ends {inst new_names} {
  set ends {}
  set seen {}
  set work [list $inst]
  while {[llength $work]} {
    set cell [lindex $work 0]
    set work [lrange $work 1 end]
    if {[dict exists $seen [$cell getName]]} continue
    dict set seen [$cell getName] 1
    foreach iterm [$cell getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        if {[$other getIoType] eq "OUTPUT"} continue
        set other_inst [$other getInst]
        if {[dict exists $new_names [$other_inst getName]]} {
          lappend work $other_inst
        } else {
          dict set ends [$other_inst getName] $other_inst
        }
      }
    }
  }
  return [dict values $ends]
}
set targets {}
foreach inst $new_cells {
  set ends [reached_ends $inst $new_names]
  if {![llength $ends]} {
    error "eco: [$inst getName] reaches no changed register"
  }
  set sum_x 0
  set sum_y 0
  foreach end $ends {
    set box [$end getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
  }
  dict set targets [$inst getName] [list [expr {$sum_x / [llength $ends]}] [expr {$sum_y / [llength $ends]}]]
}
foreach inst $new_cells {
  if {![dict exists $targets [$inst getName]]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
  lassign [dict get $targets [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# LEGALIZATION
# Only the new cells move, into free sites: every start cell is locked.
eco_lock_start_cells
detailed_placement
eco_unlock_start_cells
check_placement -verbose

set file [open $reports/eco_place.txt w]
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  puts $file [format "%s %s at (%.3f, %.3f), %.3f um from its target" [$inst getName] \
    [[$inst getMaster] getName] [microns_of $placed_x] [microns_of $placed_y] \
    [microns_of [expr {abs($placed_x - $x) + abs($placed_y - $y)}]]]
}
close $file
write_db $::env(LEVEL_DIR)/place.odb
