#!/usr/bin/env bash
# Four-state reset simulation

set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
mode="${1:-rtl}"

# collect the sources in the order the simulator needs
case "$mode" in
  rtl)
    rtl="${2:-$root/rtl}"
    work="${3:-$root/build/checks/xprop_rtl}"
    mkdir -p "$work"
    sources=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
             "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$rtl/ipe_pkg.sv")
    for file in "$rtl"/*.sv; do
      [[ "$file" == */ipe_pkg.sv ]] || sources+=("$file")
    done
    ;;
  netlist)
    top_netlist="$(realpath -m "${2:?top netlist}")"
    slice_netlist="$(realpath -m "${3:?slice netlist}")"
    work="${4:-$root/build/checks/xprop_netlist}"
    mkdir -p "$work"
    python3 "$root/scripts/cell_models.py" --out "$work/cells.v"
    sources=("$work/cells.v" "${XPROP_PACKAGE:-$root/rtl/ipe_pkg.sv}" "$top_netlist" "$slice_netlist")
    ;;
  *)
    echo "xprop: FAIL, mode $mode is neither rtl nor netlist"
    exit 2
    ;;
esac

for file in "${sources[@]}"; do
  if [[ ! -s "$file" ]]; then
    echo "xprop: FAIL, $file is missing"
    exit 1
  fi
done
sources+=("$root"/sram/*.sv "${XPROP_BENCH:-$root/tb/xprop_tb.sv}")
printf '%s\n' "${sources[@]}" > "$work/files.f"

# run from all-unknown registers, four-state
echo "xprop: $mode simulation in $work"
start=$SECONDS
status=0
poppy sim -f "$work/files.f" --top xprop_tb --threads 4 -nospecify --seed 1 \
  > "$work/sim.log" 2>&1 || status=$?
grep -E "^xprop:|rror" "$work/sim.log" | head -60 || true
echo "xprop: simulator exit $status after $((SECONDS - start)) s"

# pass only on exit 0 with the bench's own pass line
if [[ $status -ne 0 ]] || ! grep -q "^xprop: PASS" "$work/sim.log"; then
  echo "xprop: FAIL ($mode), log in $work/sim.log"
  exit 1
fi
echo "xprop: PASS ($mode)"
