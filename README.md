# Talkeetna-ScanRx

Talkeetna-ScanRx (`scanrx`) is the scanner receiver of an optical nut and
fruit sorter. It takes four 12-bit ADC channels at 115 MHz, recovers the
timing of the eight polygon facets, resamples each channel onto 1,024 pixels
per line with a 32-phase polyphase filter, corrects gain and position per
facet and bin, keeps the three previous lines in SRAM, measures the halo
width and the fluorescence ratio, and sends one 64-bit feature pixel per
pixel position to the ejector classifier. It is hardened as one flat block on
IHP SG13G2 with seven SRAM macros.

![Routed block, release 1.0.1](runs/layout.png)

## Targets and results

Every figure names the run that gave it. Timing figures before routing rest
on estimated parasitics. The routed figures come from the release 1.0.1
build, one `make signoff` of commit `052981b` from a clean checkout, and its
sign-off run (`runs/release_1_0_1.rst`). A second clean build of the same
commit gave the same databases byte for byte.

| Target | Requirement | Measured | Run, commit | Status |
|---|---|---|---|---|
| Core clock, placed | 115 MHz (8.695 ns), slow corner, 5% OCV, 3% uncertainty; WNS within 5% at placement | WNS -0.068 ns, TNS -0.10 ns (ideal clocks, estimated wires) | release 1.0.1 build, placement | closed for placement |
| Core clock, routed | setup slack not negative at the slow corner | +0.025 ns at the slow corner (extracted), every endpoint met | release 1.0.1 sign-off | closed |
| Hold | not negative at the fast corner, 50 ps uncertainty | +0.051 ns fast, +0.099 ns typical, +0.110 ns slow, in both modes | release 1.0.1 sign-off | closed |
| Clock slew | 150 ps at every clock pin, typical corner | 148.1 ps at worst | release 1.0.1 sign-off, clocks | closed |
| Slew, capacitance, fanout | kit limits, slow corner | no pin over its slew, capacitance or fanout limit, SRAM outputs within 64 fF | release 1.0.1 sign-off, electrical | closed |
| Throughput | 1 feature pixel per 2 valid cycles | 2.000 valid cycles per pixel | bench run workload, release 1.0.1 sign-off | closed |
| Latency | at most 24 cycles | 17 cycles | bench run workload, release 1.0.1 sign-off | closed |
| Enable and broadcast paths | positive slack, both corners | setup at the slow corner 1.688 ns (valid), 0.733 ns (SRAM enables), 4.821 ns (broadcast); hold at the fast corner 0.543, 0.683, 0.063 ns | release 1.0.1 build, scripts/report_enable_broadcast.tcl | closed |
| Logic cells | about 31,000 (TAPS 6 to 10) | 35,787 at TAPS = 6 (ABC buffers and ties aside) | release 1.0.1 sign-off, size | nearest accepted TAPS |
| Outline | 1.5:1, 53% starting utilization; die at most 3,060,233 um2 | core 2118.72 x 1413.72 um, die 3,060,232 um2, 61.4% utilization after routing | release 1.0.1 sign-off, goals | frozen |
| Power | workload estimate | 55.3 mW at the typical corner (clock 28.4 mW, SRAM 12.9 mW), estimate without glitch power | release 1.0.1 sign-off, power | reported |
| Static IR drop | within 3% per rail | 0.14% (1.70 mV), static, fed over the TopMetal1 pins | release 1.0.1 sign-off, ir | closed |
| DRC, LVS | no marker; every pin on its net | DRC 0 markers with the kit's deck (extra and density rules left out); LVS passes | release 1.0.1 sign-off | closed |
| Testbench | self-checking, bit-exact against the model | every bench run passes | release 1.0.1 sign-off, bench | closed |
| Coverage | 90% lines and branches | 98.5% lines, 96.9% branches | release 1.0.1 sign-off, coverage; CI | closed |
| Mutants | 26 of 30, 14 of 20 in control | 96.7% of all, 95% in control (29 of 30, 19 of 20) | release 1.0.1 sign-off, mutants | closed |
| Scan shift | every chain shifts walking zero and 0011 | 9 chains of 89 to 647 flops | release 1.0.1 final netlist, scripts/scan_shift_sim.sh | closed |
| Hand-off views | LEF, Liberty, SDC, pin order equal to the rebuilt ones; view checks pass | 8 of 8 rebuilt views equal to the committed ones; LEF, Liberty and view-timing checks pass (views within 100 ps of flat timing with the hand-off driver, 2 ps ideal) | release 1.0.1 commit `e4c3a99` on the second clean build, rebuilt; own checks | closed |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS scanrx: 31 passed; not applicable: frozen, levels, faults (also with `--release`) | release 1.0.1 commit `e4c3a99` on the second clean build | closed |

