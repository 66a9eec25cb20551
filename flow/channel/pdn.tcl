source flow/scripts/util.tcl
set_thread_count $::env(NUM_THREADS)
read_db $::env(LEVEL_DIR)/scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# The M6 straps are the partition's supply pins, joined from M7 at the top.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM supply pins are M4 bars across the macro, taken from the M5 straps above.
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeregfile_64x64} -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# CHECKS
stop_on_faults "supply connections" [check_supply_connections]
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(LEVEL_DIR)/pdn.odb
