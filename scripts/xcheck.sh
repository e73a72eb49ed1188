#!/bin/bash
# Usage: scripts/xcheck.sh [--selftest] [--netlist FILE] [--run-ns NS]
set -eu

cd "$(dirname "$0")/.."
selftest=0
netlist=
run_ns=40000
while [ $# -gt 0 ]; do
  case "$1" in
    --selftest) selftest=1 ;;
    --netlist) netlist=$2; shift ;;
    --run-ns) run_ns=$2; shift ;;
    *) echo "xcheck: unknown option $1"; exit 2 ;;
  esac
  shift
done

folder=build/tb/xcheck
kit=$PDK_ROOT/sky130A/libs.ref
mkdir -p "$folder"

# SOURCES
# The SRAM model prints every access unless VERBOSE is cleared, and Icarus won't bind its
# memory before the declaration, so a copy is used with the memory declared after the ports.
sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
  -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
  -e 's/^\(  output \[DATA_WIDTH-1:0\] dout1;.*\)/\1\n  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];/' \
  "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$folder/sram.v"
grep -q '^  reg \[DATA_WIDTH-1:0\] mem' "$folder/sram.v" || { echo "XCHECK FAIL: the SRAM model copy was not made"; exit 1; }
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || { echo "XCHECK FAIL: no netlist $netlist"; exit 1; }
  design=$netlist
else
  design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
fi

# BUILD
# shellcheck disable=SC2086
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s xcheck_tb -o "$folder/xcheck.vvp" \
    tb/xcheck_tb.sv "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    "$folder/sram.v" $design > "$folder/build.log" 2>&1; then
  grep -m 5 -i 'error' "$folder/build.log" || tail -5 "$folder/build.log"
  echo "XCHECK FAIL: the four-state bench does not build, see $folder/build.log"
  exit 1
fi

# RUN
options="+run_ns=$run_ns"
log=$folder/run.log
if [ "$selftest" -eq 1 ]; then
  # rst_pix_n is never asserted, so the pixel timing generator must stay unknown.
  options="$options +hold_pixel_reset"
  log=$folder/selftest.log
fi
timeout 600 vvp -n "$folder/xcheck.vvp" $options > "$log" 2>&1 || true
grep -e '^XCHECK' -e '^checked' "$log" | head -12
last=$(grep -e '^XCHECK PASS' -e '^XCHECK FAIL' "$log" | tail -1 || true)

if [ "$selftest" -eq 1 ]; then
  if grep -q '^XCHECK FAIL at .*pix_' "$log" && [ "$last" != "XCHECK PASS" ]; then
    echo "xcheck selftest: the check failed on unknown pixel outputs, as it must"
    exit 0
  fi
  echo "xcheck selftest: the check did not fail with rst_pix_n held high"
  exit 1
fi
if grep -q '^XCHECK FAIL' "$log" || [ "$last" != "XCHECK PASS" ]; then
  exit 1
fi
