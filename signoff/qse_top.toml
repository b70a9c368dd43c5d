include = "signoff/qse_top.limits.toml"
design = "design.json"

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

# the lane, hardened and placed eight times
[[macro]]
name = "qse_lane"
lef = "build/qse_lane/5_place/views/qse_lane.lef"
gds = "build/qse_lane/qse_lane.gds"
lib = { slow = "build/qse_lane/5_place/views/qse_lane_slow.lib", typical = "build/qse_lane/5_place/views/qse_lane_typical.lib", fast = "build/qse_lane/5_place/views/qse_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement"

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
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift every flop takes its scan input, so neither reset reaches a data pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_head.u_inbound_fifo.write_gray", "u_ring_head.u_inbound_fifo.read_gray", "u_ring_head.u_return_fifo.write_gray", "u_ring_head.u_return_fifo.read_gray"]
reason = "ring FIFO pointers, Gray coded, into qse_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_head.u_inbound_fifo.storage*", "u_ring_head.u_return_fifo.storage*"]
reason = "ring FIFO words, read only once the synchronized write pointer has passed them"

[files]
synth = "build/qse_top/synth/synth.v"
def = "build/qse_top/5_place.def"
