# Agate-RDX

Agate-RDX is the compressed-record readout and display-expansion engine of a
logic-analyzer ASIC. It reads SEC-DED protected acquisition records out of
SRAM, merges the four channel groups' records into a time-ordered listing
stream and expands them into display columns, one record, one listing beat and
one column per cycle at 1.0 GHz. It is built in ASAP7 as four hardened
`rdx_group` partitions (four 256x64 SRAMs each) and the `agate_rdx` top (two
256x256 tile SRAMs), about 109,000 synthesized cells in all.

<img src="runs/agate_rdx_final.png" alt="agate_rdx routed, run t13" width="360">

The routed top of run t13 after its seventh ECO round: the four partitions in
grey, the tile SRAMs in blue in the east column, the top's units by colour
in the spine and the channels (router orange, merge green, column assembler
red, registers purple) and the clock tree's buffers in black
(`scripts/layout_picture.py`, as `make picture-top-final` runs it).
`runs/agate_rdx_clock.png` draws the clock nets of run t11 by part (`make
clock-picture`), `runs/agate_rdx_ir.png` the top's static IR drop (run t12,
on the grid that t13 keeps) and `runs/rdx_group_final.png` the routed
partition.

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the chip's integration note is `doc/integration.rst`,
and the review findings with the runs that cover them are in
`doc/design_review.rst`. Run records are in `runs/`, with the table in
`runs/runs.csv`.

This is release 1.0 of the engine. Its layouts were built at commit cc544b9
(runs t13 and t13 B for the top, g21 and g24 for the partition), and its
figures come from the runs named below. It is not signed off as a whole:
the partition is, in both steppings, and the top is not.

## Status

| Level and stepping | Sign-off | Run, commit |
|---|---|---|
| `rdx_group`, A | **SIGNOFF PASS**, 28 checks | g21 at f5f5317 (layout of g16), repeated at a686fa4; `--release` at 380bcdc: SIGNOFF PASS, 29 checks |
| `rdx_group`, B | **SIGNOFF PASS**, 29 checks | g24, rebuilt byte-identical at 59f50c0; `--release` at 380bcdc: SIGNOFF PASS, 30 checks |
| `agate_rdx`, A | **not signed off**: the whole run read SIGNOFF FAIL on four pending rows of t12 that t13 closed, and open on clocks and electrical; with t13's rows, the timing groups read slack, clocks and electrical open | t13 (ECO rounds 3 to 7 on t12's layout, at 8623c38 to cc544b9) |
| `agate_rdx`, B | **not signed off** (partial run) | t13 B, the B ECO on t13's A layout and the partition's B views, at cc544b9 |

