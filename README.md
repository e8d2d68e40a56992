# Prase-LTM

Prase-LTM is the Retinex local tone-mapping stage of a camera ISP pipe, built
as one flat ASAP7 block (`prase_ltm`) at 1.0 GHz. It takes stripes of linear
RGB up to 512 pixels wide, 12 bits per channel, on an AXI4-Stream input,
estimates each pixel's local illumination with a 13-row by 21-column
separable filter, maps it through a 16-segment curve to an exponent and raises
each channel to that power through log2 and exp2 tables. One pixel leaves per
cycle. Ten SRAM macros hold the column history, six rows of RGB and the tables.

![routed layout](runs/images/signoff.png)

Version 1.0 is signed off at commit ef1618e (runs/release_1.0.rst), with the
RTL frozen at 90f27fc. Version 1.1 adds per-bit clears of the error flags
(bits 4:1 of the command word each clear one `status_error` bit, and bit 0
still clears all), built as a functional ECO of the routed 1.0 database and
signed off at commit 2b6ea0f (runs/eco_1.1.rst). The GDS of 1.0 and 1.1 as
handed off cannot be rebuilt: its flow ran OpenROAD with address
randomisation on and a mirroring pass, and rebuilds differed from it at that
pass.

Version 1.2 changes no function: the flow is repeatable, the 1.1 change is
a patch on the frozen design (eco/1.1), and 52 groups of spare cells are
added to the routed 1.1 database (eco/1.2), so that later changes can be
made in metal alone. rtl/ and the tests are those of the frozen design, and
`make` builds the base, checks its fingerprint, and applies 1.1 and 1.2 in
folders of their own. The figures of 1.2 come from `make signoff` in a clean
clone, started at 31fe891 and moved forward to 46669ab while it ran
(runs/release_1.2.rst); Status says what of 1.2 is still open.

## Targets

The figures below come from the sign-off run of `make signoff` for release
1.1 and the own reports of the same database, at commit 2b6ea0f
(runs/eco_1.1.rst), unless the last column names another run in runs/. Paths,
power and drop that involve the macros rest on their typical-only views, so
they are estimates. The figures of 1.0 are in runs/release_1.0.rst.

| target | limit | measured | run |
|---|---|---|---|
| clock, setup at SS | 1.000 ns | +64.7 ps (func), +5,572.1 ps (shift) | signoff |
| hold, every corner | 0 ps | +4.3 ps at FF, +13.6 ps at TT, +17.7 ps at SS | signoff |
| throughput | 1000 pixels per kcycle | 1000.000 | signoff (bench) |
| E0 to port latency | 14 cycles | 11, at most 13 one round trip after a stall | bench |
| setup slack of each stage, E0 to port | non-negative at SS | +111.7 ps worst (E2) | stage slack |
| cells | 28,772 planned, the synthesized count of 1.0 at HTAPS 21 (the first estimate of about 50,000 is out of reach) | 28,523 (27,078 logic cells) in the 1.1 synthesis, 21 added and 11 removed in the layout | 2026-12-25_sizing, signoff |
| utilization | 53% at floorplan | 52.5% at floorplan, 53.1% placed, 54.8% final | cell mix |
| outline | 1.25 : 1, die at most 27,000 um2 | core 178.42 x 142.56 um, die 183.82 x 146.88 um (26,999 um2) | signoff (goals) |
| SLVT share | at most 35% | 19.6% final | cell mix |
| clock skew at port registers | sign-off's bar | 30.2 ps at SS | signoff |
| clock skew, all registers | reported | 101.9 ps SS, 76.0 ps TT, 62.0 ps FF | clock report |
| insertion delay, mean | reported | 412.1 ps SS, 306.3 ps TT, 245.8 ps FF | clock report |
| clock-pin slew at TT | 60 ps | 45.7 ps (own, every tree pin), 31.1 ps (sign-off, clock pins) | clock report, signoff |
| static IR drop | 3% per rail | 1.62% VDD, 2.39% VSS | signoff |
| power | reported | 53.0 mW at TT, 41.0 mW of it in the macros | signoff |
| DRC, LVS | clean | 0 judged markers in the default draw of 57 windows; LVS of metal and vias clean (1.0: nine draws, 155 of 285 windows) | signoff, drc_coverage |
| mutants, coverage | 26 of 30, 14 of 20; 90% | 28 of 30, 18 of 20; 100% of 630 lines and 210 branches (1.1 RTL) | signoff |
| surviving mutants | a test each | bounded equivalence proofs of 10, 20, 104 and 105 (`make formal`) | doc/verification.rst |

## Status

Closed:
- specification (doc/plan.rst, doc/interface.rst), review table
  (doc/design_review.rst) and integration notes with generated tables
  (doc/integration.rst),
- reference model and generated cases,
- full RTL with all ten macros, HTAPS set from the first synthesis, frozen at
  90f27fc,
- testbench with twelve runs, mutants and coverage, and proofs of the four
  surviving mutants,
- flow from synthesis to GDS with scan, clock tree, routing, fill and a final
  repair stage, and hand-off views (`make views`),
- static IR drop on both rails, closed by spreading the table pairs, M5
  straps at half pitch and a checkerboard bump feed that doc/integration.rst
  states as a requirement on the SoC (runs/ir_grid.rst),
- the `scan_en` multicycle, with its limits stated and asserted in the scan
  flush,
- clock wire layers, stated as built: the tree is routed on M2 to M7, with
  3,195 of 17,174 um on M5 and above (doc/plan.rst, section 8.4),
- the full `signoff run` and the release run of release 1.0, both SIGNOFF
  PASS,
- the project's own reports on the final database: clock skew, insertion
  delay, slew and wire layers, stage slack, cell mix and utilization, floorplan
  and scan targets, scan flush and the four-state check,
