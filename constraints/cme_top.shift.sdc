# CLOCKS
# One scan clock on every clock port, so all 20 chains shift together.
create_clock -name scan_clk -period 10000 [get_ports {core_clk grp_clk0 grp_clk1 grp_clk2 grp_clk3}]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Every flop shifts in this mode, so scan_en is held high.
set_case_analysis 1 [get_ports scan_en]
# The resets are held inactive while the chains shift.
set_case_analysis 1 [get_ports {core_rst_n grp_rst_n0 grp_rst_n1 grp_rst_n2 grp_rst_n3}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only, so their delays get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS
set scan_arrival [at_mean_arrival scan_clk]
set data_inputs [get_ports {grp*_valid[*] grp*_data[*] host_ready cmd_valid cmd_data[*] scan_in[*]}]
set_input_delay {*}$scan_arrival -max 4000 $data_inputs
set_input_delay {*}$scan_arrival -min 0 $data_inputs
set_output_delay {*}$scan_arrival -max 4000 [all_outputs]
set_output_delay {*}$scan_arrival -min 0 [all_outputs]
