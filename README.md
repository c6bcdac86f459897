# Agate-RDX

Agate-RDX is the compressed-record readout and display-expansion engine of a
logic-analyzer ASIC. It reads SEC-DED protected acquisition records out of
SRAM, merges the four channel groups' records into a time-ordered listing
stream and expands them into display columns, one record, one listing beat and
one column per cycle at 1.0 GHz. It is built in ASAP7 as four hardened
`rdx_group` partitions (four 256x64 SRAMs each) and the `agate_rdx` top (two
256x256 tile SRAMs), about 109,000 synthesized cells in all.

<img src="runs/agate_rdx_final.png" alt="agate_rdx routed, run t25" width="360">

The routed top of run t25 after its eighth routed stage (RTL of ccc085a): the four partitions
in grey, the tile SRAMs in blue in the east column, the top's units by
colour in the spine and the channels (router orange, merge green, column
assembler red, registers purple) and the clock tree's buffers in black
(`scripts/layout_picture.py`, as `make picture-top-final` runs it).
`runs/agate_rdx_clock.png` draws the clock nets of run t14 by part (`make
clock-picture`; not drawn again since), `runs/agate_rdx_ir.png` the
top's static IR drop of run t25 (`make ir-map`) and `runs/rdx_group_final.png` the
routed partition.

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the chip's integration note is `doc/integration.rst`,
and the review findings with the runs that cover them are in
`doc/design_review.rst`. Run records are in `runs/`, with the table in
`runs/runs.csv`.

## Release 1.2

The current release of the engine is 1.2, commit bee7606. It is not
signed off: the four sign-off runs read SIGNOFF PASS, but the project's
flat timing check misses setup in both steppings (below), and the design
counts as signed off only when one `make signoff` passes at every level
and in every project check. Its release run (run t19, `runs/t19.rst`) is
`make signoff` from a new clone at bee7606, with `build/` linked to a
cache folder that starts empty and that nothing else writes:

    make -j2 THREADS=8 THREADS_TOP=10 SIGNOFF_JOBS=4 SIGNOFF_JOBS_TOP=5 SIGNOFF_FLAGS=--release signoff

From the empty folder it rebuilds both partitions, the A top through its
fourteen ECO rounds, the B partition's step, the B top's five rounds and
its wire step, then makes the four levels' sign-off runs (`--release`, the
lock compared in each) and the project checks of both steppings. That takes
11 to 13 hours, longer than a working session, so in run t19 the same
command was started four times on the same folder, each call resuming from
the stages already built, kept by content hash; no stage was built anywhere
else or copied in. The first two calls ran at 615dc1c; the commits after it
add only the B top's wire step and records, none of A's or the B rounds'
inputs, and every verdict below was made at bee7606. `runs/t19.rst` gives
each stage's elapsed time and the call and session it ran in. A rebuild
reproduces the release's figures; the top's databases from A's thirteenth
ECO round on are not reproduced byte for byte, because that round's router
retry orders nets by object handle (`runs/t17.rst`).

Release 1.2 carries two faults of the register port, mended on main in
commit 9cd45ed (`doc/design_review.rst`, section 6): `ERRWORD` keeps the
word index of an earlier pass after an accepted START, and a STATUS read
outstanding together with a START, DROP or ARM write can return the new
pass state with the halves from before the command. Its layouts are of the
RTL before that commit.

The commits after bee7606 hold the work towards release 2.0, which main's
`make signoff` builds: the register-port mends, the A top rebuilt so that
its own stages close it, the func-mode scan paths constrained for what they
are, and B redone on the new A.

Release 1.1 was commit b16ecb7 (runs g21, g24, t16 and t16 B;
`runs/t16.rst`), whose B top was not signed off; release 1.0 was commit
675876c (run t14), whose top was not signed off.

## Status

| Level and stepping | Release 1.2 sign-off | Run, commit |
|---|---|---|
| `rdx_group`, A | **SIGNOFF PASS**, 29 passed | t19, release run at bee7606 (layout of g21) |
| `rdx_group`, B | **SIGNOFF PASS**, 30 passed | t19, release run at bee7606 (layout of g24) |
| `agate_rdx`, A | **SIGNOFF PASS**, 30 passed | t19, release run at bee7606 (layout of t16) |
| `agate_rdx`, B | **SIGNOFF PASS**, 31 passed | t19, release run at bee7606 (layout of t18 B) |

