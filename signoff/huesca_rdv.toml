include = ["signoff/huesca_rdv.limits.toml", "signoff/huesca_rdv.common.toml"]
design = "design.json"

[files]
synth = "build/huesca_rdv/1_synth.v"
def = "build/huesca_rdv/6_final.def"
gds = "build/huesca_rdv/6_final.gds"
