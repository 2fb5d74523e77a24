# Talkeetna-ScanRx

Talkeetna-ScanRx (`scanrx`) is the scanner receiver of an optical nut and
fruit sorter. It takes four 12-bit ADC channels at 115 MHz, recovers the
timing of the eight polygon facets, resamples each channel onto 1,024 pixels
per line with a 32-phase polyphase filter, corrects gain and position per
facet and bin, keeps the three previous lines in SRAM, measures the halo
width and the fluorescence ratio, and sends one 64-bit feature pixel per
pixel position to the ejector classifier. It is hardened as one flat block on
IHP SG13G2 with seven SRAM macros.

![Routed block, release 1.1](runs/layout.png)

## Targets and results

Every figure names the run that gave it. Timing figures before routing rest
on estimated parasitics. The routed figures come from the release 1.1
build, one `make signoff` of commit `d3bb6e3` from a clean checkout, and its
sign-off run (`runs/release_1_1.rst`).

| Target | Requirement | Measured | Run, commit | Status |
|---|---|---|---|---|
| Core clock, placed | 115 MHz (8.695 ns), slow corner, 5% OCV, 3% uncertainty; WNS within 5% at placement | WNS +0.065 ns (ideal clocks, estimated wires) | release 1.1 build, placement | closed |
| Core clock, routed | setup slack not negative at the slow corner | +0.218 ns at the slow corner (extracted), every endpoint met | release 1.1 sign-off | closed |
| Hold | not negative at the fast corner, 50 ps uncertainty | +0.054 ns fast, +0.115 ns typical, +0.209 ns slow, in both modes | release 1.1 sign-off | closed |
| Clock slew | 150 ps at every clock pin, typical corner | 123.4 ps at worst | release 1.1 sign-off, clocks | closed |
| Slew, capacitance, fanout | kit limits, slow corner | no pin over its slew, capacitance or fanout limit, SRAM outputs within 64 fF | release 1.1 sign-off, electrical | closed |
| Throughput | 1 feature pixel per 2 valid cycles | 2.000 valid cycles per pixel | bench run workload, release 1.1 sign-off | closed |
| Latency | at most 24 cycles | 17 cycles | bench run workload, release 1.1 sign-off | closed |
| Enable and broadcast paths | positive slack, both corners | setup at the slow corner 0.894 ns (valid), 1.854 ns (SRAM enables), 3.598 ns (broadcast); hold at the fast corner 0.443, 0.291, 0.317 ns | release 1.1 build, scripts/report_enable_broadcast.tcl | closed |
| Logic cells | about 31,000 (TAPS 6 to 10); the size check allows at most 46,500 (1.5 times the planned 31,000), buffers and ties aside | 35,767 at TAPS = 6 (45,327 synthesized cells with ABC buffers and ties) | size check run size-r12 on commit `1eeae27`, the RTL with the three mends | met |
| Outline | 1.5:1, 53% starting utilization; die at most 3,060,233 um2 | core 2118.72 x 1413.72 um, die 3,060,232 um2, 57.9% utilization after routing | release 1.1 sign-off, goals | frozen |
| Power | workload estimate | 33.2 mW at the typical corner (clock 6.8 mW, SRAM 12.9 mW), estimate without glitch power | release 1.1 sign-off, power | reported |
| Static IR drop | within 3% per rail | 0.13% (1.60 mV), static, fed over the TopMetal1 pins | release 1.1 sign-off, ir | closed |
| DRC, LVS | no marker; every pin on its net | DRC 0 markers with the kit's deck (extra and density rules left out); LVS passes | release 1.1 sign-off | closed |
| Testbench | self-checking, bit-exact against the model | every bench run passes | release 1.1 sign-off, bench | closed |
| Coverage | 90% lines and branches | 98.6% lines, 96.9% branches | release 1.1 sign-off, coverage; CI | closed |
| Mutants | 26 of 30, 14 of 20 in control | 93.3% of all, 95% in control (28 of 30, 19 of 20) | release 1.1 sign-off, mutants | closed |
| Scan shift | every chain shifts walking zero and 0011 | 9 chains of 89 to 646 flops | release 1.1 final netlist, scripts/scan_shift_sim.sh | closed |
| Hand-off views | LEF, Liberty, SDC, pin order equal to the rebuilt ones; view checks pass | 8 of 8 rebuilt views equal to the committed ones; LEF, Liberty and view-timing checks pass (views within 100 ps of flat timing with the hand-off driver, 2 ps ideal) | release 1.1 commit `6b2a644` on its build, rebuilt; own checks | closed |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS scanrx: 31 passed; not applicable: frozen, levels, faults (also with `--release`) | release 1.1 commit `6b2a644` on its build | closed |

