# fdeq_lane sign-off configuration

# The cloned registers come from the layout's clone stage
include = ["signoff/fdeq_lane.limits.toml", "signoff/fdeq_lane.retimed.toml", "signoff/fdeq_lane.common.toml",
  "signoff/fdeq_lane.supply.toml"]
design = "design.json"

[files]
synth = "build/fdeq_lane/synth/fdeq_lane.v"
def = "build/fdeq_lane/6_final.def"
gds = "build/fdeq_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fdeq_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdeq_lane.shift.sdc"]

# The clone stage writes the list of cloned registers; the committed copy must equal it
[[rebuilt]]
committed = "signoff/fdeq_lane.retimed.toml"
built = "build/fdeq_lane/reports/retimed.toml"
