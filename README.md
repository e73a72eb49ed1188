# Kamakura-VDEC

Kamakura-VDEC (`vdec`) is the compressed-video decoder of an automotive display deserializer. It takes fixed-rate compressed video and configuration packets from the link layer on a 32-bit stream, decodes pictures in 8x2 blocks of YCoCg-R pixels, and drives one panel of up to 1920x720 at 60 Hz, two pixels per pixel clock. It is one flat hard block in sky130 (sky130_fd_sc_hd and ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros), to be closed at 75 MHz at ss, 1.60 V, 100 C under a 6% aging derate.

![Routed layout of vdec](runs/routed_a8f0166.png)

The block is not signed off. The RTL was frozen at 84bbf85, and 2a322b8 changed it once: the core side's video timing register has no reset, so that a core reset during a timing update cannot send the reset timing to the display. The outline of 3,417 x 2,278 um is fixed. The flow is one chain: placement, clock tree, global route with repair and a routing gate, one detailed route, one ECO stage and the final stage. The thirteenth run of the chain is the first on the repaired RTL (stage scripts of a8f0166, routed under `ROUTE_GATE=measure`; runs/closure_chain_eighth.rst), and the table below is from its sign-off. Every sign-off group that ran passes, DRC and LVS among them, except two: setup in func at ss misses by 0.544 ns on one scan input path (`scan_in[4]` to the head of chain 4, 3.45 mm away), and 4 nets are over the antenna ratio. The scan stitch of 41a0107 puts every chain's ends near the west edge for the next run. The layout picture is the thirteenth run's routed database after the ECO stage.

## Targets and results

Sign-off figures are from `signoff run signoff/vdec.toml --only` every layout and timing group (slack, electrical, antenna, clocks, routing, placement, macros, grid, ir, power, sdc, constrained, exceptions, corners, parasitics, and DRC and LVS in a run of their own) on the final database of the thirteenth run of the chain, made by the final stage of a8f0166 (runs/closure_chain_eighth.rst). The function groups (bench, coverage, mutants) are from the run on the repaired RTL at 2a322b8. Own-check figures are from the project's scripts on the same final database.

| target | limit | measured | run |
|---|---|---|---|
| core clock, func | 13.333 ns (75 MHz) at ss with aging | -0.544 ns at ss on one scan input path (`scan_in[4]` to `u_reorder/u_write/completed_count[11]`), 1 of 18,354 endpoints; +0.106 ns on every other path (flow extraction); +2.16 ns at tt | sign-off, thirteenth run |
| pixel clock, func | 22.676 ns (44.1 MHz) | +3.622 ns at ss | flow extraction after the ECO stage, thirteenth run |
| core clock, shift | 40 ns (25 MHz) | setup, hold, recovery and removal pass at every corner | sign-off, thirteenth run |
| hold at ss and ff | no negative slack | passes in func and shift at every corner, worst +0.182 ns (ff) | sign-off, thirteenth run |
| cycles per block x lanes | at most 48 | 48 (12 cycles at 4 lanes) | sign-off bench at 2a322b8 |
| synthesized cells | about 37,000 instances in the requirements; the specification's 74,000 is a ceiling | 70,029 | synthesis at 2a322b8; sign-off `size` passes |
| utilization at RTL freeze | 46% of the core less the keep-out, every placed instance | 45.86% at global placement, 47.12% at detailed placement | `make check-utilization`, thirteenth run |
| maximum transition and capacitance | 0.75 ns data; sign-off 150 ps at register clock pins at typical | 0 pins over at ss, tt and ff in both modes (worst 0.647 ns at an SRAM address pin, 22.98 fF at an SRAM read data pin against 27.56 fF); register clock pins pass | sign-off, thirteenth run |
| clock pin slew at ss (own check) | 0.40 ns | worst 0.319 ns, passes | `make check-clock-slew`, thirteenth run |
| skew in each domain | 0.6 ns | 0.508 ns (`clk_core`) and 0.314 ns (`clk_pix`) at ss, 0.205 and 0.101 ns at ff; sign-off clocks group passes | `make check-skew` and sign-off, thirteenth run |
| static IR drop per rail | 3% (54 mV) with 6 mW a SRAM | sign-off `ir` passes | sign-off, thirteenth run |
| scan | 8 chains within 10% in length | 8 chains of 1,083 and 1,084 flops; shift simulation through every chain of the final netlist passes | `make scan-shift`, thirteenth run |
| clock gate radius (own check) | every register within 150 um of its gate | worst 140.9 um over 503 gates, passes | `make check-gate-radius`, thirteenth run |
| clock trunks | all trunk wire on met3 and met4 at double width and spacing | 72.52% (89.47% away from pins) | `make check-trunks`, thirteenth run |
| global route overflow | none | 0 at the end of the global route stage | thirteenth run |
| routing, DRC and LVS | no violation | routing, DRC (236 KLayout rules, SRAMs as black boxes) and LVS (632,873 instances, 96,253 nets) pass; 4 antenna nets | sign-off, thirteenth run |

Figures that rest on the SRAMs are estimates, because the SRAMs have a typical Liberty view only.

## State

Closed:

