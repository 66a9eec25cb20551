read_db $::env(FAULT_IN)
set block [ord::get_db_block]

proc first_spare {pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {![llength $names]} {
    error "no spare matches $pattern"
  }
  return [[ord::get_db_block] findInst [lindex [lsort -dictionary $names] 0]]
}
set expected [open $::env(FAULT_LIST) w]

# MOVED SPARE
# odb moves no FIRM instance, so the spare is freed and fixed again.
set moved [first_spare {^spare_[0-9]+_INV}]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 10 * [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
$moved setPlacementStatus FIRM
puts $expected "spare [$moved getName] was at placement"

# UNTIED INPUT
# odb disconnects no pin of a dont_touch instance or net, so both are freed.
set gate [first_spare {^spare_[0-9]+_NAND2}]
set input [$gate findITerm A]
$gate setDoNotTouch 0
[$input getNet] setDoNotTouch 0
$input disconnect
puts $expected "spare gate input [$gate getName]/A is on no tie net"

# FLOP OFF ITS CHAIN
set flop [first_spare {^spare_[0-9]+_SDF}]
[$flop findITerm SI] disconnect
puts $expected "spare flop [$flop getName] is off its chain"

close $expected
write_db $::env(FAULT_OUT)
puts "faults written to $::env(FAULT_OUT)"
