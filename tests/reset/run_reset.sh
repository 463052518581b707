#!/usr/bin/env bash
# usage: tests/reset/run_reset.sh rtl|bad|netlist|final
set -u
cd "$(dirname "$0")/../.."

mode=${1:-rtl}
out=${RESET_DIR:-build/reset_sim}
mkdir -p "$out"

if [ -z "${SIM_CMD:-}" ]; then
  echo "SIM_CMD is not set: the simulator command comes from tools/"
  exit 1
fi
read -r -a options <<< "${RESET_SIM_OPTIONS:-}"
read -r -a netlist_options <<< "${RESET_SIM_NETLIST_OPTIONS:-}"

# kit cell models
cells=()
for cell_file in "${FLOW_HOME:-/missing}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v; do
  if [ ! -f "$cell_file" ]; then
    echo "RESET FAIL no kit cell models in ${FLOW_HOME:-FLOW_HOME, which is not set}"
    exit 1
  fi
  cells+=(-v "$cell_file")
done

rtl=()
bench=()
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/aou.json"))["files"]))')
mapfile -t bench < tests/reset/reset_tb.f
if [ "${#rtl[@]}" -eq 0 ] || [ "${#bench[@]}" -eq 0 ]; then
  echo "RESET FAIL no file list from designs/aou.json or tests/reset/reset_tb.f"
  exit 1
fi

require() {
  local missing=0
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "RESET FAIL missing $file"
      missing=1
    fi
  done
  [ "$missing" -eq 0 ]
}

# one run; its status is 0 only for a clean pass
simulate() {
  local log=$1
  shift
  local start seconds status
  start=$(date +%s.%N)
  timeout 600 $SIM_CMD "${options[@]}" "${cells[@]}" "$@" "${bench[@]}" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  grep -E '^(CLOCKS|PHASE|PIN|READY|FIRST|CHECKED|RESET)|RESET FAIL' "$log"
  grep -q '^CHECKED' "$log" || tail -20 "$log"
  [ "$status" -eq 124 ] && echo "RESET FAIL time-out after 600 s"
  printf 'simulator exit %d, %.1f s, log %s\n' "$status" "$seconds" "$log"
  [ "$status" -eq 0 ] && grep -q '^RESET PASS' "$log"
}

# a bad copy must be caught by the check that its case names
expect_caught() {
  local name=$1 message=$2 log=$3
  shift 3
  if simulate "$log" "$@"; then
    echo "MISSED $name: the run passed"
    return 1
  fi
  if ! grep -q '^CHECKED' "$log" || ! grep -q "RESET FAIL .*$message" "$log"; then
    echo "MISSED $name: no report of '$message' in a complete run"
    return 1
  fi
  echo "CAUGHT $name"
}

# a sed script that changes nothing proves nothing
apply_case() {
  local script=$1 source=$2 target=$3
  require "$script" "$source" || return 1
  mkdir -p "$(dirname "$target")"
  sed -f "$script" "$source" > "$target" || return 1
  if cmp -s "$source" "$target"; then
    echo "RESET FAIL $script changes nothing in $source"
    return 1
  fi
}

# first hclk edges against clk edges at 0.5 ns and every 1 ns: hclk rises 0.05 to 0.9 ns after a
# clk edge, two phases a run, because 2.5 clk periods make one hclk period
hclk_edges=(2.4 2.05 2.2 2.6 2.8)

# one run at each phase; the status is 0 only when every run passes
each_phase() {
  local name=$1
  shift
  local edge failed=0
  for edge in "${hclk_edges[@]}"; do
    simulate "$out/${name}_hclk_$edge.log" "+hclk_first_edge=$edge" "$@" || failed=$((failed + 1))
  done
  echo "$failed of ${#hclk_edges[@]} clock phases failed"
  [ "$failed" -eq 0 ]
}

case $mode in
  rtl)
    require "${rtl[@]}" "${bench[@]}" || exit 1
    each_phase rtl "${rtl[@]}"
    exit $?
    ;;

  bad)
    require "${rtl[@]}" "${bench[@]}" || exit 1
    cases=("reset_drop_rsp_valid rtl/aou_fabric_port.sv unknown"
           "reset_ready_open rtl/aou_fabric_port.sv open in reset"
           "reset_never_ready rtl/aou_slice.sv not ready")
    failures=0
    for entry in "${cases[@]}"; do
      read -r name source message <<< "$entry"
      target="$out/$name/$(basename "$source")"
      echo "case $name on $source"
      if ! apply_case "tests/cases/$name.sed" "$source" "$target"; then
        failures=$((failures + 1))
        continue
      fi
      sources=()
      for file in "${rtl[@]}"; do
        if [ "$file" = "$source" ]; then sources+=("$target"); else sources+=("$file"); fi
      done
      expect_caught "$name" "$message" "$out/$name/rtl.log" "${sources[@]}" || failures=$((failures + 1))
    done
    echo "$failures of ${#cases[@]} bad cases missed"
    [ "$failures" -eq 0 ]
    exit $?
    ;;

  netlist)
    netlists=(build/synth/aou_slice/aou_slice.v build/synth/aou/aou.v)
    require rtl/aou_pkg.sv "${netlists[@]}" "${bench[@]}" || exit 1

    # the kit has cell models for its RVT cells only. An LVT cell has the same function, and
    # takes a renamed copy of the RVT model.
    lvt_models="$out/netlist/cells_lvt.v"
    mkdir -p "$out/netlist"
    : > "$lvt_models"
    for cell_file in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v; do
      sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$cell_file" >> "$lvt_models"
    done
    cells+=(-v "$lvt_models")
    options+=("${netlist_options[@]}")

    echo "netlist"
    each_phase netlist/netlist rtl/aou_pkg.sv "${netlists[@]}" || exit 1

    echo "case reset_netlist_rsp_valid on build/synth/aou/aou.v"
    bad_top="$out/reset_netlist_rsp_valid/aou.v"
    apply_case tests/cases/reset_netlist_rsp_valid.sed build/synth/aou/aou.v "$bad_top" || exit 1
    expect_caught reset_netlist_rsp_valid unknown "$out/reset_netlist_rsp_valid/netlist.log" \
      rtl/aou_pkg.sv build/synth/aou_slice/aou_slice.v "$bad_top"
    exit $?
    ;;

  final)
    # the routed netlists without their port-less fill, tap and decap cells, with LVT and SLVT cells on
    # renamed copies of the RVT models; the bad case of the netlist mode stands for this mode too
    mkdir -p "$out/final"
    finals=()
    for level in aou_slice aou; do
      require "build/$level/final.v" || exit 1
      sed -E '/^ *(FILLER|TAPCELL|DECAP)\w* \S+ \(\);$/d' "build/$level/final.v" > "$out/final/$level.v"
      finals+=("$out/final/$level.v")
    done
    require rtl/aou_pkg.sv "${bench[@]}" || exit 1
    for vt in L SL; do
      models="$out/final/cells_$vt.v"
      : > "$models"
      for cell_file in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$cell_file" >> "$models"
      done
      cells+=(-v "$models")
    done
    options+=("${netlist_options[@]}")

    echo "final netlists"
    each_phase final/final rtl/aou_pkg.sv "${finals[@]}"
    exit $?
    ;;

  *)
    echo "unknown mode $mode"
    exit 2
    ;;
esac
