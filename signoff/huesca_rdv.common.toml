# SUPPLY CURRENT OF THE MACROS
# The specification's assumption: 1.5 mW an SRAM and 0.3 mW for the sensor.
[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.thermal_sensor = 0.3

[[mode]]
name = "func"
sdc = ["constraints/huesca_rdv.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/huesca_rdv.shift.sdc"]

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

[[macro]]
name = "rdv_match"
lef = "build/rdv_match/views/rdv_match.lef"
gds = "build/rdv_match/6_final.gds"
lib = { slow = "build/rdv_match/views/rdv_match_ss.lib", typical = "build/rdv_match/views/rdv_match_tt.lib", fast = "build/rdv_match/views/rdv_match_ff.lib" }

[[macro]]
name = "rdv_release"
lef = "build/rdv_release/views/rdv_release.lef"
gds = "build/rdv_release/6_final.gds"
lib = { slow = "build/rdv_release/views/rdv_release_ss.lib", typical = "build/rdv_release/views/rdv_release_tt.lib", fast = "build/rdv_release/views/rdv_release_ff.lib" }

# RESERVED FIELDS
[[allow]]
what = "unread_input"
names = ["hq_hdr_data[65]", "hq_hdr_data[66]", "hq_hdr_data[67]", "hq_hdr_data[68]", "hq_hdr_data[69]", "hq_hdr_data[70]", "hq_hdr_data[71]", "hq_hdr_data[72]", "hq_hdr_data[73]", "hq_hdr_data[74]", "hq_hdr_data[75]", "hq_hdr_data[76]", "hq_hdr_data[77]", "hq_hdr_data[78]", "hq_hdr_data[79]", "hq_hdr_data[80]", "hq_hdr_data[81]", "hq_hdr_data[82]", "hq_hdr_data[83]", "hq_hdr_data[84]", "hq_hdr_data[85]", "hq_hdr_data[86]", "hq_hdr_data[87]", "hq_hdr_data[88]", "hq_hdr_data[89]", "hq_hdr_data[90]", "hq_hdr_data[91]", "hq_hdr_data[92]", "hq_hdr_data[93]", "hq_hdr_data[94]", "hq_hdr_data[95]", "hq_hdr_data[96]", "hq_hdr_data[97]", "hq_hdr_data[98]", "hq_hdr_data[99]", "hq_hdr_data[100]", "hq_hdr_data[101]", "hq_hdr_data[102]", "hq_hdr_data[103]", "hq_hdr_data[104]", "hq_hdr_data[105]", "hq_hdr_data[106]", "hq_hdr_data[107]", "hq_hdr_data[108]", "hq_hdr_data[109]", "hq_hdr_data[110]", "hq_hdr_data[111]", "hq_hdr_data[112]", "hq_hdr_data[113]", "hq_hdr_data[114]", "hq_hdr_data[115]", "hq_hdr_data[116]", "hq_hdr_data[117]", "hq_hdr_data[118]", "hq_hdr_data[119]", "hq_hdr_data[120]", "hq_hdr_data[121]", "hq_hdr_data[122]", "hq_hdr_data[123]", "hq_hdr_data[124]", "hq_hdr_data[125]", "hq_hdr_data[126]", "hq_hdr_data[127]"]
reason = "bits 127 to 65 of a header are reserved and ignored (Huesca-RDV interface, header format)"

[[allow]]
what = "unread_input"
names = ["wr_grant_data[32]", "wr_grant_data[33]", "wr_grant_data[34]", "wr_grant_data[35]", "wr_grant_data[36]", "wr_grant_data[37]", "wr_grant_data[38]", "wr_grant_data[39]", "wr_grant_data[40]", "wr_grant_data[41]", "wr_grant_data[42]", "wr_grant_data[43]", "wr_grant_data[44]", "wr_grant_data[45]", "wr_grant_data[46]", "wr_grant_data[47]", "wr_grant_data[48]", "wr_grant_data[49]", "wr_grant_data[50]", "wr_grant_data[51]", "wr_grant_data[52]", "wr_grant_data[53]", "wr_grant_data[54]", "wr_grant_data[55]", "wr_grant_data[56]", "wr_grant_data[57]", "wr_grant_data[58]", "wr_grant_data[59]", "wr_grant_data[60]", "wr_grant_data[61]", "wr_grant_data[62]", "wr_grant_data[63]"]
reason = "bits 63 to 32 of a grant are reserved and ignored (Huesca-RDV interface, grant format)"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous, and each enters its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.cfg_req_q", "u_cfg_cdc.cfg_ack_q", "u_cfg_cdc.stat_req_q", "u_cfg_cdc.stat_ack_q", "u_cfg_cdc.core_live_q"]
reason = "request and acknowledge of the configuration and status handshakes, and the core's out-of-reset level, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.cfg_threshold_q", "u_cfg_cdc.cfg_run_valid_q", "u_cfg_cdc.stat_data_q"]
reason = "configuration and status words are held from their request until its acknowledge, and are loaded only when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.cfg_rebase_valid_q", "u_cfg_cdc.cfg_rebase_peer_q"]
reason = "the re-base command travels beside the configuration word, is held from its request until its acknowledge, and is loaded only when the synchronized request arrives"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "the scan inputs shift only in mode shift; in func scan_en is 0 and the chains' first flops take functional data"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out[6]", "scan_out[7]"]
stage = "layout"
reason = "the top's own scan flops are swapped in after the floorplan and stitched after the first global placement"

