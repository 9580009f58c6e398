include = ["signoff/gsoa_merge.limits.toml", "signoff/gsoa_merge.ports.toml"]
design = "designs/gsoa_merge.json"

[files]
synth = "build/synth/gsoa_merge/synth.v"
def = "build/pnr/gsoa_merge/final.def"
gds = "build/pnr/gsoa_merge/final.gds"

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
