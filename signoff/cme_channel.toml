include = "signoff/cme_channel.limits.toml"
design = "designs/cme_channel.json"
patience = 4

[files]
synth = "build/cme_channel/synth.v"
odb = "build/cme_channel/final.odb"
gds = "build/cme_channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cme_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cme_channel.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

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
