# Agate-RDX

Agate-RDX is the compressed-record readout and display-expansion engine of a
logic-analyzer ASIC. It reads SEC-DED protected acquisition records out of
SRAM, merges the four channel groups' records into a time-ordered listing
stream and expands them into display columns, one record, one listing beat and
one column per cycle at 1.0 GHz. It is built in ASAP7 as four hardened
`rdx_group` partitions (four 256x64 SRAMs each) and the `agate_rdx` top (two
256x256 tile SRAMs), about 109,000 synthesized cells in all.

<img src="runs/agate_rdx_final.png" alt="agate_rdx routed, run t12" width="360">

The routed top of run t12 after its second ECO round: the four partitions in
grey, the tile SRAMs in blue in the east column, the top's units by colour
in the spine (router orange, merge green, column assembler red, registers
purple) and the clock tree's buffers in black (`scripts/layout_picture.py`,
as `make picture-top-final` runs it). `runs/agate_rdx_clock.png` draws the
clock nets of run t11 by part (`make clock-picture`), and
`runs/rdx_group_final.png` the routed partition.

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the chip's integration note is `doc/integration.rst`,
and the review findings with the runs that cover them are in
`doc/design_review.rst`. Run records are in `runs/`, with the table in
`runs/runs.csv`.

## Status

