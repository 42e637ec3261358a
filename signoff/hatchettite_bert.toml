include = ["signoff/hatchettite_bert.limits.toml", "signoff/hatchettite_bert_common.toml"]
design = "design.json"
patience = 2

[files]
synth = "build/flow/results/asap7/hatchettite_bert/row12/1_2_yosys.v"
odb = "build/flow/results/asap7/hatchettite_bert/row12/6_final.odb"
gds = "build/flow/results/asap7/hatchettite_bert/row12/6_final.gds"

# the modes, each on the project's constraints
[[mode]]
name = "func"
sdc = ["constraints/hatchettite_bert.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/hatchettite_bert.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# release 1.2 gives no cell area back: at most release 1.1's 7,243.8 um2
[[goal]]
figure = "cell_area_um2"
max = 7243.8

# probes of bank reads and of the held ring access
[[extra_bench]]
top = "hb_mutant_tb"
files = ["tb/hatchettite_bert_tb.sv", "tests/mutants/hb_mutant_tb.sv", "tests/mutants/hb_bank_read_check.sv", "tests/mutants/hb_held_access_check.sv"]
inc = ["tb"]
plusargs = ["+test=ring", "+test=resets"]

# hand-off views, copied from build/views by make handoff
[[rebuilt]]
committed = "handoff/hatchettite_bert.lef"
built = "build/views/hatchettite_bert.lef"

[[rebuilt]]
committed = "handoff/hatchettite_bert_*.lib"
built = "build/views/hatchettite_bert_*.lib"

[[rebuilt]]
committed = "handoff/hatchettite_bert_*.sdc"
built = "build/views/hatchettite_bert_*.sdc"

[[rebuilt]]
committed = "handoff/hatchettite_bert_pins.txt"
built = "build/views/hatchettite_bert_pins.txt"

[[rebuilt]]
committed = "handoff/hatchettite_bert_chains.txt"
built = "build/views/hatchettite_bert_chains.txt"
