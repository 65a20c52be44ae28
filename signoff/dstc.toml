include = ["signoff/dstc.limits.toml", "signoff/dstc.common.toml"]
design = "design.json"
patience = 4

# The signed-off database: the ECO's output, or with -D variant=base the flow's
# final stage
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/dstc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dstc/$variant/6_final.odb"
gds = "build/flow/results/asap7/dstc/$variant/6_final.gds"

# Hand-off views, committed from run closure-4 and compared with the ones
# that make views has just built
[[rebuilt]]
committed = "views/dstc.lef"
built = "build/views/dstc.lef"

[[rebuilt]]
committed = "views/dstc_slow.lib"
built = "build/views/dstc_slow.lib"

[[rebuilt]]
committed = "views/dstc_fast.lib"
built = "build/views/dstc_fast.lib"
