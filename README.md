# Agate-RDX

Agate-RDX is the compressed-record readout and display-expansion engine of a
logic-analyzer ASIC. It reads SEC-DED protected acquisition records out of
SRAM, merges the four channel groups' records into a time-ordered listing
stream and expands them into display columns, one record, one listing beat and
one column per cycle at 1.0 GHz. It is built in ASAP7 as four hardened
`rdx_group` partitions (four 256x64 SRAMs each) and the `agate_rdx` top (two
256x256 tile SRAMs), about 109,000 cells in all.

![agate_rdx routed](runs/agate_rdx_final.png)

The picture shows the routed top (run t09): the four partitions in grey, the
tile SRAMs in blue in the east column, the top's units by colour in the spine
(router orange, merge green, column assembler red, registers purple) and the
clock tree's buffers in black. It is made by `make picture-top-final`
(`scripts/layout_picture.py`); `runs/agate_rdx_place.png` is the placed top
(run t04) and `runs/rdx_group_final.png` the routed partition.

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with the runs that cover them are
in `doc/design_review.rst`. Run records are in `runs/`, with the table in
`runs/runs.csv`.

## Status

The design is **not signed off** as a whole. `make signoff` has run to the
end from a clean checkout at commit f5f5317 (run t09, record
`runs/t09.rst`): both levels were built to GDS with their views, the
sign-off command was run on both, and the project's checks after it.

- `rdx_group`: **SIGNOFF PASS** (28 checks; run g21, the same layout and
  figures as g20).
- `agate_rdx`: **SIGNOFF FAIL** in run t09 (gatesim, ir, slack, clocks,
  electrical). The gate-level failure was the top bench's, which judged the
  register domain's outputs before a random start's reset had acted; with
  that corrected (commit 1127e55) and every miss listed in `signoff/pending`
  with its figure and cause, a second whole run on the same layout (t10,
  commit caa66f4) gives **SIGNOFF OPEN**: 26 checks passed, open: ir, slack,
  clocks, electrical.

The RTL is frozen at commit 5125eb4, with one change since (commit ff0832e,
`parallel_case` in place of `unique case`, the same synthesized netlists; see
the Agate-RDX specification, section 9). At 53% partition utilization the
partition is 104.544 x 112.860 um (11,798.8 um2) and the die 268.704 x
270.000 um (72,550.1 um2), from the placed runs g09 and t04.

## Targets and results

The table gives each target of the specification against the measured figure
and the run that gave it. Sign-off figures are from the whole runs of t09
(`build/signoff/<level>/report.json`; run t10 repeats the top's figures, and
its `record` check compared them with those t09 recorded); "own" marks the project's checks of
`make signoff`. Power and IR drop rest on the abstract SRAM models (5 mW per
256x64 SRAM, 12 mW per 256x256 SRAM) and are estimates.

| Target | Limit | rdx_group | agate_rdx | Run |
|---|---|---|---|---|
| Setup WNS at SS, 5% OCV, 30 ps uncertainty | >= 0 ps | +19.5 ps | -446.7 ps (three scan inputs; 33 endpoints) | g21, t09 |
| Hold WNS at SS, TT and FF, 5 ps uncertainty | >= 0 ps | +7.0 ps | -8.8 ps at FF (15 endpoints); shift: clk_reg_out -22.7 ps | g21, t09 |
| Flat setup and hold through both levels (own) | >= 0 ps | | setup -449 ps at SS; hold -9 ps at FF (func), -7 ps at FF (shift) | t09 |
| Unpack pointer loop, placed slack | >= 0 | +336.6 ps | | g09 |
| Merge select and pop loop, placed slack | >= 0 | | +382.0 ps | t04 |
| Max transition, all nets | 150 ps | met | 297 pins over at SS, worst 1.25 ns | g21, t09 |
| Clock insertion from the `clk` pin, SS (own) | 600 ps (700 `clk_reg`) | 227 to 273 ps inside | 626.8 ps (`clk_reg` 574.9) | g16, t09 |
| Clock skew, SS (own) | 100 ps | 45 ps | 178.7 ps | g16, t09 |
| Clock-pin slew at TT (registers) | 60 ps sign-off, 55 ps aim | 30.3 ps | 105.6 ps on 2 of 9,198 pins | g21, t09 |
| Port register skew | 50 ps | 19.5 ps | 55.2 ps on 2 of 666 | g21, t09 |
| Hold buffers, share of cell area (own) | <= 10% | 7.2% | 14.9% (10,322 cells) | g16, t09 |
| SLVT share of cells (own) | <= 35% | 18.1% | 7.9% | g16, t09 |
| Partition utilization at the floorplan | 53% | 52.94% | | g09 |
| Channels between partitions | <= 12 um | | 10.368 um | t04 |
| Die aspect ratio | 1 +/- 0.05 | | 0.995 | t04 |
| Static IR drop (est.) | 1% + 2% = 3% | 0.40% VDD, 0.36% VSS | VDD within 2%, VSS 10.4% | g21, t09 |
| Power at TT on the workload (est.) | | 39.3 mW, 31.3 mW of it SRAM | 192.5 mW with the four partitions | g21, t09 |
| DRC, LVS, routing | clean | clean | clean | g21, t09 |
| Synthesized cells | 24,000 / 18,000 planned | 20,092 | 28,783 | g21, t09 |
| Records per 1,000 cycles per group | 1000 | 1000 | | g21 |
| Listing records per 1,000 cycles | 1000 | | 1000 | t09 |
| Columns per 1,000 cycles | 1000 | | 1000 | t09 |
| Bench runs passing (RTL) | all | 12 of 12 | 12 of 12 | g21, t09 |
| Gate-level runs (synthesized and final netlist) | all | 24 of 24 | 0 of 24 in t09 (bench judged too early); 24 of 24 in t10 | g21, t09, t10 |
| Coverage, lines and branches | 90% | pass | pass | g21, t09 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | pass | pass | g21, t09 |
| Scan shift through every chain of the final netlist (own) | all | 4 chains | 20 chains, 27,534 flops | t09 |

