# ============================================================================
# mhfe_top.common.toml  Top-level sign-off settings shared by its builds
# ============================================================================

# The management pin's shift clock is the tester's one clock, apart by the
# trees' difference. The host pins' copies time their own partition's ports
# alone, so they are left apart, and their port budgets count from their
# own registers.
related_clocks = [["test_clk", "test_clk_mgmt"]]

# ----------------------------------------------------------------------------
# Memories, at the top and inside the partition
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Each mode reads the partition's timing views of its own mode. The shift
# views keep the setup and hold checks at the partition's scan inputs and
# take its resets as plain inputs; the functional views are written with the
# scan inputs held at 0 and have no check there. The command takes a
# macro's Liberty by corner, not by mode, so the shift mode is timed at the
# kit's other names of the same three corners, WC, TC and BC, with the same
# cell libraries and RC, and the partition's [[macro]] gives its shift
# views under those names.
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[corner]]
name = "WC"
role = "slow"

[[corner]]
name = "TC"
role = "typical"

[[corner]]
name = "BC"
role = "fast"

[[mode]]
name    = "func"
sdc     = ["constraints/mhfe_top.func.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name    = "shift"
sdc     = ["constraints/mhfe_top.shift.sdc"]
corners = ["WC", "TC", "BC"]

# The shift mode's management and host pins carry their own copies of the
# test clock, with the test clock's limits
[[timing.clock]]
name           = "test_clk_mgmt"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name           = "test_clk_host*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.100]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# The scan ports carry nothing in the functional mode
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# First, so that no register's own entry takes the path from a chain's end
[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out*"]
modes  = ["func"]
reason = "the scan chains carry nothing in the functional mode; the shift mode times them against the test clock"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_host*_n"]
to     = ["u_host*.rst_core_n", "u_host*.rst_host_n"]
modes  = ["func"]
reason = "raw resets pass to the partitions, which synchronize them inside; the partition's own sign-off checks those synchronizers"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_mgmt_n"]
modes  = ["func"]
reason = "raw reset pins, each into its domain's two-stage synchronizer"


[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_regs.request_level", "u_cfg_regs.answer_level"]
reason = "levels of the register port's request and answer handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.second_stage"]
reason = "the core domain's synchronized reset, which the register port reads as the core domain's reset state"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_regs.hold_addr", "u_cfg_regs.hold_wdata", "u_cfg_regs.hold_write"]
reason = "register request fields, held from the request level's change until the answer"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_regs.core_answer_rdata", "u_cfg_regs.core_answer_error"]
reason = "register answer fields, held from the answer level's change until the next request"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_mgmt_n", "rst_host*_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives the resets as plain inputs"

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
names  = ["cfg_req_addr[0]", "cfg_req_addr[1]"]
reason = "registers are 32-bit words, and the byte address's two low bits are ignored"

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after the first placement"
