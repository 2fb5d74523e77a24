# Talkeetna-ScanRx

Talkeetna-ScanRx (`scanrx`) is the scanner receiver of an optical nut and
fruit sorter. It takes four 12-bit ADC channels at 115 MHz, recovers the
timing of the eight polygon facets, resamples each channel onto 1,024 pixels
per line with a 32-phase polyphase filter, corrects gain and position per
facet and bin, keeps the three previous lines in SRAM, measures the halo
width and the fluorescence ratio, and sends one 64-bit feature pixel per
pixel position to the ejector classifier. It is hardened as one flat block on
IHP SG13G2 with seven SRAM macros.

![Release 1.3 base layers: decap fill grey, spare groups marked](runs/layout.png)

## Targets and results

Every figure names the run that gave it. Timing figures before routing rest
on estimated parasitics. The routed figures come from the release 1.3
build, one `make signoff` in a build folder started empty from a clean
checkout of `cb702a1`, and its sign-off runs (`runs/release_1_3.rst`).

| Target | Requirement | Measured | Run, commit | Status |
|---|---|---|---|---|
| Core clock, placed | 115 MHz (8.695 ns), slow corner, 5% OCV, 3% uncertainty; WNS within 5% at placement | WNS -0.118 ns (ideal clocks, estimated wires), within the 0.435 ns that 5% allows | release 1.3 build, placement | closed |
| Core clock, routed | setup slack not negative at the slow corner | +0.220 ns at the slow corner (extracted), every endpoint met | release 1.3 sign-off | closed |
| Hold | not negative at the fast corner, 50 ps uncertainty | +0.049 ns fast, +0.106 ns typical, +0.181 ns slow, in both modes | release 1.3 sign-off | closed |
| Clock slew | 150 ps at every clock pin, typical corner | 118.1 ps at worst | release 1.3 sign-off, clocks | closed |
| Slew, capacitance, fanout | kit limits, slow corner | no pin over its slew, capacitance or fanout limit, SRAM outputs within 64 fF | release 1.3 sign-off, electrical | closed |
| Throughput | 1 feature pixel per 2 valid cycles | 2.000 valid cycles per pixel | bench run workload, release 1.3 sign-off | closed |
| Latency | at most 24 cycles | 17 cycles | bench run workload, release 1.3 sign-off | closed |
| Enable and broadcast paths | positive slack, both corners | setup at the slow corner 0.842 ns (valid), 2.717 ns (SRAM enables), 3.820 ns (broadcast); hold at the fast corner 0.438, 0.308, 0.367 ns | release 1.3 build, scripts/report_enable_broadcast.tcl | closed |
| Logic cells | about 31,000 (TAPS 6 to 10); the size check allows at most 46,500 (1.5 times the planned 31,000), buffers and ties aside | 36,050 at TAPS = 6 (45,487 synthesized cells with ABC buffers and ties) | release 1.3 sign-off, size | met |
| Outline | 1.5:1, 53% starting utilization; die at most 3,060,233 um2 | core 2118.72 x 1413.72 um, die 3,060,232 um2, 60.8% utilization after routing | release 1.3 sign-off, goals; scripts/check_port_registers.tcl | frozen |
| Power | workload estimate | 36.7 mW at the typical corner (clock 8.9 mW, SRAM 12.2 mW), estimate without glitch power | release 1.3 sign-off, power | reported |
| Static IR drop | within 3% per rail | 0.13% (1.54 mV), static, fed over the TopMetal1 pins | release 1.3 sign-off, ir | closed |
| DRC, LVS | no marker; every pin on its net | DRC 0 markers with the kit's deck (extra and density rules left out); LVS passes | release 1.3 sign-off | closed |
| Testbench | self-checking, bit-exact against the model | every bench run passes, runs period_race, table_reset and table_skew included | release 1.3 sign-off, bench | closed |
| Coverage | 90% lines and branches | 98.6% lines, 97.3% branches in the release 1.3 sign-off; 99.4% lines, 99.1% branches with the bench of `f9842f1` | release 1.3 sign-off, coverage; run fn-32 on `f9842f1`, CI | closed |
| Mutants | 26 of 30, 14 of 20 in control | 96.7% of all, 95% in control by the design's own bench (29 of 30, 19 of 20); 30 of 30 and 19 of 20 with the second bench | release 1.3 sign-off, mutants | closed |
| Scan shift | every chain shifts walking zero and 0011 | 9 chains of 89 to 698 flops | release 1.3 final netlist, scripts/scan_shift_sim.sh | closed |
| Hand-off views | LEF, Liberty, SDC, pin order equal to the rebuilt ones; view checks pass | LEF, Liberty and view-timing checks pass (views within 100 ps of flat timing with the hand-off driver, 2 ps ideal); 8 of 8 rebuilt views equal to the committed ones | release 1.3 commit `d025ae5` on its build, `--release`; own checks | closed |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS scanrx: 31 passed; not applicable: frozen, levels, faults (with `--release`) | release 1.3 commit `d025ae5` on its build | closed |