- release 1.1 in RTL, specification (doc/interface.rst, sections 4 to 6),
  model, cases, top testbench and a unit testbench of the flags, with mutants
  and coverage at the bars of 1.0 (doc/verification.rst, section 5), and the
  design review rows E1 to E5,
- release 1.1 as a functional ECO of the released database, signed off:
  the register comparison, the cone copy with every base cell locked, the
  equivalence of the patched netlist with the 1.1 synthesis, the held-wire
  route with the held M2 and M3 shapes also as obstructions, fill, views and
  own reports, the full `signoff run` with `frozen` passing, and the base
  checksum that stops a patch of any other database (runs/eco_1.1.rst),
- the SS clock skew traced to tree depth (doc/plan.rst, section 8.4), and the
  planned size stated as the synthesized count (doc/plan.rst, section 9),
- release 1.2 in part: every OpenROAD run with address randomisation off,
  the mirroring pass taken out after two such builds still differed there,
  the 1.1 change as the patch eco/1.1/change.patch applied to a copy with its
  own sign-off configuration (CI runs the frozen design's bench and the 1.1
  copy's benches, mutants and coverage), the fingerprint check of each level,
  the spare stage, spare report and spare-aware own checks, and design review
  rows S1 to S5 (runs/release_1.2.rst).

Open:
- release 1.2 is not signed off. Two complete builds with address
  randomisation off still differed, at the mirroring step of the clock tree
  stage, so that step was taken out of the flow. Two builds without it, both
  under load, had the same database after every stage through the clock
  tree. The new layout then left routing at -3.0 ps of hold, and the final
  stage's buffer and route of the die stopped on DRT-1231 (a pin without
  access), so the flow does not reach its final DEF. eco/base.sha256 and
  eco/1.1/database.sha256 hold the checksums of a build with the mirroring
  step (runs/release_1.2.rst, section 2), so `make signoff` stops at the base
  check until they are renewed. The base, 1.1 and 1.2 of the new flow, their
  sign-off runs from a clean checkout, the DRC draws over the spare windows,
  and `--record` and `--release` of 1.2 are still to be run,
- the held-wire route of the spare tie nets has not closed on the trial base.
  The scan flop's pins fill every M2 track of its row, so the held nets that
  cross a spare are routed again with the tie nets (flow/spare_nets.py), and
  round 1 still kept 5 router markers. The route box and the router's check
  cover the whole die (26 GB),
- DRC has run on sampled windows only: the default draw of 57 windows on the
  1.1 GDS, and for 1.0 nine draws that reached 155 of the die's 285 windows,
  most of the rest under the north macro row (runs/drc_coverage.rst). The
  seed list of `make drc-coverage` over the spare windows has not run yet,
- the worst setup slack fell from +96.4 to +64.7 ps with the new floorplan,
  and the all-register clock skew at SS rose from 59.5 to 101.9 ps. The late
  registers sit one to three buffer levels deeper than the rest (doc/plan.rst,
  section 8.4).

## Use

The project needs these tools on the PATH: `signoff` (the sign-off command;
only its SIGNOFF PASS is a sign-off), OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the CI run (`.ci/run`): model and cases, unit benches, four-state check, bench of the frozen design, function checks of the 1.1 copy, flow through placement, floorplan and scan check, scan flush, early sign-off |
| `make bench` | `signoff run --only lock,design,bench` of the frozen design |
| `make function` | bench, mutants and coverage of the frozen design through `signoff` |
| `make eco-function-1.1` | the model check, unit benches, bench, mutants and coverage of the 1.1 copy |
| `make flow` | synthesis, scan, floorplan, power grid and placement |
| `make final` | the base, the frozen design to GDS in build/flow |
| `make base-check` | the base's final DEF against eco/base.sha256 |
| `make eco-1.1` | the 1.1 copy in build/eco/1.1/src, then compare, patch, place, verify, held-wire route and finish in build/eco/1.1 |
| `make eco-1.2` | the 1.1 fingerprint check, then spare groups, legal places, held-wire route of the tie nets and finish in build/eco/1.2 |
| `make signoff` | the base, 1.1 and 1.2 each signed off from its own folder, the own scripts on the base and on 1.2, the views of 1.2, the spare report and the DRC draws over the spare windows |
| `make spare-report` | groups, distances, clock leaves and ties of the spare cells |
| `make drc-coverage` | DRC draws of the 1.2 GDS from the Makefile's seed list until every spare window has been drawn |
| `make views` | LEF, Liberty per corner, SDC per mode, netlist, SPEF and GDS of the final database |
| `make integration-tables` | the generated tables of doc/integration.rst from the views and the sign-off run |
| `make formal` | bounded equivalence proofs of the surviving mutants (about 30 minutes, outside CI) |

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | testbench, unit benches, macro models for own simulations |
| model/ | reference model and case generator |
| tests/cases/ | generated test cases, the single-register variant patch of runs/g_copies.rst, and the bad spare database of the spare report |
| tests/formal/ | mutant proofs |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | Tcl flow, one script per stage; the ECO steps (eco_*), the spare stage (eco_spares.tcl, spares.tcl, spare_nets.py) and the fingerprint check |
| eco/ | the fingerprint of the base, and for each ECO its patch, sign-off configuration and fingerprint |
| scripts/ | own checks: floorplan and scan targets, scan flush, four-state check, clock, clock wire layers, clock branches, stage slack, cell mix and spare reports; bump feed, DRC window union, spare boxes, integration table and ECO picture generators |
| signoff/ | sign-off configuration of the block and its shared part (modes, macros, scan, bumps), locked limits, pending items |
| doc/ | specification, interface, review table, verification, integration notes |
| runs/ | run table and run records |
