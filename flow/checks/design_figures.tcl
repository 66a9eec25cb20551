if {[catch {
  set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "cme_channel"}]
  if {$level ni {cme_channel cme_top}} {
    error "LEVEL is '$level', not cme_channel or cme_top"
  }
  set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/$level/final.odb"}]
  if {![file readable $database]} {
    error "$database is missing"
  }
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $level} {
    error "$database holds no $level block"
  }
  set dbu [$block getDbUnitsPerMicron]
  puts "$level from $database"

  # LIMITS
  # An override can only lower a limit, so it serves to tighten.
  proc limit {name value} {
    if {[info exists ::env($name)]} {
      set value [expr {min($value, double($::env($name)))}]
    }
    return $value
  }
  set hold_limit [limit HOLD_LIMIT_PCT [expr {$level eq "cme_channel" ? 8.0 : 10.0}]]
  set slvt_limit [limit SLVT_LIMIT_PCT 25.0]
  set utilization_limit [limit UTILIZATION_LIMIT_PCT 70.0]
  set channel_limit [limit CHANNEL_LIMIT_UM 12.0]

  # CELL CENSUS
  # Taps and fillers are no standard cells here. Utilization counts the taps
  # as the floorplan does, and never the fillers.
  set cell_count 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set slvt_count 0
  set hold_count 0
  set hold_area 0.0
  set delay_count 0
  set delay_area 0.0
  set hold_masters {}
  set spare_count 0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set type [$master getType]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {$type eq "CORE_SPACER"} continue
    if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^spare_[0-9]+_} [$inst getName]]} {
      incr spare_count
      set spare_area [expr {$spare_area + $area}]
      continue
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_count
    }
    set name [$inst getName]
    if {[string match hold* $name]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
      dict incr hold_masters [$master getName]
    } elseif {[string match clock_delay* $name]} {
      incr delay_count
      set delay_area [expr {$delay_area + $area}]
    }
  }
  if {!$cell_count} {
    error "$database holds no standard cells"
  }
  set failures {}
  puts [format "standard cells: %d, %.1f um2 (taps %.1f um2, macros %.1f um2 apart)" \
    $cell_count $cell_area $tap_area $macro_area]

  # SPARE CELLS
  # Spares count in the utilization, but not in the hold and SLVT shares,
  # whose figures are taken over the logic alone.
  set logic_count [expr {$cell_count - $spare_count}]
  set logic_area [expr {$cell_area - $spare_area}]
  puts [format "spare cells: %d, %.1f um2 (in the standard cells and utilization, not in the hold and SLVT shares)" \
    $spare_count $spare_area]

  # HOLD BUFFERS
  set hold_share [expr {100 * $hold_area / $logic_area}]
  puts [format "hold buffers: %d, %.1f um2, %.2f%% of standard-cell area without spares (limit %.1f%%)" \
    $hold_count $hold_area $hold_share $hold_limit]
  if {[dict size $hold_masters]} {
    puts "  masters: [lsort -stride 2 -index 1 -integer -decreasing $hold_masters]"
  }
  puts [format "clock_delay buffers: %d, %.1f um2, %.2f%% (balancing, not counted as hold)" \
    $delay_count $delay_area [expr {100 * $delay_area / $logic_area}]]
  if {$hold_share > $hold_limit} {
    lappend failures [format "hold buffers %.2f%% over %.1f%%" $hold_share $hold_limit]
  }

  # SLVT SHARE
  set slvt_share [expr {100.0 * $slvt_count / $logic_count}]
  puts [format "SLVT cells: %d, %.2f%% of standard cells without spares (limit %.1f%%)" $slvt_count $slvt_share $slvt_limit]
  if {$slvt_share > $slvt_limit} {
    lappend failures [format "SLVT %.2f%% over %.1f%%" $slvt_share $slvt_limit]
  }

  # UTILIZATION
  # The 52% is the target at first placement, so it is reported only. The
  # ceiling catches a database that is not the partition as floorplanned.
  if {$level eq "cme_channel"} {
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    if {$core_area <= 0} {
      error "$database has no core area"
    }
    set utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    puts [format "utilization: %.1f%% of %.1f um2 core (report only, 52%% target at first placement, fails over %.1f%%)" \
      $utilization $core_area $utilization_limit]
    if {$utilization > $utilization_limit} {
      lappend failures [format "utilization %.1f%% over %.1f%%" $utilization $utilization_limit]
    }
  }

  # PARTITION CHANNELS
  if {$level eq "cme_top"} {
    set boxes {}
    foreach name {u_channel0 u_channel1 u_channel2 u_channel3} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "$name is missing"
      }
      if {![$inst isPlaced]} {
        error "$name is not placed"
      }
      set box [$inst getBBox]
      lappend boxes [list $name [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      puts [format "%s: x %.3f to %.3f um, y %.3f to %.3f um" $name \
        {*}[lmap value [lrange [lindex $boxes end] 1 end] { expr {double($value) / $dbu} }]]
    }
    foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
      lassign $west west_name west_low west_high west_bottom west_top
      lassign $east east_name east_low east_high east_bottom east_top
      if {$east_low < $west_low || $east_bottom >= $west_top || $west_bottom >= $east_top} {
        error "$west_name and $east_name do not stand in a row from west to east"
      }
      set width [expr {double($east_low - $west_high) / $dbu}]
      puts [format "channel %s to %s: %.3f um (limit %.1f um)" $west_name $east_name $width $channel_limit]
      if {$width < 0} {
        lappend failures [format "%s overlaps %s by %.3f um" $west_name $east_name [expr {-$width}]]
      } elseif {$width > $channel_limit} {
        lappend failures [format "channel %s to %s %.3f um over %.1f um" $west_name $east_name $width $channel_limit]
      }
    }
  }

  if {[llength $failures]} {
    puts "DESIGN_FIGURES FAIL $level: [join $failures {, }]"
    exit 1
  }
  puts "DESIGN_FIGURES PASS"
} message]} {
  puts "DESIGN_FIGURES FAIL $message"
  exit 1
}
exit 0
