include = "signoff/gsoa.limits.toml"
design = "designs/gsoa.json"

[files]
synth = "build/synth/gsoa/synth.v"
def = "build/pnr/gsoa/final.def"
gds = "build/pnr/gsoa/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gsoa.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsoa.sdc"]

# the chains carry nothing in functional mode, so their ports only get a quarter of the clk period outside
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.222]
output_ns = [0.0, 0.222]

[[macro]]
name = "gsoa_slice"
lef = "build/pnr/abstracts/gsoa_slice.lef"
gds = "build/pnr/gsoa_slice/final.gds"
lib = { slow = "build/pnr/abstracts/gsoa_slice_ss.lib", typical = "build/pnr/abstracts/gsoa_slice_tt.lib", fast = "build/pnr/abstracts/gsoa_slice_ff.lib" }

[[macro]]
name = "gsoa_merge"
lef = "build/pnr/abstracts/gsoa_merge.lef"
gds = "build/pnr/gsoa_merge/final.gds"
lib = { slow = "build/pnr/abstracts/gsoa_merge_ss.lib", typical = "build/pnr/abstracts/gsoa_merge_tt.lib", fast = "build/pnr/abstracts/gsoa_merge_ff.lib" }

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

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so in shift the resets reach the registers straight from their pins, held by the tester"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request*"]
reason = "the bridge request is four-phase and stays high until acknowledged, so a two-flop synchronizer in the core domain takes it"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_core.acknowledge*"]
reason = "the bridge acknowledge is four-phase and stays high until the request falls, so a two-flop synchronizer in the fabric domain takes it"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.core_status*"]
reason = "the core reset status is a level stretched to more than five hclk periods, taken by a two-flop synchronizer in the fabric domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.bus_address*", "u_ahb_slave.bus_write*", "u_ahb_slave.bus_data*"]
reason = "the access bus is held while the request is high and is loaded in the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.read_hold*"]
reason = "the read data is loaded at the edge that raises the acknowledge and held until the next access, and the fabric domain loads it only on the synchronized acknowledge"
