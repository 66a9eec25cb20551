include = "signoff/cme_channel.limits.toml"
design = "designs/cme_channel.json"
patience = 4

[files]
synth = "build/cme_channel/synth.v"
odb = "build/cme_channel/final.odb"
gds = "build/cme_channel/final.gds"

[[mode]]
# The speed grade sets the core period that the SDC reads, in ps.
name = "func"
sdc = ["constraints/cme_channel.func.sdc"]
vars = { CLOCK_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/cme_channel.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# The top's output FIFO SRAM, simulated when the bench runs this partition in place
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The top's bench, with this partition in place as its channel 0
[[extra_bench]]
top = "cme_top_tb"
files = ["rtl/common/cme_sram_256x128.sv", "rtl/top/cme_command_decoder.sv", "rtl/top/cme_counters.sv",
         "rtl/top/cme_host_port.sv", "rtl/top/cme_merge.sv", "rtl/top/cme_merge_queue.sv",
         "rtl/top/cme_output_fifo.sv", "rtl/top/cme_slot_sequencer.sv", "rtl/top/cme_top.sv",
         "tb/cme_bench_pkg.sv", "tb/cme_bench_group.sv", "tb/cme_bench_host.sv", "tb/cme_top_tb.sv"]
inc = []
plusargs = ["+test=workload", "+test=random +seed=1", "+test=backpressure +seed=2", "+test=drops",
            "+test=lag", "+test=wrap", "+test=commands", "+test=merge_appends", "+test=resets +seed=3",
            "+test=close_race", "+test=cases", "+test=bank_stress"]
timescale = "1ns/1ps"
defines = []

# Power over the measured line-rate window of the workload run
[power]
from_ns = "line_rate_from_ns"
to_ns = "line_rate_to_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "grp_rst_n"]
modes = ["func"]
reason = "outside reset pins, synchronized in each domain by the reset synchronizers"

# Only the top's bench resets a group in mid-run, so the partition's fault
# is caught by the resets test of that bench with this partition in place.
[[fault]]
name = "grp_ready_late"
patch = "tests/faults/grp_ready_late.patch"
command = "make resets-by-build"
says = "RESETS BY BUILD FAIL"

# PORT BUDGETS
# Derived in the Bazaruto-CME plan, section Timing budgets: a flop at both
# ends of every core-clock port and the top's wire between them.
[[timing.port]]
name = ["grp_valid*", "grp_data*"]
modes = ["func"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = ["grp_ready"]
modes = ["func"]
output_ns = [0.0, 1.4]

[[timing.port]]
name = ["seq_*", "mrg_*", "cfg_*", "cnt_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray[*]_reg", "u_fifo.u_write_sync.async_in[*]_reg", "u_resets.read_reset_reg", "u_resets.u_write_reset_sync.async_in_reg"]
reason = "the FIFO's Gray pointers and the reset handshake flags, each through a two-stage cme_sync"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_word[*].word[*]_reg"]
to = ["fifo_word[*]_reg"]
reason = "FIFO words, loaded into the read side's head only once the synchronized write pointer shows them written"