Every level reads SIGNOFF PASS in both steppings, but release 1.2 is not
signed off, because the flat timing check below fails in both. The
partitions' and the A top's figures are release 1.1's to the last digit,
and the B top's are run t18 B's (made in the project checkout), although
the top's databases from A's thirteenth ECO round on differ in bytes from
the main build's (`runs/t17.rst`, `runs/t19.rst`).

After the four runs the same `make signoff` ran the project checks of
both steppings on those layouts and reports: scan shift through every
chain, clock report, layout metrics, IR sum, rail joints, IR map and the
four-state reset simulation for A, and the freeze checks, scan shift,
clock report, layout metrics and IR sum for B. All pass except flat timing
in each stepping, which reads the scan input path from `scan_in[7]` into
`u_group1` short at SS (A -23 ps, B -3.1 ps; hold and shift met). Those two
misses stand in `signoff/pending` with their cause, so `make signoff`
exits non-zero on them alone. `make handoff` on the release folder wrote
the four hand-off folders (`runs/t19.rst`).

Release 2.0 is in progress on main. Its RTL is that of commit ccc085a,
which mends three faults of the register port (design review, section 6;
interface, sections 2.2 and 4): a STATUS read held over a core reset
returned the effect of a command written after it (mended in ccc085a, test
`read_held_reset`); a STATUS read outstanding together with an accepted
START or DROP returned neither the old nor the new value, and `ERRWORD`
kept the word index of an earlier pass after an accepted START (both
mended in 9cd45ed, test `commands`). At ccc085a the top's `bench` passes
(15 of 15), its `coverage` passes (lines 99.8%, 1,105 of 1,107; branches
99.2%, 489 of 493; run t25) and its `mutants` check passes (28 of 30
caught, control 20 of 20; run t24).

The last finished and signed-off layout of each level and stepping:

| Level and stepping | Last signed-off layout | Faults it carries |
|---|---|---|
| `rdx_group`, A | run t25 at ab9e602 (SIGNOFF PASS with `--record`, 28 passed; same figures as t21) | none: the faults are in the top's `rdx_regs` |
| `rdx_group`, B | run t25 at ab9e602 (SIGNOFF PASS with `--record`, 29 passed; same figures as t21) | none |
| `agate_rdx`, A | run t25 at b3f87f7, RTL of ccc085a, eighth routed stage (SIGNOFF PASS with `--record`, 29 passed) | none |
| `agate_rdx`, B | release 1.2, run t19 at bee7606 | all three |

The A top of run t25 (`runs/t25.rst`) carries none of the three faults.
Its sign-off reads setup +23.9 ps at SS, hold +0.6 ps at FF, +1.9 ps at TT
and +6.9 ps at SS, max transition 150.0 ps at SS on `scan_out[4]` (limit
150 ps), port register skew 30.8 ps at SS, IR drop 1.75% and power 193.9
mW (estimates on the abstract SRAM models), 46,180 cells and 6,870.0 um2.
Its project checks, on that run's layout and reports, pass: clock report
(clk skew through the hierarchy 89.5 ps at SS, 72.6 TT, 64.7 FF;
insertion 564.8 ps; `clk_reg` 54.6 ps), flat timing (func setup +20 ps at
SS, hold +7 ps at SS and +1 ps at FF; shift met), scan shift through all
20 chains and 27,534 flops, scan proof, layout metrics (hold cells 8.37%,
SLVT 5.92%, tree slew 75.4 ps at SS), rail joints (0 of 3,666 short), IR
sum (2.15% VDD, 2.07% VSS with the partition) and the four-state reset
simulation. Hold at FF and TT and the SS slew are met with little to
spare.

The B top is not laid out at ccc085a: it is built on the A top's eighth
routed stage (`make views-top-b`), and its sign-off, flat timing and other
project checks wait for it. No release run has been made at main. These
stand in `signoff/pending`.

## Targets and results

The table gives each target of the specification against the measured
figure of each level and stepping, with the run that gave it. Sign-off
figures come from the release runs above (their `report.json`); "own"
marks the project's checks, run on those runs' reports and layouts at the
same commits. B's targets differ from A's in hold uncertainty (10 ps) and
max transition (110 ps on every net). Power and IR drop rest on the
abstract SRAM models (5 mW per 256x64 SRAM, 12 mW per 256x256 SRAM) and
are estimates, as are timing paths through the tile SRAMs, whose only view
is typical.

