#!/usr/bin/env bash
# ============================================================================
# run.sh  Build and run the FIFO and port register unit bench
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${FIFO_UNIT_BUILD:-$root/build/rtl-fifo/unit}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Test name and plusargs, one run a line
runs=(
  "ports       +test=ports +seed=1"
  "port_rate   +test=port_rate +seed=2"
  "port_resets +test=port_resets +seed=3"
  "tx          +test=tx +seed=4"
  "tx_short    +test=tx +seed=5 +lengths=1 +pull_gap=0"
  "tx_long     +test=tx +seed=6 +lengths=2 +pull_gap=0"
  "tx_resets   +test=tx_resets +seed=7 +run_ns=400000"
  "tx_resets2  +test=tx_resets +seed=8 +run_ns=400000 +pull_gap=0"
  "rx          +test=rx +seed=9"
  "rx_rate64   +test=rx_rate +seed=10 +lengths=1 +ready=100"
  "rx_rate2048 +test=rx_rate +seed=11 +lengths=2 +ready=100"
  "rx_resets   +test=rx_resets +seed=12 +run_ns=400000"
  "rx_resets2  +test=rx_resets +seed=13 +run_ns=400000 +ready=95 +delay=0"
)

# Build
mkdir -p "$work"
verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module fifo_unit_tb -Mdir "$work/obj" -o fifo_unit_tb \
  "$root/rtl/mhfe_pkg.sv" \
  "$root/rtl/lib/sync_bit.sv" \
  "$root/rtl/lib/reset_sync.sv" \
  "$root/rtl/lib/clock_gate.sv" \
  "$root/rtl/lib/gray_pointer_sync.sv" \
  "$root/rtl/lib/flush_control.sv" \
  "$root/rtl/lib/flush_acknowledge.sv" \
  "$root/rtl/lib/stream_reg_in.sv" \
  "$root/rtl/lib/stream_slice_out.sv" \
  "$root/rtl/lib/sram_2clk_128x64.sv" \
  "$root/rtl/lib/sram_2clk_64x64.sv" \
  "$root/models/fakeregfile_128x64.sv" \
  "$root/models/fakeregfile_64x64.sv" \
  "$cells" \
  "$root/rtl/host/tx_frame_fifo.sv" \
  "$root/rtl/host/rx_fifo.sv" \
  "$root/tests/unit/fifo/fifo_unit_tb.sv" > "$work/build.log" 2>&1 || {
    tail -30 "$work/build.log"
    echo "build failed"
    exit 1
  }

# Runs, or only those named on the command line
passed=0
failed=0
for run in "${runs[@]}"; do
  read -r name args <<< "$run"
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  log="$work/$name.log"
  # shellcheck disable=SC2086
  if timeout 600 "$work/obj/fifo_unit_tb" $args > "$log" 2>&1 \
     && [ "$(tail -n 1 "$log" | tr -d '\r')" != "" ] \
     && grep -qx "UNIT PASS" "$log" && ! grep -q "ERROR\|%Error" "$log"; then
    passed=$((passed + 1))
    echo "pass  $name  $(grep -h '^FIGURE\|^tx:\|^rx:' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "FAIL  $name"
    grep -m 5 "ERROR\|%Error" "$log" || tail -5 "$log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
