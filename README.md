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
folders of their own. The shift-mode constraints were mended after the 1.2
layout (runs/shift_mode.rst): every register is now clocked in shift mode,
and the three levels were signed off again with no layout change. Status
says what is still open.

## Targets

The figures below come from the sign-off runs and own reports of
`make signoff` in a clean clone at 41edb2a (runs/shift_mode.rst; later
commits change only documents, run records, scripts/release_table.py and
tests/cases/README.rst with the 1.1 patch's hunk for it, which no layout
stage or sign-off check reads): the
sign-off figures from the run of 1.2 and the own reports from
build/eco/1.2/reports, unless the last column names another run in runs/.
Paths, power and drop that involve the macros rest on their typical-only
views, so they are estimates. The figures of 1.0 are in runs/release_1.0.rst
and those of 1.1 on the 1.0 database in runs/eco_1.1.rst.

| target | limit | measured | run |
|---|---|---|---|
| clock, setup at SS, func | 1.000 ns | +63.9 ps | signoff |
| hold, every corner, func | 0 ps | +5.2 ps at FF, +14.0 ps at TT, +12.5 ps at SS | signoff |
| setup at SS, shift | 10.000 ns (100 MHz) | +5,256.0 ps, at a clock gate's SE from `scan_en` | signoff |
| hold, every corner, shift | 0 ps | +5.2 ps at FF, +14.0 ps at TT, +12.5 ps at SS | signoff |
| throughput | 1000 pixels per kcycle | 1000.000 | signoff (bench) |
| E0 to port latency | 14 cycles | 11, at most 13 one round trip after a stall | bench |
| setup slack of each stage, E0 to port | non-negative at SS | +119.0 ps worst (E11) | stage slack |
| cells | 28,772 planned, the synthesized count of 1.0 at HTAPS 21 (the first estimate of about 50,000 is out of reach) | 28,523 in the 1.1 synthesis; 33,132 placed, 624 of them spares | 2026-12-25_sizing, signoff |
| utilization | 53% at floorplan | 52.5% at floorplan, 53.1% placed, 54.8% base final, 55.1% with the spares | cell mix |
| outline | 1.25 : 1, die at most 27,000 um2 | core 178.42 x 142.56 um, die 183.82 x 146.88 um (26,999 um2) | signoff (goals) |
| SLVT share | at most 35% | 19.6% final | cell mix |
| clock skew at port registers | sign-off's bar | 22.3 ps at SS | signoff |
| clock skew, all registers | reported | 76.2 ps SS, 57.5 ps TT, 46.8 ps FF | clock report |
| insertion delay, mean | reported | 541.4 ps SS, 401.2 ps TT, 319.8 ps FF | clock report |
| clock-pin slew at TT | 60 ps | 40.2 ps (own, every tree pin), 34.9 ps (sign-off, clock pins) | clock report, signoff |
| static IR drop | 3% per rail | 1.62% VDD, 2.39% VSS | signoff |
| power | reported | 53.1 mW at TT, 41.0 mW of it in the macros | signoff |
| spare cells | every logic cell within 20 um of a group, under 2% of the cell area | 52 groups, 624 cells, 75.1 um2 (1.48%); farthest logic cell 17.7 um from a NAND2, NOR2 or INV, 19.2 um from a flop | spare report |
| DRC, LVS | clean | 0 judged markers in every draw; LVS of metal and vias clean; 66 of the 82 windows holding spares drawn in 21 draws, 16 open | signoff, drc_coverage |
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
- release 1.2 (runs/release_1.2.rst): every OpenROAD run with address
  randomisation off and the mirroring pass taken out; the final stage's
  repair routed by the held-wire method, after its route of the die stopped
  on DRT-1231; two clean builds, one under the other's load, with every
  stage database and the final DEF the same, and that DEF as the base
  fingerprint; the 1.1 change as the patch eco/1.1/change.patch applied to a
  copy with its own sign-off configuration (CI runs the frozen design's bench
  and the 1.1 copy's benches, mutants and coverage), its fingerprint matched
  by a second run; 52 spare groups on a 34 by 17 um staggered grid, placed
  where the fewest held wires cross them, their tie nets routed clean in
  four held-wire rounds with every base cell locked; the spare report, the
  spare-aware own checks, the views and the spare grid picture on 1.2; design
  review rows S1 to S5,
- shift-mode constraints that clock every register: `scan_en` held at 1 on
  the scan flops' SE pins instead of the port, so the clock gates pass the
  clock; the check of unconstrained endpoints runs in both modes, and failed
  on the old shift constraints (7,829 endpoints, `make modes-fault`); the
  clock report clocks all 4,927 registers in shift mode without a
  work-round (runs/shift_mode.rst),
- `make signoff` in a clean clone at 41edb2a, with an empty build
  folder: the base rebuilt to the committed fingerprint, 1.1 to its
  fingerprint, and SIGNOFF PASS for the base, 1.1 and 1.2 (29 passed each),
  with the own checks, the views and the four-state check passing
  (runs/shift_mode.rst).

Open:
- DRC has drawn 66 of the 82 windows that hold a spare group or a tie net
  (21 draws: the sign-off default and every seed of the list, 2 to 21); 16
  windows, mostly on the die's south and north rows and edge columns, stay
  open (runs/drc_coverage.rst),
- `make signoff` exits with status 1, because its DRC coverage target
  fails while those 16 windows stay undrawn; every sign-off run and every
  other own check in it passes,
- `make signoff` runs three sign-offs of ten jobs each beside the ECO
  builds, and needs the machine to itself: with another build beside it,
  the kernel ended two of the sign-offs for lack of memory
  (runs/shift_mode.rst),
- the held-wire route's check merges overlapping boxes, and in the 1.2 route
  they chained into one box over most of the die, so that run peaked at
  29.8 GB; a size bound on merged boxes is not yet written,
- the mean insertion delay of the rebuilt tree is 541 ps at SS against
  412 ps in release 1.0, with a lower all-register skew (76 against 102 ps);
  the clock tree stage reads another placement since the mirroring pass was
  taken out, and the cause within the tree was not traced,
- the worst setup slack fell from +96.4 to +64.7 ps with the floorplan of
  release 1.0 and is +63.9 ps in 1.2.

## Use

The project needs these tools on the PATH: `signoff` (the sign-off command;
only its SIGNOFF PASS is a sign-off), OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the CI run (`.ci/run`): model and cases, unit benches, four-state check, bench of the frozen design, function checks of the 1.1 copy, flow through placement with the check of unconstrained endpoints in both modes and its bad shift constraints, floorplan and scan check, scan flush, early sign-off |
| `make bench` | `signoff run --only lock,design,bench` of the frozen design |
| `make function` | bench, mutants and coverage of the frozen design through `signoff` |
| `make eco-function-1.1` | the model check, unit benches, bench, mutants and coverage of the 1.1 copy |
| `make flow` | synthesis, scan, floorplan, power grid and placement |
| `make final` | the base, the frozen design to GDS in build/flow |
| `make base-check` | the base's final DEF against eco/base.sha256 |
| `make eco-1.1` | the 1.1 copy in build/eco/1.1/src, then compare, patch, place, verify, held-wire route and finish in build/eco/1.1 |
| `make eco-1.2` | the 1.1 fingerprint check, then spare groups, legal places, held-wire route of the tie nets and finish in build/eco/1.2 |
| `make signoff` | the base, 1.1 and 1.2 each signed off from its own folder, the own scripts on the base and on 1.2, the views of 1.2, the spare report and the DRC draws over the spare windows |
| `make modes-fault` | the check of unconstrained endpoints on shift constraints that hold `scan_en` at 1 on the port; passes only if the check fails |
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
| tests/cases/ | generated test cases, the single-register variant patch of runs/g_copies.rst, the bad spare database of the spare report and the bad shift constraints of the check of unconstrained endpoints |
| tests/formal/ | mutant proofs |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | Tcl flow, one script per stage; the ECO steps (eco_*), the spare stage (eco_spares.tcl, spares.tcl, spare_nets.py) and the fingerprint check |
| eco/ | the fingerprint of the base, and for each ECO its patch, sign-off configuration and fingerprint |
| scripts/ | own checks: floorplan and scan targets, scan flush, four-state check, clock, clock wire layers, clock branches, stage slack, cell mix and spare reports; bump feed, DRC window union, spare boxes, integration table and ECO picture generators |
| signoff/ | sign-off configuration of the block and its shared part (modes, macros, scan, bumps), locked limits, pending items |
| doc/ | specification, interface, review table, verification, integration notes |
| runs/ | run table and run records |
