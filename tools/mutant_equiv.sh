#!/usr/bin/env bash
# Mutant equivalence proof
# Usage: tools/mutant_equiv.sh PATCH UNIT [WORK]
set -euo pipefail
cd "$(dirname "$0")/.."

patch_file=$1
unit=$2
work=${3:-build/mutant_equiv}
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in $(jq -r '.macros[]' design.json); do
    libs+=("$sram_lib/${macro}_slow_1p08V_125C.lib")
done

fail() {
    echo "mutant proof: $1"
    echo "MUTANT PROOF FAIL: $patch_file"
    exit "${2:-5}"
}

for input in "$patch_file" design.json "${libs[@]}"; do
    [ -e "$input" ] || fail "$input is missing"
done
head -n 1 "$patch_file" | grep -qi 'deliberate mutant' || fail "$patch_file does not start with its deliberate mutant line"

# Make a real folder with the inputs one level below
# eqcheck refuses paths through a symbolic link and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/mutant" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in" "$work/mutant"
echo "mutant proof: $patch_file on $unit, working in $work"

# Apply the mutant to a copy of the RTL
cp -r rtl "$work/mutant/rtl"
patch -s -p1 -d "$work/mutant" < "$patch_file" || fail "the patch does not apply to rtl/"

# Read both designs into generic gates
# Undefined bits are tied to zero in both, so that they stay alike.
mapfile -t files < <(jq -r '.files[]' design.json)
read_libs=""
for lib in "${libs[@]}"; do
    read_libs+="read_liberty -lib $lib; "
done
read_design() {
    local rtl_dir=$1 out=$2 sources=()
    for file in "${files[@]}"; do
        sources+=("$rtl_dir/${file#rtl/}")
    done
    yosys -q -l "$out.log" -p "$read_libs read_slang --top $unit ${sources[*]}; hierarchy -top $unit; \
        proc; flatten; memory -nomap; memory_map; opt_clean; techmap; opt_dff -nodffe -nosdff; \
        setundef -zero; opt_clean; write_verilog -noattr -noexpr $out" \
        || fail "Yosys could not read $rtl_dir (see $out.log)"
}
echo "mutant proof: reading the RTL and the mutant"
read_design rtl "$work/in/golden.v"
read_design "$work/mutant/rtl" "$work/in/mutant.v"
echo "/* no boxes */" > "$work/in/none.boxes"
if cmp -s "$work/in/golden.v" "$work/in/mutant.v"; then
    fail "the patch leaves $unit unchanged, so there is nothing to prove"
fi

# List the clocks and resets that the unit has
ports=$(grep -E '^\s+input ' "$work/in/golden.v" | awk '{print $NF}' | tr -d ';' | tr '\n' ' ')
clocks=()
resets=()
for port in $(jq -r '.clocks[].port' design.json); do
    [[ " $ports " == *" $port "* ]] && clocks+=("'$port'")
done
for port in $(jq -r '.reset.port, .more_resets[].port' design.json) core_rst_n_raw; do
    [[ " $ports " == *" $port "* ]] && resets+=("$port: 0")
done
[ ${#clocks[@]} -gt 0 ] || fail "$unit has no clock of design.json"
[ ${#resets[@]} -gt 0 ] || fail "$unit has no reset of design.json"
echo "mutant proof: clocks ${clocks[*]}, resets ${resets[*]}"

# Write the job
# Registers that no reset sets power up alike in both designs, so a lost
# reset is judged on the register that lost it alone.
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/none.boxes']
  - ['in/mutant.v', 'in/none.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: [${lib_list%, }]
mode: reset
reset: {$(IFS=,; echo "${resets[*]}" | sed 's/,/, /g')}
reset_cycles: 4
clock: [$(IFS=,; echo "${clocks[*]}" | sed 's/,/, /g')]
golden_x: free
coarse_cells: false
fine_cells: both
unset_registers: coupled
control_rule: off
threads: ${MUTANT_PROOF_THREADS:-3}
budget_wall_s: ${MUTANT_PROOF_WALL_S:-600}
report_json: 'report.json'
log_file: 'equiv.log'
JOB

# Prove
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -m 1 'Verdict' eqcheck.out | sed 's/.*\] //' || true
case $status in
    0) echo "MUTANT PROOF PASS: $patch_file equals the RTL at the ports of $unit ($seconds s)" ;;
    1) echo "MUTANT PROOF FAIL: $patch_file differs from the RTL at the ports of $unit ($seconds s, see $work/report.json)" ;;
    2) echo "MUTANT PROOF FAIL: no answer within the budget ($seconds s, see $work/equiv.log)" ;;
    *) echo "MUTANT PROOF FAIL: eqcheck stopped with exit $status ($seconds s, see $work/eqcheck.out)" ;;
esac
exit $status
