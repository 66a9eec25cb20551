# Sourced by cts.tcl after the tree is built, where max_leaf_span is set.
# The tree builder does not hold its leaves to the clustering diameter. At the
# top a leaf of 21 sinks in the output FIFO's channel spanned 78 um upright,
# and its far flops saw 66.2 ps of clock slew at TT against 60 ps. A leaf whose
# sinks span more than the level's max_leaf_span is cut at the middle of its
# longer side, and the half away from its buffer gets a copy of the buffer,
# fed from the same net, so that both halves keep the leaf's arrival.
proc leaf_span {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

set split_leaves 0
set span_limit [ord::microns_to_dbu $max_leaf_span]
set pending {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend pending $inst
  }
}
while {[llength $pending]} {
  set pending [lassign $pending leaf]
  set output_net [[$leaf findITerm Y] getNet]
  set input_net [[$leaf findITerm A] getNet]
  if {$output_net eq "NULL" || $input_net eq "NULL"} continue
  set sinks {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] < 2} continue
  lassign [leaf_span $sinks] span_x span_y
  if {max($span_x, $span_y) <= $span_limit} continue
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set ordered {}
  foreach iterm $sinks {
    lappend ordered [list [lindex [pin_centre $iterm] $axis] $iterm]
  }
  set ordered [lsort -integer -index 0 $ordered]
  set half [expr {[llength $ordered] / 2}]
  set low [lmap item [lrange $ordered 0 [expr {$half - 1}]] {lindex $item 1}]
  set high [lmap item [lrange $ordered $half end] {lindex $item 1}]
  # The buffer keeps the half on its side.
  set driver_position [lindex [pin_centre [$leaf findITerm Y]] $axis]
  set middle [lindex [lindex $ordered $half] 0]
  set moved [expr {$driver_position < $middle ? $high : $low}]
  set sum_x 0
  set sum_y 0
  foreach iterm $moved {
    lassign [pin_centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set copy [odb::dbInst_create $block [$leaf getMaster] "clkbuf_leaf_split_$split_leaves"]
  $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $copy setPlacementStatus PLACED
  $copy setSourceType TIMING
  set copy_net [odb::dbNet_create $block "clknet_leaf_split_$split_leaves"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input_net
  [$copy findITerm Y] connect $copy_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $copy_net
  }
  incr split_leaves
  puts [format "long leaf %s: %.1f x %.1f um, %d of %d sinks to %s" [$leaf getName] \
    [microns $span_x] [microns $span_y] [llength $moved] [llength $sinks] [$copy getName]]
  lappend pending $leaf $copy
}
puts "long leaves split: $split_leaves"
