#!/usr/bin/env bash
# Equivalence of the last netlist with the RTL
set -euo pipefail

# Read the netlist, the stages folder of synthesis and the work folder
netlist=$1
stages=$2
work=${3:-build/equiv}
top=ncic
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
std_lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macros="RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"

design=${DESIGN_JSON:-design.json}
for input in "$netlist" "$stages" "$design"; do
    [ -e "$input" ] || { echo "equiv: $input is missing"; echo "EQUIV FAIL"; exit 1; }
done

# Make a real folder with the inputs one level below
# eqcheck refuses paths through a symbolic link and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
echo "equiv: working in $work"

# Collect the libraries, macros last
libs=(--lib "$std_lib")
lib_list="'$std_lib'"
for macro in $macros; do
    libs+=(--lib "$sram_lib/${macro}_slow_1p08V_125C.lib")
    lib_list="$lib_list, '$sram_lib/${macro}_slow_1p08V_125C.lib'"
done

# Write the reference without the scan outputs
# The RTL ties scan_out low and stitching drives it, so it is compared in neither design.
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
echo "equiv: writing the reference from ${#rtl[@]} RTL files"
gatesyn ref --top "$top" "${libs[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}"

# Take the scan outputs off a copy of the netlist
echo "equiv: copying $netlist without scan_out"
python3 - "$netlist" "$work/in/net.v" "$top" <<'PYTHON'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"equiv: no module {top} in {source}")
ports = [p.strip() for p in header.group(1).split(",")]
kept = [p for p in ports if p.strip("\\ ") != "scan_out"]
if len(kept) == len(ports):
    sys.exit("equiv: the netlist has no port scan_out")
text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s*scan_out\s*;", r"wire\1 scan_out;", text)
if count != 1:
    sys.exit("equiv: found no single declaration of scan_out")
open(target, "w").write(text)
PYTHON
cp -r "$stages" "$work/in/stages"

# Relax x in the reference only where the reference has one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
    echo "equiv: the reference holds x or a case pragma, so its x may take any value:"
    grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings" | head -20
    golden_x=dont_care
fi

# Write the job
# Three clocks need control_rule off, so glitches and crossings are left to sign-off.
# scan_en is held low, which is functional mode.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'fe_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${EQUIV_THREADS:-4}
budget_wall_s: ${EQUIV_WALL_S:-1200}
report_json: 'report.json'
log_file: 'equiv.log'
JOB

# Prove
echo "equiv: proving $netlist against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) echo "EQUIV PASS: $netlist equals the RTL" ;;
    1) echo "EQUIV FAIL: $netlist differs from the RTL (see $work/report.json)" ;;
    2) echo "EQUIV FAIL: no answer within the budget (see $work/equiv.log)" ;;
    *) echo "EQUIV FAIL: eqcheck stopped with exit $status (see $work/equiv.log)" ;;
esac
exit $status
