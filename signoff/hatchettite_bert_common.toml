[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.offset]]
name = ["u_rx_lane*.capture_*"]
reason = "each lane's capture flops hang on four buffers straight off the rx_fclk pin, so that their insertion stays within the 120 ps of the RX window, while the FIFO entries behind them sit deeper in the lane's tree"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx0_n", "rst_rx1_n", "rst_ring_n"]
reason = "each reset pin is asserted asynchronously and released through an hb_reset_sync in every domain that it resets"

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

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops by odb after synthesis and stitches eight chains, one clock domain each, so scan_en is held low in the functional comparison"
