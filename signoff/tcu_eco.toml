# Tag check unit sign-off after the kit update
include = ["signoff/tcu.limits.toml", "signoff/tcu_block.toml"]
# The RTL with the bench's added checks, copied and patched by make bench-source
design = "build/bench/design.json"

# The database judged; the closed one is judged under the update with -D variant=base
[vars]
variant = "eco"
stage = "6_final"

[files]
synth = "build/flow/results/asap7/tcu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tcu/$variant/$stage.odb"
gds = "build/flow/results/asap7/tcu/$variant/$stage.gds"

# Extraction rules of the kit update, with M2 to M7 capacitance 10% up, made by
# flow/eco/scale_rc.py
[[corner]]
name = "SS"
rcx = "build/eco/rcx_kit_update.rules"

[[corner]]
name = "TT"
rcx = "build/eco/rcx_kit_update.rules"

[[corner]]
name = "FF"
rcx = "build/eco/rcx_kit_update.rules"

# The closed database's outline, pins, clock tree and supply-only layers
[frozen]
start = "build/flow/results/asap7/tcu/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "V8", "M9"]
reason = "the kit update is taken by ECO on the closed database, which keeps the outline, pins, clock tree and the grid above M7"

# What the ECO claims against the closed database
# The last cell of each decomposition keeps the banned cell's name, so no cell of
# the closed database is removed.
[[goal]]
figure = "cells_removed"
max = 0

# Only cells that changed master move, since legalization locks the rest. The
# command gives the two counts, not the two sets, so this bounds the count only:
# no more cells moved than were resized.
[[goal]]
figure = "moved_unchanged_cells"
value = "cells_moved - cells_resized"
max = 0
