include = ["signoff/dstc.limits.toml", "signoff/dstc.common.toml"]
name = "dstc-release11"
design = "eco/design.json"
patience = 4

# Release 1.1: the counter clear edited into release 1.0's database. The
# patched RTL (make release11-sources) is synthesised by release 1.0's script.
# With -D database=6_0_edited the edit is judged before it is routed.
[vars]
database = "6_final"

[files]
synth = "build/flow/results/asap7/dstc/release11_synth/1_2_yosys.v"
odb = "build/flow/results/asap7/dstc/release11/$database.odb"
gds = "build/flow/results/asap7/dstc/release11/6_final.gds"

# Release 1.0's signed-off database, of which the ECO moves nothing
[frozen]
start = "build/flow/results/asap7/dstc/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# ECO size, derived in doc/plan.rst (Release 1.1 ECO)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 550

[[goal]]
figure = "nets_rerouted"
max = 1800

# Release 1.1's hand-off views, compared with the ones that make views has
# just built from the ECO's database
[[rebuilt]]
committed = "views/release11/dstc.lef"
built = "build/views/release11/dstc.lef"

[[rebuilt]]
committed = "views/release11/dstc_slow.lib"
built = "build/views/release11/dstc_slow.lib"

[[rebuilt]]
committed = "views/release11/dstc_fast.lib"
built = "build/views/release11/dstc_fast.lib"