## Open items

The following is open or known to be weak. Each sign-off miss of the top
stands in `signoff/pending` with its figure; the project's own rows there
carry the rest.

- `agate_rdx` timing and electrical: the route stage repairs on estimated
  parasitics, which left three scan inputs (pins on the south edge under
  `u_group0`, loads at `u_group1`) with one BUFx3 driving about 570 ps of
  wire (setup -446.7 ps in func mode, where scan ports keep a 500 ps
  budget) and 297 pins over the 150 ps slew limit at SS. Fifteen scan-input
  (SI) endpoints miss hold at FF by up to 8.8 ps. The ECO stage written for
  these (`make eco-top`, `flow/lib/stage_eco.tcl`) repairs them on the
  extracted parasitics, but its incremental detailed route stopped with
  7,352 guide errors ("pin not visited") and a crash (run t09), so the final
  database is the routed one.
- `agate_rdx` in shift mode: `clk_reg_out` is timed as a data output against
  `clk` and misses hold by 22.7 ps at SS.
- `agate_rdx` clocks: two flops of the ungated register tree hang on trunk
  nets of that tree (105.6 ps clock-pin slew at TT, limit 60), two port
  registers lie 55.2 ps from the mean arrival (limit 50), and the tree misses
  the specification's 600 ps insertion (626.8 ps at SS, latest at the north
  tile SRAM) and 100 ps skew (178.7 ps). The input of the north tile
  SRAM's clock buffer sees 151.8 ps of slew at SS (limit 85 ps at any tree
  pin, `make layout-metrics`).
- `agate_rdx` hold buffers are 14.9% of its standard-cell area (limit 10%).
  Most come from the tree stage's hold repair, which started from -285 ps
  over 9,495 endpoints in its session with SS and FF loaded together, where
  the divided clocks take the slow latency up to the divider.
- `agate_rdx` static IR drop: 10.4% on VSS (limit 2% at the top) on the two
  rails at the spine's edges, y = 116.64 and 153.36 um. The spine's VSS M5
  straps stop 0.5 um short of those rails, so 40 vias feed each against 187
  on the rails next to them. The power grid needs straps that reach them,
  which means the top again from its grid.
- No bench sees the SRAM read of each record, so the 12-cycle unheld latency
  bound rests on the stage table (worst record at edge 11) and the partition
  bench's first-record latency of 8 cycles. The top bench's
  `interleaved_latency_mean` is a beat-to-beat spacing, not the interleaved
  latency of the specification, which is derived there.
- Error injection reaches only the lower-indexed word of a write cycle, so the
  correction path of the odd banks' decoders cannot be exercised from the
  ports. Mutants of the top's draw survive within the bar (28 of 30 and 19
  of 20 caught in run t09): the reset value of the router's last grant (an order the specification leaves free), a stuck
  end-marker test in one group's unpacker column move, and a stuck
  wide-fill flag in another group's double move. No better test has been
  written for them yet.
- The `unique case` checks of the partition RTL were replaced by
  `parallel_case` (same netlists), so simulation no longer checks that those
  selectors stay one-hot.
- One group alone fills at about two beats in seven cycles, because its credit
  loop holds two beats. Interleaved fills reach one beat per cycle.
- The B stepping ECO has not started.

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
`signoff run --early` on both levels and the four-state reset simulation. A run
from a clean checkout took 36 minutes on 15 cores, most of it Verilator
compiling the top bench three times (bench, coverage, mutants).

The sign-off command is:

    make -j3 THREADS=8 THREADS_TOP=12 SIGNOFF_JOBS=4 SIGNOFF_JOBS_TOP=12 signoff

It builds both levels to GDS with their views (`views-group`, `final-top`,
`views-top`), runs `signoff run` on the partition as soon as its views exist,
beside the top's flow, then on the top, and then the project's checks:
`scan-shift-group`, `scan-shift-top`, `flat-timing`, `clock-report`,
`layout-metrics`, `ir-sum` and `xcheck`. Every part runs even when an earlier
one fails, and the target fails if any did. In run t09, on 15 cores, the
partition took 29 minutes from an empty folder to its views, the top about 75
minutes from its floorplan to its views, the partition's sign-off run 10
minutes, the top's 52 minutes and the checks about 30 minutes. THREADS is pinned in each stage's stamp, so a
stage reruns when its inputs' content or its thread count changes.

Other targets: `make place-group`, `make place-top`, `make route-top`,
`make final-top` (implementation by stage), `make eco-top` (the ECO stage, not
in the path to `final-top`), `make picture-top-final`, `make xcheck`
(four-state reset simulation), `make check-selftest` and `make
checks-selftest` (each own check seen to fail on a bad input).
