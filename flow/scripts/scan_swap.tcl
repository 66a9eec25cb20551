set_thread_count $::env(NUM_THREADS)
read_db $::env(LEVEL_DIR)/floorplan.odb

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and Vt, with SE on scan_en.
# SI stays open until the chains are stitched after placement. The reset
# synchronizers are DFFASRHQN and keep their flops.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![regsub {^DFFHQN(x[0-9])} [$master getName] {SDFH\1} scan_name]} continue
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "no scan twin $scan_name for $name"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set report [open $::env(LEVEL_DIR)/reports/scan.txt w]
puts $report "flops swapped to scan flops: $swapped"
close $report
puts "flops swapped to scan flops: $swapped"

write_db $::env(LEVEL_DIR)/scan.odb
