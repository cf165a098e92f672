include = "signoff/ibc_engine.limits.toml"
design = "design.json"

[files]
synth = "build/ibc_engine/synth.v"
def = "build/ibc_engine/final.def"
gds = "build/ibc_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ibc_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibc_engine.shift.sdc"]

# clk_phase is timed against clk at the block pin, not at the mean register
# arrival, because it only loads the divider register beside that pin.
[[timing.port]]
name = "clk_phase"
input_ns = [0.05, 0.300]

[[timing.port]]
name = "scan_*"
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
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "ibc_lane"
lef = "build/ibc_lane/ibc_lane.lef"
gds = "build/ibc_lane/final.gds"
lib = { slow = "build/ibc_lane/ibc_lane_SS.lib", typical = "build/ibc_lane/ibc_lane_TT.lib", fast = "build/ibc_lane/ibc_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan, and the chains of the top and of the lanes are joined to the scan ports after the first placement"
