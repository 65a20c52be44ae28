# Macros, ports, modes and crossings of dstc, for release 1.0 and for its ECOs

# Kit SRAMs with the project's own models
[[macro]]
name = "fakeram7_256x256"
model = ["macros/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/models/fakeregfile_128x64.sv"]

# Drivers and loads at the ports, which the limits leave to the implementation
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan shift: the tester's budget, 30% of the 10 ns period on each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Scan ports in function mode: 30% of each chain's clock period on each side
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 29.7]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 29.7]

[[mode]]
name = "func"
sdc = ["flow/constraints/dstc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/dstc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.release_stage"]
reason = "core reset pin, asserted asynchronously and released on core_clk"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset_sync.release_stage"]
reason = "rx reset pin, asserted asynchronously and released on rx_clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.release_stage"]
reason = "APB reset pin, asserted asynchronously and released on pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray", "u_rx_fifo.write_binary[3]", "u_rx_fifo.read_gray", "u_rx_fifo.read_binary[3]"]
reason = "rx FIFO Gray pointers; synthesis merges each pointer's top bit with the binary count's"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.rx_pending", "u_rx_fifo.core_pending", "u_core_reset_sync.release_stage[1]", "u_rx_reset_sync.release_stage[1]", "u_rx_fifo.u_sync_to_core.sync_out[1]", "u_rx_fifo.u_sync_to_rx.sync_out[1]"]
reason = "rx FIFO reset handshake: each side's reset or pending level, synchronised into the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge", "u_apb_bridge.blocked", "u_regfile.irq_level"]
reason = "APB four-phase handshake levels and the interrupt level"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.entry"]
to = ["u_rx_fifo.rx_word"]
reason = "rx FIFO words, read only after the synchronised write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_address", "u_apb_bridge.held_write_data", "u_apb_bridge.held_write"]
reason = "APB access held stable on pclk while the synchronised request is high"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_read_data"]
to = ["u_apb_bridge.apb_rdata"]
reason = "read data held stable on core_clk while the synchronised acknowledge is high"
