include = "signoff/rdv_match.limits.toml"
design = "designs/rdv_match.json"

# PORT BUDGETS
# Derived from the strip floorplan: maxima from the farthest placement (M0),
# minima from the nearest (M1 or M2 beside the central column).
[[timing.port]]
name = ["hdr_valid", "hdr_peer*", "hdr_tag*", "hdr_slot*", "hdr_eager", "hdr_length_high*", "grant_valid", "grant_peer*", "grant_tag*", "grant_record*"]
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["hdr_credit", "grant_credit", "post_done", "grant_dropped"]
modes = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["note_*"]
modes = ["func"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["note_credit", "op_valid", "op_retire", "op_fetch", "op_peer*"]
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["op_credit"]
modes = ["func"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.30]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SUPPLY CURRENT OF THE MACROS
# The specification's assumption: 1.5 mW an SRAM and 0.3 mW for the sensor.
[power]
macro_mw.fakeram7_256x34 = 1.5
macro_mw.fakeram_256x64 = 1.5

[files]
synth = "build/rdv_match/1_synth.v"
def = "build/rdv_match/6_final.def"
gds = "build/rdv_match/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdv_match.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdv_match.shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["views/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["views/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["views/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["views/models/fakeregfile_128x64.sv"]

[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor/thermal_sensor_ss.lib", typical = "views/thermal_sensor/thermal_sensor_tt.lib", fast = "views/thermal_sensor/thermal_sensor_ff.lib" }
model = ["views/thermal_sensor/thermal_sensor.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# UNIT BENCH
# Drives the partition at its own ports: full banks, parked and yielding
# headers, back-pressure on notifications and resets in mid-traffic.
[[extra_bench]]
top = "rdv_match_tb"
files = ["rtl/rdv_match.sv", "rtl/rdv_match_bank.sv", "rtl/rdv_match_free_map.sv", "rtl/rdv_match_op.sv", "rtl/rdv_match_peers.sv", "rtl/rdv_match_queue.sv", "rtl/rdv_match_walk.sv", "rtl/rdv_sram_256x34.sv", "rtl/rdv_sram_256x64.sv", "tests/bench/rdv_match_tb.sv"]
plusargs = ["+test=directed", "+test=mixed +seed=1", "+test=contention +seed=2", "+test=full +seed=3", "+test=resets +seed=4", "+test=yield_order +seed=5", "+test=full_drain +seed=6", "+test=cross_peer +seed=7", "+test=eager_park +seed=8", "+test=tag_order +seed=9", "+test=bank_lists +seed=10", "+test=bank_steal +seed=11"]
