# Tag check unit sign-off
include = "signoff/tcu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/tcu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tcu/base/6_final.odb"
gds = "build/flow/results/asap7/tcu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcu_shift.sdc"]

# Clock and reset pins of the functional mode, which no port entry of the limits names
[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "presetn"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Supply feed points
# The top feeds each rail from bumps 50 um apart, a bump landing on the nearest M9
# strap of its rail. VSS bumps sit 25 um east of the VDD bumps, and none stands over
# the notch.
[power]
sources.VDD = [
  ["M9", 30.68, 25.0], ["M9", 73.88, 25.0], ["M9", 117.08, 25.0], ["M9", 181.88, 25.0],
  ["M9", 30.68, 75.0], ["M9", 73.88, 75.0], ["M9", 117.08, 75.0], ["M9", 181.88, 75.0],
  ["M9", 30.68, 125.0], ["M9", 73.88, 125.0],
  ["M9", 30.68, 175.0], ["M9", 73.88, 175.0],
]
sources.VSS = [
  ["M9", 49.68, 25.0], ["M9", 92.88, 25.0], ["M9", 157.68, 25.0], ["M9", 200.88, 25.0],
  ["M9", 49.68, 75.0], ["M9", 92.88, 75.0], ["M9", 157.68, 75.0], ["M9", 200.88, 75.0],
  ["M9", 49.68, 125.0], ["M9", 92.88, 125.0],
  ["M9", 49.68, 175.0], ["M9", 92.88, 175.0],
]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out", "scan_apb_in", "scan_apb_out"]
stage = "layout"
reason = "scan flops replace the plain flops at floorplan and are stitched into chains after placement, so the synthesized netlist has neither"
