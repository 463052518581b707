#!/usr/bin/env bash
# usage: tb/run_bench.sh verilator|late|late-bad|late-sim|late-bad-sim|bad|sim|random|ref [RUN...], a RUN written as
# test=random,seed=2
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

# a bench built into DIR from the given sources; a build takes minutes, so it is kept while its inputs stay the same
build_kept() {
  local dir=$1
  shift
  local threads=${BENCH_THREADS:-4}
  local stamp
  [ "$threads" -gt 4 ] && threads=4
  stamp=$({ sha256sum "$@"; echo "${cells[@]}"; verilator --version; } | sha256sum | cut -d' ' -f1)
  if [ ! -x "$dir/aou_tb" ] || [ "$(cat "$dir/inputs.sha256" 2>/dev/null)" != "$stamp" ]; then
    rm -f "$dir/inputs.sha256"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1ps \
      --Mdir "$dir" -j "$threads" -o aou_tb --top-module aou_tb \
      "${cells[@]}" "$@" > "${dir}_build.log" 2>&1 \
      || { echo "bench did not build in $dir, see ${dir}_build.log"; exit 1; }
    echo "$stamp" > "$dir/inputs.sha256"
  fi
}

# The bench with the late-resolution stage, built once by Verilator or compiled at each run by the simulator.
# The simulator runs on every CPU that it is allowed, and is held to BENCH_THREADS of them.
late_dir="$bench_dir/late"
late_tool=verilator
case $mode in
  late-sim|late-bad-sim)
    late_tool=simulator
    mode=${mode%-sim}
    ;;
esac
build_late() {
  if [ "$late_tool" = verilator ]; then
    build_kept "$late_dir" "${sources[@]}" tb/aou_tb_late.sv
    return
  fi
  if [ -z "${SIM_CMD:-}" ]; then
    echo "SIM_CMD is not set: the simulator command comes from tools/"
    exit 1
  fi
  local threads=${BENCH_THREADS:-4}
  [ "$threads" -gt 4 ] && threads=4
  sim_cpus=$(python3 -c "import os; print(','.join(map(str, sorted(os.sched_getaffinity(0))[:$threads])))")
}