The RTL is frozen at commit `b1fd885`, and the outline with it: core
2118.72 x 1413.72 um, die 2141.76 x 1428.84 um. Later RTL changes need a
reason from a report, a review or a failing test.

Release 1.0.1 is the hand-off: commit `e4c3a99` holds its views, records
and datasheet, cut from one clean `make signoff` of commit `052981b`
(`runs/release_1_0_1.rst`). The two commits differ in no file that a flow
stage reads. A second clean build of `052981b` gave every database byte for
byte equal to the first. With its checkout moved to `e4c3a99`, `make
signoff` on that build kept every stage and gave SIGNOFF PASS scanrx: 31
passed, not applicable frozen, levels, faults, with `rebuilt` passing and
every own check passing; `signoff run signoff/scanrx.toml --release` on the
same build gave SIGNOFF PASS scanrx: 31 passed as well. To rebuild the
release, check out `e4c3a99`, link `build/` to an empty folder and run
`make signoff`.

Release 1.0 (commit `d772157`) handed over the views of the route-6
database (`runs/route_6.rst`), which its committed flow does not rebuild:
one `make signoff` of the committed flow from a clean checkout ends with
SIGNOFF FAIL on `rebuilt`, because the committed Liberty views and mode
constraints differ from the rebuilt ones by up to 24 ps. Release 1.0.1
corrects this. The clk_core port registers lie 0.289 ns from the mean
arrival against a limit of 0.300 ns.

The clk_core tree of release 1.0.1 is measured in `runs/clock_tree_1_0_1.rst`
(3.39 ns of mean insertion, 0.83 ns of skew and 28.4 mW of clock power at the
slow and typical corners). A tree built level by level from the register
distribution is on trial on the `tree-1.1` branch (`runs/clock_tree_1_1.rst`)
and is not part of any release.

The project's own checks run after the sign-off command in `make signoff`:
a scan shift simulation through every chain, a four-state simulation in
Icarus, the sample-valid enable and coefficient-broadcast timing report at
both corners, the clock arrival, skew and insertion delay at the port
registers with the core utilization, the TopMetal2 rule, and three checks
of the hand-off views (LEF against the database, Liberty read by OpenSTA,
port slack from the views against flat timing). The SDC sets no slew limit
on clock paths, so no clock-slew script runs; the sign-off command holds
clock pins to 150 ps at the typical corner. The block is one flat level, so
there is no flat-timing script across a hierarchy.

## Hand-off

`make views` writes the hand-off views from the final database and
`views/` keeps the committed copies that sign-off compares with them (LEF,
slow and fast Liberty, stand-alone SDC for each mode and corner, pin
order). `views/README.rst` lists them, and `doc/integration.rst` is the
datasheet for the chip team. The GDS, netlists and SPEF are built, never
committed.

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
| `make views` | the hand-off views from the final database |
| `make signoff` | the whole flow to GDS and views, the signoff command and the project's own checks |
| `python3 model/gen_cases.py` | writes the testbench cases from the model |

Build outputs go to `build/`, which is best made a link to a cache folder.

## Documents

- `doc/spec.rst`: the block specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and outcomes where requests meet
- `doc/design_review.rst`: review findings and the tests that close them
- `doc/testbench.rst`: the testbench runs
- `doc/integration.rst`: notes for chip integration
- `views/README.rst`: the hand-off views
- `runs/`: run records, the run table and the mission results (`runs/mission_results.rst`)
