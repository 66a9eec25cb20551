set_thread_count $::env(NUM_THREADS)
read_db $::env(LEVEL_DIR)/final.odb
write_abstract_lef -bloat_occupied_layers $::env(LEVEL_DIR)/final/$::env(DESIGN).lef
