#!/bin/sh
# ============================================================================
# run.sh  Builds and runs the receive unit bench
# ============================================================================

# Run from the repository root: tests/unit/rx/run.sh [+test=NAME] [+cases=FILE]
# The build goes to build/rtl-rx/unit.
set -e

BUILD=build/rtl-rx/unit
KIT=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$BUILD"

# The kit's single-port models OR a write into the old word; the copies
# store the written word
for ram in fakeram_256x64 fakeram7_256x256; do
  sed -e 's/<= *(wd_in) *| *(mem\[addr_in\]) *;/<= wd_in;/' "$KIT/$ram.v" > "$BUILD/$ram.v"
  grep -q '<= wd_in;' "$BUILD/$ram.v"
done

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module rx_unit_tb -Mdir "$BUILD" \
  rtl/mhfe_pkg.sv \
  "$KIT/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$BUILD/fakeram_256x64.v" \
  "$BUILD/fakeram7_256x256.v" \
  rtl/lib/clock_gate.sv \
  rtl/lib/sync_bit.sv \
  rtl/lib/reset_sync.sv \
  rtl/lib/sram_256x64.sv \
  rtl/lib/sram_256x256.sv \
  rtl/top/crc32_beat.sv \
  rtl/top/mac_rx.sv \
  rtl/top/classifier.sv \
  rtl/top/rx_buffer.sv \
  rtl/top/cfg_regs.sv \
  tests/unit/rx/rx_host_model.sv \
  tests/unit/rx/rx_unit_tb.sv > "$BUILD/build.log" 2>&1 || { tail -40 "$BUILD/build.log"; exit 1; }

"$BUILD/Vrx_unit_tb" +verilator+error+limit+50 "$@" | tee "$BUILD/run.log"
grep -q "^UNIT PASS" "$BUILD/run.log" && ! grep -q "UNIT FAIL\|%Error" "$BUILD/run.log"
