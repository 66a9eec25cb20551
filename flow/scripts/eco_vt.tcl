# VT SWAP ON THE ROUTED DATABASE
# The last setup misses that the ECO leaves are closed by a faster Vt of the
# same cell on their paths: R to L, L to SL. The kit's three Vt flavours of a
# cell share its footprint and its pin shapes (their LEF differs only in the
# Vt layer), so the routed wires stay as they are, and nothing is placed or
# routed again. Registers, clock cells and spare cells keep their Vt. Reads
# eco.odb and the SPEF that a session of its own extracted from it, and
# writes eco_vt.odb; reports/eco_vt.txt lists every swap. A level's settings
# may set eco_vt_margin (ps of setup slack to reach, 3 by default).
#
# Hold is then raised the other way where it is thin: on each path under
# eco_vt_hold_margin (5 ps by default) of hold slack, the cells from its
# start, the launching register first, take the next slower Vt (SL to L, L
# to R) one at a time until the path reaches the margin, and a swap that
# lowers the worst setup slack, or takes the worst hold below zero, is
# undone. Paths that end at a port are left to the ECO and listed. The ECO's hold repair times the nets that it
# routes again on estimated wires, and the partition's register file write
# data held by 0.5 ps at FF on the routed ones (channel-850-c); a register
# of L taken to R held it by 11.3 ps, with setup unchanged.
source $::env(LEVEL_CONFIG)
source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source flow/scripts/util.tcl
read_db $::env(LEVEL_DIR)/eco.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(LEVEL_DIR)/eco.spef
}
set margin [expr {[info exists eco_vt_margin] ? $eco_vt_margin : 3}]
set report [open $::env(LEVEL_DIR)/reports/eco_vt.txt w]
puts $report [format "before: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

proc faster_vt {ref} {
  if {[regexp {^(SDF|DFF|ICG)} $ref]} {
    return ""
  }
  if {[regexp {^(.*_ASAP7_75t_)R$} $ref -> base]} {
    return ${base}L
  }
  if {[regexp {^(.*_ASAP7_75t_)L$} $ref -> base]} {
    return ${base}SL
  }
  return ""
}

set swaps 0
for {set round 1} {$round <= 20} {incr round} {
  # A path end lives only until the next timing query, so the cells are
  # read from every end first and swapped afterwards.
  set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -sort_by_slack -slack_max $margin]
  set candidates {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [sta::is_clock $pin]} continue
      set cell [get_cells -of_objects $pin]
      if {[regexp {^spare_[0-9]+_} [get_full_name $cell]]} continue
      set target [faster_vt [get_property $cell ref_name]]
      if {$target ne ""} {
        dict set candidates [get_full_name $cell] $target
      }
    }
  }
  if {![dict size $candidates]} break
  dict for {name target} $candidates {
    set lib_cell [lindex [get_lib_cells */$target] 0]
    if {$lib_cell eq ""} continue
    puts $report "round $round: $name [get_property [get_cells $name] ref_name] -> $target"
    replace_cell [get_cells $name] $lib_cell
    incr swaps
  }
}
puts $report [format "after %d setup swaps: setup %.1f ps, hold %.1f ps" $swaps [worst_slack -max] [worst_slack -min]]

# HOLD
proc slower_vt {ref} {
  if {[regexp {^(ICG|DLL|DHL)} $ref]} {
    return ""
  }
  if {[regexp {^(.*_ASAP7_75t_)SL$} $ref -> base]} {
    return ${base}L
  }
  if {[regexp {^(.*_ASAP7_75t_)L$} $ref -> base]} {
    return ${base}R
  }
  return ""
}
set hold_margin [expr {[info exists eco_vt_hold_margin] ? $eco_vt_hold_margin : 5}]
set hold_swaps 0
set undone 0
set tried {}
set port_ends {}
for {set round 1} {$round <= 5} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
    -sort_by_slack -slack_max $hold_margin]
  set paths {}
  foreach end $ends {
    set cells {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [sta::is_clock $pin]} continue
      if {[get_property $pin direction] ne "output"} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      if {$name ni $cells} {
        lappend cells $name
      }
    }
    set endpoint [get_property $end endpoint]
    if {[$endpoint is_top_level_port]} {
      dict set port_ends [get_full_name $endpoint] 1
      continue
    }
    lappend paths [list [get_full_name $endpoint] $cells]
  }
  set round_swaps 0
  foreach path $paths {
    lassign $path endpoint cells
    foreach name $cells {
      if {[get_property [get_pins $endpoint] slack_min] >= $hold_margin} break
      if {[dict exists $tried $name] || [regexp {^spare_[0-9]+_} $name]} continue
      dict set tried $name 1
      set cell [get_cells $name]
      set old [get_property $cell ref_name]
      set target [slower_vt $old]
      if {$target eq ""} continue
      set lib_cell [lindex [get_lib_cells */$target] 0]
      if {$lib_cell eq ""} continue
      set setup_before [worst_slack -max]
      set hold_before [worst_slack -min]
      replace_cell $cell $lib_cell
      set setup_after [worst_slack -max]
      if {$setup_after < $setup_before - 0.01 || [worst_slack -min] < min($hold_before, 0)} {
        replace_cell $cell [lindex [get_lib_cells */$old] 0]
        puts $report [format "hold round %d: %s %s -> %s undone (setup %.1f -> %.1f ps)" $round $name $old $target $setup_before $setup_after]
        incr undone
        continue
      }
      puts $report [format "hold round %d: %s %s -> %s for %s (setup %.1f -> %.1f ps)" $round $name $old $target $endpoint $setup_before $setup_after]
      incr hold_swaps
      incr round_swaps
    }
  }
  if {!$round_swaps} break
}
foreach port [dict keys $port_ends] {
  puts $report "hold: $port ends a path under $hold_margin ps at a port, left to the ECO"
}
set setup [worst_slack -max]
set hold [worst_slack -min]
puts $report [format "after %d setup swaps and %d hold swaps (%d undone): setup %.1f ps, hold %.1f ps" \
  $swaps $hold_swaps $undone $setup $hold]
close $report
puts [format "eco vt: %d setup swaps, %d hold swaps, setup %.1f ps, hold %.1f ps" $swaps $hold_swaps $setup $hold]
if {$hold < 0} {
  error "the Vt swaps left hold at [format %.1f $hold] ps"
}
write_db $::env(LEVEL_DIR)/eco_vt.odb
