# Kamakura-VDEC

Kamakura-VDEC (`vdec`) is the compressed-video decoder of an automotive display deserializer. It takes fixed-rate compressed video and configuration packets from the link layer on a 32-bit stream, decodes pictures in 8x2 blocks of YCoCg-R pixels, and drives one panel of up to 1920x720 at 60 Hz, two pixels per pixel clock. It is one flat hard block in sky130 (sky130_fd_sc_hd and ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros), to be closed at 75 MHz at ss, 1.60 V, 100 C under a 6% aging derate.

![Routed layout of vdec](runs/routed_7ebc294.png)

The block is not signed off. The RTL is frozen at 84bbf85 (registered `in_ready`, predictor selects decoded in the transform), and the outline of 3,417 x 2,278 um is fixed for it. The flow is one chain: placement, clock tree, global route with repair and a routing gate, one detailed route, one ECO stage and the final stage. The last run through sign-off is the eleventh run of the chain (stage scripts of a7cf35c through the detailed route, ECO stage of 3fb3856; runs/closure_chain_seventh.rst), and the table below is from it. Every slack item and the clocks group pass there. It fails on one leaf net that the ECO stage's incremental route overwrote with a global wire (routing, DRC and LVS), fixed in 49c9f73, on 5 antenna nets and on 116 slew pins. The twelfth run (global route repairs of 4abbf0a, ECO stage of 49c9f73) has been routed and taken through its ECO stage with 0 router violations, 2 antenna nets, setup +0.071 ns and hold at ff +0.121 ns at ss on the flow's extraction and 76 slew pins, and through the final stage. On its final database the sign-off slack items all pass, 76 slew pins at ss (worst 0.891 ns), 1 SRAM read data pin at 29.9 fF and 2 antenna nets remain, the clocks and routing groups pass, and the own checks pass on skew, clock slew and gate radius (trunks 69.14%); its DRC and LVS groups have not finished a run (runs/closure_chain_seventh.rst). The layout picture is from the eighth run.

## Targets and results

Sign-off figures are from `signoff run signoff/vdec.toml` on the final database of the eleventh run of the chain, made by the final stage of 3fb3856 from that run's ECO database in a second checkout, where the lock was not compared (runs/closure_chain_seventh.rst). Own-check figures are from the project's scripts on the same database. The verdict was SIGNOFF FAIL with 22 groups passed, failed on routing, DRC, LVS (the one leaf net), antenna, clocks (a pending row with no miss left under it, removed since) and record (not the recorded run), and open on electrical.

| target | limit | measured | run |
|---|---|---|---|
| core clock, func | 13.333 ns (75 MHz) at ss with aging | setup +0.072 ns at ss (u_ssd_2 to u_parser), passes at every corner | sign-off, eleventh run |
| pixel clock, func | 22.676 ns (44.1 MHz) | +3.882 ns at ss | flow extraction after the ECO stage, eleventh run |
| core clock, shift | 40 ns (25 MHz) | setup, hold, recovery and removal pass at every corner | sign-off, eleventh run |
| hold at ss and ff | no negative slack | passes in func and shift at every corner, worst +0.182 ns (shift, ff) | sign-off, eleventh run |
| cycles per block x lanes | at most 48 | 48 (12 cycles at 4 lanes) | sign-off bench, eleventh run |
| synthesized cells | about 37,000 instances in the requirements; the specification's 74,000 is a ceiling | 70,075 | synthesis at 84bbf85; sign-off `size` passes |
| utilization at RTL freeze | 46% of the core less the keep-out, every placed instance | 45.94% at global placement in CI, 47.12% at detailed placement | CI at b288e4f; `make check-utilization`, eighth run |
| maximum transition and capacitance | 0.75 ns data; sign-off 150 ps at register clock pins at typical | 116 pins over at ss, 22 at typical, 17 at ff, all on data nets (worst 3.59 ns, scan enable of u_ssd_3 routed around an SRAM corner); capacitance and register clock pins pass | sign-off, eleventh run |
| clock pin slew at ss (own check) | 0.40 ns | worst 0.317 ns, passes | `make check-clock-slew`, eleventh run |
| skew in each domain | 0.6 ns | 0.519 ns (`clk_core`) and 0.278 ns (`clk_pix`) at ss, 0.248 and 0.135 ns at ff; sign-off port skew passes in both modes | `make check-skew` and sign-off, eleventh run |
| static IR drop per rail | 3% (54 mV) with 6 mW a SRAM | sign-off `ir` passes | sign-off, eleventh run |
| scan | 8 chains within 10% in length | 8 chains of 1,083 and 1,084 flops; shift simulation through every chain of the final netlist passes | CI at b288e4f; `make scan-shift`, eighth run |
| clock gate radius (own check) | every register within 150 um of its gate | worst 129.7 um over 490 gates, passes | `make check-gate-radius`, eleventh run |
| clock trunks | all trunk wire on met3 and met4 at double width and spacing | 67.33% (85.00% away from pins) | `make check-trunks`, eleventh run |
| global route overflow | none | 2 at the end of the eleventh run's global route stage | runs/closure_chain_sixth.rst |
| routing, DRC and LVS | no violation | one leaf net shorted to VDD by the ECO stage's incremental route (21 shorts, 16 DRC shapes, 1 LVS short); 5 antenna nets | sign-off, eleventh run |

