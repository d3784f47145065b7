#!/usr/bin/env bash
# proves a netlist of the flow equal to the RTL; eqcheck refuses links and inputs in its own folder,
# so it runs in the resolved work folder with the inputs one folder below
set -euo pipefail

work=$(realpath -m "$WORK")
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for lib in $LIBS; do
  libs+=(--lib "$lib")
done
includes=()
for dir in $RTL_INCLUDES; do
  includes+=(-I "$dir")
done
for name in ${RTL_DEFINES:-}; do
  includes+=(-D "$name")
done

# pads are read as wires in both designs, so that the held inputs reach the core through them
# and the supply pads, which hold no logic, are left out of the netlist
cp "$PAD_MODELS" "$work/in/pads.v"
"$GATESYN" ref --top "$TOP" "${libs[@]}" --threads "$THREADS" "${includes[@]}" \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" $RTL_FILES "$work/in/pads.v" "$SUPPLY_PAD_MODELS"
cp "$NETLIST" "$work/in/net.v"
cp -r "$STAGES" "$work/in/stages"

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.found"; then
  golden_x=dont_care
fi

lib_list=$(printf "'%s', " $LIBS)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/pads.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk_core, p0_rx_clk, p1_rx_clk, tx_ref_clk, spi_sclk]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
ignored_cells: [sg13g2_IOPadVdd, sg13g2_IOPadVss, sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss]
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
status=0
"$EQCHECK" --config job.yaml || status=$?

# the verdict in plain words for scripts outside tools/: equal, different, or undecided
python3 - <<'PY' > verdict || echo undecided > verdict
import json
verdict = json.load(open("report.json")).get("verdict", "")
print({"EQUIVALENT": "equal", "NOT_EQUIVALENT": "different", "NONEQUIVALENT": "different",
       "NOT EQUIVALENT": "different"}.get(verdict.upper(), "undecided"))
PY
exit $status
