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

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out", "scan_apb_in", "scan_apb_out"]
stage = "layout"
reason = "scan flops replace the plain flops at floorplan and are stitched into chains after placement, so the synthesized netlist has neither"
