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

# Feed points stand for the chip grid's bumps: each rail's bumps stand 43.2 um apart both ways on every other one of
# its M9 straps, the other rail's bumps between them, and each bump lands on its strap over 12 um.
[power]
sources.VDD = [
  ["M9", 7.74, 15.6], ["M9", 7.74, 18.6], ["M9", 7.74, 21.6], ["M9", 7.74, 24.6], ["M9", 7.74, 27.6],
  ["M9", 7.74, 58.8], ["M9", 7.74, 61.8], ["M9", 7.74, 64.8], ["M9", 7.74, 67.8], ["M9", 7.74, 70.8],
  ["M9", 7.74, 102.0], ["M9", 7.74, 105.0], ["M9", 7.74, 108.0], ["M9", 7.74, 111.0], ["M9", 7.74, 114.0],
  ["M9", 7.74, 145.2], ["M9", 7.74, 148.2], ["M9", 7.74, 151.2], ["M9", 7.74, 154.2], ["M9", 7.74, 157.2],
  ["M9", 50.94, 15.6], ["M9", 50.94, 18.6], ["M9", 50.94, 21.6], ["M9", 50.94, 24.6], ["M9", 50.94, 27.6],
  ["M9", 50.94, 58.8], ["M9", 50.94, 61.8], ["M9", 50.94, 64.8], ["M9", 50.94, 67.8], ["M9", 50.94, 70.8],
  ["M9", 50.94, 102.0], ["M9", 50.94, 105.0], ["M9", 50.94, 108.0], ["M9", 50.94, 111.0], ["M9", 50.94, 114.0],
  ["M9", 50.94, 145.2], ["M9", 50.94, 148.2], ["M9", 50.94, 151.2], ["M9", 50.94, 154.2], ["M9", 50.94, 157.2],
  ["M9", 94.14, 15.6], ["M9", 94.14, 18.6], ["M9", 94.14, 21.6], ["M9", 94.14, 24.6], ["M9", 94.14, 27.6],
  ["M9", 94.14, 58.8], ["M9", 94.14, 61.8], ["M9", 94.14, 64.8], ["M9", 94.14, 67.8], ["M9", 94.14, 70.8],
  ["M9", 94.14, 102.0], ["M9", 94.14, 105.0], ["M9", 94.14, 108.0], ["M9", 94.14, 111.0], ["M9", 94.14, 114.0],
  ["M9", 94.14, 145.2], ["M9", 94.14, 148.2], ["M9", 94.14, 151.2], ["M9", 94.14, 154.2], ["M9", 94.14, 157.2],
  ["M9", 137.34, 15.6], ["M9", 137.34, 18.6], ["M9", 137.34, 21.6], ["M9", 137.34, 24.6], ["M9", 137.34, 27.6],
  ["M9", 137.34, 58.8], ["M9", 137.34, 61.8], ["M9", 137.34, 64.8], ["M9", 137.34, 67.8], ["M9", 137.34, 70.8],
  ["M9", 137.34, 102.0], ["M9", 137.34, 105.0], ["M9", 137.34, 108.0], ["M9", 137.34, 111.0], ["M9", 137.34, 114.0],
  ["M9", 137.34, 145.2], ["M9", 137.34, 148.2], ["M9", 137.34, 151.2], ["M9", 137.34, 154.2], ["M9", 137.34, 157.2],
  ["M9", 180.54, 15.6], ["M9", 180.54, 18.6], ["M9", 180.54, 21.6], ["M9", 180.54, 24.6], ["M9", 180.54, 27.6],
  ["M9", 180.54, 58.8], ["M9", 180.54, 61.8], ["M9", 180.54, 64.8], ["M9", 180.54, 67.8], ["M9", 180.54, 70.8],
  ["M9", 180.54, 102.0], ["M9", 180.54, 105.0], ["M9", 180.54, 108.0], ["M9", 180.54, 111.0], ["M9", 180.54, 114.0],
  ["M9", 180.54, 145.2], ["M9", 180.54, 148.2], ["M9", 180.54, 151.2], ["M9", 180.54, 154.2], ["M9", 180.54, 157.2],
  ["M9", 223.74, 15.6], ["M9", 223.74, 18.6], ["M9", 223.74, 21.6], ["M9", 223.74, 24.6], ["M9", 223.74, 27.6],
  ["M9", 223.74, 58.8], ["M9", 223.74, 61.8], ["M9", 223.74, 64.8], ["M9", 223.74, 67.8], ["M9", 223.74, 70.8],
  ["M9", 223.74, 102.0], ["M9", 223.74, 105.0], ["M9", 223.74, 108.0], ["M9", 223.74, 111.0], ["M9", 223.74, 114.0],
  ["M9", 223.74, 145.2], ["M9", 223.74, 148.2], ["M9", 223.74, 151.2], ["M9", 223.74, 154.2], ["M9", 223.74, 157.2],
  ["M9", 266.94, 15.6], ["M9", 266.94, 18.6], ["M9", 266.94, 21.6], ["M9", 266.94, 24.6], ["M9", 266.94, 27.6],
  ["M9", 266.94, 58.8], ["M9", 266.94, 61.8], ["M9", 266.94, 64.8], ["M9", 266.94, 67.8], ["M9", 266.94, 70.8],
  ["M9", 266.94, 102.0], ["M9", 266.94, 105.0], ["M9", 266.94, 108.0], ["M9", 266.94, 111.0], ["M9", 266.94, 114.0],
  ["M9", 266.94, 145.2], ["M9", 266.94, 148.2], ["M9", 266.94, 151.2], ["M9", 266.94, 154.2], ["M9", 266.94, 157.2],
  ["M9", 310.14, 15.6], ["M9", 310.14, 18.6], ["M9", 310.14, 21.6], ["M9", 310.14, 24.6], ["M9", 310.14, 27.6],
  ["M9", 310.14, 58.8], ["M9", 310.14, 61.8], ["M9", 310.14, 64.8], ["M9", 310.14, 67.8], ["M9", 310.14, 70.8],
  ["M9", 310.14, 102.0], ["M9", 310.14, 105.0], ["M9", 310.14, 108.0], ["M9", 310.14, 111.0], ["M9", 310.14, 114.0],
  ["M9", 310.14, 145.2], ["M9", 310.14, 148.2], ["M9", 310.14, 151.2], ["M9", 310.14, 154.2], ["M9", 310.14, 157.2],
  ["M9", 353.34, 15.6], ["M9", 353.34, 18.6], ["M9", 353.34, 21.6], ["M9", 353.34, 24.6], ["M9", 353.34, 27.6],
  ["M9", 353.34, 58.8], ["M9", 353.34, 61.8], ["M9", 353.34, 64.8], ["M9", 353.34, 67.8], ["M9", 353.34, 70.8],
  ["M9", 353.34, 102.0], ["M9", 353.34, 105.0], ["M9", 353.34, 108.0], ["M9", 353.34, 111.0], ["M9", 353.34, 114.0],
  ["M9", 353.34, 145.2], ["M9", 353.34, 148.2], ["M9", 353.34, 151.2], ["M9", 353.34, 154.2], ["M9", 353.34, 157.2],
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
