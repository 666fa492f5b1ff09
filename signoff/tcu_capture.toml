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

# The closed database's outline, pins and supply-only layers
# The capture is taken in the kit-update ECO's session, so both ECOs are held
# against the closed database. The clock tree gains the capture's gate, buffer
# and flops, and its ruled nets are routed again, so it is held by the
# hold-margin script's clock arrival instead.
[frozen]
start = "build/flow/results/asap7/tcu/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "the kit update and the capture are taken by ECO on the closed database, which keeps the outline, pins and the grid above M7"

# What the two ECOs claim against the closed database
# The last cell of each decomposition keeps the banned cell's name, and the
# capture's merge gates go in front of flops that keep theirs, so no cell of the
# closed database is removed. The capture step itself stops at 1,500 added
# cells, the limit of the change.
[[goal]]
figure = "cells_removed"
max = 0

# Only new and resized cells move, since legalization locks the rest.
[[goal]]
figure = "moved_unchanged_cells"
value = "cells_moved - cells_resized"
max = 0
