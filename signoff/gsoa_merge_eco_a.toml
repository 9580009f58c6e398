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
except = ["_10244_", "rebuffer1", "rebuffer2", "remap4459", "remap4498", "remap4696",
  "_10900_", "_14174_", "remap4504", "u_tokens.read_address*4*$_DFFE_PP_", "u_tokens.stored*7*$_DFF_P_"]
reason = "eco_a changes only the roots of the output stage's load enables, after netlist freeze; the first six cells named are the first gates behind the two readies, each replaced in place by a patch gate that takes the early term as well, and the last five were resized by the repair after the change and moved by less than a cell width to stay legal (5 of 16,132 cells)"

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
