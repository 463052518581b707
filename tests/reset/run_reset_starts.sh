#!/usr/bin/env bash
# usage: tests/reset/run_reset_starts.sh all|bad
set -u
cd "$(dirname "$0")/../.."

mode=${1:-all}
out=${RESET_STARTS_DIR:-build/reset_starts}
slice_netlist=${RESET_STARTS_SLICE_NETLIST:-build/aou_slice/final.v}
top_netlist=${RESET_STARTS_TOP_NETLIST:-build/aou/final.v}
starts=${RESET_STARTS:-45}
parallel=${RESET_STARTS_JOBS:-4}
[ "$parallel" -gt 4 ] && parallel=4
mkdir -p "$out"

if [ -z "${VERILATE_CMD:-}" ]; then
  echo "RESET STARTS FAIL VERILATE_CMD is not set: the simulator's Verilator front end comes from tools/"
  exit 1
fi
read -r -a verilate <<< "$VERILATE_CMD"
run_plusargs="+test=reset +period_ns=1 +verilator+rand+reset+2"

# kit cell models, with renamed copies for the other threshold voltages
kit=()
for cell_file in "${FLOW_HOME:-/missing}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v; do
  if [ ! -f "$cell_file" ]; then
    echo "RESET STARTS FAIL no kit cell models in ${FLOW_HOME:-FLOW_HOME, which is not set}"
    exit 1
  fi
  kit+=("$cell_file")
done
cells=()
for cell_file in "${kit[@]}"; do cells+=(-v "$cell_file"); done
mkdir -p "$out/cells"
for vt in L SL; do
  # the copies leave out the primitives, which the originals already define
  sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "${kit[@]}" > "$out/cells/cells_$vt.v"
  cells+=(-v "$out/cells/cells_$vt.v")
