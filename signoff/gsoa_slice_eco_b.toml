name = "gsoa_slice_eco_b"
include = ["signoff/gsoa_slice.limits.toml", "signoff/gsoa_slice.ports.toml"]
design = "build/eco/eco_b/designs/gsoa_slice.json"

[files]
synth = "build/eco/eco_b/synth/gsoa_slice/synth.v"
def = "build/eco/eco_b/pnr/gsoa_slice/final.def"
gds = "build/eco/eco_b/pnr/gsoa_slice/final.gds"

# The change is made in wires and vias on the base's routed database, from its spare cells, so every cell,
# fillers included, stays as it is.
[frozen]
start = "build/pnr/gsoa_slice/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "eco_b changes only the admission logic of the intake, after netlist freeze, as a metal-only revision"

[[mode]]
name = "func"
sdc = ["constraints/gsoa_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsoa_slice.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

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
