# Tag check unit sign-off
include = "signoff/tcu.limits.toml"
design = "design.json"

# The database judged; another stage's can be named with -D stage=NAME while working
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/tcu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tcu/base/$stage.odb"
gds = "build/flow/results/asap7/tcu/base/$stage.gds"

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

# Scan ports in the functional mode, where the constraints give them half a period
# of their own clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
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

# Reserved and ignored port bits
[[allow]]
what = "constant_output"
names = ["pol_miss_data[61]", "pol_miss_data[62]", "pol_miss_data[63]"]
reason = "bits 63:61 of the miss message carry the reason, which is 0 for a rule miss, the only miss the block sends"

[[allow]]
what = "unread_input"
names = ["apb_pprot[1]", "apb_pprot[2]"]
reason = "only the privileged bit of the APB protection type is used; the secure and instruction bits are ignored"

# Clock and reset crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "presetn"]
reason = "asynchronous reset pins, each entering a two-stage synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request"]
reason = "APB request level into the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.address", "u_apb_regs.write", "u_apb_regs.write_data", "u_apb_regs.strobe", "u_apb_regs.protection"]
reason = "APB payload, held while the request level is up and used only once the synchronized level is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge", "u_regs.core_ready"]
reason = "acknowledge level and core-ready status into the APB domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data", "u_regs.error"]
reason = "read data and error, held while the acknowledge level is up and taken only once the synchronized level is seen"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out", "scan_apb_in", "scan_apb_out"]
stage = "layout"
reason = "scan flops replace the plain flops at floorplan and are stitched into chains after placement, so the synthesized netlist has neither"
