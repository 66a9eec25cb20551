source $::env(LEVEL_CONFIG)
source flow/scripts/load.tcl
source eco/eco_procs.tcl
read_db $::env(LEVEL_DIR)/patch.odb
set block [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports

# TARGETS
# Each new cell starts at the mean of the start cells on its nets. A cell
# whose nets reach only other new cells takes their mean, in a second pass.
set new_cells [eco_new_cells]
set targets {}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        set other_name [$other_inst getName]
        if {[string match eco_* $other_name]} {
          if {![dict exists $targets $other_name]} continue
          lassign [dict get $targets $other_name] x y
        } else {
          set box [$other_inst getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set targets [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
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
