include = "signoff/timd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/timd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/timd_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset from outside, released through timd_reset_sync"

# Shift mode times scan_en rather than holding it, so the synchronizer's scan flops take
# rst_n at their functional input there as well.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "asynchronous reset from outside, released through timd_reset_sync; in shift mode scan_en is free, so its flops' functional inputs are live too"

[[allow]]
what = "unread_input"
names = ["lb_data[40]", "lb_data[41]", "lb_data[42]", "lb_data[43]", "lb_data[44]", "lb_data[45]", "lb_data[46]", "lb_data[47]", "lb_data[48]", "lb_data[49]", "lb_data[50]", "lb_data[51]", "lb_data[52]", "lb_data[53]", "lb_data[54]", "lb_data[55]", "lb_data[56]", "lb_data[57]", "lb_data[58]", "lb_data[59]", "lb_data[60]", "lb_data[61]", "lb_data[62]", "lb_data[63]"]
reason = "bits 63:40 of a line-buffer word carry no samples and are ignored by the specification"

# The top's bumps, one every 50 um for each rail, land on the M9 straps. VSS sits 25 um
# from VDD both ways. Straps in the south wing end at the notch.
[power]
sources.VDD = [["M9", 33.16, 25.0], ["M9", 33.16, 75.0], ["M9", 33.16, 125.0], ["M9", 33.16, 175.0], ["M9", 83.16, 25.0], ["M9", 83.16, 75.0], ["M9", 83.16, 125.0], ["M9", 83.16, 175.0], ["M9", 133.16, 25.0], ["M9", 133.16, 75.0], ["M9", 133.16, 125.0], ["M9", 133.16, 175.0], ["M9", 183.16, 25.0], ["M9", 183.16, 75.0], ["M9", 233.16, 25.0], ["M9", 233.16, 75.0], ["M9", 283.16, 25.0], ["M9", 283.16, 75.0]]
sources.VSS = [["M9", 6.08, 50.0], ["M9", 6.08, 100.0], ["M9", 6.08, 150.0], ["M9", 6.08, 200.0], ["M9", 56.08, 50.0], ["M9", 56.08, 100.0], ["M9", 56.08, 150.0], ["M9", 56.08, 200.0], ["M9", 106.08, 50.0], ["M9", 106.08, 100.0], ["M9", 106.08, 150.0], ["M9", 106.08, 200.0], ["M9", 156.08, 50.0], ["M9", 156.08, 100.0], ["M9", 156.08, 150.0], ["M9", 156.08, 200.0], ["M9", 206.08, 50.0], ["M9", 206.08, 100.0], ["M9", 256.08, 50.0], ["M9", 256.08, 100.0]]