done

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/aou.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("designs/aou.json"))["bench"]["files"]))')
macros=(models/*.v)
if [ "${#rtl[@]}" -lt 2 ] || [ "${#bench[@]}" -lt 2 ] || [ ! -f "${macros[0]}" ]; then
  echo "RESET STARTS FAIL no file list from designs/aou.json or no macro models in models/"
  exit 1
fi

# The kit's models have no fill, tap or decap cells. They have no ports, so each level's copy of its
# netlist leaves them out.
physical='^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$'

# one level: its netlist in place of its RTL, built once, then one run for each start
# usage: run_level NAME NETLIST RTL_FILE DIR
run_level() {
  local name=$1 netlist=$2 replaced=$3 dir=$4
  local copy="$dir/netlist.v" dropped left sources=() file stamp seed

  mkdir -p "$dir/runs"
  rm -f "$dir"/runs/* "$dir/starts.txt"
  printf '%-6s not run\n' "$name" > "$dir/result.txt"
  if [ ! -f "$netlist" ]; then
    echo "RESET STARTS FAIL missing netlist $netlist"
    printf '%-6s not run, missing netlist\n' "$name" > "$dir/result.txt"
    return 1
  fi

  dropped=$(grep -cE "$physical" "$netlist")
  grep -vE "$physical" "$netlist" > "$copy"
  left=$(grep -cE '^\s*(FILLER|TAPCELL|DECAP)\w*\s' "$copy")
  if [ "$left" -ne 0 ]; then
    echo "RESET STARTS FAIL $left fill, tap or decap cells in $netlist are not written one to a line without ports"
    printf '%-6s not run, physical cells not dropped\n' "$name" > "$dir/result.txt"
    return 1
  fi
  echo "$name: $netlist, $dropped fill, tap and decap cells left out"

  for file in "${rtl[@]}"; do
    [ "$file" = "$replaced" ] || sources+=("$file")
  done
  sources+=("$copy" "${macros[@]}" "${bench[@]}")

  # a build takes minutes, so it is kept while its inputs stay the same
  stamp=$({ sha256sum "${kit[@]}" "${sources[@]}"; "${verilate[@]}" --version; } | sha256sum | cut -d' ' -f1)
  if [ ! -x "$dir/obj/bench" ] || [ "$(cat "$dir/obj/inputs.sha256" 2>/dev/null)" != "$stamp" ]; then
    rm -rf "$dir/obj"
    echo "$name: building the testbench, log in $dir/build.log"
    if ! "${verilate[@]}" --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
         --x-initial unique --x-assign unique --top-module aou_tb --Mdir "$dir/obj" -j "$parallel" -o bench \
         "${cells[@]}" "${sources[@]}" > "$dir/build.log" 2>&1 || [ ! -x "$dir/obj/bench" ]; then
      tail -20 "$dir/build.log"
      echo "RESET STARTS FAIL the testbench did not build with $netlist"
      printf '%-6s not run, the testbench did not build\n' "$name" > "$dir/result.txt"
      return 1
    fi
    echo "$stamp" > "$dir/obj/inputs.sha256"
  fi

  # starts in parallel
  for seed in $(seq 1 "$starts"); do
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do wait -n; done
    (
      # shellcheck disable=SC2086
      timeout 600 "$dir/obj/bench" $run_plusargs "+verilator+seed+$seed" > "$dir/runs/seed$seed.log" 2>&1
      echo $? > "$dir/runs/seed$seed.status"
    ) &
  done
  wait

  judge_level "$name" "$netlist" "$dropped" "$dir"
}

# every start must end with exit 0, BENCH PASS as its only verdict, no error and one count of requests
# taken at edges 1 to 3
judge_level() {
  local name=$1 netlist=$2 dropped=$3 dir=$4
  local seed log status verdict figure note passed=0 taking=0 taken=0 problems=0
  : > "$dir/starts.txt"
  for seed in $(seq 1 "$starts"); do
    log="$dir/runs/seed$seed.log"
    status=$(cat "$dir/runs/seed$seed.status" 2>/dev/null)
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" 2>/dev/null | tail -1)
    figure=$(sed -n 's/^FIGURE power_up_requests_taken \([0-9][0-9]*\)$/\1/p' "$log" 2>/dev/null)
    note=""
    case $status in
      0) ;;
      124) note="time-out after 600 s, " ;;
      *) note="exit ${status:-missing}, " ;;
    esac
    if [ -z "$verdict" ]; then
      note+="no verdict, "
    elif [ "$verdict" != "BENCH PASS" ] || grep -qE '^BENCH FAIL|%Error|Assertion failed' "$log"; then
      note+="BENCH FAIL, "
    fi
    if [ "$(grep -c '^FIGURE power_up_requests_taken' "$log" 2>/dev/null)" != 1 ] || [ -z "$figure" ]; then
      note+="no FIGURE power_up_requests_taken line, "
      figure="-"
    else
      [ "$figure" -gt 0 ] && taking=$((taking + 1))
      taken=$((taken + figure))
    fi
    note=${note%, }
    if [ -z "$note" ]; then
      passed=$((passed + 1))
      note="BENCH PASS"
    else
      problems=$((problems + 1))
      grep -m 1 '^ERROR' "$log" 2>/dev/null | sed "s/^/    seed $seed: /"
    fi
    printf '%-6s %4d  %-4s  %s\n' "$name" "$seed" "$figure" "$note" >> "$dir/starts.txt"
  done
  grep -v 'BENCH PASS$' "$dir/starts.txt"

  printf '%-6s %5d of %-3d %14d %14d %14d\n' "$name" "$passed" "$starts" "$taking" "$taken" "$dropped" > "$dir/result.txt"
  cat "$dir/result.txt"
  [ "$problems" -eq 0 ]
}

case $mode in
  all)
    started=$(date +%s)
    failed=0
    mkdir -p "$out/aou_slice" "$out/aou"
    printf '%-6s not run\n' slice > "$out/aou_slice/result.txt"
    printf '%-6s not run\n' top > "$out/aou/result.txt"

    # both netlists are checked before the first build, which takes minutes
    if [ ! -f "$slice_netlist" ]; then
      printf '%-6s not run, missing netlist\n' slice > "$out/aou_slice/result.txt"
      failed=1
    fi
    if [ ! -f "$top_netlist" ]; then
      printf '%-6s not run, missing netlist\n' top > "$out/aou/result.txt"
      failed=1
    fi
    if [ "$failed" -eq 0 ]; then
      run_level slice "$slice_netlist" rtl/aou_slice.sv "$out/aou_slice" || failed=1
      run_level top "$top_netlist" rtl/aou.sv "$out/aou" || failed=1
    else
      echo "RESET STARTS FAIL missing netlist"
    fi
    seconds=$(( $(date +%s) - started ))

    {
      echo "Gate-level reset test from random starts 1 to $starts"
      echo "runs: $run_plusargs +verilator+seed+N, at most $parallel at a time"
      echo "slice: the slice's netlist for the four copies in the top's RTL"
      echo "top: the top's netlist with the slices by their RTL"
      echo
      echo "taking: starts that took at least one request at clk edges 1 to 3 (rst_n low from time zero)"
      echo "taken: requests taken at those edges, over all starts"
      echo "dropped: fill, tap and decap instances left out of the copy of the netlist (no ports, no kit model)"
      echo
      printf '%-6s %11s %14s %14s %14s\n' level passed taking taken dropped
      cat "$out/aou_slice/result.txt" "$out/aou/result.txt"
      echo
      sha256sum "$slice_netlist" "$top_netlist" 2>&1
      echo
      echo "$seconds s in all"
      if [ "$failed" -eq 0 ]; then echo "RESET STARTS PASS"; else echo "RESET STARTS FAIL"; fi
    } > "$out/summary.txt"
    echo
    cat "$out/summary.txt"
    exit $failed
    ;;

  bad)
    # a planted fault in a copy of the slice's netlist must fail every start that it runs
    case_file=tests/cases/reset_starts_rsp_data.sed
    bad_dir="$out/bad"
    mkdir -p "$bad_dir"
    if [ ! -f "$slice_netlist" ] || [ ! -f "$case_file" ]; then
      echo "RESET STARTS FAIL missing $slice_netlist or $case_file"
      exit 1
    fi
    sed -f "$case_file" "$slice_netlist" > "$bad_dir/final.v" || exit 1
    if cmp -s "$slice_netlist" "$bad_dir/final.v"; then
      echo "RESET STARTS FAIL $case_file changes nothing in $slice_netlist"
      exit 1
    fi
    starts=${RESET_STARTS_BAD:-2}
    if run_level slice "$bad_dir/final.v" rtl/aou_slice.sv "$bad_dir/aou_slice"; then
      echo "MISSED reset_starts_rsp_data: every start passed"
      exit 1
    fi
    if [ ! -f "$bad_dir/aou_slice/starts.txt" ] \
       || [ "$(grep -c ' BENCH FAIL' "$bad_dir/aou_slice/starts.txt")" -ne "$starts" ]; then
      echo "MISSED reset_starts_rsp_data: the script failed, but not on $starts complete starts with BENCH FAIL"
      exit 1
    fi
    echo "CAUGHT reset_starts_rsp_data: $starts of $starts starts failed"
    ;;

  *)
    echo "unknown mode $mode"
    exit 2
    ;;
esac
