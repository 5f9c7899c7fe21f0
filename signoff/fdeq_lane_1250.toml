# fdeq_lane_1250 sign-off configuration: the lane at the 1.25 GHz grade

# The cloned registers come from the layout's clone stage
include = ["signoff/fdeq_lane_1250.limits.toml", "signoff/fdeq_lane_1250.retimed.toml", "signoff/fdeq_lane.common.toml",
  "signoff/fdeq_lane.supply.toml"]
design = "designs/fdeq_lane_1250.json"

[files]
synth = "build/fdeq_lane_1250/synth/fdeq_lane.v"
def = "build/fdeq_lane_1250/6_final.def"
gds = "build/fdeq_lane_1250/6_final.gds"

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
