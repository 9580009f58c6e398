name = "gsoa_merge_eco_a"
include = ["signoff/gsoa_merge.limits.toml", "signoff/gsoa_merge.ports.toml"]
design = "build/eco/eco_a/designs/gsoa_merge.json"

[files]
synth = "build/eco/eco_a/synth/gsoa_merge/synth.v"
def = "build/eco/eco_a/pnr/gsoa_merge/final.def"
gds = "build/eco/eco_a/pnr/gsoa_merge/final.gds"

# the change is made on the base's routed database, whose cells, clock tree and pins stay where they are
[frozen]
start = "build/pnr/gsoa_merge/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
# except list: written by scripts/frozen_except.py from the revision's layout log, do not edit
except = ["_11637_", "_11714_", "_11819_", "_11821_", "_11838_", "_11839_", "_14331_", "rebuffer4586",
  "rebuffer4955", "rebuffer5018", "remap5457", "_12118_", "_14173_", "_14446_", "_14452_", "_15615_", "input1330",
  "input2332", "input2339", "input2874", "input2929", "rebuffer1243", "rebuffer4610", "rebuffer4621", "rebuffer4622",
  "rebuffer4637", "rebuffer4643", "rebuffer4646", "rebuffer4650", "rebuffer4656", "rebuffer4977", "rebuffer4979",
  "rebuffer865", "rebuffer868", "rebuffer871", "rebuffer903", "remap5458"]
# replaced in place: 11; moved by the repair to stay legal: 26
# end of the written except list
reason = "eco_a changes only how the readies reach the output stage, after netlist freeze; the cells replaced are the gates that the input buffers of setup_ready and so_ready drive, each replaced in place by a gate of the same function that takes the port's early term as well, and the cells moved were resized by the repair after the change and moved to stay legal"

[[mode]]
name = "func"
sdc = ["constraints/gsoa_merge.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsoa_merge.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# the merge is tested inside the top, whose slices hold the table macros
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches the chains, so the scan ports are rewired after synthesis"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is declared at every level so that the scan control runs alike through the hierarchy; this partition has no reset synchronizer for it to bypass"
