include = ["signoff/huesca_rdv.limits.toml", "signoff/huesca_rdv.common.toml"]
design = "designs/huesca_rdv_eco1.json"

[files]
synth = "build/huesca_rdv_eco1/1_synth.v"
def = "build/huesca_rdv_eco1/6_final.def"
gds = "build/huesca_rdv_eco1/6_final.gds"

# FROZEN DESIGN
# The routed top of release 2.1, which make builds from the frozen RTL and
# scripts. The ECO rewires spare cells and tie cells and routes the nets whose
# pins change: no cell comes or goes, moves or changes size, and the ports,
# the outline and the clock tree stay. The patch nets take M1 to M7 and the
# router re-lays a few nets beside them, so only the supply layers above stay
# as they were.
[frozen]
start = "build/huesca_rdv/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "M9"]
reason = "metal-only ECO 1 on the routed top of release 2.1: spare and tie cells are rewired, and only the wiring of M1 to M7 changes"

# TARGETS OF THE ECO
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
