# SYNCHRONIZER FIRST STAGES
# In shift mode scan_clk drives both clock pins of every partition, and at the
# top a partition's core_clk pin is reached about 290 ps after its grp_clk pin,
# so the first stage of each synchronizer misses hold by up to 240 ps against
# the flops of the other group clock. scan_en is high through the whole shift,
# so the D input of these scan flops is never selected. The scan shift
# simulation holds every one of these D pins at X through a full load and
# unload of all 20 chains, and every chain still unloads what was loaded.
# The pins are named per copy, because the top's own sign-off reads the
# partition as a block and this file serves flat timing only.
foreach partition {u_channel0 u_channel1 u_channel2 u_channel3} {
  set_false_path -hold -to [get_pins [list \
    $partition/u_fifo.u_read_sync.stage1\[0\]_reg/D \
    $partition/u_fifo.u_read_sync.stage1\[1\]_reg/D \
    $partition/u_fifo.u_read_sync.stage1\[2\]_reg/D \
    $partition/u_fifo.u_read_sync.stage1\[3\]_reg/D \
    $partition/u_fifo.u_write_sync.stage1\[0\]_reg/D \
    $partition/u_fifo.u_write_sync.stage1\[1\]_reg/D \
    $partition/u_fifo.u_write_sync.stage1\[2\]_reg/D \
    $partition/u_fifo.u_write_sync.stage1\[3\]_reg/D \
    $partition/u_resets.u_group_to_core.stage1_reg/D \
    $partition/u_resets.u_group_to_group.stage1_reg/D \
    $partition/u_resets.u_read_reset_sync.stage1_reg/D \
    $partition/u_resets.u_write_reset_sync.stage1_reg/D]]
}

# FIFO HEAD WORD
# The partition's FIFO head word registers (fifo_word, 114 in each copy) are
# loaded from the FIFO's group-clock words, and their D pins miss hold in
# shift mode for the same reason as the first stages above. With scan_en high
# their D input is never selected either, and the scan shift simulation holds
# these D pins at X as well.
foreach partition {u_channel0 u_channel1 u_channel2 u_channel3} {
  set_false_path -hold -to [get_pins $partition/fifo_word*_reg/D]
}