The RTL was frozen at commit `b1fd885`, and the outline with it: core
2118.72 x 1413.72 um, die 2141.76 x 1428.84 um. Three later RTL changes in
facet timing carry their reasons from the timing reports in their commits
(`43867f5`, `d685850`, `d3bb6e3`), and `1eeae27` mends two faults of the
module on purpose. The run record "Facet timing against the mended frozen
RTL" compares the current module with the frozen one, to which the two
mends are applied (`scripts/facet_timing_mends.patch`), in lockstep
simulation and by an induction proof. The proof holds for every output in
every cycle after a single reset, and for every output but `phase_s2` under
any sequence of resets, since a later reset clears `phase_s2` only in the
current version.

## Release 1.1 against release 1.0.1

Release 1.1 rebuilds the clk_core tree as a designed structure: the clock
port moved along the south edge to the gap between the macro columns, a
trunk and a balanced H-tree of sg13g2_buf_16 to taps near the register
groups, clock gates placed beside their flops with drivers of their own,
and leaf clusters within the kit's fanout limit of 8
(`runs/clock_tree_1_1.rst`). The scan chains are re-stitched by clock leaf
after the tree. The figures asked of this release stand below beside
release 1.0.1's. Those of release 1.1 come from the release 1.1
build and its sign-off run, and the tree counts from
`scripts/report_clock_tree.tcl` on the same database; those of 1.0.1 from
its clean build of `052981b` (`runs/release_1_0_1.rst`,
`runs/clock_tree_1_0_1.rst`).

| Figure | Release 1.0.1 | Release 1.1 | Target | Status |
|---|---|---|---|---|
| clk_core mean register insertion, slow corner | 3.392 ns | 2.438 ns | at most 2.5 ns, aim 2.0 ns | met, aim missed |
| clk_core register skew, slow corner, flops only | 0.833 ns | 0.404 ns | at most 0.35 ns | missed |
| clock network power at the workload, typical corner | 28.38 mW | 6.81 mW | at most 21.3 mW | met |
| setup slack at the slow corner | +0.025 ns | +0.218 ns | at least +0.100 ns | met |
| clock buffers added after the tree stage for useful skew | 139 buf_16 | none | none | met |
| clock network cells | 2,444 buf_16, 105 clock gates and 294 dummy loads | 241 buf_16, 140 buf_8, 686 buf_4, 76 buf_2, 21 buf_1, 120 clock gates, no delay or dummy-load cell | report by size | reported |
| hold delay cells | 1,280 | 99 (90 from the tree stage, 9 from the ECO) | report | reported |
| shift hops within one clock leaf | not counted | 4,224 (1,661 before the re-stitch) | chains by clock leaf | reported |
| clock-pin slew at the typical corner | 148.1 ps | 123.4 ps | at most 150 ps | met |
| hold at the fast, typical and slow corners | +0.051, +0.099, +0.110 ns | +0.054, +0.115, +0.209 ns | not negative | met |

The register skew target is missed. Five attempts are recorded in
`runs/clock_tree_1_1.rst`. The fourth reached 0.344 ns of skew, but missed
setup by 0.115 ns and is not released. In the release build the skew after
detailed routing was 0.464 ns with the late derate, and the ECO's sizing
of the tree levels on the extraction took it to 0.424 ns (0.404 ns without
the derate). The spread comes from above the taps, where the trunk and the
upper H-tree nets are routed around congestion at lengths that differ from
build to build. Routing those nets first, or on Metal5 over the macros,
would hold them to their planned length, and was not tried.

## Release 1.2, in progress

Release 1.2 keeps the function, the outline, the macro places and the port
budgets of release 1.1, and prepares the block for late fixes in metal
alone. Its flow, committed here, adds the following.

- Spare cell groups, placed FIRM before global placement on a square
  lattice of 130 um with at least two groups within 130 um of every row
  point: 208 groups of 22 gates (nand2, nor2, inv, mux2, xor2, a21oi,
  o21ai, buf_4, hold delay), two antenna diodes and two scan flops with
  reset, inputs on tie cells and outputs open. The flops are clock-tree
  sinks and sit in the scan chains. `doc/eco.rst` gives the plan.
- The kit's decap cells in the fill wherever they fit, placed before each
  detailed route, around antenna repair and in every ECO round before its
  route, with plain fill only after a last route.
- Clock tree attempt 6: the port, trunk and H-tree nets at 0.40 um width
  and 0.42 um spacing, with clock nets kept to Metal4 and Metal5 in global
  routing.
- ECO rounds that time the nets they add or change on placement estimates
  instead of ideal wires, stop once nothing is left to repair, and keep a
  table of each round's input, estimated output, cells, nets and time
  (`build/scanrx/reports/11_eco_rounds.txt`).
- The metal-only ECO stage (`flow/metal_eco.mk`, `flow/scripts/metal_eco.tcl`,
  `signoff/scanrx_eco.toml`) and the spare fit report
  (`scripts/spare_fit.tcl`).

