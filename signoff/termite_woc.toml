include = "signoff/termite_woc.limits.toml"
design = "design.json"
# The shift mode's SDC audit ran for more than 174 minutes in a whole run at four jobs
# (timing each of the 1,431 ports in turn), against the 180 that patience 3 allowed a timer
# session; 6 gives each session twice the measured time.
patience = 6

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

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave never gives an ERROR response, so hresp is OKAY (0) in every cycle"

[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_htrans[0]", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]", "ahb_hwdata[7]"]
reason = "every access acts on the whole 32-bit word whatever its size and SEQ or NONSEQ kind, and no register field lies in write-data bits 7 or 14 to 31"

# Recovery targets of release 1.3 against run r08
# Cells: 20% fewer than the 138,786 synthesized cells of r08.
[[goal]]
figure = "synth_cells"
max = 111000

# Power of test=workload at TT: the macro figure that power_mw includes, plus 50.5 mW for the
# standard cells (10% under their 56.1 mW in r08). With the gated macro clocks the macro figure is
# 77.7 mW (trial L8x of run r10: 24.7 mW of Liberty power and the 53.0 mW that the limits add at
# full SRAM activity), against 126.6 mW in r08, so the bound is 77.7 + 50.5 = 128.2 mW.
[[goal]]
figure = "power_mw"
max = 128.2
