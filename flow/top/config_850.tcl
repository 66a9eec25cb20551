# SPEED GRADE 850 MHz
# core_clk at 1.176 ns. The settings above hold, and these follow them.

# SCHEDULED OFFSETS
# Each row of the grade's skew schedule (doc/skew_schedule_850.rst), as
# {instance patterns} and the late offset in ps at SS. The flow makes them
# after the tree and ahead of the timing repair. The figures are from the
# estimate on release 1.1's top at 1.176 ns (runs/grade_850.rst, section
# Estimate), where the sizing at 1.25 ns had not yet met them.
#
# Merge output: the merge queues to merge_data missed by up to 46.8 ps, with
# merge_data clocked 176 ps before the queue registers (470.9 against
# 646.9 ps); the paths out of merge_data had 712.8 ps and its registers 76.8
# ps of room under 600 ps.
# Counters: orphan_payload to the orphan counter count[16] missed by up to
# 30.8 ps, with count[16] clocked 98 ps before the launch (481.1 against
# 579.2 ps); the paths out of it had 854.5 ps and 67.1 ps of room.
set clock_offsets {
  {merge_data*_reg} 45
  {u_counters.count[16]*_reg} 35
}