# FAULT BENCH
# Drives the top at its ports through the three faults of release 2.2: a
# base pushed into the full base queue, four parked heads that hold every
# charge request, and STATUS read as the core enters reset. Later runs add
# the full park table of release 2.4, a peer whose frequent returns starved
# another peer's covered head, the order and count of each peer's parked
# posts, the re-base runs of release 2.6, and re-bases that wait in the ring
# node.
[[extra_bench]]
top = "huesca_rdv_faults_tb"
files = ["rtl/rdv_pkg.sv", "rtl/huesca_rdv.sv", "rtl/rdv_band_pulse.sv", "rtl/rdv_band_stage.sv", "rtl/rdv_cfg_cdc.sv", "rtl/rdv_credit.sv", "rtl/rdv_ingress.sv", "rtl/rdv_match.sv", "rtl/rdv_match_bank.sv", "rtl/rdv_match_free_map.sv", "rtl/rdv_match_op.sv", "rtl/rdv_match_peers.sv", "rtl/rdv_match_queue.sv", "rtl/rdv_match_walk.sv", "rtl/rdv_note_merge.sv", "rtl/rdv_regfile_128x64.sv", "rtl/rdv_release.sv", "rtl/rdv_release_alloc.sv", "rtl/rdv_release_arbiter.sv", "rtl/rdv_peer_pick.sv", "rtl/rdv_release_lists.sv", "rtl/rdv_release_opq.sv", "rtl/rdv_release_outq.sv", "rtl/rdv_release_records.sv", "rtl/rdv_reset_delay.sv", "rtl/rdv_reset_sync.sv", "rtl/rdv_ring_node.sv", "rtl/rdv_sensor_if.sv", "rtl/rdv_sram_256x128.sv", "rtl/rdv_sram_256x34.sv", "rtl/rdv_sram_256x64.sv", "rtl/rdv_sync.sv", "views/models/fakeram7_256x34.sv", "views/models/fakeram_256x128.sv", "views/models/fakeram_256x64.sv", "views/models/fakeregfile_128x64.sv", "tb/thermal_sensor_env.sv", "views/thermal_sensor/thermal_sensor.sv", "tests/bench/huesca_rdv_faults_tb.sv"]
plusargs = ["+test=base_queue", "+test=credit_chain", "+test=park_full", "+test=credit_starve", "+test=park_order", "+test=park_same_cycle", "+test=rebase_decision", "+test=rebase_cap", "+test=rebase_run_off", "+test=rebase_queued", "+test=held_request", "+test=status_reset"]

# FAULTS
# A one-line fault of the ring node: a re-base that waits in the ring node
# is dropped. The fault bench's rebase_queued run must fail on it, and pass
# without it.
[[fault]]
name = "rebase_drop_waiting"
patch = "tests/faults/rebase_drop_waiting.patch"
command = "make bench-faults BENCHES_OUT=build/fault-benches BENCH_FAULTS_RUNS=test=rebase_queued"
says = "passed by its re-base"
