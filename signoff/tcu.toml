# Tag check unit sign-off
include = ["signoff/tcu.limits.toml", "signoff/tcu_block.toml"]
# The RTL with the bench's added checks, copied and patched by make bench-source
design = "build/bench/design.json"

# The database judged; another stage's can be named with -D stage=NAME while working
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/tcu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tcu/base/$stage.odb"
gds = "build/flow/results/asap7/tcu/base/$stage.gds"
