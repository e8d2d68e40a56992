# Prase-LTM

Prase-LTM is the Retinex local tone-mapping stage of a camera ISP pipe, built
as one flat ASAP7 block (`prase_ltm`) at 1.0 GHz. It takes stripes of linear
RGB up to 512 pixels wide, 12 bits per channel, on an AXI4-Stream input,
estimates each pixel's local illumination with a 13-row by 21-column
separable filter, maps it through a 16-segment curve to an exponent and raises
each channel to that power through log2 and exp2 tables. One pixel leaves per
cycle. Ten SRAM macros hold the column history, six rows of RGB and the tables.

![routed layout](runs/images/signoff.png)

The block is **not signed off**. The full `signoff run` of the routed block
passes every check except the static IR drop, which stands in signoff/pending
at 3.02% (VDD) and 4.23% (VSS) against 3%. The RTL is frozen at commit
90f27fc.

## Targets

The figures below come from the runs named in the last column, which are
recorded in runs/. The routed figures are those of the flow at commit 7b6fbd7
and the sign-off run of it (runs/signoff.rst). Paths, power and drop that
involve the macros rest on their typical-only views, so they are estimates.

| target | limit | measured | run |
|---|---|---|---|
| clock, setup at SS | 1.000 ns | +96.4 ps (func), +5,563.9 ps (shift) | signoff |
| hold, every corner | 0 ps | +4.4 ps at FF, +16.9 ps at SS | signoff |
| throughput | 1000 pixels per kcycle | 1000.000 | signoff (bench) |
| E0 to port latency | 14 cycles | 11, at most 13 one round trip after a stall | bench |
| setup slack of each stage, E0 to port | non-negative at SS | +116.8 ps worst (E11) | signoff (stage slack) |
| cells | about 50,000 (HTAPS 9 to 21) | 27,310 logic cells at HTAPS 21 | sizing, signoff |
| utilization | 53% at floorplan | 52.5% at floorplan, 52.8% placed, 54.6% final | signoff (cell mix) |
| outline | 1.25 : 1 | core 178.42 x 142.56 um, die 183.82 x 146.88 um | place_frozen |
| SLVT share | at most 35% | 19.0% final | signoff (cell mix) |
| clock skew at port registers | sign-off's bar | 41.2 ps, passed | signoff |
| clock-pin slew at TT | 60 ps | 59.0 ps | signoff (clock report) |
| static IR drop | 3% per rail | 3.02% VDD, 4.23% VSS, **open** | signoff, ir_grid |
| DRC, LVS | clean | 0 violations in three draws of 57 of 285 windows; LVS of metal and vias clean | signoff |
| mutants, coverage | 26 of 30, 14 of 20; 90% | 28 of 30, 18 of 20; 100% lines and branches | signoff |

## Status

Closed:
- specification (doc/plan.rst, doc/interface.rst), review table
  (doc/design_review.rst) and integration notes,
- reference model and generated cases,
- full RTL with all ten macros, HTAPS set from the first synthesis, frozen at
  90f27fc,
- testbench with twelve runs, mutants and coverage, all passing in
  `signoff run`,
- flow from synthesis to GDS with scan, clock tree, routing, fill and a final
  repair stage, and hand-off views (`make views`),
- the full `signoff run` of the routed block, with every check but the drop
  passing (runs/signoff.rst),
- the project's own reports on the final database: clock skew, insertion delay
  and slew, stage slack, cell mix and utilization, floorplan and scan targets,
  scan flush and the four-state check (runs/signoff.rst, runs/own_checks.rst).

Open:
- static IR drop on both rails, in signoff/pending. The six table macros in
  the north-east corner draw about 19 mW, and the drop there is set by their
  connection to the grid. A routed trial with the M5 straps at half pitch
  gave 2.39% on VDD and 3.54% on VSS (runs/ir_grid.rst),
- clock wires lie mostly on M2 to M4 (3,235 of 17,972 um on M5 and above),
  where M5 and above were asked for. Giving the clock nets M5 to M7 in the
  trial raised that to 5,680 um but broke the 60 ps clock-pin slew at TT,
- DRC has run on three samples of the die's windows only (at most 171 of
  285),
- the design is about 22,000 cells below the planned 50,000, because HTAPS 21
  is the largest accepted value (runs/2026-12-25_sizing.rst).

## Use

The project needs these tools on the PATH: `signoff` (the sign-off command;
only its SIGNOFF PASS is a sign-off), OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the CI run (`.ci/run`): model and cases, unit benches, four-state check, sign-off function checks, flow through placement, floorplan and scan check, scan flush, early sign-off |
| `make bench` | `signoff run --only lock,design,bench` |
| `make function` | bench, mutants and coverage through `signoff` |
| `make flow` | synthesis, scan, floorplan, power grid and placement |
| `make signoff` | the whole flow to GDS, the full `signoff run`, the hand-off views and the own scripts |
| `make views` | LEF, Liberty per corner, SDC per mode, netlist, SPEF and GDS of the final database |

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | testbench, unit benches, macro models for own simulations |
| model/ | reference model and case generator |
| tests/cases/ | generated test cases |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | Tcl flow, one script per stage |
| scripts/ | own checks: floorplan and scan targets, scan flush, four-state check, clock, stage slack and cell mix reports |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, review table, verification, integration notes |
| runs/ | run table and run records |
