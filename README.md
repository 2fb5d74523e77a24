# Talkeetna-ScanRx

Talkeetna-ScanRx (`scanrx`) is the scanner receiver of an optical nut and
fruit sorter. It takes four 12-bit ADC channels at 115 MHz, recovers the
timing of the eight polygon facets, resamples each channel onto 1,024 pixels
per line with a 32-phase polyphase filter, corrects gain and position per
facet and bin, keeps the three previous lines in SRAM, measures the halo
width and the fluorescence ratio, and sends one 64-bit feature pixel per
pixel position to the ejector classifier. It is hardened as one flat block on
IHP SG13G2 with seven SRAM macros.

![Placed block](runs/floorplan.png)

## Targets and results

Every figure names the run that gave it. Timing figures before routing rest
on estimated parasitics.

| Target | Requirement | Measured | Run, commit | Status |
|---|---|---|---|---|
| Core clock, placed | 115 MHz (8.695 ns), slow corner, 5% OCV, 3% uncertainty; WNS within 5% at placement | WNS -0.132 ns, TNS -3.11 ns (ideal clocks, estimated wires) | place-4, `b1fd885` | closed for placement |
| Core clock, routed | setup slack not negative at the slow corner | -1.555 ns, 71 of 11,040 endpoints (extracted, trial on pre-freeze RTL) | route-1 and its sign-off trial, `3cafcd1` | open |
| Hold | not negative at the fast corner, 50 ps uncertainty | every hold item passed (trial) | route-1 sign-off trial | open until the frozen RTL is routed |
| Throughput | 1 feature pixel per 2 valid cycles | 2.000 valid cycles per pixel | bench run workload, `b1fd885` | closed |
| Latency | at most 24 cycles | 17 cycles | bench run workload, `b1fd885` | closed |
| Enable and broadcast paths | positive slack, both corners | setup 0.368 ns (valid), 2.094 ns (SRAM enables), 6.155 ns (broadcast), slow corner | place-3 report, `3cafcd1` | open until routed at both corners |
| Logic cells | about 31,000 (TAPS 6 to 10) | 35,998 at TAPS = 6 (ABC buffers and ties aside) | synthesis, `3cafcd1` | nearest accepted TAPS |
| Outline | 1.5:1, 53% starting utilization | core 2118.72 x 1413.72 um, 52.95% at the floorplan | floorplan, `b1fd885` | frozen |
| Static IR drop | within 3% per rail | VDD 0.23%, VSS 0.17% (trial, fed over the TopMetal1 pins) | route-1 sign-off trial | open until the frozen RTL is routed |
| DRC, LVS | no marker; every pin on its net | LVS passed; DRC not finished | route-1 sign-off trial | open |
| Testbench | self-checking, bit-exact against the model | 8 of 8 runs pass | signoff bench, `b1fd885` | closed |
| Coverage | 90% lines and branches | passes (3 of 3 items) | CI, `b1fd885` | closed |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | signoff mutants, `b1fd885` | closed |
| Scan shift | every chain shifts walking zero and 0011 | 9 chains, 21,156 bits as sent | place-4 netlist, `b1fd885` | closed |
| Sign-off | SIGNOFF PASS | not run on the frozen RTL; trial run failed slack, electrical, clocks | route-1 | open |

The RTL is frozen at commit `b1fd885`, and the outline with it: core
2118.72 x 1413.72 um, die 2141.76 x 1428.84 um. Later RTL changes need a
reason from a report, a review or a failing test.

The block is not signed off. The frozen RTL has not been routed yet; the
routed figures above come from the trial block route-1, built from the RTL
just before the freeze, and its sign-off run (`runs/signoff_route1.rst`).
The open sign-off items stand in `signoff/pending`. The block is one flat
level, so there is no flat-timing script across a hierarchy.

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
