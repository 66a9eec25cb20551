include = "signoff/cme_top.limits.toml"
design = "design.json"
patience = 6

# The top's build folder. A functional ECO's run names its own (make
# signoff-eco, -D top=...), and the level stays cme_top.
[vars]
top = "build/cme_top"

[files]
synth = "$top/synth.v"
odb = "$top/final.odb"
gds = "$top/final.gds"

[[mode]]
# The speed grade sets the core period that the SDC reads, in ps.
name = "func"
sdc = ["constraints/cme_top.func.sdc"]
vars = { CLOCK_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/cme_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "cme_channel"
lef = "build/cme_channel/final/cme_channel.lef"
gds = "build/cme_channel/final.gds"
lib = { slow = "build/cme_channel/final/cme_channel_SS.lib", typical = "build/cme_channel/final/cme_channel_TT.lib", fast = "build/cme_channel/final/cme_channel_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched by the flow after placement; the RTL ties scan_out[19:16] low"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "grp_rst_n*"]
to = ["u_channel*.core_rst_n", "u_channel*.grp_rst_n"]
modes = ["func"]
reason = "outside reset pins, taken straight to the partitions' reset pins and synchronized inside each partition, whose own sign-off run checks those synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "outside reset pin, synchronized by the top's reset synchronizer"

[[allow]]
what = "unread_input"
names = ["cmd_data[26]"]
reason = "the decoder ignores header bit 26, and a payload word carries only bits 25 to 0 (Bazaruto-CME interface, section Command stream)"

# A group's ready that outlives its reset by one grp_clk edge must fail the
# reset checks of the bench.
[[fault]]
patch = "tests/faults/grp_ready_late.patch"
fails = "bench"

# BUCKETS CHECK
# The top's BUCKETS, which sets the guard limit, must equal every partition's.
# This bench binds probes inside the design to read them, which the main bench
# must not do because gatesim runs it on netlists. The coverage check builds
# it on the RTL, where it compares. The mutants check gives it a flattened top
# with no probe bound, where it compares nothing and passes. Neither passes
# +rtl, so the strict form is make buckets-check, where a missing probe fails.
[[extra_bench]]
top = "cme_top_buckets_tb"
files = ["tb/cme_top_buckets_tb.sv"]

# A guard limit one ns high must fail the guard cases of the bench.
[[fault]]
patch = "tests/faults/guard_limit_off_by_one.patch"
fails = "bench"

# A top BUCKETS unequal to the partitions' must fail the strict check.
[[fault]]
name = "guard_limit_buckets"
patch = "tests/faults/guard_limit_buckets.patch"
command = "make buckets-check"
says = "BUCKETS CHECK FAIL"

# BASE WRITE REFUSALS
# SET_BASE pairs and triples a few cycles apart, against a held descriptor
# and an empty calendar, where the code-31 record must name the first write
# refused. The bench reads only the top's ports, so the mutants check runs it
# on the flattened top too. Each run takes the grade's core period from the
# +period_ns that sign-off adds.
[[extra_bench]]
top = "cme_top_refusal_tb"
files = ["tests/refusal/cme_top_refusal_tb.sv"]

# A code-31 value that follows the last write absorbed or waiting, not the
# first refused, must fail the refusal check.
[[fault]]
name = "refusal_last_write"
patch = "tests/faults/refusal_last_write.patch"
command = "make refusal-check"
says = "REFUSAL CHECK FAIL"

# REFUSAL RACE
# A base write refused in the cycle in which the pending code-31 record
# leaves, swept cycle by cycle across that departure at the grade's core
# period, must get a record of its own in the same batch. The bench reads
# only the top's ports.
[[extra_bench]]
top = "cme_top_refusal_race_tb"
files = ["tests/refusal/cme_top_refusal_race_tb.sv"]

# The old code-31 flag logic, which drops a refusal made as the pending
# record leaves, must fail the refusal race.
[[fault]]
name = "refusal_race_flag"
patch = "tests/faults/refusal_race_flag.patch"
command = "make refusal-race"
says = "REFUSAL RACE FAIL"

# PORT BUDGETS
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