Release 1.2 has not been built from a clean checkout yet, so the hand-off
stays release 1.1 and the table below holds trial figures only
(`runs/release_1_2_trial.rst`). T1 is the first trial build (142 groups on
a 100 um checkerboard), T2 the build of the committed plan.

| Figure | Release 1.1 | Release 1.2 trial | Target | Status |
|---|---|---|---|---|
| spare groups | none | T2 placement (spare fit report): 208 groups, every logic cell within 127.4 um of one, at least 44 gates and 4 flops within 150 um of every logic cell; 1.2.1 change fits at 5.0 to 16.0 times its need | all within 150 um; 40 gates and 4 flops anywhere; fit at least 1.5 | met at placement, open at sign-off |
| decoupling | plain fill | T1 routed layout: 88,706 decaps, 1,074,687 um2 (35.9% of the core), 2,979 pF at the typical corner (estimate, ngspice), 1,606 pF of it within 50 um of a clock buf_16 or buf_8; DRC of the sign-off command passed with no marker | the kit's decaps wherever they fit and pass DRC; count, area, capacitance reported | met on T1 before the ECO; open on a release build |
| clk_core register skew, slow corner | 0.404 ns | with the late derate on the routed extraction: T1 0.337 ns, T2 0.363 ns; after the ECO's tree sizing 0.300 and 0.308 ns | at most 0.35 ns, without the derate | open, not yet signed off |
| setup at the slow corner | +0.218 ns | routed extraction before the ECO: T1 -0.465 ns, T2 -0.354 ns (T2 global route -0.665 ns) | at least +0.100 ns | open |
| ECO rounds | round 2 input -1.528 ns against round 1's -0.795 ns | T1 round 1: input -0.465 ns, +0.198 ns on its own estimates after repair, then its detailed route stopped on an SRAM pin without access point (DRT-1231, database read back from DEF); T2 round 1: input -0.354 ns, +0.214 ns on its estimates, routed without markers; no round's output extracted yet | no round's input worse than the round before; rounds and time reported | open |
| mutants | 28 of 30, 19 of 20 | 29 of 30, 19 of 20 in the function group run of commit d233330: survivor 30 caught by the new case `unlocked`; survivor 7 still alive (`doc/testbench.rst`) | each survivor caught or proved | survivor 7 open |

Facet timing was compared with its frozen version (`b1fd885`) in lockstep
simulation and by an induction proof (`runs/facet_timing_equivalence.rst`),
and the records of earlier runs now name build-tree places instead of
folders of the build machine.

## Releases

Release 1.1 is the hand-off: commit `6b2a644` holds its views, records
and datasheet, cut from one clean `make signoff` of commit `d3bb6e3`
(`runs/release_1_1.rst`), whose own sign-off run failed only on `rebuilt`
and `record` against release 1.0.1's views and record that were then still
committed. The two commits differ in no file that a flow stage reads. With
the build's checkout moved to `6b2a644`, `make signoff` kept every stage
and gave SIGNOFF PASS scanrx: 31 passed, not applicable frozen, levels,
faults, with `rebuilt` and `record` passing and every own check passing;
`signoff run signoff/scanrx.toml --release` on the same build gave SIGNOFF
PASS scanrx: 31 passed as well. To rebuild the release, check out
`6b2a644`, link `build/` to an empty folder and run `make signoff`. Later
commits change only records and documents.

Release 1.0.1 (commit `e4c3a99`) is the previous hand-off. It is rebuilt the
same way: check out `e4c3a99`, link `build/` to an empty folder and run
`make signoff`, which gave SIGNOFF PASS scanrx: 31 passed from a clean
build of `052981b` (`runs/release_1_0_1.rst`). Release 1.0 (commit
`d772157`) handed over the views of the route-6 database
(`runs/route_6.rst`), which its committed flow does not rebuild; release
1.0.1 corrected this.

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
| `make metal_eco_finish ECO=NAME` | the metal-only ECO of `eco/NAME/` on the final database, with its GDS and views |
| `make metal_eco_signoff ECO=NAME` | the same, then `signoff/scanrx_eco.toml` on the ECO |
| `scripts/spare_fit.tcl ODB` | spare coverage and the fit of a sample change |
| `python3 model/gen_cases.py` | writes the testbench cases from the model |

Build outputs go to `build/`, which is best made a link to a cache folder.

## Documents

- `doc/spec.rst`: the block specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and outcomes where requests meet
- `doc/design_review.rst`: review findings and the tests that close them
- `doc/testbench.rst`: the testbench runs
- `doc/integration.rst`: notes for chip integration
- `doc/eco.rst`: metal-only ECOs with spare cells, their stages and targets
- `views/README.rst`: the hand-off views
- `runs/`: run records, the run table and the mission results (`runs/mission_results.rst`)