| Target | Limit | rdx_group A | rdx_group B | agate_rdx A | agate_rdx B |
|---|---|---|---|---|---|
| Setup WNS at SS, 5% OCV, 30 ps uncertainty | >= 0 ps | +19.5 ps (t19) | +22.5 ps (t19) | +6.7 ps (t19; +35.2 ps in t14) | +19.1 ps on `scan_in[7]` into `u_group1` (t19; +5.6 ps in t17 B; -37.3 ps in t16 B) |
| Hold WNS at SS, TT and FF (A 5 ps, B 10 ps uncertainty) | >= 0 ps | +7.0 ps at FF, +13.2 TT, +19.2 SS (t19) | +8.9 ps at FF, +13.4 TT, +19.0 SS (t19) | +8.6 ps at FF, +12.0 TT, +16.1 SS (t19) | +3.4 ps at FF, +6.7 TT, +11.6 SS (t19) |
| Max transition, all nets | 150 ps (B 110 ps) | met: worst 137.5 ps at SS (t19) | met: worst 109.8 ps at SS (t19) | met: worst 148.5 ps at SS, 145.0 TT, 143.7 FF (t19; 61 pins over in t14) | met: worst 104.4 ps at SS, 101.5 TT, 103.5 FF (t19; 3 pins over in t17 B, 498 at SS in t16 B) |
| Flat setup and hold through both levels (own) | >= 0 ps | | | setup -23 ps at SS on `scan_in[7]` into `u_group1` (TNS -39 ps), hold +16 ps at SS and +3 ps at FF; shift met (t19; -2.3 ps in t14) | setup -3.1 ps at SS on `scan_in[7]` into `u_group1` (TNS -3 ps), hold +3 ps at FF and +12 ps at SS; shift met (t19; -26 ps in t17 B) |
| Clock insertion from `clk`, SS (own) | 600 ps (700 `clk_reg`) | 227.5 to 272.6 ps inside (g16) | 272.9 ps (g24) | 551.2 ps, `clk_reg` 543.0 ps (t19) | 555.4 ps, `clk_reg` 540.7 ps (t19) |
| Clock skew, SS (own) | 100 ps | 45.1 ps (g16) | 45.3 ps (g24) | 93.2 ps, TT 75.9, FF 67.2 (t19) | 91.8 ps, TT 73.9, FF 66.7 (t19) |
| Clock-pin slew at TT (registers) | 60 ps | 30.3 ps (t19) | 30.3 ps (t19) | 46.3 ps, none of 9,198 pins over (t19) | 48.0 ps (t19) |
| Clock slew at every tree pin, SS (own) | 85 ps | 55.9 ps (t19) | 55.9 ps (t19) | 80.0 ps, TT 65.2, FF 59.3 (t19) | 80.0 ps, TT 65.1, FF 59.3 (t19) |
| Port register skew | 50 ps | 19.5 ps (t19) | 19.5 ps (t19) | 38.4 ps at SS (t19) | 31.6 ps at SS (t19) |
| Hold buffers, share of cell area (own) | <= 10% | 7.19% (t19) | 8.27% (t19) | 9.20% (t19; 9.02% in t14) | 9.06% (t19; the rounds of t17 B added 134 delay cells and sized up 35; 10.74% in t16 B) |
| SLVT share of cells (own) | <= 35% | 18.1% (t21 on g21's layout rebuilt; met in t19) | met (t19) | met (t19; 7.94% in t15) | met (t19) |
| Existing cells moved by B (own) | <= 3% | | 0.03% (t19) | | 0.99% (t19) |
| Clock buffers added, moved or removed by B (own) | none | | 0, 0, 0 (t19) | | 0, 0, 0 (t19) |
| Frozen logic, SRAMs, pins, grid, tree topology | unchanged | | 6 of 6 (t19) | | 10 of 10 (t19) |
| Supply rails joined to their straps (own) | every rail | | | 0 of 3,666 short (t19) | the A grid |
| Static IR drop (est.) | 1% + 2% = 3% | 0.40% VDD, 0.36% VSS (g21) | 0.40% (t19) | 1.75% VDD, 1.71% VSS; 2.15% VDD and 2.07% VSS with the partition (t19) | 1.75% VDD, 1.71% VSS; 2.15% VDD and 2.07% VSS with the partition (t19) |
| Power at TT on the workload (est.) | | 39.3 mW (t19) | 39.4 mW (t19) | 192.8 mW with the partitions (t19) | 193.0 mW (t19) |
| DRC, LVS, routing | clean | clean (t19) | clean (t19) | clean, DRC 258 rules on the whole GDS (t19) | clean (t19) |
| Equivalence of the final netlist to the RTL | proved | proved (t19) | proved (t19) | proved (t19) | proved (t19) |
| Synthesized cells | 24,000 / 18,000 planned | 20,092 (t19) | 20,092 (t19) | 28,783 (t19) | 28,783 (t19) |
| Cells after layout | | 23,967, 3,730.7 um2 (t19) | 24,761, 3,778.3 um2 (t19) | 45,114, 6,714.4 um2 (t19) | 45,777 placed, 6,912.4 um2 (t19; t18 B: 663 added, 675 resized against A) |
| Records, listing beats and columns per 1,000 cycles | 1000 | 1000 (t19) | 1000 (t19) | 1000, 1000 (t19) | 1000, 1000 (t19) |
| Bench runs passing (RTL) | all | 15 of 15 (t19) | 15 of 15 (t19) | 15 of 15 (t19) | 15 of 15 (t19) |
| Gate-level runs (synthesized and final netlist) | all | 24 of 24 (t19) | 24 of 24 (t19) | 24 of 24 (t19) | 24 of 24 (t19) |
| Coverage, lines and branches | 90% | 100 / 99.2% (t19) | 100 / 99.2% (t19) | 99.8 / 99.2% (t19) | 99.8 / 99.2% (t19) |
| Mutants caught (all, control) | 85%, 70% | 100%, 100% (t19) | 100%, 100% (t19) | 28 of 30, 19 of 20 (t19) | 28 of 30, 19 of 20 (t19) |
| Scan shift through every chain of the final netlist (own) | all | 4 chains, 4,585 flops (t19) | 4 chains, 4,585 flops (t19) | 20 chains, 27,534 flops (t19) | 20 chains, 27,534 flops (t19) |
| Four-state reset simulation (own, `make xcheck`) | no X after reset | | | no X, 7 of 7 rows (t19) | |

Figures marked t19 come from release 1.2's sign-off runs at bee7606 (their
`report.json`) and from the project checks that the same `make signoff`
ran on those layouts and reports (`runs/t19.rst`). The layouts are those of
runs g21 (partition A; its tree figures were first read in g16), g24
(partition B), t16 (the A top after its fourteenth ECO round) and t18 B (the
B top's five rounds and wire step), rebuilt in the release folder. Rows that
name an older run were not read again in t19. The record of t19 gives its
layout checks, which judge the SLVT share, as passed but not their figures, and
the SLVT row gives the last figures that a run recorded.

## Open items

The following is open or known to be weak. Each sign-off miss stands in
`signoff/pending` with its figure from the last run that measured it; the
project's own rows there carry the rest.

- Flat timing misses setup in release 1.2 in both steppings (A -23 ps, B
  -3.1 ps at SS, run t19), on the scan input path from `scan_in[7]` into
  `u_group1`, which carries no function in `func`. Main's `func.sdc`
  declares setup from `scan_in` and to `scan_out` false, with hold kept and
  each reason written beside it, and `make scan-proof` proves the
  exception (specification, section 8.6). On run t22's A top flat timing
  is met (setup +23 ps at SS), and A's pending row is removed; B's stays
  until flat timing reads B on the new A, which has not been built.
- The repair sessions of the routed stages (`flow/lib/stage_eco.tcl`) read
  the SDC ahead of the extraction, so their port budgets count from
  another register than sign-off's (18.3 ps later at FF on run t25's first
  layout). The measure sessions read the SDC between two readings of the
  extraction, as sign-off does, and the fourth and eighth stages' hold
  passes set the port paths' hold from them. Changing the repair sessions
  rebuilds every routed stage and has not been done.
