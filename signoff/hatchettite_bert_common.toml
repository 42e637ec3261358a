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

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops by odb after synthesis and stitches eight chains, one clock domain each, so scan_en is held low in the functional comparison"
