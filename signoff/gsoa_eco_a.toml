name = "gsoa_eco_a"
include = "signoff/gsoa.limits.toml"
design = "build/eco/eco_a/designs/gsoa.json"

[files]
synth = "build/synth/gsoa/synth.v"
def = "build/eco/eco_a/pnr/gsoa/final.def"
gds = "build/eco/eco_a/pnr/gsoa/final.gds"

# The top's own layout is the base's, unchanged, and only the gsoa_merge partition is the revision's.
# The layout is a copy of the base's, which the frozen check will not take as its own start, so the
# top is held to the base's netlist instead.
[frozen]
start = "build/pnr/gsoa/final.v"
keep = ["ports", "netlist", "clock_tree"]
reason = "eco_a changes only the gsoa_merge partition, whose outline and pins stay the same"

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

# Feed points stand for the chip grid's bumps: each rail's bumps stand 43.2 um apart both ways, on every eighth one of
# its M9 straps, the other rail's bumps between them, and each bump lands on one strap's centre line over 12 um.
[power]
sources.VDD = [
  ["M9", 7.24, 15.6], ["M9", 7.24, 18.6], ["M9", 7.24, 21.6], ["M9", 7.24, 24.6], ["M9", 7.24, 27.6],
  ["M9", 7.24, 58.8], ["M9", 7.24, 61.8], ["M9", 7.24, 64.8], ["M9", 7.24, 67.8], ["M9", 7.24, 70.8],
  ["M9", 7.24, 102.0], ["M9", 7.24, 105.0], ["M9", 7.24, 108.0], ["M9", 7.24, 111.0], ["M9", 7.24, 114.0],
  ["M9", 7.24, 145.2], ["M9", 7.24, 148.2], ["M9", 7.24, 151.2], ["M9", 7.24, 154.2], ["M9", 7.24, 157.2],
  ["M9", 50.44, 15.6], ["M9", 50.44, 18.6], ["M9", 50.44, 21.6], ["M9", 50.44, 24.6], ["M9", 50.44, 27.6],
  ["M9", 50.44, 58.8], ["M9", 50.44, 61.8], ["M9", 50.44, 64.8], ["M9", 50.44, 67.8], ["M9", 50.44, 70.8],
  ["M9", 50.44, 102.0], ["M9", 50.44, 105.0], ["M9", 50.44, 108.0], ["M9", 50.44, 111.0], ["M9", 50.44, 114.0],
  ["M9", 50.44, 145.2], ["M9", 50.44, 148.2], ["M9", 50.44, 151.2], ["M9", 50.44, 154.2], ["M9", 50.44, 157.2],
  ["M9", 93.64, 15.6], ["M9", 93.64, 18.6], ["M9", 93.64, 21.6], ["M9", 93.64, 24.6], ["M9", 93.64, 27.6],
  ["M9", 93.64, 58.8], ["M9", 93.64, 61.8], ["M9", 93.64, 64.8], ["M9", 93.64, 67.8], ["M9", 93.64, 70.8],
  ["M9", 93.64, 102.0], ["M9", 93.64, 105.0], ["M9", 93.64, 108.0], ["M9", 93.64, 111.0], ["M9", 93.64, 114.0],
  ["M9", 93.64, 145.2], ["M9", 93.64, 148.2], ["M9", 93.64, 151.2], ["M9", 93.64, 154.2], ["M9", 93.64, 157.2],
  ["M9", 136.84, 15.6], ["M9", 136.84, 18.6], ["M9", 136.84, 21.6], ["M9", 136.84, 24.6], ["M9", 136.84, 27.6],
  ["M9", 136.84, 58.8], ["M9", 136.84, 61.8], ["M9", 136.84, 64.8], ["M9", 136.84, 67.8], ["M9", 136.84, 70.8],
  ["M9", 136.84, 102.0], ["M9", 136.84, 105.0], ["M9", 136.84, 108.0], ["M9", 136.84, 111.0], ["M9", 136.84, 114.0],
  ["M9", 136.84, 145.2], ["M9", 136.84, 148.2], ["M9", 136.84, 151.2], ["M9", 136.84, 154.2], ["M9", 136.84, 157.2],
  ["M9", 180.04, 15.6], ["M9", 180.04, 18.6], ["M9", 180.04, 21.6], ["M9", 180.04, 24.6], ["M9", 180.04, 27.6],
  ["M9", 180.04, 58.8], ["M9", 180.04, 61.8], ["M9", 180.04, 64.8], ["M9", 180.04, 67.8], ["M9", 180.04, 70.8],
  ["M9", 180.04, 102.0], ["M9", 180.04, 105.0], ["M9", 180.04, 108.0], ["M9", 180.04, 111.0], ["M9", 180.04, 114.0],
  ["M9", 180.04, 145.2], ["M9", 180.04, 148.2], ["M9", 180.04, 151.2], ["M9", 180.04, 154.2], ["M9", 180.04, 157.2],
  ["M9", 223.24, 15.6], ["M9", 223.24, 18.6], ["M9", 223.24, 21.6], ["M9", 223.24, 24.6], ["M9", 223.24, 27.6],
  ["M9", 223.24, 58.8], ["M9", 223.24, 61.8], ["M9", 223.24, 64.8], ["M9", 223.24, 67.8], ["M9", 223.24, 70.8],
  ["M9", 223.24, 102.0], ["M9", 223.24, 105.0], ["M9", 223.24, 108.0], ["M9", 223.24, 111.0], ["M9", 223.24, 114.0],
  ["M9", 223.24, 145.2], ["M9", 223.24, 148.2], ["M9", 223.24, 151.2], ["M9", 223.24, 154.2], ["M9", 223.24, 157.2],
  ["M9", 266.44, 15.6], ["M9", 266.44, 18.6], ["M9", 266.44, 21.6], ["M9", 266.44, 24.6], ["M9", 266.44, 27.6],
  ["M9", 266.44, 58.8], ["M9", 266.44, 61.8], ["M9", 266.44, 64.8], ["M9", 266.44, 67.8], ["M9", 266.44, 70.8],
  ["M9", 266.44, 102.0], ["M9", 266.44, 105.0], ["M9", 266.44, 108.0], ["M9", 266.44, 111.0], ["M9", 266.44, 114.0],
  ["M9", 266.44, 145.2], ["M9", 266.44, 148.2], ["M9", 266.44, 151.2], ["M9", 266.44, 154.2], ["M9", 266.44, 157.2],
  ["M9", 309.64, 15.6], ["M9", 309.64, 18.6], ["M9", 309.64, 21.6], ["M9", 309.64, 24.6], ["M9", 309.64, 27.6],
  ["M9", 309.64, 58.8], ["M9", 309.64, 61.8], ["M9", 309.64, 64.8], ["M9", 309.64, 67.8], ["M9", 309.64, 70.8],
  ["M9", 309.64, 102.0], ["M9", 309.64, 105.0], ["M9", 309.64, 108.0], ["M9", 309.64, 111.0], ["M9", 309.64, 114.0],
  ["M9", 309.64, 145.2], ["M9", 309.64, 148.2], ["M9", 309.64, 151.2], ["M9", 309.64, 154.2], ["M9", 309.64, 157.2],
  ["M9", 352.84, 15.6], ["M9", 352.84, 18.6], ["M9", 352.84, 21.6], ["M9", 352.84, 24.6], ["M9", 352.84, 27.6],
  ["M9", 352.84, 58.8], ["M9", 352.84, 61.8], ["M9", 352.84, 64.8], ["M9", 352.84, 67.8], ["M9", 352.84, 70.8],
  ["M9", 352.84, 102.0], ["M9", 352.84, 105.0], ["M9", 352.84, 108.0], ["M9", 352.84, 111.0], ["M9", 352.84, 114.0],
  ["M9", 352.84, 145.2], ["M9", 352.84, 148.2], ["M9", 352.84, 151.2], ["M9", 352.84, 154.2], ["M9", 352.84, 157.2],
]
sources.VSS = [
  ["M9", 26.14, 37.2], ["M9", 26.14, 40.2], ["M9", 26.14, 43.2], ["M9", 26.14, 46.2], ["M9", 26.14, 49.2],
  ["M9", 26.14, 80.4], ["M9", 26.14, 83.4], ["M9", 26.14, 86.4], ["M9", 26.14, 89.4], ["M9", 26.14, 92.4],
  ["M9", 26.14, 123.6], ["M9", 26.14, 126.6], ["M9", 26.14, 129.6], ["M9", 26.14, 132.6], ["M9", 26.14, 135.6],
  ["M9", 26.14, 166.8], ["M9", 26.14, 169.8], ["M9", 26.14, 172.8], ["M9", 26.14, 175.8], ["M9", 26.14, 178.8],
  ["M9", 69.34, 37.2], ["M9", 69.34, 40.2], ["M9", 69.34, 43.2], ["M9", 69.34, 46.2], ["M9", 69.34, 49.2],
  ["M9", 69.34, 80.4], ["M9", 69.34, 83.4], ["M9", 69.34, 86.4], ["M9", 69.34, 89.4], ["M9", 69.34, 92.4],
  ["M9", 69.34, 123.6], ["M9", 69.34, 126.6], ["M9", 69.34, 129.6], ["M9", 69.34, 132.6], ["M9", 69.34, 135.6],
  ["M9", 69.34, 166.8], ["M9", 69.34, 169.8], ["M9", 69.34, 172.8], ["M9", 69.34, 175.8], ["M9", 69.34, 178.8],
  ["M9", 112.54, 37.2], ["M9", 112.54, 40.2], ["M9", 112.54, 43.2], ["M9", 112.54, 46.2], ["M9", 112.54, 49.2],
  ["M9", 112.54, 80.4], ["M9", 112.54, 83.4], ["M9", 112.54, 86.4], ["M9", 112.54, 89.4], ["M9", 112.54, 92.4],
  ["M9", 112.54, 123.6], ["M9", 112.54, 126.6], ["M9", 112.54, 129.6], ["M9", 112.54, 132.6], ["M9", 112.54, 135.6],
  ["M9", 112.54, 166.8], ["M9", 112.54, 169.8], ["M9", 112.54, 172.8], ["M9", 112.54, 175.8], ["M9", 112.54, 178.8],
  ["M9", 155.74, 37.2], ["M9", 155.74, 40.2], ["M9", 155.74, 43.2], ["M9", 155.74, 46.2], ["M9", 155.74, 49.2],
  ["M9", 155.74, 80.4], ["M9", 155.74, 83.4], ["M9", 155.74, 86.4], ["M9", 155.74, 89.4], ["M9", 155.74, 92.4],
  ["M9", 155.74, 123.6], ["M9", 155.74, 126.6], ["M9", 155.74, 129.6], ["M9", 155.74, 132.6], ["M9", 155.74, 135.6],
  ["M9", 155.74, 166.8], ["M9", 155.74, 169.8], ["M9", 155.74, 172.8], ["M9", 155.74, 175.8], ["M9", 155.74, 178.8],
  ["M9", 198.94, 37.2], ["M9", 198.94, 40.2], ["M9", 198.94, 43.2], ["M9", 198.94, 46.2], ["M9", 198.94, 49.2],
  ["M9", 198.94, 80.4], ["M9", 198.94, 83.4], ["M9", 198.94, 86.4], ["M9", 198.94, 89.4], ["M9", 198.94, 92.4],
  ["M9", 198.94, 123.6], ["M9", 198.94, 126.6], ["M9", 198.94, 129.6], ["M9", 198.94, 132.6], ["M9", 198.94, 135.6],
  ["M9", 198.94, 166.8], ["M9", 198.94, 169.8], ["M9", 198.94, 172.8], ["M9", 198.94, 175.8], ["M9", 198.94, 178.8],
  ["M9", 242.14, 37.2], ["M9", 242.14, 40.2], ["M9", 242.14, 43.2], ["M9", 242.14, 46.2], ["M9", 242.14, 49.2],
  ["M9", 242.14, 80.4], ["M9", 242.14, 83.4], ["M9", 242.14, 86.4], ["M9", 242.14, 89.4], ["M9", 242.14, 92.4],
  ["M9", 242.14, 123.6], ["M9", 242.14, 126.6], ["M9", 242.14, 129.6], ["M9", 242.14, 132.6], ["M9", 242.14, 135.6],
  ["M9", 242.14, 166.8], ["M9", 242.14, 169.8], ["M9", 242.14, 172.8], ["M9", 242.14, 175.8], ["M9", 242.14, 178.8],
  ["M9", 285.34, 37.2], ["M9", 285.34, 40.2], ["M9", 285.34, 43.2], ["M9", 285.34, 46.2], ["M9", 285.34, 49.2],
  ["M9", 285.34, 80.4], ["M9", 285.34, 83.4], ["M9", 285.34, 86.4], ["M9", 285.34, 89.4], ["M9", 285.34, 92.4],
  ["M9", 285.34, 123.6], ["M9", 285.34, 126.6], ["M9", 285.34, 129.6], ["M9", 285.34, 132.6], ["M9", 285.34, 135.6],
  ["M9", 285.34, 166.8], ["M9", 285.34, 169.8], ["M9", 285.34, 172.8], ["M9", 285.34, 175.8], ["M9", 285.34, 178.8],
  ["M9", 328.54, 37.2], ["M9", 328.54, 40.2], ["M9", 328.54, 43.2], ["M9", 328.54, 46.2], ["M9", 328.54, 49.2],
  ["M9", 328.54, 80.4], ["M9", 328.54, 83.4], ["M9", 328.54, 86.4], ["M9", 328.54, 89.4], ["M9", 328.54, 92.4],
  ["M9", 328.54, 123.6], ["M9", 328.54, 126.6], ["M9", 328.54, 129.6], ["M9", 328.54, 132.6], ["M9", 328.54, 135.6],
  ["M9", 328.54, 166.8], ["M9", 328.54, 169.8], ["M9", 328.54, 172.8], ["M9", 328.54, 175.8], ["M9", 328.54, 178.8],
  ["M9", 371.74, 37.2], ["M9", 371.74, 40.2], ["M9", 371.74, 43.2], ["M9", 371.74, 46.2], ["M9", 371.74, 49.2],
  ["M9", 371.74, 80.4], ["M9", 371.74, 83.4], ["M9", 371.74, 86.4], ["M9", 371.74, 89.4], ["M9", 371.74, 92.4],
  ["M9", 371.74, 123.6], ["M9", 371.74, 126.6], ["M9", 371.74, 129.6], ["M9", 371.74, 132.6], ["M9", 371.74, 135.6],
  ["M9", 371.74, 166.8], ["M9", 371.74, 169.8], ["M9", 371.74, 172.8], ["M9", 371.74, 175.8], ["M9", 371.74, 178.8],
]

