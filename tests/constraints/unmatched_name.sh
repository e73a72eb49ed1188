#!/usr/bin/env bash
# The flow must stop on an SDC name that matches nothing. A copy of the SDC with one
# port misspelt is read as every stage reads the real one.
set -euo pipefail

netlist=${1:?synthesized netlist}
work=${2:?work folder}
mkdir -p "$work"

sed 's/\[get_ports in_ready\]/[get_ports in_redy]/' constraints/vdec.sdc > "$work/misspelt.sdc"
cmp -s constraints/vdec.sdc "$work/misspelt.sdc" && { echo "unmatched_name: nothing was misspelt"; exit 1; }

cat > "$work/read.tcl" <<TCL
source flow/load.tcl
load_design $netlist
constrain constraints/vdec.sdc
puts "unmatched_name: the real SDC reads"
constrain $work/misspelt.sdc
TCL

if openroad -no_init -no_splash -exit "$work/read.tcl" > "$work/read.log" 2>&1; then
  echo "unmatched_name: the misspelt SDC was read without error"
  exit 1
fi
grep -q "^unmatched_name: the real SDC reads" "$work/read.log" || { tail -20 "$work/read.log"; echo "unmatched_name: the real SDC fails"; exit 1; }
grep "constraint matches nothing" "$work/read.log"
echo "unmatched_name: rejected as it must be"
