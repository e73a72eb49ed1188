#!/bin/bash
# Usage: tb/unit/run.sh UNIT [icarus|verilator]
set -euo pipefail

unit=${1:?unit name}
simulator=${2:-icarus}
repo=$(cd "$(dirname "$0")/../.." && pwd)
work=$repo/build/rtl_front/$unit
mkdir -p "$work"

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

# SOURCES PER UNIT
kit=()
vectors=""
case $unit in
  vdec_prefix_adder) sources=(vdec_prefix_adder) ;;
  vdec_rx)           sources=(vdec_pkg vdec_clock_gate vdec_rx) ; kit=(cells) ;;
  vdec_bitbuf)       sources=(vdec_pkg vdec_clock_gate vdec_sram vdec_bitbuf) ; kit=(cells sram) ;;
  vdec_ssd)          sources=(vdec_pkg vdec_clock_gate vdec_ssd) ; kit=(cells) ;;
  vdec_bufmodel)     sources=(vdec_pkg vdec_clock_gate vdec_prefix_adder vdec_bufmodel) ; kit=(cells) ;;
  vdec_lane)         sources=(vdec_pkg vdec_clock_gate vdec_prefix_adder vdec_lane) ; kit=(cells) ;;
  vdec_transform)    sources=(vdec_pkg vdec_clock_gate vdec_prefix_adder vdec_lane vdec_transform) ; kit=(cells) ;;
  vdec_linebuf)      sources=(vdec_sram vdec_linebuf) ; kit=(sram) ;;
  vdec_recon)        sources=(vdec_pkg vdec_clock_gate vdec_prefix_adder vdec_sram vdec_linebuf vdec_recon) ; kit=(cells sram) ; vectors=back_vectors ;;
  vdec_color)        sources=(vdec_pkg vdec_clock_gate vdec_prefix_adder vdec_color) ; kit=(cells) ;;
  vdec_back)         sources=(vdec_pkg vdec_clock_gate vdec_prefix_adder vdec_sram vdec_lane vdec_transform vdec_linebuf vdec_recon vdec_color) ; kit=(cells sram) ; vectors=back_vectors ;;
  vdec_front)        sources=(vdec_pkg vdec_clock_gate vdec_sram vdec_prefix_adder vdec_rx vdec_bitbuf vdec_ssd vdec_bufmodel vdec_parser) ; kit=(cells sram) ;;
  vdec_status)       sources=(vdec_pkg vdec_clock_gate vdec_status) ; kit=(cells) ;;
  vdec_reorder)      sources=(vdec_pkg vdec_clock_gate vdec_sram vdec_sync vdec_reset_sync vdec_flush vdec_reorder_write vdec_reorder_read vdec_reorder vdec_vout) ; kit=(cells sram) ;;
  *) echo "FAIL unknown unit $unit" ; exit 1 ;;
esac

files=()
for name in "${sources[@]}"; do
  files+=("$repo/rtl/$name.sv")
done
files+=("$repo/tb/unit/${unit}_tb.sv")

# The SRAM model prints every access unless VERBOSE is cleared. Its copy also gets
# a timescale, and the memory declaration moves ahead of its first use, which
# Icarus requires.
for item in "${kit[@]}"; do
  case $item in
    cells) files=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${files[@]}") ;;
    sram)
      sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
          -e '/^reg \[DATA_WIDTH-1:0\] *mem /d' \
          -e '/parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
          -e '1i `timescale 1ns / 1ps' "$sram" > "$work/sram_model.v"
      files=("$work/sram_model.v" "${files[@]}") ;;
  esac
done

# MODEL VECTORS
if [ -n "$vectors" ]; then
  python3 "$repo/tb/unit/$vectors.py" "$work" || { echo "FAIL $unit vectors"; exit 1; }
fi

# BUILD AND RUN
log=$work/$simulator.log
case $simulator in
  icarus)
    iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -I "$repo/tb/unit" -s "${unit}_tb" -o "$work/sim.vvp" "${files[@]}"
    (cd "$work" && timeout 600 vvp -n sim.vvp +repo="$repo") > "$log" 2>&1 || true ;;
  verilator)
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
      -I"$repo/tb/unit" --top-module "${unit}_tb" --Mdir "$work/obj" -o sim "${files[@]}" > "$work/build.log" 2>&1 \
      || { tail -20 "$work/build.log"; echo "FAIL $unit build"; exit 1; }
    (cd "$work" && timeout 600 ./obj/sim +repo="$repo") > "$log" 2>&1 || true ;;
  *) echo "FAIL unknown simulator $simulator" ; exit 1 ;;
esac

grep -E '^(PASS|FAIL|MISMATCH|ERROR)' "$log" | head -20 || true
if grep -q "^PASS $unit" "$log" && ! grep -qE '^(FAIL|MISMATCH|ERROR)' "$log"; then
  exit 0
fi
echo "FAIL $unit (see $log)"
exit 1
