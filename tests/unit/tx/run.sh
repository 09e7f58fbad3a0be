#!/bin/sh
# ============================================================================
# run.sh  Builds and runs the transmit unit bench
# ============================================================================

# Run from the repository root. The build goes to build/rtl-tx/unit.
set -e

BUILD=build/rtl-tx/unit
mkdir -p "$BUILD"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module tx_unit_tb -Mdir "$BUILD" \
  rtl/mhfe_pkg.sv \
  tests/unit/tx/ICGx1_ASAP7_75t_R.sv \
  rtl/lib/clock_gate.sv \
  rtl/top/crc32_beat.sv \
  rtl/top/pause_ctl.sv \
  rtl/top/host_arbiter.sv \
  rtl/top/mac_tx.sv \
  tests/unit/tx/tx_unit_tb.sv > "$BUILD/build.log" 2>&1 || { tail -40 "$BUILD/build.log"; exit 1; }

"$BUILD/Vtx_unit_tb" "$@" | tee "$BUILD/run.log"
tail -1 "$BUILD/run.log" | grep -q "^UNIT PASS"