The partition is signed off in both steppings. The top is routed clean,
proved equivalent, and meets its clock skew and insertion, hold at every
corner and its IR drop; it misses setup by 0.06 ps on one scan input, slew
on 147 pins of long column-assembler nets, clock-pin slew at TT, slew at
one tile SRAM's clock buffer, and the hold-buffer share (11.18% against
10%). Each miss is listed under Open items with its best figure and cause,
and stands in `signoff/pending`. None of the top's runs came from a clean
checkout: the top's layout was built over several sessions in one cache
folder, each stage rebuilt when its inputs' content changed, and `make
signoff` has not been run from a clean checkout for this release (it takes
longer than a session).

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
A figures are those of run t13 after its seventh ECO round (a whole sign-off
run, `make clock-report`, `make layout-metrics`, `make flat-timing` and `make
scan-shift-top`), except where t12 or t09 is named; its B figures come from
a partial sign-off run of t13 B (every check but the bench, coverage,
mutants, gate-level, power, IR and DRC ones) and the B checks. B's targets
differ from A's in hold uncertainty (10 ps) and max transition (110 ps on
every net). Power and IR drop rest on the abstract SRAM models (5 mW per
256x64 SRAM, 12 mW per 256x256 SRAM) and are estimates.

| Target | Limit | rdx_group A | rdx_group B | agate_rdx A | agate_rdx B |
|---|---|---|---|---|---|
| Setup WNS at SS, 5% OCV, 30 ps uncertainty | >= 0 ps | +19.5 ps (g21) | +22.5 ps (g24) | -0.06 ps on 1 endpoint, a scan input (t13; -57.5 ps in t12) | -14.4 ps on 2 endpoints and -19.7 ps on 1 output, scan pins (t13 B) |
| Hold WNS at SS, TT and FF (A 5 ps, B 10 ps uncertainty) | >= 0 ps | +7.0 ps (g21) | +8.9 ps at FF, +13.4 TT, +19.0 SS (g24) | +10.0 ps at FF, +12.7 TT, +12.9 SS (t13; -24.5 ps on 40 in t12) | +2.3 ps at FF, +12.7 TT, +17.0 SS (t13 B) |
| Max transition, all nets | 150 ps (B 110 ps) | met (g21) | met at 110 ps (g24) | 147 pins over 150 ps at SS, worst 512 ps (t13; 270 in t12) | 705 pins over 110 ps at SS, worst 625 ps (t13 B) |
| Flat setup and hold through both levels (own) | >= 0 ps | | | setup -21.2 ps at SS, hold +13 ps at SS and +3 ps at FF (t13) | setup -44 ps at SS, hold met (t13 B) |
| Clock insertion from `clk`, SS (own) | 600 ps (700 `clk_reg`) | 227.5 to 272.6 ps inside (g16) | 272.9 ps (g24) | 541.8 ps, `clk_reg` 519.7 ps (t13) | 558.6 ps, `clk_reg` 535.6 ps (t13 B) |
| Clock skew, SS (own) | 100 ps | 45.1 ps (g16) | 45.3 ps (g24) | 95.7 ps, TT 75.9, FF 67.6 (t13; 136.9 ps in t12) | 95.4 ps, TT 75.2, FF 67.2 (t13 B) |
| Clock-pin slew at TT (registers) | 60 ps | 30.3 ps (g21) | met (g24) | 122.7 ps on 76 of 9,198 pins (t13; 93.5 ps on 56 in t12) | 91.3 ps on 66 of 9,198 pins (t13 B) |
| Clock slew at every tree pin, SS (own) | 85 ps | 55.9 ps (g16) | 55.9 ps (g24) | 197.0 ps at the north tile SRAM's buffer (t13; 206.6 ps in t12) | 198.5 ps (t13 B) |
| Port register skew | 50 ps | 19.5 ps (g21) | met (g24) | 35.5 ps at SS (t13) | met (t13 B) |
| Hold buffers, share of cell area (own) | <= 10% | 7.19% (g21) | 8.27% (g24) | 11.18%, 8,735 cells (t13; 13.50% in t12) | 12.20% (t13 B) |
| Existing cells moved by B (own) | <= 3% | | 0.03% (g24) | | 0.24% (t13 B) |
| Clock buffers added or moved by B (own) | none | | 0 and 0 (g24) | | 0 and 0, 5 resized (t13 B) |
| Frozen logic, SRAMs, pins, grid, tree topology | unchanged | | 6 of 6 (g24) | | 11 of 11 (t13 B) |
| SLVT share of cells (own) | <= 35% | 18.1% (g21) | | 8.03% (t13) | 8.04% (t13 B) |
| Supply rails joined to their straps (own) | every rail | | | 0 of 3,666 short (t11 grid, kept since) | the A grid |
| Static IR drop (est.) | 1% + 2% = 3% | 0.40% VDD, 0.36% VSS (g21) | within 1% (g24) | 1.75% VDD, 1.71% VSS; 2.15% and 2.07% with the partition (t13; 10.4% VSS in t09) | not run |
| Power at TT on the workload (est.) | | 39.3 mW (g21) | 39.4 mW (g24) | 192.8 mW with the partitions (t13) | not run |
| DRC, LVS, routing | clean | clean (g21) | clean (g24) | clean (t13; DRC on 146 of 729 windows) | LVS and routing clean (t13 B); DRC not run |
| Equivalence of the final netlist to the RTL | proved | proved (g21) | proved (g24) | proved (t13) | proved (t13 B) |
| Synthesized cells | 24,000 / 18,000 planned | 20,092 (g21) | 20,092 (g24) | 28,783 (t11) | 28,783 |
| Records, listing beats and columns per 1,000 cycles | 1000 | 1000 (g21) | 1000 (g24) | 1000, 1000 (t13) | not run |
| Bench runs passing (RTL) | all | 15 of 15 (g21 repeated) | 15 of 15 (g24) | 15 of 15 (t13) | not run (A's RTL) |
| Gate-level runs (synthesized and final netlist) | all | 24 of 24 (g21) | 24 of 24 (g24) | 24 of 24 (t13) | not run |
| Coverage, lines and branches | 90% | pass (g21) | pass (g24) | 99.8 / 99.2% (t13) | not run |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | pass (g21) | pass (g24) | 28 of 30, 19 of 20 (t13) | not run |
| Scan shift through every chain of the final netlist (own) | all | 4 chains (g21) | 4 chains, 4,585 flops (g24) | 20 chains, 27,534 flops (t13) | not run |

The runs' commits are: g21 at f5f5317 from a clean checkout (the layout of
g16), its sign-off repeated at a686fa4 and its `--release` run at 380bcdc;
g24 rebuilt at 59f50c0, its `--release` run at 380bcdc; t12 from 7114c84 to
59f50c0; t13 and t13 B from 8623c38 to cc544b9, their sign-off runs started
at 380bcdc (with t12's pending rows, which were brought to t13's figures
while they ran). `signoff run --release` was not run on the top's two
configurations: their ordinary runs are not signed off, and a release run,
where nothing may be open, would fail on the same items.

## Open items

The following is open or known to be weak. Each sign-off miss of the top
stands in `signoff/pending` with its figure from the last run that measured
it; the project's own rows there carry the rest.

- Slew on the top (t13): 147 pins over 150 ps at SS, worst 512 ps (B: 705
  over 110 ps). The column assembler's logic lies both in the channel west
  of the south-east partition and in the east column (see the picture), so
  its nets between the two cross that partition, where no buffer can stand:
  the fourth ECO round's buffers on those nets were legalized to either end.
  The cure is in placement, a region that keeps the column assembler in the
  east column and the spine's east end, and it needs the top rebuilt from
  its placement (about six hours of runs).
- Setup on the top (t13): -0.06 ps at SS on one endpoint (B: -14.4 ps and
  -19.7 ps on an output). `scan_in[4]` to `[7]` enter, and `scan_out[4]` to
  `[7]` leave, on the south edge under `u_group0`, while their chains run
  through `u_group1`: 233 ps of buffered wire each way. Placing those pins
  beside `u_group1` changes the floorplan, from which the top has not been
  rebuilt.
- Clock-pin slew at TT and slew at one tree pin (t13): the third ECO round's
  leaf sizing, where no buffer size met its 55 ps aim, chose by the clock
  window alone and took five leaf drivers and the north tile SRAM's clock
  buffer down to BUFx2 (197.0 ps at SS at that buffer's output, limit 85 ps;
  122.7 ps at TT on 76 clock pins, limit 60). The step should weigh the slew over its aim; B resized
  three of the five in place, and no larger cell fits at the others.
- Hold buffers (t13): 11.18% of the top's cell area, 8,735 cells (B 12.20%;
  limit 10%), down from 13.50% in t12. Most guard register-to-register and
  scan paths of the column assembler, whose leaves spread over the channel
  and the east column; the region of the first item would shorten its tree.
- None of the top's runs came from a clean checkout, and `make signoff` has
  not been run from one for this release: the top's layout was built stage
  by stage over several sessions in one cache folder (each stage rebuilt when
  its inputs' content changed), and the whole build takes longer than a
  session. The tree stage was put back to its t12 form so that the layout
  stands; its fix for the tile SRAMs' clock (skip gated leaves) waits for
  the next rebuild, and the second ECO round's step stands in for it.
- The B top's bench, coverage, mutants, gate-level, power, IR and DRC checks
  were not run (its RTL is A's, its layout differs from A's by the B ECO).
- CI passed in 49 minutes at the last landing (2,963 s) against its
  20-minute aim, most of it Verilator C++ files of the top bench that
  compile on one core each.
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
and CI took 49 to 51 minutes with them (2,963 s at the last landing).

The sign-off command is:

    make -j3 THREADS=8 THREADS_TOP=10 SIGNOFF_JOBS=4 SIGNOFF_JOBS_TOP=12 signoff

It builds both levels to GDS with their views (`views-group`, `final-top`,
`views-top`), runs `signoff run` on the partition as soon as its views exist,
beside the top's flow, then on the top, and then the project's checks:
`scan-shift-group`, `scan-shift-top`, `flat-timing`, `clock-report`,
`layout-metrics`, `ir-sum`, `pdn-vias` (every rail of the top joined to its
straps), `ir-map` (the top's IR map, `runs/agate_rdx_ir.png`) and `xcheck`.
Then it runs `make signoff-b`: the B stepping of both levels from their A
databases, the command on both B configurations and the B checks
(`check-group-b`, `check-top-b`, `scan-shift-group-b`, `scan-shift-top-b`,
`flat-timing-b`, `clock-report-b`, `layout-metrics-b`, `ir-sum-b`).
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
incremental route; `TOP_ECO_STEPS`), `eco2-top` (tile SRAM clocks off gated
branches), `eco3-top` and `eco4-top` (slow drivers and clock cells sized on
the extraction, the clock window, long nets cut), `eco5-top` and `eco7-top`
(hold and setup alone), `eco6-top` (clock chains that crossed a partition
fed again along the spine and the channel) and `final-top`, each round on
the extraction of the one before (the specification, section 8.4). The partition keeps the shared stages in `flow/lib/`.

Other targets: `make place-group`, `make place-top`, `make route-top`,
`make final-top` (implementation by stage), `make eco-group` and `make
eco-top` (the ECO round on a routed database; `ECO_FROM`, `ECO_STAGE`,
`ECO_VARIANT`, `ECO_STEPS`, `ECO_ROUTE_RETRIES`), `make picture-top-final`, `make clock-picture`,
`make pdn-selftest`, `make stepping-b-selftest`, `make views-group-b`,
`make signoff-group-b`, `make check-group-b`, `make handoff-group-a` (one
folder a stepping and level under `build/handoff/`), `make xcheck`
(four-state reset simulation), `make check-selftest` and `make
checks-selftest` (each own check seen to fail on a bad input).
