# Speed grade of 850 MHz: core_clk at 1.176 ns; every other limit as in the 800 MHz grade
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 1.8

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name = ["grp_clk0", "grp_clk1", "grp_clk2", "grp_clk3"]
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.01, 0.10]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.10]

[[timing.port]]
name = ["grp0_*", "grp1_*", "grp2_*", "grp3_*"]
modes = ["func"]
input_ns = [0.0, 1.4]
output_ns = [0.0, 1.3]

[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Line rate of 100 ports of minimum-size frames, 1.488 descriptors per ns: 1.86 a cycle at 1.25 ns, 1.75 at 1.176 ns
[[goal]]
figure = "bench_descriptors_per_cycle"
min = 1.75

# Outline set at RTL freeze: four partitions in a row with 12 um channels and the FIFO band, 441.18 x 216.54 um
[[goal]]
figure = "die_area_um2"
max = 95540
