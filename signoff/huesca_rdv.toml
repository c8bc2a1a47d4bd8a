include = ["signoff/huesca_rdv.limits.toml", "signoff/huesca_rdv.common.toml"]
design = "design.json"

[files]
synth = "build/huesca_rdv/1_synth.v"
def = "build/huesca_rdv/6_final.def"
gds = "build/huesca_rdv/6_final.gds"

# UNIT BENCH OF THE EVENT COUNTERS
# Drives the ingress at its own ports, to take each counter to 0xFFFF and
# past it in a short run.
[[extra_bench]]
top = "rdv_ingress_counters_tb"
files = ["rtl/rdv_pkg.sv", "rtl/rdv_ingress.sv", "tests/bench/rdv_ingress_counters_tb.sv"]
plusargs = ["+test=dropped", "+test=discarded", "+test=eager_over", "+test=drop_steps", "+test=reset"]
