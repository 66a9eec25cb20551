set block [ord::get_db_block]

proc is_tap {master} {
  return [expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

# MAIN VT AND SCAN FLOP
set vt_counts {}
set flop_counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_tap $master]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr vt_counts $vt
  }
  if {[regexp {^(SDFH[^_]*)_} [$master getName] -> flop]} {
    dict incr flop_counts $flop
  }
}
proc most_common {counts} {
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}
set spare_vt [most_common $vt_counts]
set spare_flop [most_common $flop_counts]
puts "spares: Vt $spare_vt ($vt_counts), scan flop $spare_flop ($flop_counts)"

proc spare_master {base} {
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$::spare_vt]
  if {$master eq "NULL"} {
    error "no master ${base}_ASAP7_75t_$::spare_vt for the spare cells"
  }
  return $master
}

# GRID
# Every grid cell with standard-cell rows gets a cluster. It stands at the
# mean place of the cell's logic from global placement, or at the centre of
# its rows where the placer left it empty (the channels between partitions),
# and its flops take the clock port that most of the cell's scan flops have.
# A cell without scan flops (the top's channels and port-buffer strip) gets
# no spare flops, because at the top a spare flop there took a leaf of the
# tap over its partition down across the partition, and the tree stage found
# it on no tap.
set core [$block getCoreArea]
set columns [expr {int(ceil([microns [$core dx]] / $spare_pitch - 1e-6))}]
set grid_rows [expr {int(ceil([microns [$core dy]] / $spare_pitch - 1e-6))}]
set cell_width [expr {double([$core dx]) / $columns}]
set cell_height [expr {double([$core dy]) / $grid_rows}]

proc grid_cell {x y} {
  global core columns grid_rows cell_width cell_height
  set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $cell_width)))}]
  set row [expr {min($grid_rows - 1, max(0, int(($y - [$core yMin]) / $cell_height)))}]
  return [list $row $column]
}

set row_area {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  for {set column 0} {$column < $columns} {incr column} {
    set left [expr {max([$box xMin], [$core xMin] + $column * $cell_width)}]
    set right [expr {min([$box xMax], [$core xMin] + ($column + 1) * $cell_width)}]
    if {$right <= $left} continue
    set key [grid_cell [expr {($left + $right) / 2.0}] $y]
    if {![dict exists $row_area $key]} {
      dict set row_area $key {0.0 0.0 0.0}
    }
    lassign [dict get $row_area $key] width sum_x sum_y
    set length [expr {$right - $left}]
    dict set row_area $key [list [expr {$width + $length}] [expr {$sum_x + $length * ($left + $right) / 2.0}] \
      [expr {$sum_y + $length * $y}]]
  }
}

set grid {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_tap $master]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set key [grid_cell $x $y]
  if {![dict exists $grid $key]} {
    dict set grid $key {0 0.0 0.0 {}}
  }
  lassign [dict get $grid $key] count sum_x sum_y ports
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  if {[$inst findITerm SI] ne "NULL"} {
    set port [clock_port [$inst findITerm CLK]]
    if {[dict exists $scan_chains $port]} {
      dict incr ports $port
    }
  }
  dict set grid $key [list [incr count] $sum_x $sum_y $ports]
}

# FREE SITES
# Every row keeps the spans that instances take on it. Cells from global
# placement are not yet on sites, so a span covers every row that the cell
# touches.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [$core yMin]
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - $row_origin) / $row_height}]
  dict lappend row_segments $index [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set row_count [expr {[$core dy] / $row_height}]
set taken {}
proc take {box} {
  set first [expr {max(0, ([$box yMin] - $::row_origin) / $::row_height)}]
  set last [expr {min($::row_count - 1, ([$box yMax] - 1 - $::row_origin) / $::row_height)}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend ::taken $index [list [$box xMin] [$box xMax]]
  }
}
foreach inst [$block getInsts] {
  take [$inst getBBox]
}
# Soft blockages keep the placer's logic out of the top's channels and group
# strip, but the spares of those regions belong there.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    take [$blockage getBBox]
  }
}

