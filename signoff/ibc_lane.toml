include = ["signoff/ibc_lane.limits.toml", "signoff/ibc_lane.shared.toml"]
design = "designs/ibc_lane.json"

[[mode]]
name = "func"
sdc = ["constraints/ibc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibc_lane.shift.sdc"]
