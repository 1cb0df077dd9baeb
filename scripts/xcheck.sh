#!/bin/bash
# Four-state smoke run

# Take the simulator command from the make include in tools/
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
sim=${FOUR_STATE_SIM:?set FOUR_STATE_SIM to the four-state simulator command, as the make include in tools/ does}
seed=${SEED:-1}
out=${XCHECK_DIR:-$root/build/xcheck}
rtl=${RTL_DIR:-rtl}
bench=${BENCH_DIR:-build/bench/src/tb}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"
cd "$root"
[ -f "$bench/ctd_tb.sv" ] || { echo "xcheck: FAIL, no testbench in $bench (make bench-sources)"; exit 1; }

# List the sources, with the kit's cell models as a library
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "-v $cells/primitives.v"
  echo "-v $cells/sky130_fd_sc_hd.v"
  echo "$bench/ctd_tb_pkg.sv"
  echo "$bench/sram_model.sv"
  ls "$rtl"/*.sv
  echo "$bench/ctd_tb.sv"
} > "$out/files.f"

# Run one search from memories and registers that start unknown
echo "xcheck: four-state run of ctd_tb, seed $seed, log in $out/run.log"
set +e
$sim -f "$out/files.f" --top ctd_tb --seed "$seed" +test=xcheck > "$out/run.log" 2>&1
status=$?
set -e
grep -E "ERROR|SCORE MISMATCH|BENCH" "$out/run.log" | head -40 || true

# Pass only on a clean exit whose verdict is BENCH PASS
if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS$" "$out/run.log"; then
  echo "xcheck: FAIL (simulator exit $status)"
  exit 1
fi
echo "xcheck: PASS"
