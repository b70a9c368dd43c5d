include = "signoff/qse_top.limits.toml"
name = "qse_top6"
design = "build/top6/design.json"

[[mode]]
name = "func"
sdc = ["constraints/qse_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qse_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

# the lane, hardened and placed six times
[[macro]]
name = "qse_lane"
lef = "build/qse_lane/views/qse_lane.lef"
gds = "build/qse_lane/qse_lane.gds"
lib = { slow = "build/qse_lane/views/qse_lane_slow.lib", typical = "build/qse_lane/views/qse_lane_typical.lib", fast = "build/qse_lane/views/qse_lane_fast.lib" }

# reserved fields of the ports, as the interface defines them
[[allow]]
what = "unread_input"
names = [
  "prc_data[16]", "prc_data[17]", "prc_data[18]", "prc_data[19]", "prc_data[20]", "prc_data[21]",
  "prc_data[22]", "prc_data[23]", "prc_data[24]", "prc_data[25]", "prc_data[26]", "prc_data[27]",
  "prc_data[28]", "prc_data[29]", "prc_data[30]", "prc_data[31]", "prc_data[80]", "prc_data[81]",
  "prc_data[82]", "prc_data[83]", "prc_data[84]", "prc_data[85]", "prc_data[86]", "prc_data[87]",
  "prc_data[88]", "prc_data[89]", "prc_data[90]", "prc_data[91]", "prc_data[92]", "prc_data[93]",
  "prc_data[94]", "prc_data[95]", "prc_data[96]", "prc_data[97]", "prc_data[98]", "prc_data[99]",
  "prc_data[100]", "prc_data[101]", "prc_data[102]", "prc_data[103]", "prc_data[104]",
  "prc_data[105]", "prc_data[106]", "prc_data[107]", "prc_data[108]"
]
reason = "prc_data[108:80] and prc_data[31:16] are reserved and ignored (interface, pricing port)"

[[allow]]
what = "constant_output"
names = [
  "gw_data[0]", "gw_data[1]", "gw_data[2]", "gw_data[3]", "gw_data[4]", "gw_data[5]", "gw_data[6]",
  "gw_data[7]", "gw_data[8]", "gw_data[9]", "gw_data[10]", "gw_data[11]", "gw_data[12]",
  "gw_data[13]", "gw_data[14]", "gw_data[15]", "gw_data[16]", "gw_data[17]", "gw_data[18]",
  "gw_data[19]", "gw_data[20]", "gw_data[21]", "gw_data[22]", "gw_data[23]", "gw_data[24]",
  "gw_data[25]", "gw_data[26]", "gw_data[27]", "gw_data[28]", "gw_data[29]", "gw_data[30]",
  "gw_data[31]", "gw_data[32]", "gw_data[33]", "gw_data[34]", "gw_data[35]", "gw_data[36]",
  "gw_data[37]", "gw_data[38]", "gw_data[39]", "gw_data[40]", "gw_data[41]", "gw_data[42]",
  "gw_data[43]", "gw_data[44]", "gw_data[45]"
]
reason = "gw_data[45:0] is reserved and driven 0 (interface, gateway port)"

[[allow]]
what = "constant_output"
names = ["gw_data[111]"]
reason = "the strike field is 12 bits wide, and a global strike number stays below 256 x LANES = 1,536, so its top bit is 0"

[[inserted]]
hold = { scan_en = 0, "qse_lane/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement, through the lanes' chains too; in functional mode a lane's scan inputs reach only its scan flops' SI pins, so they are held at the value that the RTL ties them to"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asynchronous at the pin, through qse_reset_sync into clk and into ring_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring reset, asynchronous at the pin, through qse_reset_sync into ring_clk and into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_head.u_inbound_fifo.write_gray", "u_ring_head.u_inbound_fifo.read_gray", "u_ring_head.u_return_fifo.write_gray", "u_ring_head.u_return_fifo.read_gray"]
reason = "ring FIFO pointers, Gray coded, into qse_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_head.u_inbound_fifo.storage*", "u_ring_head.u_return_fifo.storage*"]
reason = "ring FIFO words, read only once the synchronized write pointer has passed them"

[files]
synth = "build/qse_top6/synth/synth.v"
def = "build/qse_top6/9_final.def"
gds = "build/qse_top6/qse_top.gds"
