include = ["signoff/hatchettite_bert_eco1.limits.toml", "signoff/hatchettite_bert_common.toml"]
design = "build/eco1/design.json"
patience = 2

[files]
synth = "build/eco1/flow/results/asap7/hatchettite_bert/synth/1_2_yosys.v"
odb = "build/flow/results/asap7/hatchettite_bert/eco1/6_final.odb"
gds = "build/flow/results/asap7/hatchettite_bert/eco1/6_final.gds"

# the modes, on the ECO's copy of the constraints (make eco1-src), which names
# release 1.2's reference registers for the port budgets
[[mode]]
name = "func"
sdc = ["build/eco1/src/constraints/hatchettite_bert.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["build/eco1/src/constraints/hatchettite_bert.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[frozen]
start = "build/flow/results/asap7/hatchettite_bert/row12/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 adds the loss summary and the RX lanes' reset mend to release 1.2's routed layout, and every start cell, pin and clock buffer stays where it was"
# clock_tree: the 20 flops of the loss summary and the 8 of u_sync_write_reset,
# each on an existing clk_core leaf, and the two ready_stale_q flops that leave
# their rx_fclk leaves. placement: the two ready_stale_q flops, the 109 gates of
# the old fan-in cones of the ten changed rsp_rdata registers that the ECO's
# logic replaced and the 27 placement buffers that drove only them (names as the
# frozen check printed them in runs eco1-t18 to t20), and the 12 gates of the
# old cones of accept_q, read_settle_q[0] and ready_stale_q (names from the apply
# stage's list of removed cells in trial eco1-t27)
except = [
    "u_ring_access.loss_channel*", "u_ring_access.loss_seen*",
    "u_rx_lane*.u_sync_write_reset*", "u_rx_lane*.ready_stale_q*",
    "_78278_", "_78279_", "_78280_", "_78281_", "_78282_", "_78283_",
    "_78284_", "_78285_", "_78286_", "_78287_", "_78288_", "_78289_",
    "_78290_", "_78291_", "_78292_", "_78293_", "_78294_", "_78295_",
    "_78296_", "_78297_", "_78298_", "_78299_", "_78300_", "_78301_",
    "_78302_", "_78303_", "_78304_", "_78305_", "_78306_", "_78307_",
    "_78308_", "_78309_", "_78310_", "_78311_", "_78312_", "_78313_",
    "_78314_", "_78315_", "_78316_", "_78317_", "_78318_", "_78319_",
    "_78320_", "_78321_", "_78322_", "_78323_", "_78324_", "_78325_",
    "_78326_", "_78327_", "_78328_", "_78329_", "_78330_", "_78331_",
    "_78332_", "_78333_", "_78334_", "_78335_", "_78336_", "_78337_",
    "_78338_", "_78339_", "_78340_", "_78341_", "_78342_", "_78343_",
    "_78344_", "_78345_", "_78346_", "_78347_", "_78348_", "_78349_",
    "_78350_", "_78351_", "_78352_", "_78353_", "_78354_", "_78355_",
    "_78356_", "_78357_", "_78358_", "_78359_", "_78361_", "_78362_",
    "_78364_", "_78365_", "_78366_", "_78367_", "_78368_", "_78369_",
    "_78370_", "_78371_", "_78372_", "_78373_", "_78374_", "_78375_",
    "_78376_", "_78377_", "_78378_", "_83543_", "_83544_", "_83545_",
    "_83546_", "_83547_", "_83548_", "_83549_", "_83550_", "_83551_",
    "_83552_", "place15429", "place15432", "place15433", "place15434", "place15435",
    "place15436", "place15464", "place15599", "place15604", "place15605", "place15606",
    "place15607", "place15608", "place15942", "place15943", "place15944", "place15945",
    "place15946", "place15947", "place15948", "place15949", "place15950", "place15951",
    "place16162", "place16163", "place16164", "place16165",
    "_73980_", "_73982_", "_76120_", "_76122_", "_87030_", "_87031_",
    "_87032_", "_87033_", "_87174_", "_87175_", "_87176_", "_87186_",
]

# the ECO moves no start cell
[[goal]]
figure = "cells_moved"
max = 0

# twice the plan's estimates of 410 cells and 720 nets
[[goal]]
figure = "cells_added"
max = 820

[[goal]]
figure = "nets_rerouted"
max = 1440

# release 1.2's bound of 7,243.8 um2 and the 43.9 um2 that the plan estimates the ECO adds
[[goal]]
figure = "cell_area_um2"
max = 7287.7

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

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx0_n", "rst_rx1_n", "rst_ring_n"]
reason = "each reset pin is asserted asynchronously and released through an hb_reset_sync in every domain that it resets. Logic behind a copy takes the reset at an edge of that domain's clock, which may be still, so no other domain reads it before seeing it reset: each RX FIFO's read side waits for its lane's two RX-domain copies through u_sync_write_reset, the lane's ready level is gated by the core's copy before it crosses, and each side of the ring handshake waits for the other's level to read low"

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
gated_by = ["u_rst_core_sync.rst_n*"]
reason = "engine ready is a level that stays high until the next core reset, synchronized into its rx lane; the synchronized core reset gates it so that a core reset takes it low at once"

[[crossing]]
scheme = "reset"
from = ["u_rst_core_sync.rst_n"]
reason = "the synchronized core reset gates the engine ready on its way into each lane's ready synchronizer, so that a core reset takes that level low at once rather than at a clk_core edge; it reaches only the first stage of u_sync_ready"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_rx0_sync.rst_n*", "u_rst_rx1_sync.rst_n*", "u_rst_core_rx0_sync.rst_n*", "u_rst_core_rx1_sync.rst_n*"]
reason = "each lane's two RX-domain reset copies, levels that stay high until the next reset, each through an hb_sync into clk_core, where the FIFO's read side waits for both before it reads"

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
