include = "signoff/rdv_release.limits.toml"
design = "designs/rdv_release.json"

# PORT BUDGETS
# The host and wire channels take the top's port budget plus the port buffer
# and band; the band channels take their wire from the central column.
[[timing.port]]
name = ["desc_in_valid", "desc_in_data*"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["desc_in_ready"]
modes = ["func"]
output_ns = [0.0, 0.60]

[[timing.port]]
name = ["desc_out_valid", "desc_out_data*"]
modes = ["func"]
output_ns = [0.0, 0.675]

[[timing.port]]
name = ["desc_out_ready"]
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["slot_valid", "slot_id*", "check_*"]
modes = ["func"]
output_ns = [0.0, 0.30]

[[timing.port]]
name = ["eager_done_*"]
modes = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["op0_valid", "op0_retire", "op0_fetch", "op0_peer*", "op1_valid", "op1_retire", "op1_fetch", "op1_peer*", "op2_valid", "op2_retire", "op2_fetch", "op2_peer*", "op3_valid", "op3_retire", "op3_fetch", "op3_peer*"]
modes = ["func"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["desc_in_enable", "slot_credit", "post_*", "cover_*", "retry_*", "n0_*", "n1_*", "op0_credit", "op1_credit", "op2_credit", "op3_credit"]
modes = ["func"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = ["rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.35]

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
macro_mw.fakeram_256x128 = 1.5

[files]
synth = "build/rdv_release/1_synth.v"
def = "build/rdv_release/6_final.def"
gds = "build/rdv_release/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdv_release.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdv_release.shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["views/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["views/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["views/models/fakeram_256x64.sv"]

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
# Drives the partition at its own ports, for cases that the top cannot
# steer: one bank full, appends behind tails, one-edge resets.
[[extra_bench]]
top = "rdv_release_tb"
files = ["rtl/rdv_release.sv", "rtl/rdv_release_alloc.sv", "rtl/rdv_release_arbiter.sv", "rtl/rdv_peer_pick.sv", "rtl/rdv_release_lists.sv", "rtl/rdv_release_opq.sv", "rtl/rdv_release_outq.sv", "rtl/rdv_release_records.sv", "rtl/rdv_sram_256x34.sv", "rtl/rdv_sram_256x128.sv", "views/models/fakeram7_256x34.sv", "views/models/fakeram_256x128.sv", "tests/bench/rdv_release_tb.sv"]
plusargs = ["+test=directed", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3", "+test=one_bank", "+test=parked +seed=9", "+test=kept", "+test=refused +seed=13", "+test=buffers"]