- The B wire step routes its nets in guides that it writes itself, because
  the global router, asked for a changed net in an ECO, put long nets on M2
  to M5 at up to twice their length. The detailed router took M5 rather
  than M7 for the vertical runs. The step is built for two-pin nets and
  leaves any other net listed, and it stops when a net would cross a block
  whichever way its L is turned.
- Release 1.2 was one command on one folder, but it ran in four calls
  over three sessions and at two commits: the A stages, the B partition and
  the B top's five rounds were built at 615dc1c, and the B wire step, B's
  final stage and views and all four levels' sign-off runs at bee7606, where every
  earlier stage read "inputs unchanged, kept". The commits between them
  change only the B wire step's files and records. No release has yet been
  built from an empty folder at one commit without a stop.
- Release 1.2's `make signoff` ran each partition's sign-off run twice
  (about 20 minutes); main's runs each level's once, and runs the two
  steppings' project checks side by side. That has not yet been run end to
  end.
- Release 1.2's A top reached its figures through fourteen ECO rounds after
  its detailed route (about six hours in run t19), whose rounds from the
  thirteenth on differ in bytes from one build to the next, because the
  DRT-1231 retry sorted nets by object handle. Main's A flow puts what the
  rounds learned into the tree and global-route stages and follows the
  detailed route with eight routed stages (specification, sections 8.4 and
  8.5), which order every retry by net name. In run t25 the route stage
  took 3,092 s and the eight routed stages 108 minutes, beside other runs;
  two builds' bytes have not been compared.
