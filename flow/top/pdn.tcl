source flow/scripts/util.tcl
set_thread_count $::env(NUM_THREADS)
read_db $::env(LEVEL_DIR)/scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps as in the partitions, then an M7 layer that crosses
# the partitions and the M8/M9 mesh that feeds everything from the chip grid.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cut arrays break the deck's via spacing on V6 and V8, so
# both connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# A partition's supply pins are its M6 straps, joined from the M7 straps above.
define_pdn_grid -name partitions -macro -cells cme_channel -halo {2 2 2 2}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# SRAM GRID
define_pdn_grid -name srams -macro -cells fakeram_256x128 -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# CHECKS
stop_on_faults "supply connections" [check_supply_connections]
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(LEVEL_DIR)/pdn.odb
