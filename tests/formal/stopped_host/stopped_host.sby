# ============================================================================
# stopped_host.sby  Partition flush with its host clock stopped
# ============================================================================

[tasks]
patched
unpatched

[options]
multiclock on
patched:
mode prove
depth 24
unpatched:
# 50 core cycles: reset, synchronizers, handshake and margin
mode bmc
depth 100
expect fail
--

[engines]
smtbmc z3

[script]
read_slang --ignore-assertions fakeregfile_128x64.sv fakeregfile_64x64.sv fakeram_256x128.v icg_model.v rtl/mhfe_pkg.sv rtl/lib/sync_bit.sv rtl/lib/reset_sync.sv rtl/lib/clock_gate.sv rtl/lib/gray_pointer_sync.sv rtl/lib/flush_control.sv rtl/lib/flush_acknowledge.sv rtl/lib/stream_reg_in.sv rtl/lib/stream_slice_out.sv rtl/lib/sram_256x128.sv rtl/lib/sram_2clk_128x64.sv rtl/lib/sram_2clk_64x64.sv rtl/host/desc_cache.sv rtl/host/dma_engine.sv rtl/host/host_regs.sv rtl/host/tx_frame_fifo.sv rtl/host/rx_fifo.sv rtl/host/mhfe_host.sv --top mhfe_host
read_verilog -formal stopped_host_check.v
hierarchy -top stopped_host_check
prep -top stopped_host_check
flatten
opt_clean

# Paths from the repository root, where make runs sby
[files]
patched:
rtl build/eco/rtl
unpatched:
rtl rtl
--
models/fakeregfile_128x64.sv
models/fakeregfile_64x64.sv
build/infra/kit/fakeram_256x128.v
tests/formal/stopped_host/icg_model.v
tests/formal/stopped_host/stopped_host_check.v
