#!/bin/sh
# Four-state reset check
# Runs tb/ncic_x_tb.sv on the RTL in poppy, which starts every register and
# memory unknown, and fails if a control output is unknown after reset.
set -eu
cd "$(dirname "$0")/.."

work=build/four_state
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$work"

# List the RTL, the kit's models and the check
{
  jq -r '.files[]' design.json
  for macro in $(jq -r '.macros[]' design.json); do
    echo "$sram/$macro.v"
  done
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  echo tb/ncic_x_tb.sv
} > "$work/files.f"
echo "four-state check: $(wc -l < "$work/files.f") source files"

# Compile and run; an unknown output makes the run fail
poppy sim -f "$work/files.f" -DFUNCTIONAL -Irtl --top ncic_x_tb --seed 1 --cache "$work/cache"
