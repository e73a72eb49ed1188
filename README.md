# Kamakura-VDEC

Kamakura-VDEC (`vdec`) is the compressed-video decoder of an automotive display deserializer. It takes fixed-rate compressed video and configuration packets from the link layer on a 32-bit stream, decodes pictures in 8x2 blocks of YCoCg-R pixels, and drives one panel of up to 1920x720 at 60 Hz, two pixels per pixel clock. It is one flat hard block in sky130 (sky130_fd_sc_hd and ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros), to be closed at 75 MHz at ss, 1.60 V, 100 C under a 6% aging derate.

![Routed layout of vdec](runs/routed.png)

The block is not signed off. The RTL is frozen, and the outline of 3,417 x 2,278 um is fixed for it.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, func | 13.333 ns (75 MHz) at ss with aging | -0.723 ns at ss (89 endpoints, transform to reconstruction), +2.933 ns at typical, +3.644 ns at ff | sign-off timing groups on the routed database of 98f9a5d, before the timing repair stage, runs/routed_signoff_98f9a5d.rst |
| pixel clock, func | 22.676 ns (44.1 MHz) | met; the worst func setup paths are all in `clk_core` | same run |
| core clock, shift | 40 ns (25 MHz) | setup +2.058 ns at ss; hold -0.852 ns at ss (88 video timing registers), recovery -0.303 ns at ss (`rst_core_n`) | same run |
| hold at ss and ff | no negative slack | func: +0.193 ns at ss, +0.088 ns at ff; shift: -0.852 ns at ss, -0.269 ns at ff | same run |
| cycles per block x lanes | at most 48 | 48 (12 cycles at 4 lanes) | `signoff run --only bench` |
| placed instances | about 37,000 in the requirements, 74,000 planned in the limits | 76,269, and 58,465 taps | placement at d8a33d2 |
| utilization at RTL freeze | 46% | 45.95% | placement at d8a33d2 |
| maximum transition | 0.75 ns data, 0.40 ns clock; sign-off 150 ps at register clock pins at typical | 6,641 pins over at ss (tie cells up to 321 pins, the `test_mode` net), 64 over capacitance; register clock pins 206 ps at typical (230 pins) | sign-off timing groups on the routed database of 98f9a5d |
| skew in each domain | 0.6 ns | arrival spread 1.424 ns (`clk_core`) and 0.498 ns (`clk_pix`) at ss, 0.557 and 0.213 ns at ff; sign-off's port register skew passes (0.477 ns against 0.5 at ss) | clock tree at d8a33d2 (estimate); sign-off timing groups on the routed database of 98f9a5d |
| static IR drop per rail | 3% (54 mV) with 6 mW a SRAM | not measured yet | |
| scan | 8 chains within 10% in length | 8 chains of 1,074 and 1,075 flops, all shifting in simulation | `make scan-shift` on the placed netlist of 393e2b9 |
| clock trunks | all trunk wire on met3 and met4 at double width and spacing | 84.20% (5,449 um on 71 nets off the rule), FAIL | `scripts/check_trunks.tcl` on the routed database of 98f9a5d, runs/trunks_98f9a5d.txt |
| global route overflow | none | 103 after 10 passes (1 in two dimensions) | global route at d8a33d2 |
| detailed route | no violation | 0 router violations after the first pass and after each of three antenna rounds, 4 nets still over the antenna ratio | detailed route at 98f9a5d (stage log) |

Figures that rest on the SRAMs are estimates, because the SRAMs have a typical Liberty view only. Every figure names the run in `runs/` that made it.

## State

Closed:

- The specification, the interface notes and the design review, with the fixes of every case in the specification.
- The reference model, its self-test and the test cases.
- The bench, whose 11 runs pass on the RTL at four lanes. Coverage passes its 90% bars for lines and branches and runs in CI with the mutants (28 of 30 and 19 of 20 in control logic caught).
- RTL freeze, with the outline computed from the measured cell area (doc/spec.rst, section Floorplan).
- The scan shift simulation (`make scan-shift`) and the project's checks of utilization, skew, clock slew and trunk layers, each with a test on a bad input.
- Global routing at d8a33d2 converges: 103 overflows after ten passes, one of them in the two-dimensional route (runs/route_detours.rst). Detailed routing from it reached zero router violations in its first pass (8 iterations, about 70 minutes at 8 threads), and each of the three antenna rounds that followed again ended at zero (133, 22 and 11 nets with antenna violations before the rounds, 4 after).

Open:

- The timing repair stages now extract with the kit's rules, as sign-off does. 12_eco repairs tie cells, clock gate drive, slew and capacitance, setup and hold in the functional mode, and 13_eco_shift repairs hold in the shift mode (runs/routed_signoff_98f9a5d.rst). Every run of 12_eco so far stopped in its detailed route on DRT-1010 (a diagonal wire on nets that the repair had not touched). The stage clears those nets' wires and routes again. Its last run named 49, 16 and 8 nets in its three attempts; eight attempts are now allowed. A finished run, fill, the final database, GDS, the hand-off views and the full sign-off run in both modes have not finished, so the block is not signed off.
- Sign-off's timing groups on the routed database of 98f9a5d: setup -0.723 ns at ss in func; hold -0.852 ns and recovery -0.303 ns at ss in shift; 6,641 pins over the slew limit; register clock pins at 206 ps at typical against 150 ps. The shift-only hold paths of the video timing registers are what 13_eco_shift is for.
- Clock trunks: 84.20% of trunk wire is on met3 and met4 at the wide rule, against all of it. Most of the rest is on met1 and met2 (7,705 um, 2,311 um of it pin access).
- Global routing still leaves 103 overflows, all but one in layer assignment on met3 and met4. Detailed routing was started from them; the rule of starting only from a clean global route is not met.
- Skew misses its limit: `clk_core` registers arrive 1.42 ns apart at ss after the tree at d8a33d2. The spread lies between the leaf nets inside the large gated subtrees; a trial that balanced those leaves reached 0.98 ns and broke setup at a clock gate enable (runs/tree_leaf_balance_trial.rst).
- The locked limits plan 74,000 cells, twice the requirements' 37,000; the item stands in signoff/pending.

## Documents

The documents are in `doc/`: the *Kamakura-VDEC specification* with its floorplan and clocking, the *Kamakura-VDEC microarchitecture*, the *Kamakura-VDEC interface* (ports, registers and status), the *Kamakura-VDEC integration notes*, the *Kamakura-VDEC verification plan* and the *Kamakura-VDEC design review*. The table of runs and their records are in `runs/`.

## Tools

The installed `signoff` command is the project's sign-off, configured in `signoff/vdec.toml`. The project also needs OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with its built-in slang front end, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the sky130A PDK with its SRAM macros (`PDK_ROOT`).

## Use

```
make ci              # the test command that CI runs
make place           # synthesis through detailed placement in build/flow
make cts groute      # clock tree and global route, with the congestion picture
make droute eco final  # detailed route, timing repair on it, fill, final database, netlist and GDS
make bench           # the testbench runs in Verilator
make xcheck          # four-state simulation in Icarus
make scan-shift      # shift through every scan chain of the final netlist
make model-test      # self-test of the reference model
make views           # GDS, LEF, Liberty, netlist, SPEF and SDC in build/views
make signoff         # the full sign-off run and the project's own checks
```

`make ci` runs the sign-off checks `lock`, `design`, `bench`, `mutants` and `coverage`, the flow through placement with its floorplan check, `signoff run --early` on the placed database, the four-state simulation with its self-test, and the model self-test. It prints one line per step and closes with the count of steps passed and failed.
