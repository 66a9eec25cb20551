# Clock arrival and skew at the registers, one file a corner.
proc report_clock_tree {stage} {
  foreach name [sta::scenes] {
    set file $::env(LEVEL_DIR)/reports/${stage}_clocks_$name.txt
    sta::redirect_file_begin $file
    report_clock_latency -include_internal_latency -scenes $name
    report_clock_skew -setup -scenes $name
    report_clock_skew -hold -scenes $name
    sta::redirect_file_end
  }
}

# Worst slack at each corner, the paths behind it and the cell counts.
proc report_timing_summary {stage} {
  set reports $::env(LEVEL_DIR)/reports
  set block [ord::get_db_block]
  set summary [open $reports/$stage.txt w]
  foreach name [sta::scenes] {
    set corner [sta::find_scene $name]
    foreach {check side} {setup max hold min} {
      puts $summary [format "%-5s %-2s worst %8.1f ps  total %9.1f ps" $check $name \
        [sta::time_sta_ui [sta::worst_slack_scene $corner $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]]
      report_checks -path_delay $side -scenes $name -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $reports/${stage}_${check}_$name.txt
    }
  }

  set cells 0
  set cell_area 0.0
  set hold_buffers 0
  set hold_area 0.0
  set clock_buffers 0
  set delay_buffers 0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
      set hold_area [expr {$hold_area + $area}]
    }
    if {[string match clkbuf* [$inst getName]]} {
      incr clock_buffers
    }
    if {[string match clock_delay* [$inst getName]]} {
      incr delay_buffers
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }
  puts $summary [format "standard cells      %d, %.1f um2 (without taps and fill)" $cells $cell_area]
  puts $summary [format "clock buffers       %d, and %d ahead of clock gates" $clock_buffers $delay_buffers]
  puts $summary [format "hold buffers        %d, %.1f um2, %.2f%% of cell area" $hold_buffers $hold_area \
    [expr {100 * $hold_area / $cell_area}]]
  puts $summary [format "SLVT cells          %.1f%%" [expr {100.0 * $slvt_cells / $cells}]]
  close $summary
  puts [exec cat $reports/$stage.txt]
}
