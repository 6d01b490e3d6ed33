include = "signoff/termite_woc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/termite_woc.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/termite_woc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/termite_woc.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and goes through the two-flop synchronizer u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode the synchronizer's second stage is on a scan chain and rst_n only reaches its first stage"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into sixteen chains after global placement"

[power]
mode = "func"
workload = "test=workload"
