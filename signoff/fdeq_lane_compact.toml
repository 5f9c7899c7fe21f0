# fdeq_lane_compact sign-off configuration: the 1.4 lane in the derivative's shorter outline

# The cloned registers come from the layout's clone stage, and the supply feed
# points from the derivative's own M9 straps
include = ["signoff/fdeq_lane_compact.limits.toml", "signoff/fdeq_lane_compact.retimed.toml",
  "signoff/fdeq_lane.common.toml", "signoff/fdeq_lane_compact.supply.toml"]
design = "designs/fdeq_lane_compact.json"

[files]
synth = "build/fdeq_lane_compact/synth/fdeq_lane.v"
def = "build/fdeq_lane_compact/6_final.def"
gds = "build/fdeq_lane_compact/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fdeq_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdeq_lane.shift.sdc"]

# The clone stage writes the list of cloned registers; the committed copy must equal it
[[rebuilt]]
committed = "signoff/fdeq_lane_compact.retimed.toml"
built = "build/fdeq_lane_compact/reports/retimed.toml"

# The feed points follow from the floorplan's straps; the committed copy must equal them
[[rebuilt]]
committed = "signoff/fdeq_lane_compact.supply.toml"
built = "build/fdeq_lane_compact/reports/supply.toml"
