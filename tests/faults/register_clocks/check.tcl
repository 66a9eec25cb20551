# MODE=shift reads the Liberty as the own checks do in shift mode, and
# MODE=func as shipped. scan_en is held at 1 in both.
sta::suppress_msg_id 1212
set library_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set corner SS
set mode $::env(MODE)
source [file join [file dirname [info script]] .. .. .. flow checks kit_liberty.tcl]
read_verilog [file join [file dirname [info script]] chain.v]
link_design chain

create_clock -name scan_clk -period 10000 [get_ports clk]
set_input_delay 0 -clock scan_clk [get_ports {scan_in enable data}]
set_output_delay 0 -clock scan_clk [get_ports scan_out]
set_case_analysis 1 [get_ports scan_en]
set_propagated_clock [all_clocks]

if {[catch check_register_clocks message]} {
  puts "REGISTER CLOCKS FAIL $message"
} else {
  puts "REGISTER CLOCKS PASS"
}
