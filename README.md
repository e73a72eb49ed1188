# Kamakura-VDEC

Kamakura-VDEC (`vdec`) is the compressed-video decoder of an automotive display deserializer. It takes fixed-rate compressed video and configuration packets from the link layer on a 32-bit stream, decodes pictures in 8x2 blocks of YCoCg-R pixels, and drives one panel of up to 1920x720 at 60 Hz, two pixels per pixel clock. It is one flat hard block in sky130 (sky130_fd_sc_hd and ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros), to be closed at 75 MHz at ss, 1.60 V, 100 C under a 6% aging derate.

![Placed layout of vdec](runs/placed.png)

The block is not signed off.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, func | 13.333 ns (75 MHz) at ss with aging | -0.061 ns slack (`in_ready` only) | CI flow at 1c3f00c, placement (estimate), runs/place_lanes4.rst |
| pixel clock, func | 22.676 ns (44.1 MHz) | 8.155 ns slack | CI flow at 1c3f00c, placement (estimate) |
| core clock, shift | 40 ns (25 MHz) | not measured yet | |
| hold at ff, unaged | no negative slack | 0.144 ns slack | CI flow at 1c3f00c, placement (estimate) |
| cycles per block x lanes | at most 48 | 48 (12 cycles at 4 lanes) | `signoff run --only bench`, commit f6c31f8 |
| placed instances | about 37,000 in the requirements, 74,000 planned in the limits | 75,582, and 54,738 taps | CI flow at 1c3f00c, placement |
| utilization at RTL freeze | 46% | 49.6% (before RTL freeze) | CI flow at 1c3f00c, placement |
| maximum transition | 0.75 ns data, 0.40 ns clock | not measured yet | |
| skew in each domain | 0.6 ns | not measured yet | |
| static IR drop per rail | 3% (54 mV) with 6 mW a SRAM | not measured yet | |
| scan | 8 chains within 10% in length | 8 chains of 1,074 to 1,075 | CI flow at 1c3f00c, placement (one lockup latch) |
| clock trunks | met3 and met4 at double width and spacing | not measured yet | |

Figures that rest on the SRAMs are estimates, because the SRAMs have a typical Liberty view only. Every figure names the run in `runs/` that made it.

## State

Closed:

- The specification, the interface notes and the design review, with the fixes of every case in the specification.
- The reference model, its self-test and the test cases.
- The bench, whose 11 runs pass on the RTL at four lanes.
- The sign-off configuration, with the locked limits.

Open:

- CI's flow reaches detailed placement. A first clock tree (`make cts`) meets setup within 0.033 ns but misses the 0.6 ns skew (2.6 ns of arrival spread on `clk_core` at ss) and the 0.40 ns clock slew (1.02 ns at two SRAM clock pins), and global routing has not finished (runs/cts_groute.rst). Routing, the hand-off views and a full sign-off run are still to come.
- At placement `clk_core` misses by 0.061 ns at ss with aging, on the one combinational path from `in_data` to `in_ready` (runs/place_lanes4.rst). The reconstruction loop arrives at 10.6 ns against its 8 ns aim, with 1.9 ns of slack.
- The scan shift simulation is not written.
- Coverage passes its bars but joins CI at RTL freeze. Mutants run in CI and catch 28 of 30 and 19 of 20 in control logic; the three survivors change nothing at the ports (doc/verification.rst).
- The locked limits plan 74,000 cells, twice the requirements' 37,000; the item stands in signoff/pending.

## Documents

The documents are in `doc/`: the *Kamakura-VDEC specification* with its floorplan and clocking, the *Kamakura-VDEC microarchitecture*, the *Kamakura-VDEC interface* (ports, registers and status), the *Kamakura-VDEC integration notes*, the *Kamakura-VDEC verification plan* and the *Kamakura-VDEC design review*. The table of runs and their records are in `runs/`.

## Tools

The installed `signoff` command is the project's sign-off, configured in `signoff/vdec.toml`. The project also needs OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with its built-in slang front end, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the sky130A PDK with its SRAM macros (`PDK_ROOT`).

## Use

```
make ci              # the test command that CI runs
make place           # synthesis through detailed placement in build/flow
make bench           # the testbench runs in Verilator
make xcheck          # four-state simulation in Icarus
make model-test      # self-test of the reference model
make views           # GDS, LEF, Liberty, netlist, SPEF and SDC in build/views
make signoff         # the full sign-off run and the project's own checks
```

`make ci` runs the sign-off checks `lock`, `design`, `bench` and `mutants`, the flow through placement with its floorplan check, `signoff run --early` on the placed database, the four-state simulation with its self-test, and the model self-test. It prints one line per step and closes with the count of steps passed and failed.
