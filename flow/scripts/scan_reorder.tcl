# The chains were stitched on the placement, before the clock tree existed,
# so many links join flops on different leaves of the tree. Such a link is a
# QN-to-SI wire between clocks up to 60 ps apart, and nearly every one of them
# needs hold buffers. Each chain is therefore reordered here, leaf by leaf:
# the leaves follow the chain's old path by the mean position of their flops,
# and the flops of a leaf keep their old order. A synchronizer's two stages
# stay together, first stage ahead.
set block [ord::get_db_block]

# CHAINS
set listing_file $::env(LEVEL_DIR)/scan_chains.list
set file [open $listing_file]
set chains {}
foreach line [split [read $file] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 2} continue
  lassign $fields chain name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$listing_file names $name, which is not in the design"
  }
  dict lappend chains $chain $inst
}
close $file

# Units of one flop, or a synchronizer's first stage and the flop after it.
proc chain_units {flops} {
  set units {}
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set flop [lindex $flops $index]
    if {[string match *.stage1* [$flop getName]] && $index + 1 < [llength $flops]} {
      incr index
      lappend units [list $flop [lindex $flops $index]]
    } else {
      lappend units [list $flop]
    }
  }
  return $units
}

# REORDER
set cross_before 0
set cross_after 0
set listing [open $listing_file w]
dict for {chain flops} $chains {
  set units [chain_units $flops]
  set leaves {}
  set position 0
  foreach unit $units {
    set leaf [[[lindex $unit 0] findITerm CLK] getNet]
    dict lappend leaves [$leaf getName] [list $position $unit]
    incr position
  }
  # The leaf of the old first flop stays first and that of the old last flop
  # stays last, so the chain still starts next to its scan_in and ends next
  # to its scan_out. Where one leaf holds both ends, its first half leads.
  set first_leaf [[[lindex $units 0 0] findITerm CLK] getNet]
  set last_leaf [[[lindex $units end 0] findITerm CLK] getNet]
  if {$first_leaf eq $last_leaf} {
    set members [dict get $leaves [$first_leaf getName]]
    set half [expr {([llength $members] + 1) / 2}]
    dict set leaves "[$first_leaf getName] head" [lrange $members 0 [expr {$half - 1}]]
    dict set leaves [$first_leaf getName] [lrange $members $half end]
    set first_name "[$first_leaf getName] head"
  } else {
    set first_name [$first_leaf getName]
  }
  set last_name [$last_leaf getName]
  set ranked {}
  dict for {leaf members} $leaves {
    if {![llength $members]} continue
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    set rank [expr {double($sum) / [llength $members]}]
    if {$leaf eq $first_name} {
      set rank -1.0
    } elseif {$leaf eq $last_name} {
      set rank [expr {double($position) + 1.0}]
    }
    lappend ranked [list $rank $leaf]
  }
  set order {}
  foreach entry [lsort -real -index 0 $ranked] {
    foreach member [dict get $leaves [lindex $entry 1]] {
      lappend order {*}[lindex $member 1]
    }
  }

  # The head net is what fed the old first flop, and the tail pin is what the
  # old last flop fed: the scan_out port's buffer.
  set head_net [[[lindex $flops 0] findITerm SI] getNet]
  set tail_pin ""
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] has no output buffer"
  }
  set tail_pin [[$driver getInst] findITerm A]

  set previous_leaf ""
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr cross_before
    }
    set previous_leaf $leaf
  }

  foreach flop $order {
    [$flop findITerm SI] disconnect
  }
  $tail_pin disconnect

  set previous $head_net
  set previous_leaf ""
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr cross_after
    }
    set previous_leaf $leaf
    puts $listing "$chain [$flop getName]"
  }
  $tail_pin connect $previous
}
close $listing
estimate_parasitics -placement

set report [open $::env(LEVEL_DIR)/reports/scan_reorder.txt w]
puts $report "links between clock leaves: $cross_before before the reorder, $cross_after after"
close $report
puts "scan links between clock leaves: $cross_before before, $cross_after after"