Figures that rest on the SRAMs are estimates, because the SRAMs have a typical Liberty view only.

## State

Closed:

- The specification, the interface notes and the design review (plan, second reading, and the corrections after the first full pass, C1 to C4), with the fixes in the specification.
- The reference model, its self-test and the test cases.
- The bench: 12 runs pass on the RTL at four lanes, with the registered `in_ready` checked in every run. Coverage and mutants pass in CI (three survivors, each shown to change nothing at the ports).
- RTL freeze at 84bbf85, with the outline computed from the measured cell area.
- CI: 7 of 7 steps pass on a clean clone of b288e4f, 472 s on 8 cores.
- The flow is one chain: placement, clock tree with gate clones, global route with repair in both modes and a routing gate, one detailed route, one ECO stage and the final stage. Its eighth and eleventh runs passed through every stage and sign-off (runs/closure_chain_fourth.rst, runs/closure_chain_seventh.rst).
- Clock tree on the eleventh run's final database: arrival spread 0.519 and 0.278 ns at ss, every clock pin within 0.317 ns at ss, every register within 129.7 um of its gate, sign-off's clocks group and port register skew in both modes passing. The tree stage splits the tree builder's long level nets (f086f34) and the balance takes its delay cells from delays read in the library (a7cf35c).
- Timing on the eleventh run's final database: every slack item of sign-off passes, in func and shift, at ss, tt and ff.

Open:

- The routing gate. The twelfth run (4abbf0a), with the repairs after the last complete route, met it on every clock and hold figure and on capacitance, and missed it on overflow (35 in 7 gcells at the north-west corner of `u_bitbuf/u_ram_0` and above its read data pins), setup (+0.116 ns against +0.15 ns) and 22 slew pins; it left 17 antenna nets, against 541 in the eleventh run. So a clean checkout's `make` still stops at the gate, and the twelfth run was routed under `ROUTE_GATE=measure` (2 hours 21 minutes on 11 threads, 802 diodes in three antenna rounds, against 2,466 in the eleventh). The crowding at that corner also detours the scan enable net of `u_ssd_3`, whose 17 pins are the worst slew misses (3.59 ns at ss) in the eleventh run.
- Slew on data nets: 116 pins over at ss on the eleventh run and 76 in the twelfth run's ECO database (flow extraction), on nets routed around that corner and on diode-loaded long nets; the repairs buffer by the Steiner tree and do not see a detour.
- Antennas: 5 nets left by the eleventh run's detailed route (ratios up to 1,987 against 400) and 2 by the twelfth's, which the ECO stage's antenna round does not reach.
- The ECO stage's incremental route wrote a global wire over a leaf net at a resized register (shorted to VDD in the eleventh run); the stage puts such wires back since 49c9f73, and the twelfth run's routing group passes.
- The ECO route can stop on DRT-1231 at pins of registers that it did not change. Its retry, which clears the wires of that cell's nets, served in the eighth run and left 460 violations in the seventh; the eleventh run did not meet it.
- Clock trunks: 67.33% of the trunk wire at the rule on the eleventh run. The global route routes trunks at the default width, and the router keeps on met3 and met4 only the nets that it takes as clock trunks (163 trunk nets with guides off them in the twelfth run).
- The integration trial on the eighth run's views passes 18 of 19 checks, with 64 `clk_pix` clock-to-output arcs 0.052 ns late, since that run has no `clk_pix` port buffer; no views have been made from a later run.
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

CI places without the timing-driven mode (`GLOBAL_PLACE=fast`), since none of its checks reads the placement's timing; the flow's own runs keep the mode. A CI run with an empty HOME on 8 cores from a clean clone of b288e4f passed all 7 steps in 472 s:

| Step | Cores | Time (s) |
|---|---|---|
| `ci-place` (synthesis through global placement) | 4 | 349 |
| `signoff-ci` | 4 | 289 |
| `xcheck`, `xcheck-selftest`, `model-test` | 4 | 39 |
| `check-floorplan` | 8 | 8 |
| `early` | 8 | 109 |

With the timing-driven mode, `ci-place` took 1,381 s of a 1,538 s run at e29d36e.
