#!/bin/sh
# usage: tb/run.sh [test ...]   (every run of the design file by default)
# VARIANT=sqm24 runs the six-channel derivative of designs/sqm24_top.json in build/bench_sqm24, with its cases in
# tests/cases/sqm24; BENCH_BUILD sets another build folder, BENCH_CASES another case folder, BENCH_PLUSARGS
# adds arguments to every run, and BENCH_DEFINES and BENCH_FILES add macros and files to the build
set -e
cd "$(dirname "$0")/.."
variant=${VARIANT:-sqm}
case $variant in
  sqm) design=design.json; build=${BENCH_BUILD:-build/bench} ;;
  sqm24) design=designs/sqm24_top.json; build=${BENCH_BUILD:-build/bench_sqm24} ;;
  *) echo "unknown VARIANT $variant (sqm or sqm24)"; exit 1 ;;
esac
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
# the SRAM's model: the kit's for the base, and for the derivative the project's own, whose stuck bit the memory
# test's fault run places
case $variant in
  sqm) sram_models="$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" ;;
  sqm24) sram_models=tb/sram_model.v ;;
esac
mkdir -p $build

# sign-off models the kit cells of the RTL from Liberty; these models serve the bench's own runs
cat > $build/cells.v <<'MODELS'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable_latch;
  always @(CLK or GATE or SCE) if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
module sg13g2_mux2_1 (output X, input A0, input A1, input S);
  assign X = S ? A1 : A0;
endmodule
MODELS
for cell in $(grep -ho "sg13g2_[a-z0-9_]* u_" rtl/*.sv | cut -d' ' -f1 | sort -u); do
  grep -q "module $cell " $build/cells.v || { echo "no model for the kit cell $cell in $build/cells.v"; exit 1; }
done

# sources, macros and runs of the design file
settings=$(python3 - $design "${BENCH_DEFINES:-}" "${BENCH_FILES:-}" <<'READ'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
defines = sorted(set(design["defines"] + bench.get("defines", [])))
print("rtl='%s'" % " ".join(design["files"]))
print("bench='%s'" % " ".join(bench["files"][:-1] + sys.argv[3].split() + bench["files"][-1:]))
defines += sys.argv[2].split()
print("defines='%s'" % " ".join("+define+" + name for name in defines))
# each run by its test name; a run with more arguments than +test= as NAME:ARGUMENT:...
runs = []
for argument in bench["plusargs"]:
    words = argument.split()
    runs.append(":".join([words[0].split("=", 1)[1]] + words[1:]))
print("runs='%s'" % " ".join(runs))
READ
) || { echo "can't read $design"; exit 1; }
eval "$settings"

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Itb +define+FUNCTIONAL $defines \
  --top-module sqm_top_tb --Mdir $build/obj -o sqm_top_tb \
  $rtl $sram_models \
  $build/cells.v $bench > $build/build.log 2>&1 || { tail -30 $build/build.log; exit 1; }

# the runs' arguments hold brackets, which must not be read as file patterns
set -f
if [ $# -eq 0 ]; then
  set -- $runs
fi
status=0
for test in "$@"; do
  start=$(date +%s.%N)
  arguments=$(echo "$test" | cut -s -d: -f2- | tr : ' ')
  test=${test%%:*}
  $build/obj/sqm_top_tb +test=$test $arguments +period_ns=6.666 ${BENCH_CASES:++cases=$BENCH_CASES} $BENCH_PLUSARGS > $build/$test.log 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  result=$(grep -E "^BENCH (PASS|FAIL)" $build/$test.log | tail -1)
  printf "%-14s %-11s %6.1f s\n" "$test" "${result:-no result}" "$seconds"
  [ "$(grep -E "^BENCH (PASS|FAIL)|^ERROR" $build/$test.log | tail -1)" = "BENCH PASS" ] || status=1
done
exit $status
