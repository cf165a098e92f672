include = ["signoff/ibc_lane-1200.limits.toml", "signoff/ibc_lane.shared.toml"]
design = "designs/ibc_lane-1200.json"

[[mode]]
name = "func"
sdc = ["constraints/ibc_lane.func.sdc"]
vars = { core_period = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/ibc_lane.shift.sdc"]
vars = { core_period = "833" }