The RTL was frozen at commit `b1fd885`, and the outline with it: core
2118.72 x 1413.72 um, die 2141.76 x 1428.84 um. Three later RTL changes in
facet timing carry their reasons from the timing reports in their commits
(`43867f5`, `d685850`, `d3bb6e3`). Commit `1eeae27` mends three faults,
each with its failing case in its commit and a test that fails on the RTL
before it (`runs/rtl_mends_tests.rst`): INCREMENT[f] kept a replaced period
when P[f] changed as the divider took facet f, a PERIOD write above the
range landed at its bottom, and a core reset during a pixel's table read
could raise the facet table's write pin. Commit `cb702a1` mends a fourth,
with run table_skew as its test (`runs/release_1_3.rst`, section 2): a core
reset that cleared the pixel read or the request hold before the bridge's
table request could raise the facet table's enable and write pins. The run
record "Facet timing against the mended frozen RTL" compares the current
module with the frozen one, to which the two facet timing mends are applied
(`scripts/facet_timing_mends.patch`), in lockstep simulation and by an
induction proof. The proof holds for every output in every cycle after a
single reset, and for every output but `phase_s2` under any sequence of
resets, since a later reset clears `phase_s2` only in the current version.

Commit `f9842f1` adds two bench tests and changes no RTL
(`doc/testbench.rst`, section 3; `runs/reference_power_up_tests.rst`).
Case reference, in run lines, gives the facets alternately short and long
periods, so that each early, doubled or missing start is decided one way
by the reference facet's period and the other way by the next facet's. Run
power_up starts the design with every flop and memory at 1 and reads every
register's reset value after one reset pulse. On scratch copies of the
RTL, run lines fails with the half-period and timeout limits loaded from
facet_next's period, and run power_up fails with the sticky overflow bit
of STATUS left out of the core reset. On `f9842f1` the function group
passes (run fn-32): bench 16 of 16 items, coverage 99.4% of lines and
99.1% of branches, the rise coming from run power_up's start at all ones,
and mutants 30 of 30 and 19 of 20 (29 of 30 by the design's own bench),
survivor 109. The release 1.3 figures above come from the bench of eleven
runs.

## Release 1.3 against release 1.2

Release 1.3 carries the facet table reset mend of `cb702a1` and nothing
else: the flow, the outline, the pins, the macro places, the port budgets
and the spare plan are release 1.2's. The mend adds one flop. It was
laid out in a new run of the release flow from the RTL rather than as a
functional ECO through the spare flops of the release 1.2 database, since
the project's metal-only ECO stage takes a written change list and no
tool here derives one from an RTL change. The figures asked of release 1.2 stand below
beside release 1.2's, from the two builds and their sign-off runs, the
tree figures from `scripts/report_clock_tree.tcl` on each final database
with the sign-off parasitics, the spare and decap figures from
`scripts/spare_fit.tcl` and `scripts/report_decap.tcl`
(`runs/release_1_2.rst`, `runs/release_1_3.rst`). Release 1.2 against
release 1.1 is in `runs/release_1_2.rst`.

| Figure | Release 1.2 | Release 1.3 | Target | Status |
|---|---|---|---|---|
| clk_core mean register insertion, slow corner | 1.977 ns | 1.912 ns | at most 2.5 ns, aim 2.0 ns | met, aim met |
| clk_core register skew, slow corner, flops only | 0.315 ns (0.330 ns with the late derate) | 0.311 ns (0.326 ns with the late derate) | at most 0.35 ns | met |
| clock network power at the workload, typical corner | 10.17 mW | 8.87 mW | at most 21.3 mW | met |
| setup slack at the slow corner | +0.113 ns | +0.220 ns | at least +0.100 ns | met |
| hold at the fast, typical and slow corners | +0.059, +0.108, +0.179 ns | +0.049, +0.106, +0.181 ns | not negative | met |
| clock-pin slew at the typical corner | 128.9 ps | 118.1 ps | at most 150 ps | met |
| hold delay cells | 131 in the final netlist (96 was given before; its source was not found) | 153 (151 from the tree stage, 2 from ECO round 1) | report | reported |
| spare groups | 208 groups, every logic cell within 128.3 um of a complete group, at least 44 gates and 4 flops within 150 um, sample change fit 5.1 to 16.0 | 208 groups, 5,408 cells; every logic cell within 127.4 um of a complete group; at least 44 gates and 4 flops within 150 um of every logic cell; the sample change (the period clamp) fits at 5.2 to 16.0 times its need | all within 150 um; 40 gates and 4 flops anywhere; fit at least 1.5 | met |
| decoupling | 85,297 decaps, 2,858 pF (estimate) | 85,468 decaps, 1,032,974 um2 (34.5% of the core), 2,863 pF at the typical corner (estimate, ngspice), 1,508 pF of it within 50 um of a clock buffer; DRC passes | the kit's decaps wherever they fit and pass DRC | met |
| ECO rounds | 1 round and a clean check: input -0.565 ns, +0.113 ns once extracted; 52 cells, 133 nets, 781 s | 2 rounds and a clean check: input -0.425 ns and skew 0.412 ns, round 1 sized the tree (49 cells, 413 nets, 956 s), round 2 +0.164 ns (5 cells, 19 nets, 863 s), +0.220 ns once extracted | no round's input worse than the round before; rounds and time reported | met |
| total power at the workload, typical corner | 38.16 mW | 36.73 mW | report | reported |
| mutants | 29 of 30, 19 of 20 in the release sign-off; 30 of 30 with the second bench (run s7b) | 29 of 30, 19 of 20 by the design's own bench, 30 of 30 and 19 of 20 with the second bench (build sign-off and run fn-29); survivor 109, the enable of clock gate u_gate_s8, is taken to be a power saving and not proved (`doc/testbench.rst`) | each survivor caught or proved | survivor 109 open |

Setup slack rose from +0.113 to +0.220 ns. The worst path runs from
u_facet_timing.facet_next[1] to u_facet_timing.timeout_less[12]. The
register skew on the routed extraction was 0.412 ns with the derate,
above the ECO's limit, and round 1's tree sizing brought it to 0.326 ns.
The clock network power fell by 1.30 mW. The clk_core tree holds 270
sg13g2_buf_16 and 115 clock gate cells against 351 and 133 in release 1.2
(`scripts/report_clock_tree.tcl`, slow corner, on both final databases);
how the fall splits between them was not measured. Hold slack at the fast
corner fell by 10 ps and stays above 0.

Open after release 1.3 (`runs/release_1_3.rst`, section 6): a core reset
asserted in the cycle in which the core writes a TABLE_HI word can cut that
write short, so that one word may hold the old word, the new one or
neither, with the access ending with `apb_pslverr` = 1, and the reset skew
model covers one order of the reset's sinks only; the ECO rounds take the
clock_upper rule off the upper clock nets, so rerouted parts of those nets
need not keep it; the spare cells' supply pins are joined in the ECO stage,
not where the cells are made; mutant survivor 109 is not proved; and no
input at the ports can set STATUS bit 1, so its setting and its clearing
by a STATUS write are not exercised (its clearing by the core reset is,
in run power_up).

## Releases

Release 1.3 is the hand-off: commit `d025ae5` holds its views, records and
layout picture on top of `cb702a1`, whose flow built it
(`runs/release_1_3.rst`). The two commits differ in no file that a flow
stage reads. The build's own sign-off run failed only `rebuilt` and
`record` against release 1.2's views and record, which `d025ae5` replaces.
With the build's checkout moved to `d025ae5`, `signoff run
signoff/scanrx.toml --release` gave SIGNOFF PASS scanrx: 31 passed, not
applicable frozen, levels, faults, with `rebuilt` passing on all 8 views
and `record` on all 19 figures; every own check had passed on the same
database in the build's `make signoff`. To rebuild the release, check out
`d025ae5`, link `build/` to an empty folder and run `make signoff`. Later
commits change no file that a flow stage reads: they carry the release
verdict into this README, the integration sheet, the release record and
the mission results, and `f9842f1` adds case reference and run power_up
to the bench.

Release 1.2 (release commit `dcc8d76`, built by `cd92a93`) is the previous
hand-off (`runs/release_1_2.rst`), and the trial builds that led to it are
recorded in `runs/release_1_2_trial.rst`. Release 1.1 (commit `6b2a644`)
came before it, and release 1.0.1 (commit `e4c3a99`) before that. Each is
rebuilt the same way: check out its commit, link `build/` to an empty
folder and run `make signoff`, which gave SIGNOFF PASS scanrx: 31 passed
for each (`runs/release_1_2.rst`, `runs/release_1_1.rst`,
`runs/release_1_0_1.rst`). Release 1.0 (commit `d772157`) handed over the
views of the route-6 database (`runs/route_6.rst`), which its committed
flow does not rebuild; release 1.0.1 corrected this.

The four RTL mends were laid out in new runs, so no metal change was
needed for them. The period clamp had been planned as a metal-only ECO on
the spares; no patch for it was written, and `scripts/spare_fit.tcl` keeps
its logic as the sample change that sizes the spares. The metal-only ECO
trial (`eco/trial/changes.txt`, one load through a spare inverter pair)
stays in the tree, outside the build and CI. It runs at `dcc8d76` on the
release 1.2 database with `make metal_eco_signoff ECO=trial`
(`runs/metal_eco_trial.rst`), where it rerouted 4 nets and changed no cell
(frozen: cells_added, cells_removed, cells_resized and cells_moved all 0),
and its sign-off run ended SIGNOFF FAIL with 30 checks passed and only
`record` failed, since the trial is not handed over and has no rows in
`runs/signoff.csv`. It was not run on the release 1.3 database.
`scripts/facet_timing_mends.patch` is the reference of the facet timing
lockstep and induction runs, applied to the frozen RTL of `b1fd885`.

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
