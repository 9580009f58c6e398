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
except = ["_11637_", "_11948_", "_14910_", "rebuffer1009", "rebuffer1010", "rebuffer5472", "rebuffer5473",
  "remap4554", "remap4571", "remap4713", "remap5567", "remap5604", "remap5610", "_11899_", "_11928_",
  "g_input\\[3\\].u_input.g_entry\\[1\\].triangle\\[474\\]$_DFF_P_", "hold9628", "input1225", "input1233",
  "input1292", "input1412", "input1744", "input1750", "input2821", "input2822", "input2827", "input2837",
  "input3296", "output3469", "output3715", "rebuffer1143", "rebuffer4553", "rebuffer5484", "rebuffer5946",
  "rebuffer5955", "remap4705", "remap5587"]
# replaced in place: 13; moved by the repair to stay legal: 24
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
