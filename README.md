# Talkeetna-ScanRx

Talkeetna-ScanRx (`scanrx`) is the scanner receiver of an optical nut and
fruit sorter. It takes four 12-bit ADC channels at 115 MHz, recovers the
timing of the eight polygon facets, resamples each channel onto 1,024 pixels
per line with a 32-phase polyphase filter, corrects gain and position per
facet and bin, keeps the three previous lines in SRAM, measures the halo
width and the fluorescence ratio, and sends one 64-bit feature pixel per
pixel position to the ejector classifier. It is hardened as one flat block on
IHP SG13G2 with seven SRAM macros.

![Routed block, route-5](runs/layout.png)

## Targets and results

Every figure names the run that gave it. Timing figures before routing rest
on estimated parasitics. The routed figures come from route-5, the first
route of the frozen RTL through `make signoff` to GDS and a full sign-off
run (`runs/route_5.rst`).

| Target | Requirement | Measured | Run, commit | Status |
|---|---|---|---|---|
| Core clock, placed | 115 MHz (8.695 ns), slow corner, 5% OCV, 3% uncertainty; WNS within 5% at placement | WNS -0.126 ns, TNS -5.34 ns (ideal clocks, estimated wires) | route-5 placement, `e0788fc` | closed for placement |
| Core clock, routed | setup slack not negative at the slow corner | -0.541 ns, 199 of 11,040 endpoints, TNS -26.8 ns (extracted); every miss runs from a later clock leaf into an earlier one | route-5 sign-off, `e0788fc` | open |
| Hold | not negative at the fast corner, 50 ps uncertainty | -0.099 ns at the fast corner (45 endpoints), -0.140 ns at the slow corner (14), at scan inputs of the line-buffer queues | route-5 sign-off | open |
| Throughput | 1 feature pixel per 2 valid cycles | 2.000 valid cycles per pixel | bench run workload, route-5 sign-off | closed |
| Latency | at most 24 cycles | 17 cycles | bench run workload, route-5 sign-off | closed |
| Enable and broadcast paths | positive slack, both corners | setup at the slow corner 1.218 ns (valid), 1.230 ns (SRAM enables), 5.438 ns (broadcast); hold at the fast corner 0.460, 0.382, 0.189 ns | route-5, scripts/report_enable_broadcast.tcl | closed |
| Logic cells | about 31,000 (TAPS 6 to 10) | 35,998 at TAPS = 6 (ABC buffers and ties aside) | synthesis, `3cafcd1` | nearest accepted TAPS |
| Outline | 1.5:1, 53% starting utilization | core 2118.72 x 1413.72 um, 52.96% at the floorplan | route-5 floorplan | frozen |
| Static IR drop | within 3% per rail | 0.20% (2.45 mV), static, fed over the TopMetal1 pins | route-5 sign-off | closed |
| DRC, LVS | no marker; every pin on its net | LVS 11 of 11 items pass; DRC 520 NW.b1 markers between the middle pair's rows (1.26 um apart; now 2.52 um, not yet routed) | route-5 sign-off | LVS closed, DRC open |
| Testbench | self-checking, bit-exact against the model | 8 of 8 runs pass | route-5 sign-off, bench | closed |
| Coverage | 90% lines and branches | 98.5% lines, 96.9% branches | route-5 sign-off, coverage; CI | closed |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 (96.7%, 90%) | route-5 sign-off, mutants | closed |
| Scan shift | every chain shifts walking zero and 0011 | 9 chains of 89 to 647 flops, 21,156 bits as sent | route-5 final netlist, scripts/scan_shift_sim.sh | closed |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL on drc; slack, clocks and electrical open (second run with --record; the first also failed rtl on a stale pending row and record) | route-5 | open |

The RTL is frozen at commit `b1fd885`, and the outline with it: core
2118.72 x 1413.72 um, die 2141.76 x 1428.84 um. Later RTL changes need a
reason from a report, a review or a failing test.

The block is not signed off. The open items stand in `signoff/pending`
with their figures. Setup misses by 0.541 ns, and every miss after routing comes from clock skew (0.30 to 0.63 ns) that the tree builder leaves between clock leaves; useful skew at the clock tree stage is the next step. Hold misses by up to 0.140 ns on scan inputs, where the ECO's routed estimates disagree with extraction. Fourteen clock pins exceed 150 ps of slew at the typical corner, nine scan-enable pins and three SRAM outputs exceed their slew and capacitance limits, and the middle macro pair needs the wider row gap that the flow now sets.

The project's own checks run after the sign-off command in `make signoff`:
a scan shift simulation through every chain, a four-state simulation in
Icarus, the sample-valid enable and coefficient-broadcast timing report at
both corners, the clock arrival, skew and insertion delay at the port
registers with the core utilization, and the TopMetal2 rule. The SDC sets
no slew limit on clock paths, so no clock-slew script runs; the sign-off
command holds clock pins to 150 ps at the typical corner. The block is one
flat level, so there is no flat-timing script across a hierarchy.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS counts. It also needs OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with its built-in slang front end, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT`), all installed on the
build machine, and Python 3 with its standard library.

## Use

| Command | What it does |
|---|---|
| `make ci` | test command: model tests, generated files current, signoff lock, design, bench, coverage and mutants, flow through placement, floorplan and scan targets, early constraint check |
| `make place` | synthesis and the block's own stages through placement |
| `make signoff` | the whole flow to GDS and views, the signoff command and the project's own checks |
| `python3 model/gen_cases.py` | writes the testbench cases from the model |

Build outputs go to `build/`, which is best made a link to a cache folder.

## Documents

- `doc/spec.rst`: the block specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and outcomes where requests meet
- `doc/design_review.rst`: review findings and the tests that close them
- `doc/testbench.rst`: the testbench runs
- `doc/integration.rst`: notes for chip integration
- `runs/`: run records and the run table
