# CLOCKS
# One scan clock on both clock ports, so the core and group chains shift together.
create_clock -name scan_clk -period 10000 [get_ports {core_clk grp_clk}]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Every flop shifts in this mode, so scan_en is held high.
set_case_analysis 1 [get_ports scan_en]
# The resets are held inactive while the chains shift.
set_case_analysis 1 [get_ports {core_rst_n grp_rst_n}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only, so their delays get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# BOUNDARY
# Timing views are written without drivers, because write_timing_model would
# count the driving cell into every arc of the view.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS
set scan_arrival [at_mean_arrival scan_clk]
set data_inputs [get_ports {grp_valid[*] grp_data[*] seq_close seq_hold seq_base_load seq_base[*] mrg_credit cfg_enable scan_in[*]}]
set data_outputs [all_outputs]
set_input_delay {*}$scan_arrival -max 4000 $data_inputs
set_input_delay {*}$scan_arrival -min 0 $data_inputs
set_output_delay {*}$scan_arrival -max 4000 $data_outputs
set_output_delay {*}$scan_arrival -min 0 $data_outputs
