# ============================================================================
# mhfe_host.common.toml  Partition sign-off settings shared by its builds
# ============================================================================

# Both shift clocks are the tester's one clock, apart by the top's insertion
related_clocks = [["test_clk", "test_clk_core"]]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# The top's memories, which the partition's bench builds with the top
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mhfe_host.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mhfe_host.shift.sdc"]

# The shift mode's core_clk pin carries its own copy of the test clock, late
# by the top's insertion to the pin, with the test clock's limits
[[timing.clock]]
name           = "test_clk_core"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.100]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name      = "host_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
against   = "mean"

# Core-side ports: the top's 600 ps share of the core period
[[timing.port]]
name      = "tx_*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
against   = "mean"

[[timing.port]]
name      = "rx_*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
against   = "mean"

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
against   = "mean"

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
against   = "mean"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
against   = "mean"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# First, so that no register's own entry takes the path from a chain's end
[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out*"]
modes  = ["func"]
reason = "a chain's last register drives its scan output, which carries nothing in the functional mode"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_host_n"]
modes  = ["func"]
reason = "raw reset pins, each into its domain's two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_host_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives the resets as plain inputs"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tx_fifo.commit_gray", "u_tx_fifo.freed_gray", "u_rx_fifo.write_gray", "u_rx_fifo.freed_gray"]
reason = "Gray pointers of committed and freed words, a two-stage synchronizer on each bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tx_fifo.u_host_flush.request", "u_tx_fifo.u_host_flush.acknowledge", "u_tx_fifo.u_core_flush.flushing",
          "u_rx_fifo.u_host_flush.request", "u_rx_fifo.u_host_flush.acknowledge", "u_rx_fifo.u_core_flush.flushing"]
reason = "levels of the FIFOs' flush and reset handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request_toggle", "u_regs.answer_toggle"]
reason = "toggles of the register request and answer handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host_reset.second_stage"]
reason = "the host side's synchronized reset, which the register crossing reads as the host domain's reset state"

[[crossing]]
scheme = "qualified"
from   = ["u_tx_fifo.g_length_row[*].value"]
to     = ["u_tx_fifo.entry"]
reason = "frame lengths, read only below the synchronized commit pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_fifo.g_word_row[*].value"]
to     = ["u_rx_fifo.bytes_low", "u_rx_fifo.rx_out_last"]
reason = "word delimiters, read only below the synchronized commit pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.request_wdata", "u_regs.request_write", "u_regs.request_word"]
reason = "register request fields, held from the request toggle until the answer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.answer_rdata", "u_regs.answer_error"]
reason = "register answer fields, held from the answer toggle until the next request"

# ----------------------------------------------------------------------------
# Cells that the layout adds
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches between the scan chains' clock domains, added when the chains are stitched"

# ----------------------------------------------------------------------------
# Port bits that the logic does not read
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["host_cpl_bytes"]
reason = "the DMA engine counts each frame's beats and bytes from its own request, so a completion's byte count is not needed"

[[allow]]
what   = "unread_input"
names  = ["reg_req_addr[0]", "reg_req_addr[1]"]
reason = "registers are 32-bit words, and the byte address's two low bits are ignored"

[[allow]]
what   = "unread_input"
names  = ["rx_frame_bytes[5]"]
reason = "a beat carries 1 to 32 bytes and 32 is the only count with bit 5 set, so the receive FIFO keeps bits 4:0"

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after the first placement"