[[macro]]
name = "gsoa_slice"
lef = "build/pnr/abstracts/gsoa_slice.lef"
gds = "build/pnr/gsoa_slice/final.gds"
lib = { slow = "build/pnr/abstracts/gsoa_slice_ss.lib", typical = "build/pnr/abstracts/gsoa_slice_tt.lib", fast = "build/pnr/abstracts/gsoa_slice_ff.lib" }

[[macro]]
name = "gsoa_merge"
lef = "build/eco/eco_a/abstracts/gsoa_merge.lef"
gds = "build/eco/eco_a/pnr/gsoa_merge/final.gds"
lib = { slow = "build/eco/eco_a/abstracts/gsoa_merge_ss.lib", typical = "build/eco/eco_a/abstracts/gsoa_merge_tt.lib", fast = "build/eco/eco_a/abstracts/gsoa_merge_ff.lib" }
report = "build/signoff/gsoa_merge_eco_a/report.json"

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
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_slave.ahb_hreadyout*", "u_ahb_slave.ahb_hresp*", "u_ahb_slave.waiting*"]
modes = ["func"]
reason = "the bus response registers are cleared by hresetn itself, since AHB-Lite wants HREADYOUT high and an OKAY response while HRESETn is low; the bus releases HRESETn just after an HCLK edge, and the port's maximum delay times that release"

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

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]",
  "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
  "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
  "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave treats sequential and non-sequential transfers alike, so htrans[0] is not read, and no register field is wider than 10 bits, so write data above bit 9 is not read"
