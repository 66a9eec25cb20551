# FLOORPLAN
set core_utilization 0.52                  ;# cells and macros over the core
set core_aspect_ratio 2.0                  ;# height over width
set core_margin 1.08                       ;# core to die, um
set macro_halo 2.0                         ;# row keep-out around every macro, um
set pin_layers {M4 M5}                     ;# horizontal, vertical
set north_pins {core_clk core_rst_n scan_* seq_* mrg_* cfg_* cnt_*}
set south_pins {grp_clk grp_*}

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# CLOCK TREE
set clock_ports {core_clk grp_clk}   ;# ports whose trees clock the level's own flops

# SCAN
set scan_chains {core_clk {0 1 2} grp_clk {3}}   ;# chains of each clock port
set scan_reorder_by_leaf 1                 ;# after the clock tree
set shift_hold_outputs {scan_out* 20}      ;# extra shift hold in ps, in the shift hold step and the ECO
set shift_hold_capture_pins {fifo_word*_reg/CLK}   ;# 20 ps more on the FIFO word capture
set shift_hold_inputs {seq_close seq_hold seq_base_load seq_base* mrg_credit cfg_enable scan_in*}   ;# and on the core side's inputs

# PLACEMENT
set scan_enable_delay 600                  ;# scan_en as a core input while its tree is built, ps
set scan_enable_group_size 24              ;# loads of one scan enable buffer
set place_density 0.62
set signal_layers M2-M6
set clock_layers M2-M6

# SPARE CELLS
# A 3 by 6 grid over the 84.8 by 169.6 um core gives cells of 28.3 um, whose
# corners lie 20 um from their centre, which leaves 10 um for a cluster that
# stands at a bank's edge. 18 clusters of 21 cells make 378 spares, 1.3% of
# about 28,400 standard cells.
set spare_pitch 28.3                       ;# grid cell side, um
set spare_gates {NAND2x1 3 NOR2x1 3 INVx1 4 AOI22x1 2 OAI22x1 2 XOR2x1 2 BUFx2 1}   ;# of a cluster
set spare_flops 2                          ;# of a cluster, and a tie-high and a tie-low cell

# REPAIR
# A scan enable buffer driving 33 loads over 79 um reached 0.324 ns of slew
# at FF once routed, after the 15% repair on global routes had passed it.
set tree_slew_margin 35                    ;# slew repair after the tree, percent
set route_slew_margin 35                   ;# and on global routes

# SPEED GRADE
# A grade's own settings, where it has a file of them, follow and override
# the ones above.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 800}]
set grade_config [file join [file dirname [info script]] config_$grade.tcl]
if {[file exists $grade_config]} {
  source $grade_config
}
