# fdeq_lane_1250_fix1 sign-off configuration: functional change 1 in metal on the 1.25 GHz grade

# The fixed RTL and bench, and the fixed RTL's netlist as the reference of equivalence
include = ["signoff/fdeq_lane_1250.limits.toml", "signoff/fdeq_lane_1250.retimed.toml", "signoff/fdeq_lane.common.toml",
  "signoff/fdeq_lane.supply.toml"]
design = "designs/fdeq_lane_1250_fix1.json"

[files]
synth = "build/fdeq_lane_1250_fix1/synth/fdeq_lane.v"
def = "build/fdeq_lane_1250_fix1/6_final.def"
gds = "build/fdeq_lane_1250_fix1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fdeq_lane.func.sdc"]
vars = { CORE_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/fdeq_lane.shift.sdc"]

# The clone stage writes the list of cloned registers; the committed copy must equal it
[[rebuilt]]
committed = "signoff/fdeq_lane_1250.retimed.toml"
built = "build/fdeq_lane_1250/reports/retimed.toml"

# The change rewires signal metal and vias on the release's base layers. The
# logic is not kept, since the function changes; equiv proves the change instead.
[frozen]
start = "build/fdeq_lane_1250/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "functional change 1 joins spare cells on the released base layers; the router may move signal wires and vias on M1 to M7, and the supply straps and vias from V7 up stay"

# A metal-only change adds, moves, removes and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
