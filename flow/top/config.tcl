# FLOORPLAN
set core_utilization 0.52                  ;# top cells in the strips, macros not counted
set core_margin 1.08                       ;# core to die, um
set partition_channel 12.0                 ;# between neighbouring partitions, um
set group_strip 10.8                       ;# under the partitions, for the group bus buffers, um
set fifo_channel 10.8                      ;# between the two SRAM columns, for the west column's pins, um
set sram_gap 0.54                          ;# between the two SRAMs of a column, um
set macro_halo 2.0                         ;# row keep-out around every macro, um
set pin_layers {M4 M5}                     ;# horizontal, vertical
set north_pins {core_clk core_rst_n host_* cmd_* scan_*}
set south_pins {grp*}

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# CLOCK TREE
set clock_ports {core_clk}   ;# ports whose trees clock the level's own flops
set partition_trunk_height 8.0             ;# clock trunk over the partitions' clock pins, um
set trunk_spacing 150.0                    ;# between trunk buffers, um
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_delay_buffer BUFx4_ASAP7_75t_R   ;# balances the taps and the partitions
set trunk_balance_tolerance 15.0           ;# mean register arrivals of taps and partitions, ps
# The taps' local trees lie in the strip over the partitions, about 31 um
# high, so leaf clusters are kept within that and the tree is not steered
# round the partitions. A leaf of 30 flops in the FIFO's band reached 63 ps
# of clock slew at TT, so leaves are kept to 20.
set cts_options {-no_obstruction_aware -sink_clustering_max_diameter 30 -sink_clustering_size 20}
# The tree builder still made leaves up to 83 um long (top-route-u), and one
# of 78 um in the FIFO's channel gave 66.2 ps at TT. Longer leaves are split.
set max_leaf_span 40                       ;# um
# The group buses are captured 60 to 90 ps after the partitions' clock pins,
# at every bit of the four buses, and the scan links cross between the taps'
# branches. Delay cells meet that hold with a fraction of the buffers.
set hold_delay_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}

# SCAN
# Chains 0 to 15 run through the partitions, four each.
set scan_chains {core_clk {16 17 18 19}}
set scan_reorder_by_leaf 1                 ;# after the clock tree
# The partition's view has one arc from grp_clk to grp_ready, and at FF it
# comes 34 ps after the port-open flop's path that flat timing finds, so the
# top sees that hold 34 ps better than it is. grp*_ready takes 25 ps more.
set shift_hold_outputs {scan_out* 20 grp*_ready 45}   ;# extra shift hold in ps

# PLACEMENT
set scan_enable_delay 600                  ;# scan_en as a core input while its tree is built, ps
set scan_enable_group_size 24              ;# loads of one scan enable buffer
set place_density 0.60
set signal_layers M2-M7
# Clock nets that reach no register (the trunk and the upper tree) route on
# M6 and M7, at about 12 ohm/um against 20 on M4, where the trunk ran before.
set clock_layers M6-M7

# SPARE CELLS
# An 11 by 6 grid over the 439 by 214 um core gives cells of 39.9 by 35.7 um,
# whose corners lie 27 um from their centre. 42 of them hold rows: 11 over the
# logic strip, 11 over the port-buffer strip and 20 over the FIFO band and the
# channels between the partitions. The 21 clusters of the strip and the band
# hold 20 cells, and the 21 of the port-buffer strip and the channels, with
# no flops, 18. That makes 798 spares, 1.7% of about 47,600 standard cells.
set spare_pitch 40.0                       ;# grid cell side, um
set spare_gates {NAND2x1 3 NOR2x1 3 INVx1 3 AOI22x1 2 OAI22x1 2 XOR2x1 2 BUFx2 1}   ;# of a cluster
set spare_flops 2                          ;# of a cluster, and a tie-high and a tie-low cell

# REPAIR
# The partition's views time its inputs with scalar arcs, for a sharp edge,
# and flat timing read a scan input of partition 3 105 ps worse than the top
# did where the top's wire gave it 134 ps of slew (full-top-5). Partition
# inputs with less than 100 ps of setup slack are held to 30 ps at SS on
# placement wires, which read about 30% below routed ones, with a buffer at
# the pin.
set partition_input_slew {30 BUFx4f_ASAP7_75t_L 100}   ;# ps, buffer, slack in ps
# Port budgets count from the mean arrival at the registers, and in the flat
# design, with the partitions' flops, that came 30.6 ps later at SS than at
# the top's own registers (full-top-5). The flow times the top's -max port
# delays 40 ps larger, so that flat timing keeps that room too.
set port_budget_margin 40                  ;# ps
# Flat timing took its reference for core_clk port budgets at a register
# whose early arrival at SS came 15.8 ps before that of the top's own
# reference, so scan_in[19] held by 0.8 ps flat and by 15.3 ps at the top
# (full-top-6). The flow times core_clk -min input delays 20 ps smaller.
set port_hold_margin {core_clk 20}         ;# clock, ps
# Single inverters 80 um from their loads in the output FIFO's read path
# reached 0.36 ns of slew at SS once routed, about 30% above the estimate that
# the slew repair had passed, so the top repairs to 35% below the limit.
set tree_slew_margin 35                    ;# slew repair after the tree, percent
set route_slew_margin 35                   ;# and on global routes

# ECO
# The top's shift hold is repaired again on routed wires. scan_out[7] missed
# by 25 ps at FF after a shift hold step that had met it with 20 ps to spare.
set eco_shift_repair 1

# SPEED GRADE
# A grade's own settings, where it has a file of them, follow and override
# the ones above.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 800}]
set grade_config [file join [file dirname [info script]] config_$grade.tcl]
if {[file exists $grade_config]} {
  source $grade_config
}
