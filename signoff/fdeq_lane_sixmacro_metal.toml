# fdeq_lane_sixmacro_metal sign-off configuration: a metal-only change on the derivative

# The cloned registers come from the layout's clone stage, and the supply feed
# points from the derivative's own M9 straps
include = ["signoff/fdeq_lane_sixmacro.limits.toml", "signoff/fdeq_lane_sixmacro.retimed.toml",
  "signoff/fdeq_lane.common.toml", "signoff/fdeq_lane_sixmacro.supply.toml"]
design = "designs/fdeq_lane_sixmacro.json"

[files]
synth = "build/fdeq_lane_sixmacro/synth/fdeq_lane.v"
def = "build/fdeq_lane_sixmacro_metal/6_final.def"
gds = "build/fdeq_lane_sixmacro_metal/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fdeq_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdeq_lane.shift.sdc"]

# The clone stage writes the list of cloned registers; the committed copy must equal it
[[rebuilt]]
committed = "signoff/fdeq_lane_sixmacro.retimed.toml"
built = "build/fdeq_lane_sixmacro/reports/retimed.toml"

# The change may rewire signal metal and vias on the derivative's base layers;
# the supply layers above the signal routing stay as they are
[frozen]
start = "build/fdeq_lane_sixmacro/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree", "logic"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only change joins spare cells on the released base layers; the router may move signal wires and vias on M1 to M7, and the supply straps and vias from V7 up stay"

# A metal-only change adds and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
