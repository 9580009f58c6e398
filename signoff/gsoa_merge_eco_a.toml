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
except = ["_11676_", "_11890_", "rebuffer4551", "rebuffer7022", "rebuffer7023", "rebuffer869", "remap7006",
  "remap7008", "_11889_", "_12351_", "_13593_", "_14821_", "_15097_", "_15107_", "_15398_", "_15415_", "_16085_",
  "input3258", "rebuffer1145", "rebuffer1172", "rebuffer1222", "rebuffer229", "rebuffer238", "rebuffer250",
  "rebuffer286", "rebuffer293", "rebuffer296", "rebuffer299", "rebuffer300", "rebuffer312", "rebuffer324",
  "rebuffer330", "rebuffer353", "rebuffer362", "rebuffer365", "rebuffer369", "rebuffer382", "rebuffer391",
  "rebuffer396", "rebuffer418", "rebuffer419", "rebuffer432", "rebuffer4572", "rebuffer4581", "rebuffer4592",
  "rebuffer4594", "rebuffer4596", "rebuffer4599", "rebuffer4676", "rebuffer4685", "rebuffer474", "rebuffer476",
  "rebuffer4848", "rebuffer485", "rebuffer4858", "rebuffer4859", "rebuffer4863", "rebuffer4867", "rebuffer4987",
  "rebuffer4988", "rebuffer4992", "rebuffer4996", "rebuffer540", "rebuffer7025", "rebuffer7028", "rebuffer7033",
  "rebuffer7034", "rebuffer7037", "rebuffer865", "rebuffer883", "rebuffer958", "rebuffer968", "rebuffer979",
  "rebuffer983", "remap4661", "remap5023", "remap7005"]
# replaced in place: 8; moved by the repair to stay legal: 69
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
