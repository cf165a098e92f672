include = "signoff/ibc_lane.limits.toml"
design = "designs/ibc_lane.json"

[files]
synth = "build/ibc_lane/synth.v"
def = "build/ibc_lane/final.def"
gds = "build/ibc_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ibc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibc_lane.shift.sdc"]

# Lane budgets are the lane's own: 40% of the period on each side of the channel.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into chains by location after the first placement"

# Shift mode holds every bank write, which the RTL shows but a netlist with
# stitched chains cannot: there scan_en shifts every flop. The run therefore
# counts for coverage and mutants and stays out of the netlist simulations.
[[extra_bench]]
top = "ibc_lane_tb"
files = ["tb/lane/ibc_lane_tb.sv"]
plusargs = ["+test=shift +seed=4"]
