#!/bin/sh
# ============================================================================
# run.sh  Builds and runs the transmit unit bench
# ============================================================================

# Run from the repository root. The build goes to build/rtl-tx/unit.
set -e

BUILD=build/rtl-tx/unit
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$BUILD"

# The clock gate wrapper instantiates a kit cell, whose model is read in place
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --timescale 1ns/1ps -j 2 \
  --top-module tx_unit_tb -Mdir "$BUILD" \
  rtl/mhfe_pkg.sv \
  "$CELLS" \
  rtl/lib/clock_gate.sv \
  rtl/top/crc32_beat.sv \
  rtl/top/pause_ctl.sv \
  rtl/top/host_arbiter.sv \
  rtl/top/mac_tx.sv \
  tests/unit/tx/tx_unit_tb.sv > "$BUILD/build.log" 2>&1 || { tail -40 "$BUILD/build.log"; exit 1; }

# A run passes only if the bench ends by itself with UNIT PASS and no error
status=0
"$BUILD/Vtx_unit_tb" "$@" > "$BUILD/run.log" 2>&1 || status=$?
cat "$BUILD/run.log"
[ "$status" -eq 0 ] || exit 1
grep -q "^UNIT PASS" "$BUILD/run.log" || exit 1
! grep -q -e "%Error" -e "UNIT FAIL" "$BUILD/run.log"
