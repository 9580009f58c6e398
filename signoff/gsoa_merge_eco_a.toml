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
except = ["_11369_", "_11830_", "_12064_", "_12173_", "rebuffer4537", "rebuffer4902", "rebuffer5020", "remap4661",
  "remap5596", "remap5597", "remap5621", "remap5622", "remap5623", "remap5624", "remap7420", "remap7854",
  "remap7859", "remap7860", "remap7865", "remap7866", "_11932_", "_16017_", "input1262", "input3316", "rebuffer1132",
  "rebuffer1142", "rebuffer1144", "rebuffer1167", "rebuffer148", "rebuffer4558", "rebuffer5037", "rebuffer5544",
  "rebuffer5545", "rebuffer5568", "rebuffer7636", "rebuffer7641", "rebuffer7644", "rebuffer7646", "rebuffer7654",
  "rebuffer7657", "rebuffer7659", "rebuffer7662", "rebuffer7669", "rebuffer7725", "rebuffer7736", "rebuffer7738",
  "rebuffer7750", "rebuffer87", "rebuffer955", "rebuffer976", "remap7853"]
# replaced in place: 20; moved by the repair to stay legal: 31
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
