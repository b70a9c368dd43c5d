include = "signoff/qse_lane_1100.limits.toml"
design = "build/grade1100/qse_lane_1100.json"

# the bench's workload run, with its ring clock offset, at the grade's clock
[power]
workload = "test=workload,ring_offset_ppm=100110 +period_ns=0.909"

[[mode]]
name = "func"
sdc = ["constraints/qse_lane_1100.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qse_lane.shift.sdc"]

# port budgets, as derived in the functional constraints from the grade top's paths
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "lane_id*"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "cls_*"
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "qt_ready"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "exp_*"
modes = ["func"]
output_ns = [0.0, 0.715]

[[timing.port]]
name = "qt_*"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "mon_*"
modes = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "lane_rdy"
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "rn_in*"
modes = ["func"]
input_ns = [0.0, 0.475]

[[timing.port]]
name = "rn_out*"
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.364]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.364]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.364]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.364]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement"

[files]
synth = "build/qse_lane_1100/synth/synth.v"
def = "build/qse_lane_1100/9_final.def"
gds = "build/qse_lane_1100/qse_lane.gds"