# The free place nearest to (x, y) for a cell of the given width, as
# {x y orientation}, searching rows outward from y.
proc free_place {x y width} {
  set best {}
  set best_cost inf
  set centre [expr {int(floor(($y - $::row_origin) / $::row_height))}]
  for {set step 0} {$step < 2 * $::row_count} {incr step} {
    set index [expr {$centre + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
    if {$index < 0 || $index >= $::row_count} continue
    set row_y [expr {$::row_origin + $index * $::row_height}]
    set dy [expr {abs($row_y + $::row_height / 2.0 - $y)}]
    if {$dy - $::row_height >= $best_cost} break
    if {![dict exists $::row_segments $index]} continue
    set spans [lsort -integer -index 0 [expr {[dict exists $::taken $index] ? [dict get $::taken $index] : {}}]]
    foreach segment [dict get $::row_segments $index] {
      lassign $segment segment_min segment_max site orient
      set start $segment_min
      foreach span [concat $spans [list [list $segment_max $segment_max]]] {
        lassign $span span_min span_max
        set gap_min [expr {$segment_min + $site * int(ceil(double(max($start, $segment_min) - $segment_min) / $site))}]
        set gap_max [expr {min($span_min, $segment_max)}]
        if {$gap_max - $gap_min >= $width} {
          set left [expr {$segment_min + $site * round(($x - $width / 2.0 - $segment_min) / $site)}]
          set left [expr {max($gap_min, $left)}]
          while {$left + $width > $gap_max} {
            set left [expr {$left - $site}]
          }
          set cost [expr {hypot($left + $width / 2.0 - $x, $dy)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list [expr {int($left)}] $row_y $orient]
          }
        }
        set start [expr {max($start, $span_max)}]
        if {$start >= $segment_max} break
      }
    }
  }
  if {$best eq {}} {
    error "no free site for a spare cell near ([microns $x], [microns $y]) um"
  }
  return $best
}

proc place_spare {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lassign [free_place $x $y [$master getWidth]] left row_y orient
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
  take [$inst getBBox]
  return $inst
}

# CLUSTERS
# Inputs are tied so that every spare output rests low.
set tie_high_inputs {NAND2 NOR2 INV AOI22 OAI22}
set scan_enable_net [[$block findBTerm scan_en] getNet]
set flop_master [spare_master $spare_flop]
set cluster 0
set spare_counts {}
set kept {}
foreach key [lsort -dictionary [dict keys $row_area]] {
  if {[dict exists $grid $key]} {
    lassign [dict get $grid $key] count sum_x sum_y ports
  } else {
    lassign [dict get $row_area $key] count sum_x sum_y
    set ports {}
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set prefix spare_$cluster

  set flops {}
  for {set index 0} {[dict size $ports] && $index < $spare_flops} {incr index} {
    lappend flops [place_spare $flop_master ${prefix}_${spare_flop}_$index $x $y]
  }
  set gates {}
  foreach {base number} $spare_gates {
    for {set index 0} {$index < $number} {incr index} {
      lappend gates [place_spare [spare_master $base] ${prefix}_${base}_$index $x $y]
    }
  }
  set tie_high [place_spare [spare_master TIEHIx1] ${prefix}_TIEHIx1 $x $y]
  set tie_low [place_spare [spare_master TIELOx1] ${prefix}_TIELOx1 $x $y]
  set one [odb::dbNet_create $block ${prefix}_one]
  set zero [odb::dbNet_create $block ${prefix}_zero]
  [$tie_high findITerm H] connect $one
  [$tie_low findITerm L] connect $zero

  foreach gate $gates {
    regexp {^([A-Z]+[0-9]*)} [[$gate getMaster] getName] -> function
    set net [expr {$function in $tie_high_inputs ? $one : $zero}]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    lappend kept $gate
  }

  foreach flop $flops {
    [$flop findITerm D] connect $zero
    [$flop findITerm SE] connect $scan_enable_net
    [$flop findITerm CLK] connect [[$block findBTerm [most_common $ports]] getNet]
  }

  lappend kept $tie_high $tie_low $one $zero

  foreach inst [concat $flops $gates [list $tie_high $tie_low]] {
    dict incr spare_counts [[$inst getMaster] getName]
  }
  incr cluster
}

# DONT TOUCH
# The gates, the tie cells and the tie nets are kept from repair_tie_fanout
# and the resizer. global_connect skips dont_touch cells, so it runs first.
global_connect
foreach object $kept {
  $object setDoNotTouch 1
}

# REPORT
set report [open $::env(LEVEL_DIR)/reports/spares.txt w]
puts $report [format "grid %d x %d of %.1f x %.1f um, %d clusters" $columns $grid_rows \
  [microns $cell_width] [microns $cell_height] $cluster]
set total 0
dict for {master number} $spare_counts {
  puts $report [format "%-24s %d" $master $number]
  incr total $number
}
puts $report "spare cells             $total"
close $report
puts [exec cat $::env(LEVEL_DIR)/reports/spares.txt]