# one run of the late-resolution bench into LOG
run_late() {
  local log=$1
  shift
  if [ "$late_tool" = verilator ]; then
    timeout 300 "$late_dir/aou_tb" "$@" > "$log" 2>&1
  else
    # shellcheck disable=SC2086
    timeout 300 taskset -c "$sim_cpus" $SIM_CMD "${cells[@]}" "${sources[@]}" tb/aou_tb_late.sv "$@" > "$log" 2>&1
  fi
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
  late)
    # the bench with a first stage bound into every synchronizer, which takes a changed bit one edge late at
    # random under the run's seed; runs listed in tb/pending under PREFIX/RUN are expected to fail. LATE_MODE 1
    # lets a crossing bit resolve late only within the crossing paths' bound, 2 lets every change do so
    late_mode=${LATE_MODE:-1}
    case $late_mode in
      1) prefix=late ;;
      2) prefix=late-unbounded ;;
      *) echo "LATE_MODE is 1 or 2, not $late_mode"; exit 1 ;;
    esac
    [ "$late_tool" = simulator ] && prefix=sim-$prefix
    build_late

    # runs without a seed of their own are repeated for each of LATE_SEEDS, and the directed run of the
    # register crossing follows the design's runs
    late_runs=()
    for plusargs in "${runs[@]}"; do
      late_runs+=("$plusargs")
      [[ $plusargs == *+seed=* ]] && continue
      for seed in ${LATE_SEEDS:-}; do
        [ "$seed" = 1 ] || late_runs+=("$plusargs +seed=$seed")
      done
    done
    [ $# -eq 0 ] && late_runs+=("+test=reply_order")

    declare -A pending=()
    problems=0
    if [ -f tb/pending ]; then
      while read -r key reason; do
        [[ $key == "$prefix"/* ]] || continue
        if [[ $key == *:* ]] || [ -z "$reason" ]; then
          echo "tb/pending: the row $key needs a key without a colon, then the case and its cause"
          problems=$((problems + 1))
        fi
        pending[$key]=$reason
      done < tb/pending
    fi

    crossings=(core_reset fabric_reset core_up ahb_up request reply)
    declare -A first_total=() late_total=() listed=()
    for crossing in "${crossings[@]}"; do
      first_total[$crossing]=0
      late_total[$crossing]=0
    done
    expected_failures=0
    total=0
    for plusargs in "${late_runs[@]}"; do
      name=$(run_name "$plusargs")
      key="$prefix/$name"
      listed[$key]=1
      log="$bench_dir/${prefix}_$name.log"
      start=$(date +%s.%N)
      # shellcheck disable=SC2086
      run_late "$log" $plusargs +late_resolution="$late_mode" +period_ns=1
      seconds=$(echo "$(date +%s.%N) - $start" | bc)
      total=$(echo "$total + $seconds" | bc)

      verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
      [ -z "$verdict" ] && verdict="BENCH FAIL (no verdict)"
      note=""
      if [ "$verdict" = "BENCH PASS" ]; then
        if [ -n "${pending[$key]+set}" ]; then
          note="passes, but is listed in tb/pending"
          failures=$((failures + 1))
        fi
      elif [ -n "${pending[$key]+set}" ]; then
        note="pending: ${pending[$key]}"
        expected_failures=$((expected_failures + 1))
      else
        failures=$((failures + 1))
      fi
      printf '%-24s %-26s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$note"
      [ "$verdict" != "BENCH PASS" ] && grep -m 3 '^ERROR' "$log" | sed 's/^/    /'

      # first-edge and late counts per crossing
      line="    first/late"
      for crossing in "${crossings[@]}"; do
        read -r first late < <(awk -v name="$crossing" \
          '$1 == "crossing" && $2 == name { print $3, $10; found = 1 } END { if (!found) print "-", "-" }' "$log")
        if [[ $first =~ ^[0-9]+$ && $late =~ ^[0-9]+$ ]]; then
          first_total[$crossing]=$((first_total[$crossing] + first))
          late_total[$crossing]=$((late_total[$crossing] + late))
        else
          problems=$((problems + 1))
        fi
        line+=" $crossing $first/$late"
      done
      echo "$line"
    done

    # every crossing must have had changes resolved both ways over all runs
    echo "all runs together, changes resolved at the first edge / one edge late:"
    for crossing in "${crossings[@]}"; do
      printf '  %-12s %8d %8d\n' "$crossing" "${first_total[$crossing]}" "${late_total[$crossing]}"
      if [ "${first_total[$crossing]}" -eq 0 ] || [ "${late_total[$crossing]}" -eq 0 ]; then
        echo "  crossing $crossing lacks a change resolved at the first edge or one resolved late"
        problems=$((problems + 1))
      fi
    done

    # a pending row must name a run of the full list
    if [ $# -eq 0 ]; then
      for key in "${!pending[@]}"; do
        if [ -z "${listed[$key]+set}" ]; then
          echo "tb/pending: $key names no late-resolution run"
          problems=$((problems + 1))
        fi
      done
    fi
    printf 'all runs together %.1f s, %d failed as listed in tb/pending, %d problems with the records\n' \
      "$total" "$expected_failures" "$problems"
    failures=$((failures + problems))
    ;;
  late-bad)
    # every check of the reset monitor must fail on one of its bad inputs, given to the reset run
    build_late
    caught=0
    cases=0
    log_prefix=late_bad
    [ "$late_tool" = simulator ] && log_prefix=sim_late_bad
    while IFS='|' read -r check fault setting message; do
      log="$bench_dir/${log_prefix}_${fault}_$setting.log"
      if [ "$late_tool" = simulator ] || [ ! -s "$log" ] || [ "$log" -ot "$late_dir/aou_tb" ]; then
        run_late "$log" +test=reset +reset_monitor_fault="$fault" +late_resolution="$setting" +period_ns=1
      fi
      cases=$((cases + 1))
      if grep -q "^ERROR.*reset monitor: $message" "$log"; then
        caught=$((caught + 1))
        printf '%-24s %-16s late %s  caught: %s\n' "$check" "$fault" "$setting" \
          "$(grep -m 1 "^ERROR.*reset monitor: $message" "$log" | sed 's/.*reset monitor: //')"
      else
        printf '%-24s %-16s late %s  NOT CAUGHT, see %s\n' "$check" "$fault" "$setting" "$log"
        failures=$((failures + 1))
      fi
    done <<'EOF'
reset length|fall_late|0|rst_n low for
reset length|fall_late|0|hresetn low for
record|record_missing|1|no record of the rst_n change
record|record_missing|1|no record of the hresetn change
record|reply_record_missing|1|no record of the ready change
closed|ready_delay|0|outputs open after clk edge
ready|ready_delay|0|req_ready .* expected 1111
ready|early_as_late|0|req_ready .* expected closed until edge 264
ready|late_as_early|1|req_ready .* expected 1111
bus reset|hready_delay|0|hreadyout .* with hresetn low
transfer after release|early_as_late|0|transfer from hclk edge
transfer after release|hready_delay|0|ID or STATUS read
STATUS ready|status_invert|0|STATUS bit 1 reads
EOF
    echo "$caught of $cases bad inputs caught"
    ;;
  bad)
    # The design's own bench on a copy of the RTL in which an ERROR decided after the reply ends in one
    # cycle, with hreadyout raised together with hresp. Its check of two-cycle ERROR responses must fail.
    bad_dir="$bench_dir/bad"
    mkdir -p "$bad_dir"
    sed "/^ *TAKE: begin/,/^ *ERROR: begin/ s/state <= ERROR;/ahb_hreadyout <= 1'b1; state <= IDLE;/" \
      rtl/aou_ahb_regs.sv > "$bad_dir/aou_ahb_regs.sv"
    changed=$(diff rtl/aou_ahb_regs.sv "$bad_dir/aou_ahb_regs.sv" | grep -c '^>')
    if [ "$changed" -eq 0 ]; then
      echo "no ERROR after the reply found in rtl/aou_ahb_regs.sv, so the bad copy cannot be made"
      exit 1
    fi
    bad_sources=("${sources[@]/#rtl\/aou_ahb_regs.sv/$bad_dir/aou_ahb_regs.sv}")
    if [[ " ${bad_sources[*]} " != *" $bad_dir/aou_ahb_regs.sv "* ]]; then
      echo "rtl/aou_ahb_regs.sv is not among the sources of designs/aou.json"
      exit 1
    fi
    build_kept "$bad_dir/verilator" "${bad_sources[@]}"
    log="$bench_dir/bad_one_cycle_error.log"
    timeout 300 "$bad_dir/verilator/aou_tb" +test=errors +period_ns=1 > "$log" 2>&1
    message="AHB-Lite ERROR response without a first cycle of hresp 1 and hreadyout 0"
    if grep -q "^ERROR.*$message" "$log"; then
      printf '%-24s %-16s caught: %s\n' "two-cycle ERROR" "test=errors" "$(grep -m 1 "^ERROR.*$message" "$log")"
    else
      printf '%-24s %-16s NOT CAUGHT, see %s\n' "two-cycle ERROR" "test=errors" "$log"
      failures=$((failures + 1))
    fi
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
