#!/usr/bin/env bash
# ============================================================================
# run.sh  Build and run the DMA unit bench in Verilator
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${DMA_UNIT_BUILD:-$root/build/rtl-dma/unit}
tests=${*:-traffic completions doorbells flush disable weights rate room registers host_reset}

# Build
mkdir -p "$work"
verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module dma_unit_tb -Mdir "$work/obj" -o dma_unit_tb \
  "$root/rtl/mhfe_pkg.sv" \
  "$root/rtl/lib/sync_bit.sv" \
  "$root/rtl/lib/sram_256x128.sv" \
  "$root/tests/unit/dma/memory_256x128_model.sv" \
  "$root/rtl/host/desc_cache.sv" \
  "$root/rtl/host/dma_engine.sv" \
  "$root/rtl/host/host_regs.sv" \
  "$root/tests/unit/dma/dma_unit_tb.sv" > "$work/build.log" 2>&1 || {
    tail -30 "$work/build.log"
    echo "build failed"
    exit 1
  }

# Runs
passed=0
failed=0
for test in $tests; do
  log="$work/$test.log"
  if timeout 300 "$work/obj/dma_unit_tb" +test="$test" +verilator+seed+${SEED:-1} > "$log" 2>&1 \
     && grep -qx "UNIT PASS" "$log" && ! grep -q "%Error" "$log"; then
    passed=$((passed + 1))
    echo "pass  $test"
  else
    failed=$((failed + 1))
    echo "FAIL  $test"
    grep -m 5 -i "error" "$log" || tail -5 "$log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
