include = ["signoff/hatchettite_bert_eco1.limits.toml", "signoff/hatchettite_bert_common.toml"]
design = "build/eco1/design.json"
patience = 2

[files]
synth = "build/eco1/flow/results/asap7/hatchettite_bert/synth/1_2_yosys.v"
odb = "build/flow/results/asap7/hatchettite_bert/eco1/6_final.odb"
gds = "build/flow/results/asap7/hatchettite_bert/eco1/6_final.gds"

[frozen]
start = "build/flow/results/asap7/hatchettite_bert/row12/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 adds the loss summary to release 1.2's routed layout, and every start cell, pin and clock buffer stays where it was"

# the ECO moves no start cell
[[goal]]
figure = "cells_moved"
max = 0

# twice the plan's estimates of 380 cells and 650 nets
[[goal]]
figure = "cells_added"
max = 760

[[goal]]
figure = "nets_rerouted"
max = 1300

# release 1.2's bound of 7,243.8 um2 and the 40.6 um2 that the plan estimates the ECO adds
[[goal]]
figure = "cell_area_um2"
max = 7284.4

# probes of bank reads and of the held ring access
[[extra_bench]]
top = "hb_mutant_tb"
files = ["build/eco1/src/tb/hatchettite_bert_tb.sv", "build/eco1/src/tests/mutants/hb_mutant_tb.sv", "build/eco1/src/tests/mutants/hb_bank_read_check.sv", "build/eco1/src/tests/mutants/hb_held_access_check.sv"]
inc = ["build/eco1/src/tb"]
plusargs = ["+test=ring", "+test=resets"]

# release 1.3's hand-off views, copied from build/eco1/views by make eco1-handoff
[[rebuilt]]
committed = "handoff/release-1.3/hatchettite_bert.lef"
built = "build/eco1/views/hatchettite_bert.lef"

[[rebuilt]]
committed = "handoff/release-1.3/hatchettite_bert_*.lib"
built = "build/eco1/views/hatchettite_bert_*.lib"

[[rebuilt]]
committed = "handoff/release-1.3/hatchettite_bert_*.sdc"
built = "build/eco1/views/hatchettite_bert_*.sdc"

[[rebuilt]]
committed = "handoff/release-1.3/hatchettite_bert_pins.txt"
built = "build/eco1/views/hatchettite_bert_pins.txt"

[[rebuilt]]
committed = "handoff/release-1.3/hatchettite_bert_chains.txt"
built = "build/eco1/views/hatchettite_bert_chains.txt"
