source flow/scripts/util.tcl
read_db $::env(SPARE_DB)
set block [ord::get_db_block]

set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_} [$inst getName]]} {
    lappend spares [list [$inst getName] $inst]
  }
}
if {![llength $spares]} {
  error "$::env(SPARE_DB) holds no spare cells"
}

# TABLE
# Locations are the lower left corner of the cell, in um.
set table [open $::env(SPARE_TABLE) w]
puts $table "instance,cell,x,y,orientation,clock"
foreach spare [lsort -dictionary -index 0 $spares] {
  lassign $spare name inst
  lassign [$inst getLocation] x y
  set clock ""
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL"} {
    set clock [clock_port $clock_pin]
    if {$clock eq ""} {
      error "spare flop $name reaches no clock port"
    }
  }
  puts $table [format "%s,%s,%.3f,%.3f,%s,%s" $name [[$inst getMaster] getName] [microns $x] [microns $y] \
    [$inst getOrient] $clock]
}
close $table
puts "[llength $spares] spare cells in $::env(SPARE_TABLE)"