- The tree stage takes the builder's delay chains out by their top-level
  name only (`delaybuf_N`); chains inside units stay, and the first routed
  stage trims them (run t22: six of u_regs's seven). Mending the match
  rebuilds every stage from the tree on, which has not been done.
- The hold repair of the first three routed stages runs at FF alone; SS
  hold is left to the fourth stage's measure sessions, which found only the
  shift-mode register-port inputs below zero in run t22.
- During release 1.1's A run its coverage compile was held twice with
  SIGSTOP (50 minutes in all) while the B top's ECO route ran beside it,
  and the kernel killed one B ECO for memory (`runs/t16.rst`); the checks
  that ran read PASS.
- In release 1.2 each ECO round's own hold repair, timed with SS and FF
  loaded together, added 130 to 160 hold cells that sign-off, one corner a
  session, does not ask for, and an incremental global route in the ECO
  steps wrote its congestion report to a file with a garbled name in the
  working folder.
- Two of the top's mutants cannot be caught at the top: the reset value of
  the router's last grant is overwritten before it selects anything
  (specification, section 2), and the stuck end-code test in `u_group2`'s
  column move changes only the end marker's timestamp on the partition's
  record pins, which the partition bench checks. The stuck wide-fill flag in
  `u_group3` is caught by `test=ecc`.
- One group alone fills at two beats in eight cycles, because its credit loop
  holds two beats. One 128-beat segment sent to one group alone, with
  `s_fill_tvalid` held high, is taken with gaps of 1, 2, 1 and 7 cycles for
  the first four beats, which fill the buffers on the way, and of 2 and 6
  cycles in turn after them, 128 beats in 502 cycles from the first beat
  taken to the last (the top bench's `test=fill_rate` in run t21).
  Interleaved fills reach one beat per cycle.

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
and the rest runs beside them, because signoff builds the top bench for each
of the three.

CI is meant to finish within 20 minutes. From an empty build folder with an
empty HOME, `.ci/run` passed in 2,748 s at fd6c6c8 and in 558 s at b4a68ef,
with other jobs running on the machine both times, in 469 s at 615dc1c
(run at a lower priority beside the release run), in 471 s at 75534b3
(release 1.2's record, on an otherwise idle machine), and in 1,586 s at
96b84a2 (at a lower priority beside the top's detailed route of run t20,
on a machine that routes about 2.9 times slower), and in 581 s at 153e0e8
(run t21's machine, otherwise idle). At fd6c6c8 the top
bench's main initial block became one Verilator C++ file of 372 MB (612 MB
with line coverage), which took 31 to 46 minutes to compile on one core in
that run and 18 GB of memory for the coverage build. Verilator inlines every
task and function of the bench and unrolls its SEC-DED code loops, and each
unrolled bit held a full copy of the column search. Since b4a68ef the code
loops read a constant column table and each test builds as a function of
its own. The top bench is now 50 MB of C++ in 43 files (58 MB with line
coverage), and the top's mutants check (542 s) is the longest part of CI.

The sign-off command is:

    make -j2 THREADS=8 THREADS_TOP=13 SIGNOFF_JOBS=4 SIGNOFF_JOBS_TOP=5 signoff

(`SIGNOFF_FLAGS=--release` makes each sign-off run a release run.) It first
builds both levels of both steppings to GDS with their views (`views-top`,
`views-top-b`, and through them `views-group` and `views-group-b`), with
`signoff run` on each partition beside the tops' flows as soon as its views
exist. Then it runs `signoff run` on the A top and, once that has ended, on
the B top, because a top's detailed route takes about 20 GB and the machine
has 47 GB. Then it runs the project's checks:
`scan-shift-group`, `scan-shift-top`, `scan-proof` (with `scan_en` and
`test_mode` at 0, no `scan_in` bit reaches a flop's next state, a clock-gate
enable, a macro or an output, and each `scan_out` is one flop's output
through buffers, on the final netlists of both levels; the reason for
func.sdc's setup false paths on the scan ports), `flat-timing`, `clock-report`,
`layout-metrics`, `ir-sum`, `pdn-vias` (every rail of the top joined to its
straps), `ir-map` (the top's IR map, `runs/agate_rdx_ir.png`) and `xcheck`,
and the B checks (`make signoff-b-checks`: `check-group-b`, `check-top-b`,
`scan-shift-group-b`, `scan-shift-top-b`, `scan-proof-b`, `flat-timing-b`,
`clock-report-b`, `layout-metrics-b`, `ir-sum-b`; `make signoff-b` builds
and signs off the B stepping of both levels alone). Every part runs even
when an earlier one fails, and the target fails if any did. THREADS is
pinned in each stage's stamp, so a stage reruns when its inputs' content or
its thread count changes. Each stage prints its start, end and elapsed time.

From an empty build folder the command rebuilds both partitions, the A top
through its six routed stages, the B top through its five rounds and its
wire step, and four sign-off runs,
which takes longer than a working session. Where it is stopped, the same
command at the same commit on the same build folder resumes from the stages
already done, by content hash.

The top's back end runs in these stages: `cts-tree-top` (the builder's
register tree with the partitions, tiles and `clk_reg_out` taken off),
`cts-branch-top` (trunk, partition branches, divider, each tile SRAM on the
nearest ungated register leaf, port), `cts-top` (leaf nets rebuilt by
geometry, tree and leaf drivers sized to clock-slew aims, leaf trim and
partition balance, aimed at the offsets that the extraction showed),
`grt-top` (tied ports given tie cells of their own, nets round a partition
taken through the spine, slew repaired with a quarter of the limit in hand,
setup on the global routes), `route-top` (hold at FF alone, detailed
route), three routed stages `post1-top` to `post3-top`, `post4-top` (hold
in func and shift at SS, TT and FF, measured with scan_en and test_mode
free), `post5-top` (slew misses on the extraction), `post6-top` (clock
repeaters taken out in front of the late end of clk, counted from the
earliest sink through the hierarchy, with the partition's own insertion
from `window-group`), `post7-top` (one clock level less for sinks still
late), `post8-top` (the hold pass of `post4-top` again, after the slew and
clock stages) and `final-top`.
Each of the first three works on the extraction of the stage before, in a session
at SS alone (the tree balanced again in the first, leaf drivers sized in
the others, slow nets sized, buffered or cut, slew and setup) and a
session at FF alone (surplus hold cells taken out, hold repaired with a
margin that is larger at partition pins, every changed net routed), and
counts its hold cells. `make flat-hold-post2` reads flat hold at FF
before the third (the specification, sections 8.4 and 8.5). The
partition keeps the shared stages in `flow/lib/`. The B top is
built from A's last routed stage by `eco-top-b` to `eco5-top-b`, five rounds
of `flow/agate_rdx/stage_eco_b.tcl` (timing lists one mode and corner a
session, hold and slew repair with every unchanged cell locked, extraction;
the specification, section 8.6), `eco6-top-b` (the wires that those
rounds leave for their setup guard, moved up to M5 to M7 in guides of
their own or repeated; `flow/agate_rdx/stage_promote_b.tcl`) and
`final-top-b`.

Other targets: `make place-group`, `make place-top`, `make route-top`,
`make final-top` (implementation by stage), `make eco-group` (an ECO
round on the routed partition; `ECO_FROM`, `ECO_STAGE`, `ECO_VARIANT`,
`ECO_STEPS`, `ECO_ROUTE_RETRIES`), `make picture-top-final`, `make clock-picture`,
`make pdn-selftest`, `make stepping-b-selftest`, `make views-group-b`,
`make signoff-group-b`, `make check-group-b`, `make partition-hold-gap`
(hold at FF through the partitions' views against flat timing, on each
stepping's sign-off runs), `make handoff-group-a` (one
folder a stepping and level under `build/handoff/`), `make xcheck`
(four-state reset simulation), `make check-selftest` and `make
checks-selftest` (each own check seen to fail on a bad input).
