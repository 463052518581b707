#!/usr/bin/env bash
# usage: tb/run_bench.sh verilator|sim|random|ref [RUN...], a RUN written as test=random,seed=2
set -u
cd "$(dirname "$0")/.."

mode=${1:-verilator}
shift || true
bench_dir=${BENCH_DIR:-build/bench}
mkdir -p "$bench_dir"

# the runs of the design's own bench
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/aou.json"))["bench"]["plusargs"]))')
if [ "${#runs[@]}" -eq 0 ] || [ -z "${runs[0]}" ]; then
  echo "no runs in the bench plusargs of designs/aou.json"
  exit 1
fi
if [ $# -gt 0 ]; then
  runs=()
  for name in "$@"; do runs+=("+${name//,/ +}"); done
fi

# sources: RTL from the design description, macro models, kit cells, then the bench
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/aou.json"))["files"]))')
mapfile -t bench < tb/aou_tb.f
models=(models/*.v)
cells=()
for cell_file in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v; do cells+=(-v "$cell_file"); done
sources=("${rtl[@]}" "${models[@]}" "${bench[@]}")

run_name() {
  local name=${1//+/}
  echo "${name// /,}"
}

failures=0
report() {
  local name=$1 log=$2 seconds=$3
  local verdict
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  [ -z "$verdict" ] && verdict="BENCH FAIL (no verdict)"
  [ "$verdict" != "BENCH PASS" ] && failures=$((failures + 1))
  printf '%-24s %-26s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
}

case $mode in
  ref)
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir "$bench_dir/ref" -o check \
      --top-module aou_tb_ref_check rtl/aou_pkg.sv tb/aou_ref_pkg.sv tb/aou_tb_ref_check.sv > "$bench_dir/ref.log" 2>&1 \
      || { echo "reference check did not build, see $bench_dir/ref.log"; exit 1; }
    "$bench_dir/ref/check" | tee "$bench_dir/ref_run.log" | grep -E '^(ERROR|BENCH|[0-9]+ vectors)'
    grep -q '^BENCH PASS' "$bench_dir/ref_run.log"
    exit $?
    ;;
  verilator)
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1ps \
      --Mdir "$bench_dir/verilator" -j "${BENCH_THREADS:-3}" -o aou_tb --top-module aou_tb \
      "${cells[@]}" "${sources[@]}" > "$bench_dir/verilator_build.log" 2>&1 \
      || { echo "bench did not build, see $bench_dir/verilator_build.log"; exit 1; }
    total=0
    for plusargs in "${runs[@]}"; do
      name=$(run_name "$plusargs")
      log="$bench_dir/verilator_$name.log"
      start=$(date +%s.%N)
      # shellcheck disable=SC2086
      timeout 300 "$bench_dir/verilator/aou_tb" $plusargs +period_ns=1 > "$log" 2>&1
      seconds=$(echo "$(date +%s.%N) - $start" | bc)
      total=$(echo "$total + $seconds" | bc)
      report "$name" "$log" "$seconds"
    done
    printf 'all runs together %.1f s (limit 40 s)\n' "$total"
    ;;
  sim|random)
    if [ -z "${SIM_CMD:-}" ]; then
      echo "SIM_CMD is not set: the simulator command comes from tools/"
      exit 1
    fi
    seeds=(0)
    [ "$mode" = random ] && read -r -a seeds <<< "${RANDOM_SEEDS:-1 2 3}"
    for plusargs in "${runs[@]}"; do
      name=$(run_name "$plusargs")
      for seed in "${seeds[@]}"; do
        log="$bench_dir/${mode}_${name}_$seed.log"
        extra=()
        # shellcheck disable=SC2206
        [ "$mode" = random ] && extra=(${SIM_RANDOM_START//SEED/$seed})
        start=$(date +%s.%N)
        # shellcheck disable=SC2086
        timeout 900 $SIM_CMD "${extra[@]}" "${cells[@]}" "${sources[@]}" $plusargs +period_ns=1 > "$log" 2>&1
        seconds=$(echo "$(date +%s.%N) - $start" | bc)
        report "$name/$seed" "$log" "$seconds"
      done
    done
    ;;
  *)
    echo "unknown mode $mode"
    exit 2
    ;;
esac

echo "$failures failed"
[ "$failures" -eq 0 ]
