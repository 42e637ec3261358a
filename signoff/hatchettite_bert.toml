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

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx0_n", "rst_rx1_n", "rst_ring_n"]
reason = "each reset pin is asserted asynchronously and released through an hb_reset_sync in every domain that it resets. Logic behind a copy takes the reset only at an edge of that domain's clock, so release 1.2 needs rx_fclkN to run during every reset of the core and of its lane"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_lane*.u_fifo.write_gray_q", "u_rx_lane*.u_fifo.read_gray_q"]
reason = "Gray-coded FIFO pointers, one bit changing per step, through a two-flop hb_sync into the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_lane*.u_fifo.overflow_toggle_q"]
reason = "the overflow toggle changes once per dropped segment and is turned into a pulse after its hb_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_engine*.u_table_init.ready"]
reason = "engine ready is a level that stays high until the next core reset, synchronized into its rx lane"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_handshake.request_q", "u_ring_handshake.ack_q"]
reason = "four-phase request and acknowledge levels of the ring handshake, each through an hb_sync"

[[crossing]]
scheme = "qualified"
from = ["u_rx_lane*.u_fifo.entry_q"]
reason = "FIFO entries are written before the Gray write pointer moves, and read by clk_core only once that pointer has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_*"]
reason = "the ring side holds the access word stable from raising its request until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_ring_handshake.rsp_status_q", "u_ring_handshake.rsp_rdata_q"]
reason = "the core side holds the response stable from raising its acknowledge until the request falls"
