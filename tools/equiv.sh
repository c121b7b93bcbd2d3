#!/bin/bash
# Equivalence of a synthesized level with its RTL

set -euo pipefail

level=$1
netlist=${2:-build/synth/$level/synth.v}
rtl=${EQUIV_RTL:-rtl}
synth_dir=${EQUIV_SYNTH:-build/synth/$level}
stages=$synth_dir/stages
vts=${SYNTH_VTS:-LVT RVT}

# A layout netlist has stitched chains and repair cells of every Vt. Its scan
# outputs are taken off both designs, since the RTL ties them low.
final=0
if [ "$netlist" != "$synth_dir/synth.v" ]; then
    final=1
    vts="LVT RVT SLVT"
fi
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
project=$(pwd)

# work in the real folder, inputs one folder below, since the checker refuses links
work=$(realpath -m build/synth/equiv_$level)
[ $final = 1 ] && work=$(realpath -m build/synth/equiv_final_$level)
[ -n "${EQUIV_WORK:-}" ] && work=$(realpath -m "$EQUIV_WORK")
rm -rf "$work"
mkdir -p "$work/in"
if [ $final = 1 ]; then
    python3 scripts/drop_port.py "$netlist" "$level" scan_out "$work/in/net.v"
else
    cp "$netlist" "$work/in/net.v"
fi
cp -r "$stages" "$work/in/st"

# list the libraries, macros last
libs=()
for vt in $vts; do
    for group in INVBUF SIMPLE AO OA SEQ; do
        libs+=("$project/build/lib/asap7sc7p5t_${group}_${vt}_SS_restricted.lib")
    done
done
if [ "$level" = ipe_slice ]; then
    libs+=("$kit/fakeram_256x64.lib" "$kit/fakeram_256x128.lib")
    clocks="['clk']"
    constants="{scan_en: 0}"
    boxes=()
    extra=""
else
    libs+=("$kit/fakeregfile_128x64.lib")
    clocks="['clk', 'axi_clk']"
    constants="{scan_en: 0, scan_mode: 0}"
    boxes=(--blackbox ipe_slice)
    # The two clocks are one phase-locked pair, so the pulse guard is off and
    # the crossings between them are left to timing.
    extra="control_rule: off"
fi

# write the reference from the RTL
echo "equiv: reference of $level"
sources=("$rtl/ipe_pkg.sv")
for file in "$rtl"/*.sv; do
    [ "$file" = "$rtl/ipe_pkg.sv" ] || sources+=("$file")
done
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done
remove=()
[ $final = 1 ] && remove=(--remove-port scan_out)
gatesyn ref --top "$level" "${lib_flags[@]}" "${boxes[@]}" "${remove[@]}" -o "$work/in/ref.v" \
    --findings "$work/in/findings.txt" "${sources[@]}" > "$work/ref.log" 2>&1

# The layout leads a segment of top flops into each slice chain, where the RTL
# wires the slices' scan inputs to the ports. Tie those inputs off in both
# designs, since they reach only the slices' scan flops, which scan_en holds.
if [ $final = 1 ] && [ "$level" = ipe_top ]; then
    for design in ref net; do
        python3 "$project/scripts/tie_pin.py" "$work/in/$design.v" ipe_slice scan_in "$work/in/$design.v" \
            --declared-in "$work/in/ref.v.boxes"
    done
fi

# write the job
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: $clocks
constants: $constants
hints: ['in/st']
threads: 4
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
$extra
EOF

echo "equiv: proving $netlist in $work"
cd "$work"
status=0
eqcheck --config job.yaml > run.out 2>&1 || status=$?
grep "Verdict" run.out || tail -5 run.out
echo "equiv: $level exit $status"
exit $status
