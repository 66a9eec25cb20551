source $::env(LEVEL_CONFIG)
source flow/scripts/load.tcl
source flow/scripts/util.tcl
source eco/eco_procs.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
read_db $::env(LEVEL_DIR)/$input.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports

# NETS TO ROUTE
# Those of every cell that is new or differs in master or place from the
# last routed state (the start's, for the first route), and the start nets
# that lost a pin to the patch.
set reference [expr {[info exists ::env(ECO_REFERENCE)] ? $::env(ECO_REFERENCE) : ""}]
if {$reference eq ""} {
  set last [eco_start_cells]
} else {
  set last [eco_read_cells $::env(LEVEL_DIR)/$reference]
}
set nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} continue
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[dict exists $last $name] && [lrange [dict get $last $name] 0 2] eq [list $master $x $y]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
if {$reference eq ""} {
  set file [open $::env(LEVEL_DIR)/touched_nets.txt]
  foreach name [split [read $file] "\n"] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: touched net $name is not in the database"
    }
    dict set nets $name $net
  }
  close $file
}

# GLOBAL ROUTE
# Antenna diodes are placed with every start cell locked, as the new cells
# were.
# The incremental router routes only nets that are made between its start
# and end. Reconnecting a pin there was not enough: the patch's nets stayed
# without guides and the detailed router left them open. So each net to route
# is made again under its own name, with all its pins. A start net that lost
# or gained pins gets new guides the same way.
global_route -start_incremental
dict for {name net} $nets {
  eco_destroy_wire $net
  set fresh [odb::dbNet_create $block ${name}_eco_route]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $name
  dict set nets $name $fresh
}
global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt
eco_lock_start_cells
repair_antennas -iterations 5
eco_unlock_start_cells
check_placement -verbose

# DETAILED ROUTE
# A pin that the router finds no access to (DRT-1231) sits under old wires of
# a cell that was not touched: that cell's nets are routed again, up to five
# times. Nets named by violations after a route are routed again twice.
set route_log $reports/${output}.log
set drc_report $reports/${output}_drc.rpt
set violation_routes 0
set restarts 0
while {1} {
  if {![catch {tee -file $route_log [list detailed_route -output_drc $drc_report -verbose 1]} message]} {
    set names [eco_violation_nets $drc_report]
    if {![llength $names]} break
    if {[incr violation_routes] > 2} {
      puts "eco: [llength $names] nets still break the rules after $violation_routes routes"
      break
    }
    foreach name $names {
      eco_destroy_wire [$block findNet $name]
    }
    puts "eco: [llength $names] nets with violations routed again"
    continue
  }
  set file [open $route_log]
  set text [read $file]
  close $file
  if {[incr restarts] > 5 || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
    error $message
  }
  set inst_name [lindex [split $pin_name /] 0]
  set inst [$block findInst $inst_name]
  foreach iterm [$inst getITerms] {
    eco_destroy_wire [$iterm getNet]
  }
  puts "eco: the nets of $inst_name routed again for $pin_name"
}
check_antennas -report_file $reports/${output}_antennas.txt

puts "eco: [dict size $nets] nets routed"
set file [open $reports/${output}_nets.txt w]
puts $file [join [lsort [dict keys $nets]] "\n"]
close $file
eco_write_cells $::env(LEVEL_DIR)/${output}_cells.txt
write_db $::env(LEVEL_DIR)/$output.odb
