# Tag check unit: modes, ports, supply feed, crossings and macros of the block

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
# The top feeds each rail from bumps 50 um apart, VSS bumps east of the VDD bumps,
# none over the notch. A bump's 16 um pad lands on the one M9 strap of its rail
# below it, so each bump feeds five points along that strap, 4 um apart. With a
# single point a bump (run 13), each bump's current entered the strap at one spot.
[power]
sources.VDD = [
  ["M9", 30.68, 17.0], ["M9", 30.68, 21.0], ["M9", 30.68, 25.0], ["M9", 30.68, 29.0], ["M9", 30.68, 33.0],
  ["M9", 73.88, 17.0], ["M9", 73.88, 21.0], ["M9", 73.88, 25.0], ["M9", 73.88, 29.0], ["M9", 73.88, 33.0],
  ["M9", 117.08, 17.0], ["M9", 117.08, 21.0], ["M9", 117.08, 25.0], ["M9", 117.08, 29.0], ["M9", 117.08, 33.0],
  ["M9", 181.88, 17.0], ["M9", 181.88, 21.0], ["M9", 181.88, 25.0], ["M9", 181.88, 29.0], ["M9", 181.88, 33.0],
  ["M9", 30.68, 67.0], ["M9", 30.68, 71.0], ["M9", 30.68, 75.0], ["M9", 30.68, 79.0], ["M9", 30.68, 83.0],
  ["M9", 73.88, 67.0], ["M9", 73.88, 71.0], ["M9", 73.88, 75.0], ["M9", 73.88, 79.0], ["M9", 73.88, 83.0],
  ["M9", 117.08, 67.0], ["M9", 117.08, 71.0], ["M9", 117.08, 75.0], ["M9", 117.08, 79.0], ["M9", 117.08, 83.0],
  ["M9", 181.88, 67.0], ["M9", 181.88, 71.0], ["M9", 181.88, 75.0], ["M9", 181.88, 79.0], ["M9", 181.88, 83.0],
  ["M9", 30.68, 117.0], ["M9", 30.68, 121.0], ["M9", 30.68, 125.0], ["M9", 30.68, 129.0], ["M9", 30.68, 133.0],
  ["M9", 73.88, 117.0], ["M9", 73.88, 121.0], ["M9", 73.88, 125.0], ["M9", 73.88, 129.0], ["M9", 73.88, 133.0],
  ["M9", 30.68, 167.0], ["M9", 30.68, 171.0], ["M9", 30.68, 175.0], ["M9", 30.68, 179.0], ["M9", 30.68, 183.0],
  ["M9", 73.88, 167.0], ["M9", 73.88, 171.0], ["M9", 73.88, 175.0], ["M9", 73.88, 179.0], ["M9", 73.88, 183.0],
]
sources.VSS = [
  ["M9", 49.68, 17.0], ["M9", 49.68, 21.0], ["M9", 49.68, 25.0], ["M9", 49.68, 29.0], ["M9", 49.68, 33.0],
  ["M9", 92.88, 17.0], ["M9", 92.88, 21.0], ["M9", 92.88, 25.0], ["M9", 92.88, 29.0], ["M9", 92.88, 33.0],
  ["M9", 157.68, 17.0], ["M9", 157.68, 21.0], ["M9", 157.68, 25.0], ["M9", 157.68, 29.0], ["M9", 157.68, 33.0],
  ["M9", 200.88, 17.0], ["M9", 200.88, 21.0], ["M9", 200.88, 25.0], ["M9", 200.88, 29.0], ["M9", 200.88, 33.0],
  ["M9", 49.68, 67.0], ["M9", 49.68, 71.0], ["M9", 49.68, 75.0], ["M9", 49.68, 79.0], ["M9", 49.68, 83.0],
  ["M9", 92.88, 67.0], ["M9", 92.88, 71.0], ["M9", 92.88, 75.0], ["M9", 92.88, 79.0], ["M9", 92.88, 83.0],
  ["M9", 157.68, 67.0], ["M9", 157.68, 71.0], ["M9", 157.68, 75.0], ["M9", 157.68, 79.0], ["M9", 157.68, 83.0],
  ["M9", 200.88, 67.0], ["M9", 200.88, 71.0], ["M9", 200.88, 75.0], ["M9", 200.88, 79.0], ["M9", 200.88, 83.0],
  ["M9", 49.68, 117.0], ["M9", 49.68, 121.0], ["M9", 49.68, 125.0], ["M9", 49.68, 129.0], ["M9", 49.68, 133.0],
  ["M9", 92.88, 117.0], ["M9", 92.88, 121.0], ["M9", 92.88, 125.0], ["M9", 92.88, 129.0], ["M9", 92.88, 133.0],
  ["M9", 49.68, 167.0], ["M9", 49.68, 171.0], ["M9", 49.68, 175.0], ["M9", 49.68, 179.0], ["M9", 49.68, 183.0],
  ["M9", 92.88, 167.0], ["M9", 92.88, 171.0], ["M9", 92.88, 175.0], ["M9", 92.88, 179.0], ["M9", 92.88, 183.0],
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
