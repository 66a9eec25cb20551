if {[catch {
  set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "cme_channel"}]
  if {$level ni {cme_channel cme_top}} {
    error "LEVEL is '$level', not cme_channel or cme_top"
  }
  set place_database [expr {[info exists ::env(PLACE_DB)] ? $::env(PLACE_DB) : "build/$level/place.odb"}]
  set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/$level/final.odb"}]
  foreach file [list $place_database $database] {
    if {![file readable $file]} {
      error "$file is missing"
    }
  }
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $level} {
    error "$database holds no $level block"
  }
  set place_db [odb::dbDatabase_create]
  odb::read_db $place_db $place_database
  set place_block [[$place_db getChip] getBlock]
  if {$place_block eq "NULL" || [$place_block getName] ne $level} {
    error "$place_database holds no $level block"
  }
  set dbu [$block getDbUnitsPerMicron]
  puts "$level: spares of $place_database checked in $database"

  set faults {}
  proc fault {text} {
    lappend ::faults $text
  }
  proc master_of {inst} {
    return [[$inst getMaster] getName]
  }
  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  proc is_flop {inst} {
    return [string match SDF* [master_of $inst]]
  }
  proc is_tie {inst} {
    return [regexp {^TIE(HI|LO)} [master_of $inst]]
  }
  proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB[0-9])} [master_of $inst]]
  }

  # CENSUS
  # Standard cells are all instances but macros, taps, end caps and fillers.
  set spares {}
  set spare_counts {}
  set cell_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} continue
    incr cell_count
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
      dict lappend spares $cluster $inst
      dict incr spare_counts [$master getName]
    }
  }
  set spare_count [tcl::mathop::+ 0 {*}[dict values $spare_counts]]
  if {!$spare_count} {
    error "no spare cells (spare_<cluster>_<cell>) in $database"
  }
  foreach master [lsort [dict keys $spare_counts]] {
    puts [format "  %-24s %5d" $master [dict get $spare_counts $master]]
  }
  set share [expr {100.0 * $spare_count / $cell_count}]
  puts [format "spare cells: %d in %d clusters, %.2f%% of %d standard cells (macros, taps, end caps and fillers not counted)" \
    $spare_count [dict size $spares] $share $cell_count]
  if {$share < 1.0 || $share > 2.0} {
    fault [format "spare share %.2f%% is outside 1%% to 2%%" $share]
  }

  # CLOCK TREE
  # Cells reached from a clock port through repeaters and clock gates. The
  # repeaters are the tree, and the clock gates count as logic.
  set clock_ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [string match *clk* [$bterm getName]]} {
      lappend clock_ports [$bterm getName]
    }
  }
  set tree {}
  set nets {}
  foreach port $clock_ports {
    lappend nets [[$block findBTerm $port] getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $tree [$inst getName]]} continue
      if {[is_repeater $inst] || [string match ICG* [master_of $inst]]} {
        dict set tree [$inst getName] [expr {[is_repeater $inst] ? "repeater" : "gate"}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }

  # DISTANCE
  # From the centre of every logic cell to the centre of the nearest cluster.
  # Logic is every standard cell but the clock tree's repeaters and spares.
  set cluster_centres {}
  dict for {cluster insts} $spares {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
      lassign [centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend cluster_centres [list $cluster [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
  }
  set farthest 0.0
  set farthest_cell ""
  set farthest_cluster ""
  set logic_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} continue
    if {[string match spare_* [$inst getName]]} continue
    if {[dict exists $tree [$inst getName]] && [dict get $tree [$inst getName]] eq "repeater"} continue
    incr logic_count
    lassign [centre $inst] x y
    set nearest inf
    foreach entry $cluster_centres {
      lassign $entry cluster cluster_x cluster_y
      set distance [expr {hypot($x - $cluster_x, $y - $cluster_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_cluster $cluster
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_cell [$inst getName]
      set farthest_cluster $nearest_cluster
    }
  }
  set farthest [expr {$farthest / $dbu}]
  puts [format "farthest of %d logic cells from a cluster centre: %.1f um (%s, cluster %s), limit 30 um" \
    $logic_count $farthest $farthest_cell $farthest_cluster]
  if {$farthest > 30.0} {
    fault [format "%s lies %.1f um from the nearest spare cluster" $farthest_cell $farthest]
  }

  # CONNECTIONS
  # Drivers are followed back, and loads forward, through repeaters and the
  # kit's delay cells.
  proc driver_of {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName]]
        }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return {none ""}
      }
      set inst [$driver getInst]
      if {[is_repeater $inst]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            break
          }
        }
      } elseif {[string match ICG* [master_of $inst]]} {
        set net [[$inst findITerm CLK] getNet]
      } else {
        return [list cell $inst [[$driver getMTerm] getName]]
      }
    }
    return {none ""}
  }
  proc reaches_scan_input {net} {
    set nets [list $net]
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
          return 1
        }
        if {[is_repeater $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    return 0
  }

  set gate_count 0
  set gate_inputs 0
  set gate_inputs_tied 0
  set gate_outputs_open 0
  set flop_clocks {}
  set flop_count 0
  set flops_scan_enable 0
  set flops_chained 0
  set flops_tied 0
  dict for {cluster insts} $spares {
    foreach inst $insts {
      set name [$inst getName]
      if {[is_tie $inst]} continue
      if {[is_flop $inst]} {
        incr flop_count
        lassign [driver_of [[$inst findITerm CLK] getNet]] kind source
        if {$kind eq "port" && $source in $clock_ports} {
          dict incr flop_clocks $source
        } else {
          fault "spare flop $name has no clock on CLK"
        }
        lassign [driver_of [[$inst findITerm SE] getNet]] kind source
        if {$kind eq "port" && $source eq "scan_en"} {
          incr flops_scan_enable
        } else {
          fault "spare flop $name has SE off scan_en"
        }
        lassign [driver_of [[$inst findITerm SI] getNet]] kind source pin
        # At the top a chain also comes out of a partition's scan_out pin.
        set scan_in [expr {($kind eq "port" && [string match scan_in* $source]) ||
          ($kind eq "cell" && [$source findITerm SI] ne "NULL") ||
          ($kind eq "cell" && [[$source getMaster] isBlock] && [string match scan_out* $pin])}]
        set scan_out [reaches_scan_input [[$inst findITerm QN] getNet]]
        if {$scan_in && $scan_out} {
          incr flops_chained
        } else {
          fault "spare flop $name is off its chain (SI from a scan cell or scan_in: $scan_in, QN to SI or scan_out: $scan_out)"
        }
        lassign [driver_of [[$inst findITerm D] getNet]] kind source
        if {$kind eq "cell" && [is_tie $source]} {
          incr flops_tied
        } else {
          fault "spare flop $name has D untied"
        }
        continue
      }
      incr gate_count
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          incr gate_inputs
          set net [$iterm getNet]
          set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
          if {$driver ne "NULL" && [is_tie [$driver getInst]]} {
            incr gate_inputs_tied
          } else {
            fault "spare gate input $name/[[$iterm getMTerm] getName] is on no tie net"
          }
        } elseif {[$iterm isOutputSignal]} {
          if {[$iterm getNet] eq "NULL"} {
            incr gate_outputs_open
          } else {
            fault "spare gate output $name/[[$iterm getMTerm] getName] is on [[$iterm getNet] getName]"
          }
        }
      }
    }
  }
  puts "spare gates: $gate_count, inputs on tie nets $gate_inputs_tied of $gate_inputs, outputs open $gate_outputs_open of $gate_count"
  puts "spare flops: $flop_count, clocked [tcl::mathop::+ 0 {*}[dict values $flop_clocks]] ($flop_clocks),\
 SE on scan_en $flops_scan_enable, on chains $flops_chained, D tied $flops_tied"
  if {!$gate_count || !$flop_count} {
    fault "$gate_count spare gates and $flop_count spare flops"
  }

  # PLACEMENT STAGE
  set placed 0
  set kept 0
  foreach inst [$place_block getInsts] {
    if {![regexp {^spare_[0-9]+_} [$inst getName]]} continue
    incr placed
    set name [$inst getName]
    set later [$block findInst $name]
    if {$later eq "NULL"} {
      fault "spare $name of the placement stage is gone"
      continue
    }
    set before [concat [master_of $inst] [lmap value [$inst getLocation] { expr {double($value) / $dbu} }] [$inst getOrient]]
    set after [concat [master_of $later] [lmap value [$later getLocation] { expr {double($value) / $dbu} }] [$later getOrient]]
    if {$before ne $after} {
      fault "spare $name was at placement {$before} and is {$after} (cell, x and y in um, orientation)"
      continue
    }
    incr kept
  }
  puts "placement stage: $placed spares, $kept with the same name, cell and location"
  if {!$placed} {
    fault "no spares in $place_database"
  }

  # VERDICT
  foreach text [lrange $faults 0 49] {
    puts "fault: $text"
  }
  if {[llength $faults] > 50} {
    puts "fault: [expr {[llength $faults] - 50}] more"
  }
  if {[llength $faults]} {
    puts "SPARE CHECK FAIL [llength $faults] faults"
    exit 1
  }
  puts "SPARE CHECK PASS"
} message]} {
  puts "SPARE CHECK FAIL $message"
  exit 1
}
