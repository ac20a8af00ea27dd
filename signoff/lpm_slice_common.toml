# kit macros, with behavioural models that write in place
[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/sram/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/sram/fakeram7_2048x39.v"]

# scan chain ends in functional mode, timed against their own clock with half a period outside
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in at the floorplan and the eight chains are stitched after global placement. The RTL has only the scan ports, with scan_out tied low."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "The core reset pin is asynchronous and enters through a two-flop synchronizer in clk. Only scan_mode, which is low here, bypasses it."

[[crossing]]
scheme = "reset"
from = ["aresetn"]
modes = ["func"]
reason = "The AXI reset pin is asynchronous and enters through a two-flop synchronizer in aclk. Only scan_mode, which is low here, bypasses it."

# outputs and inputs that the interface leaves fixed or unread
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the target answers only OKAY and SLVERR, whose low response bit is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "only aligned 32-bit words are decoded, so address bits 1:0 are ignored"

# activity from the sustained part of the workload, after the tables are loaded
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
mode = "func"
