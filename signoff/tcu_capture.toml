# Tag check unit sign-off after the fault capture ECO
include = ["signoff/tcu.limits.toml", "signoff/tcu_block.toml"]

# The patched RTL, bench and model, copied and patched by make capture-source
design = "build/capture/design.json"

# The resynthesized patched RTL stands for the functional change in the proof of
# the ECO'd netlist.
[files]
synth = "build/flow/results/asap7/tcu/capture_reference/1_2_yosys.v"
odb = "build/flow/results/asap7/tcu/capture/6_final.odb"
gds = "build/flow/results/asap7/tcu/capture/6_final.gds"

# Extraction rules of the kit update, which the capture is placed under
[[corner]]
name = "SS"
rcx = "build/eco/rcx_kit_update.rules"

[[corner]]
name = "TT"
rcx = "build/eco/rcx_kit_update.rules"

[[corner]]
name = "FF"
rcx = "build/eco/rcx_kit_update.rules"

# The kit-update ECO'd database's outline, pins and supply-only layers
# The clock tree gains the capture's gate, buffer and flops, and its ruled nets
# are routed again, so it is held by the hold-margin script's clock arrival
# instead.
[frozen]
start = "build/flow/results/asap7/tcu/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "the capture is taken by ECO on the kit-update ECO'd database, which the chip top places, so its ports, pins, outline and the grid above M7 stay as they are"

# What the ECO claims against the kit-update ECO'd database
# The capture, its merge gates, its clock buffer and the repair buffers are the
# only new cells, and the specification of the change allows 1,500.
[[goal]]
figure = "cells_added"
max = 1500

# The merge gates are put in front of the register block's flops, which keep
# their names, so no cell is removed.
[[goal]]
figure = "cells_removed"
max = 0

# Only new and resized cells move, since legalization locks the rest.
[[goal]]
figure = "moved_unchanged_cells"
value = "cells_moved - cells_resized"
max = 0