- The specification, the interface notes and the design review (plan, second reading, and the corrections after the first full pass, C1 to C4), with the fixes in the specification.
- The reference model, its self-test and the test cases.
- The bench: 12 runs pass on the RTL at four lanes, with the registered `in_ready` checked in every run, and `reset_timing` sweeping a core reset over the whole video timing update (it fails at 6 of its 100 offsets on the RTL before 2a322b8). Coverage and mutants pass (three survivors, each shown to change nothing at the ports).
- RTL freeze at 84bbf85, with the outline computed from the measured cell area, and one repair since (2a322b8, the video timing register kept through a core reset).
- CI: 7 of 7 steps pass on a clean clone of 008aa63 with an empty HOME, about 300 s on 8 cores.
- The flow is one chain: placement, clock tree with gate clones, global route with repair in both modes and a routing gate, one detailed route, one ECO stage and the final stage. Its eighth, eleventh and thirteenth runs passed through every stage and sign-off (runs/closure_chain_fourth.rst, runs/closure_chain_seventh.rst, runs/closure_chain_eighth.rst).
- Clock tree on the thirteenth run's final database: arrival spread 0.508 and 0.314 ns at ss, every clock pin within 0.319 ns at ss, every register within 140.9 um of its gate, sign-off's clocks group passing.
- Electrical rules on the thirteenth run's final database: no slew, capacitance or fanout miss at any corner in either mode. The ECO stage gives the drivers of nets still over the slew limit the strongest cell of their family (a8f0166).
- Global route overflow: 0 in the thirteenth run, since the stage routes the whole design again while its last repairs leave overflow (f9bdd8b).
- DRC and LVS on the thirteenth run's final database pass, with no short or open, and so do equivalence with the RTL, gate simulation of the final netlist (12 bench runs), the crossing rules, structure and the RTL rules.
- Hand-off views (`make views`) of the thirteenth run's final database, and the integration trial on them (`make integration-trial`): 19 of 19 checks pass, every timing arc of the model within 0.011 ns of the block's own timing (the `clk_pix` port buffer of 9c2caf3 is in this run). These views come from a database that is not signed off.

Open:

- Setup: one scan input path misses by 0.544 ns at ss in the thirteenth run, because chain 4 started 3.45 mm from `scan_in[4]`. The scan stitch of 41a0107 makes every chain a band that starts and ends near the west edge (chain heads within 2.61 mm of their pins, most within 0.5 mm, on the thirteenth run's placement); its run (the fourteenth) has not reached sign-off, and its global route overflows in the channel between the two bit buffer SRAMs (623 at the first complete route and 1,686 after the second round of repairs, against 0 in the thirteenth run), the corner that overflowed in the eleventh and twelfth runs.
- The routing gate: the thirteenth run missed it on that setup path and on 42 slew pins (both mended after routing) and was routed under `ROUTE_GATE=measure`, so a clean checkout's `make` stops at the gate.
- Antennas: 4 nets left by the thirteenth run's detailed route (ratios 404 to 2,019 against 400). Since 704c7fe the ECO stage routes such nets again with diodes, clock nets aside; a probe on the thirteenth run's routed database left 2 (one of them a clock leaf, which the stage does not reroute).
- The ECO route can stop on DRT-1231 at pins of registers that it did not change. Its retry, which clears the wires of that cell's nets, served in the eighth run and left 460 violations in the seventh; no later run has met it.
- Clock trunks: 72.52% of the trunk wire at the rule on the thirteenth run. The global route routes trunks at the default width, and the router keeps on met3 and met4 only the nets that it takes as clock trunks (35 trunk nets with guides off them in the thirteenth run).
- `make signoff` has not run from a clean checkout on a closed chain, and release 1.0 has not been made.

## Documents

The documents are in `doc/`: the *Kamakura-VDEC specification* with its floorplan and clocking, the *Kamakura-VDEC microarchitecture*, the *Kamakura-VDEC interface* (ports, registers and status), the *Kamakura-VDEC integration notes*, the *Kamakura-VDEC verification plan* and the *Kamakura-VDEC design review*. The table of runs and their records are in `runs/`.

## Tools

The installed `signoff` command is the project's sign-off, configured in `signoff/vdec.toml`. The project also needs OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with its built-in slang front end, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the sky130A PDK with its SRAM macros (`PDK_ROOT`).

## Use

```
make ci              # the test command that CI runs
make place           # synthesis through detailed placement in build/flow
make cts groute      # clock tree and global route, with the congestion picture
make droute eco final  # detailed route, the ECO stage on it, final database, netlist and GDS
make bench           # the testbench runs in Verilator
make xcheck          # four-state simulation in Icarus
make scan-shift      # shift through every scan chain of the final netlist
make model-test      # self-test of the reference model
make views           # GDS, LEF, Liberty, netlist, SPEF and SDC in build/views
make integration-trial  # the views in a test top, checked for pin places, keep-out, supplies and port timing
make signoff         # the full sign-off run and the project's own checks
```

`make ci` runs the sign-off checks `lock`, `design`, `bench`, `mutants` and `coverage`, the flow through global placement (where the scan chains are stitched), the floorplan check and `signoff run --early` on the globally placed database, the four-state simulation with its self-test, and the model self-test. The flow runs on one half of the cores and the simulations on the other half. When both have ended, the two checks of the placed database get every core. Every step runs even when another fails. The log gives each step's output and time, and closes with the count of steps passed and failed.

CI places without the timing-driven mode (`GLOBAL_PLACE=fast`), since none of its checks reads the placement's timing; the flow's own runs keep the mode. A CI run with an empty HOME on 8 cores from a clean clone of 008aa63 passed all 7 steps:

| Step | Cores | Time (s) |
|---|---|---|
| `ci-place` (synthesis through global placement) | 4 | 193 |
| `signoff-ci` | 4 | 200 |
| `xcheck`, `xcheck-selftest`, `model-test` | 4 | 28 |
| `check-floorplan` | 8 | 6 |
| `early` | 8 | 69 |

With the timing-driven mode, `ci-place` took 1,381 s of a 1,538 s run at e29d36e.
