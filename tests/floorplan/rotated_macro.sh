#!/usr/bin/env bash
# check_floorplan must pass the placed design and reject the same design with one SRAM
# turned a quarter (R90), which would keep its ring sides from meeting the met5 straps.
set -euo pipefail

placed=${1:?placed database}
work=${2:?work folder}
mkdir -p "$work"

export LEF_FILES="$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $GRADE_DIR/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

ODB="$placed" DEF="$work/placed.def" openroad -no_init -no_splash -exit flow/write_def.tcl > "$work/write_def.log" 2>&1

# BAD INPUT
# The first SRAM component gets orientation W (R90) in place of N or FS.
python3 - "$work/placed.def" "$work/rotated.def" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r"(- \S+ sky130_sram_2kbyte_1rw1r_32x512_8 \+ (?:FIXED|PLACED|FIRM) \( \d+ \d+ \) )(N|FS|S|FN)\b")
rotated, count = pattern.subn(lambda match: match.group(1) + "W", text, count=1)
if count != 1:
    sys.exit("no SRAM component found in the DEF")
open(sys.argv[2], "w").write(rotated)
PYTHON

# GOOD INPUT
if ! PLACED="$work/placed.def" openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$work/placed.log" 2>&1; then
  grep "check_floorplan:" "$work/placed.log" || tail -20 "$work/placed.log"
  echo "rotated_macro: the placed design itself fails"
  exit 1
fi

# ROTATED
if PLACED="$work/rotated.def" openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$work/rotated.log" 2>&1; then
  echo "rotated_macro: check_floorplan passed a macro turned R90"
  exit 1
fi
if ! grep -q "turned a quarter" "$work/rotated.log"; then
  tail -20 "$work/rotated.log"
  echo "rotated_macro: check_floorplan failed for another reason"
  exit 1
fi
grep "turned a quarter" "$work/rotated.log"
echo "rotated_macro: rejected as it must be"
