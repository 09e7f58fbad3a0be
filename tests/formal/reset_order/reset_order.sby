# ============================================================================
# reset_order.sby  Register crossing with resets in any order
# ============================================================================

[tasks]
patched    release_1_2
cover      release_1_2
unpatched
metastable release_1_2

[options]
multiclock on
patched:
# The invariants in the check are inductive in one step
mode prove
depth 4
--
cover:
mode cover
depth 40
--
unpatched:
# Host reset and release, then the core's first edge and the access
mode bmc
depth 24
expect fail
--
metastable:
# The shortest failure is at step 15
mode bmc
depth 20
expect fail
--

[engines]
smtbmc z3

[script]
~metastable: read_slang --ignore-assertions fakeregfile_128x64.sv fakeregfile_64x64.sv fakeram_256x128.v icg_model.v rtl/mhfe_pkg.sv rtl/lib/sync_bit.sv rtl/lib/reset_sync.sv rtl/lib/clock_gate.sv rtl/lib/gray_pointer_sync.sv rtl/lib/flush_control.sv rtl/lib/flush_acknowledge.sv rtl/lib/stream_reg_in.sv rtl/lib/stream_slice_out.sv rtl/lib/sram_256x128.sv rtl/lib/sram_2clk_128x64.sv rtl/lib/sram_2clk_64x64.sv rtl/host/desc_cache.sv rtl/host/dma_engine.sv rtl/host/host_regs.sv rtl/host/tx_frame_fifo.sv rtl/host/rx_fifo.sv rtl/host/mhfe_host.sv --top mhfe_host
# Synchronizers whose first stage may settle one edge late
metastable: read_verilog -formal sync_bit_late.v
metastable: read_slang --extern-modules --ignore-assertions fakeregfile_128x64.sv fakeregfile_64x64.sv fakeram_256x128.v icg_model.v rtl/mhfe_pkg.sv rtl/lib/reset_sync.sv rtl/lib/clock_gate.sv rtl/lib/gray_pointer_sync.sv rtl/lib/flush_control.sv rtl/lib/flush_acknowledge.sv rtl/lib/stream_reg_in.sv rtl/lib/stream_slice_out.sv rtl/lib/sram_256x128.sv rtl/lib/sram_2clk_128x64.sv rtl/lib/sram_2clk_64x64.sv rtl/host/desc_cache.sv rtl/host/dma_engine.sv rtl/host/host_regs.sv rtl/host/tx_frame_fifo.sv rtl/host/rx_fifo.sv rtl/host/mhfe_host.sv --top mhfe_host
patched: read_verilog -formal -DCROSSING_INVARIANTS reset_order_check.v
~patched: read_verilog -formal reset_order_check.v

# Release 1.1's fault in the design review's order: the host side leaves
# reset before core_clk has run. Its reset pin is held low for two host
# edges, as the minimum reset length does, which clears the request
# synchronizer's power-up values.
unpatched: chparam -set HOST_RESET_EDGES 2 -set CORE_AFTER_HOST 1 reset_order_check

hierarchy -top reset_order_check
proc
flatten

# Partition signals, before any optimization renames them. Without -nounset
# a connection would also cut the wire's aliases that proc made, and the
# checks would read free values.
connect -nounset -set core_reset_n        dut.u_regs.core_reset_n
connect -nounset -set host_reset_n        dut.u_regs.host_reset_n
connect -nounset -set send                dut.u_regs.send
connect -nounset -set access_decode       dut.u_regs.access_decode
connect -nounset -set access_result       dut.u_regs.access_result
connect -nounset -set access_write        dut.u_regs.access_write
connect -nounset -set access_word         dut.u_regs.access_word
connect -nounset -set write_value         dut.u_regs.write_value
connect -nounset -set write_strobe        dut.u_regs.write_strobe

# Crossing state for the invariants, host_armed being new in release 1.2
patched:
connect -nounset -set core_reset_first    dut.u_core_reset.first_stage
connect -nounset -set host_reset_first    dut.u_host_reset.first_stage
connect -nounset -set bus_req_valid       dut.bus_req_valid
connect -nounset -set bus_req_write       dut.bus_req_write
connect -nounset -set bus_req_addr        dut.bus_req_addr
connect -nounset -set bus_req_wdata       dut.bus_req_wdata
connect -nounset -set request_toggle      dut.u_regs.request_toggle
connect -nounset -set request_write       dut.u_regs.request_write
connect -nounset -set request_word        dut.u_regs.request_word
connect -nounset -set request_wdata       dut.u_regs.request_wdata
connect -nounset -set request_sync_first  dut.u_regs.u_request_sync.first_stage
connect -nounset -set request_toggle_host dut.u_regs.request_toggle_host
connect -nounset -set answer_toggle       dut.u_regs.answer_toggle
connect -nounset -set answer_error        dut.u_regs.answer_error
connect -nounset -set answer_sync_first   dut.u_regs.u_answer_sync.first_stage
connect -nounset -set answer_toggle_core  dut.u_regs.answer_toggle_core
connect -nounset -set running_sync_first  dut.u_regs.u_host_reset_sync.first_stage
connect -nounset -set host_running_core   dut.u_regs.host_running_core
connect -nounset -set host_armed          dut.u_regs.host_armed
connect -nounset -set access_busy         dut.u_regs.access_busy
connect -nounset -set waiting             dut.u_regs.waiting
--

prep -top reset_order_check

# The RAM model's warning print would keep the whole partition in the
# model. It has no effect on any state, so it is removed, and what is left
# is the cone of the properties.
delete t:$print
opt_clean

# A misspelt connection would leave a wire undriven, and so free
check -assert
stat

# Paths from the repository root, where make runs sby
[files]
release_1_2:
rtl build/eco_reset/rtl
--
~release_1_2:
rtl build/eco/rtl
--
models/fakeregfile_128x64.sv
models/fakeregfile_64x64.sv
build/infra/kit/fakeram_256x128.v
tests/formal/stopped_host/icg_model.v
tests/formal/reset_order/reset_order_check.v
metastable:
tests/formal/reset_order/sync_bit_late.v
--