| Level and stepping | Sign-off | Run, commit |
|---|---|---|
| `rdx_group`, A | **SIGNOFF PASS**, 28 checks | g21 at f5f5317 (layout of g16), repeated at a686fa4 |
| `rdx_group`, B | **SIGNOFF PASS**, 29 checks | g24, rebuilt byte-identical at 59f50c0 |
| `agate_rdx`, A | **not signed off** | t12 (two ECO rounds on t11's route, at 7114c84 to 4167280), partial sign-off run |
| `agate_rdx`, B | **not run** | needs the closed A top |

The partition is signed off in both steppings. The top is not. Its last whole
sign-off run was t10 (t09 layout, SIGNOFF OPEN on ir, slack, clocks and
electrical). The rebuilt layout of t11 went through two ECO rounds in run
t12: the first balanced the clock again on the extraction and trimmed and
sized the hold cells, the second moved the tile SRAMs' clock off a gated
branch (sign-off's equivalence check had found it gated, a fault of the tree
stage) and repaired hold on the first round's extraction. A partial sign-off
run on the result proves equivalence, and leaves setup (-57.5 ps), hold
(-24.5 ps at FF), slew, clock-pin slew and skew open, with one clock net
(the trunk's tap net) left open by the second round's route. Each open item
is listed under Open items, with its best figure and cause, and stands in
`signoff/pending`.

The RTL is frozen at commit 5125eb4, with one change since (commit ff0832e,
`parallel_case` in place of `unique case`, the same synthesized netlists; see
the Agate-RDX specification, section 9). At 53% partition utilization the
partition is 104.544 x 112.860 um (11,798.8 um2) and the die 268.704 x
270.000 um (72,550.1 um2), from the placed runs g09 and t04; both are within
the die-area goals of the locked limits (11,800 and 72,560 um2).

## Targets and results

The table gives each target of the specification against the measured figure
of each level and stepping, with the run that gave it; the runs' commits are
listed below the table. Sign-off figures come from `signoff run` (its
`report.json`), "own" marks the project's checks of `make signoff`. The top's
A figures are those of run t12 after its second ECO round, judged by a
partial sign-off run (`--only` with every check but the bench, coverage,
mutants, gate-level, power, IR and DRC ones), `make clock-report` and `make
layout-metrics`, except where its first round, t09, t10 or t11 is named. B's targets differ from
A's in hold uncertainty (10 ps) and max transition (110 ps on every net).
Power and IR drop rest on the abstract SRAM models (5 mW per 256x64 SRAM, 12
mW per 256x256 SRAM) and are estimates.

| Target | Limit | rdx_group A | rdx_group B | agate_rdx A | agate_rdx B |
|---|---|---|---|---|---|
| Setup WNS at SS, 5% OCV, 30 ps uncertainty | >= 0 ps | +19.5 ps (g21) | +22.5 ps (g24) | -57.5 ps, 3 endpoints (t12; -87.2 ps in t11) | not run |
| Hold WNS at SS, TT and FF (A 5 ps, B 10 ps uncertainty) | >= 0 ps | +7.0 ps (g21) | +8.9 ps at FF, +13.4 TT, +19.0 SS (g24) | -24.5 ps at FF on 40 endpoints, -4.6 ps at TT (t12; -27.8 ps on 125 in t11) | not run |
| Max transition, all nets | 150 ps (B 110 ps) | met (g21) | met at 110 ps (g24) | 270 pins over 150 ps at SS, worst 595 ps (t12; 2,112 in t11) | not run |
| Flat setup and hold through both levels (own) | >= 0 ps | | | setup -449 ps at SS, hold -9 ps at FF (t09) | not run |
| Clock insertion from `clk`, SS (own) | 600 ps (700 `clk_reg`) | 227.5 to 272.6 ps inside (g16) | 272.9 ps (g24) | 578.2 ps, `clk_reg` 512.7 ps (t12) | not run |
| Clock skew, SS (own) | 100 ps | 45.1 ps (g16) | 45.3 ps (g24) | 136.9 ps, TT 125.5, FF 117.0 (t12; 139.5 ps in t11) | not run |
| Clock-pin slew at TT (registers) | 60 ps | 30.3 ps (g21) | met (g24) | 93.5 ps on 56 of 9,198 pins (t12) | not run |
| Clock slew at every tree pin, SS (own) | 85 ps | 55.9 ps (g16) | 55.9 ps (g24) | 206.6 ps (t12 first round; 226.9 ps in t11) | not run |
| Port register skew | 50 ps | 19.5 ps (g21) | met (g24) | met (t12) | not run |
| Hold buffers, share of cell area (own) | <= 10% | 7.19% (g21) | 8.27% (g24) | 13.50%, 10,640 cells (t12; 10.14% after its first round, 11.89% in t11) | not run |
| Existing cells moved by B (own) | <= 3% | | 0.03% (g24) | | not run |
| Clock buffers added or moved by B (own) | none | | 0 and 0 (g24) | | not run |
| Frozen logic, SRAMs, pins, grid, tree topology | unchanged | | 6 of 6 (g24) | | not run |
| SLVT share of cells (own) | <= 35% | 18.1% (g21) | | 8.26% (t12 first round) | |
| Supply rails joined to their straps (own) | every rail | | | 0 of 3,666 short (t11) | |
| Static IR drop (est.) | 1% + 2% = 3% | 0.40% VDD, 0.36% VSS (g21) | within 1% (g24) | VSS 10.4% (t09); not measured on the t11 grid | not run |
| Power at TT on the workload (est.) | | 39.3 mW (g21) | 39.4 mW (g24) | 192.5 mW with the partitions (t09) | not run |
| DRC, LVS, routing | clean | clean (g21) | clean (g24) | DRC passes (146 of 729 windows); the trunk's tap net open in routing and LVS (t12); all clean in t09 | not run |
| Equivalence of the final netlist to the RTL | proved | proved (g21) | proved (g24) | proved (t12, after the second round moved the tile clocks off a gated branch) | not run |
| Synthesized cells | 24,000 / 18,000 planned | 20,092 (g21) | 20,092 (g24) | 28,783 (t11) | |
| Records, listing beats and columns per 1,000 cycles | 1000 | 1000 (g21) | 1000 (g24) | 1000, 1000 (t09) | not run |
| Bench runs passing (RTL) | all | 15 of 15 (g21 repeated) | 15 of 15 (g24) | 15 of 15 (through the command, faf62a6) | not run |
| Gate-level runs (synthesized and final netlist) | all | 24 of 24 (g21) | 24 of 24 (g24) | 24 of 24 (t10) | not run |
| Coverage, lines and branches | 90% | pass (g21) | pass (g24) | 99.8 / 99.2% (through the command, faf62a6) | not run |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | pass (g21) | pass (g24) | pass (CI of faf62a6) | not run |
| Scan shift through every chain of the final netlist (own) | all | 4 chains (g21) | 4 chains, 4,585 flops (g24) | 20 chains, 27,534 flops (t09) | not run |

The runs' commits are: g21 at f5f5317 from a clean checkout (the layout of
g16), its sign-off repeated at a686fa4; g24 rebuilt at 59f50c0; t10 on the
t09 layout at caa66f4; t11 from 7e903d0 to faf62a6; t12 from 7114c84 to
59f50c0.

## Open items

The following is open or known to be weak. Each sign-off miss of the top
stands in `signoff/pending` with its figure from the last run that measured
it; the project's own rows there carry the rest.

- The top's clock (run t12): skew 136.9 ps at SS (limit 100), clock-pin
  slew 93.5 ps at TT on 56 pins (limit 60), tree-pin slew 206.6 ps at SS
  (limit 85, first round). The first ECO round balanced 185 leaves and both
  partition branches into a 30 ps window as timed in its session, and split
  12 tree nets with repeaters. The leaves behind those repeaters could not
  be timed until the wire to each repeater was routed, and came out later
  (insertion 578.2 ps); the BUFx4 trims behind them were left unsized, and
  the far half of one split gated feed still carries 206.6 ps. A balance
  that holds on the routes needs each repeater's wire estimated before it
  is routed, or a round of its own ahead of the balance.
- Hold on the top (t12): -24.5 ps at FF on 40 endpoints. The first round's
  hold repair and cell trim read the capture clocks behind the repeaters
  early, and 1,625 endpoints at FF ended up to 52.2 ps short; the second
  round's 3,337 delay cells took that to 40, and the hold buffers to 13.5%
  of the cell area (limit 10%; 10.14% after the first round, 11.89% in t11).
- Setup on the top (t12): -57.5 ps at SS on 3 endpoints, a scan input into
  `u_group1` that the second round's hold cells lengthened.
- Slew on the top (t12): 270 pins over 150 ps at SS, worst 595 ps, on the
  route stage's long column-assembler nets, which `repair_design` in the
  ECO sessions does not buffer.
- The second round's route left the trunk's tap net (`clknet_trunk_tap14338`)
  open at a partition delay buffer of the first round, with two minimum-area
  markers on M6, while its own marker report was empty. The net was routed
  in the first round's layout; why the router touched it was not found.
- The tree stage feeds each tile SRAM's buffer from the nearest register
  leaf, which lay behind a column-assembler clock gate in t11 and t12. The
  ECO step moves such a buffer onto an ungated net, and the tree stage now
  passes gated leaves over; t12 was built before that change to the tree
  stage.
- Top IR drop: not measured on the t11 grid, which t12 keeps (the command's
  `ir` waits for a gate-level activity run, not run on t11 or t12); the last
  figure, VSS 10.4% in t09, came from straps that missed two rails, which
  `make pdn-vias` now finds joined (0 of 3,666 rails short).
- Flat timing and scan shift of the top were last run on t09. DRC passed on
  t12's second round; LVS and routing passed on its first round.
- B stepping of the top: not run, because it starts from the top's closed A
  database. The partition's B (g24) is signed off and its views are built.
  `make handoff` has run for the partition only (`handoff-group-a` and
  `handoff-group-b`); the three SPEFs of a level are one extraction, because
  the kit gives one set of RC rules.
- CI took 51 minutes for commit faf62a6 against its 20-minute aim, most of
  it Verilator C++ files of the top bench that compile on one core each.
- Two of the top's mutants cannot be caught at the top: the reset value of
  the router's last grant is overwritten before it selects anything
  (specification, section 2), and the stuck end-code test in `u_group2`'s
  column move changes only the end marker's timestamp on the partition's
  record pins, which the partition bench checks. The stuck wide-fill flag in
  `u_group3` is caught by `test=ecc`.
- One group alone fills at about two beats in seven cycles, because its credit
  loop holds two beats. Interleaved fills reach one beat per cycle.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbenches of both levels, the four-state reset bench, simulation models of the SRAMs and the clock gate |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/cases/` | directed cases written by `model/gen_cases.py` |
| `flow/` | Tcl flow library and per-block setup, floorplan, power-grid, clock and SDC files |
| `scripts/` | the project's own checks (Python, Tcl) |
| `mk/` | make targets of the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface and review table |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which
judges every level), Yosys with read_slang, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, Python 3.11 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `build/` holds every generated file and may be a link to a cache
folder.

## Commands

The test command, which `.ci/run` calls, is:

    make ci

It runs the model's self-tests, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the partition flow through
placement with the flow gate (unconstrained endpoints, constraints that match
nothing, illegal macros, unconnected supplies), the floorplan and scan check,
`signoff run --early` on both levels and the four-state reset simulation. The
top's bench, coverage and mutants run as three sign-off runs beside each other,
and the rest runs beside them, because each build of the top bench is one
Verilator C++ file of 250 to 410 MB that compiles on one core for 18 to 28
minutes. From an empty build folder with an empty HOME, `.ci/run` took 28.0
minutes at 8 cores before the benches' checks of gaps V1 to V5 were added,
and CI took 51 minutes for commit faf62a6 with them.

The sign-off command is:

    make -j3 THREADS=8 THREADS_TOP=10 SIGNOFF_JOBS=4 SIGNOFF_JOBS_TOP=12 signoff

It builds both levels to GDS with their views (`views-group`, `final-top`,
`views-top`), runs `signoff run` on the partition as soon as its views exist,
beside the top's flow, then on the top, and then the project's checks:
`scan-shift-group`, `scan-shift-top`, `flat-timing`, `clock-report`,
`layout-metrics`, `ir-sum`, `pdn-vias` (every rail of the top joined to its
straps), `ir-map` (the top's IR map, `runs/agate_rdx_ir.png`) and `xcheck`.
Every part runs even when an earlier one fails, and the target fails if any
did. THREADS is pinned in each stage's stamp, so a stage reruns when its
inputs' content or its thread count changes.

The top's back end runs in these stages: `cts-tree-top` (the builder's
register tree with the partitions, tiles and `clk_reg_out` taken off),
`cts-branch-top` (trunk, partition branches, divider, tiles, port),
`cts-top` (leaf trim and partition balance), `grt-top` (global route, slew
and setup repair), `route-top` (hold repair at FF alone, detailed route),
`eco-top` (on the extracted routes: the clock balanced again, the route
stage's surplus hold cells taken out, hold, slew and setup repaired, then an
incremental route; `TOP_ECO_STEPS`) and
`final-top`. The partition keeps the shared stages in `flow/lib/`.

Other targets: `make place-group`, `make place-top`, `make route-top`,
`make final-top` (implementation by stage), `make eco-group` and `make
eco-top` (the ECO round on a routed database; `ECO_FROM`, `ECO_STAGE`,
`ECO_VARIANT`, `ECO_STEPS`, `ECO_ROUTE_RETRIES`), `make picture-top-final`, `make clock-picture`,
`make pdn-selftest`, `make stepping-b-selftest`, `make views-group-b`,
`make signoff-group-b`, `make check-group-b`, `make handoff-group-a` (one
folder a stepping and level under `build/handoff/`), `make xcheck`
(four-state reset simulation), `make check-selftest` and `make
checks-selftest` (each own check seen to fail on a bad input).
