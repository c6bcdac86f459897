t24: the A top at ccc085a with skew counted through the hierarchy
=================================================================

Run t24 builds every level from an empty build folder on a new machine
(15 cores, 47 GB), at ``THREADS=8`` and ``THREADS_TOP=13``, on the RTL of
commit ccc085a, with the flow of commit 1bd331e and later. Figures are from
this run unless another is named.

What changed in the flow
------------------------

Run t23's layout at ccc085a missed two sign-off limits (``runs/t23.rst``):
clk skew through the hierarchy read 113.5 ps at SS, because the sixth and
seventh routed stages took their limit from the top's own sinks (earliest
485.0 ps) while ``u_group0``'s sinks began at 466.4 ps; and sign-off read
hold at FF 4.3 ps short on 96 ``s_fill`` inputs that no measure session of
the fourth stage had read below zero. Commit 1bd331e:

- ``make window-group`` times the routed partition at SS with its own SDC
  and writes the earliest and latest insertion of clk from its clk pin to
  a register or SRAM clock pin (``flow/rdx_group/clock_window.tcl``).
- The first routed stage (``eco_clock_balance.tcl``) puts delay buffers in
  front of a partition branch until, beside the mean aim, the partition's
  earliest sink lies 10 ps after the top's earliest sink.
- The sixth and seventh routed stages count their limit from the earliest
  sink through the hierarchy (the partitions' sinks from their clk pins and
  the partition's insertion), with the clock report's sinks (flops and
  SRAMs, not clock gates), and stop if a partition's latest sink lies over
  the limit.
- The hold pass of the fourth stage (``post_shift_hold.tcl``) repairs to
  its 10 ps margin every endpoint whose worst hold path starts at an input
  port and reads below the margin, where it repaired only endpoints below
  zero; the measure sessions mark such endpoints (``stage_eco_b.tcl``).
- A new eighth routed stage repeats that hold pass on the seventh stage's
  extraction, after the slew and clock stages have moved input wires and
  clock arrivals. The final stage and stepping B start from it.

The partition
-------------

``make views-group`` rebuilt ``rdx_group`` from synthesis (place 314 s, cts
289 s, route 4,316 s, final 91 s on this machine). ``make window-group``
on its routed database read:

.. code-block:: text

   earliest 227.5 u_read/raw[125]$_DFFE_PP_/CLK
   latest 272.6 u_expand/u_glitch/g_timer[15].deadline_low[1]$_DFFE_PP_/CLK
   sinks 4589

``make signoff-group SIGNOFF_FLAGS=--record`` read SIGNOFF PASS, 28
passed; its rows in ``runs/signoff.csv`` did not change. The B partition
was not rebuilt in this run.

Mutants of the top at ccc085a
-----------------------------

``signoff run signoff/agate_rdx.toml --only mutants -j 2`` at ccc085a:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1255 s
   all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   note: survivor 11 (all): rtl/rdx_fill_router.sv:126: bit 1 of the value after 'if (!rst_n) begin' stuck at 0, in the logic of u_router.last_grant_q
   note: survivor 21 (all): rtl/rdx_unpack.sv:146: 'entry.head != HEAD_END' stuck at 1, in the logic of u_group2.u_unpack.move_column

The two survivors are those of run t21 at 9cd45ed.

The A top
---------

``make views-top`` from 07:57 UTC. The stages up to global route read the
same figures as run t23's (the flow changes begin at the first routed
stage):

.. code-block:: text

   cts: registers 535.7 ps, partition pins 294.8 ps, pins early by 5.9 ps
   cts: 2 delay buffers ahead of the partition branches
   grt: setup +150.6 ps at SS, hold -12.1 ps, 40,634 cells, 6,633.7 um2

The detailed route started at 08:36 UTC and was still running at 10:50
UTC (12 markers at 80% of an iteration).

What is open
------------

- The A top at ccc085a: its routed stages, final stage, views, sign-off
  and project checks (flat timing, clock report, layout metrics, scan
  proof and shift, IR sum and map, rail joints, four-state reset).
- Whether the flow of 1bd331e brings clk skew through the hierarchy under
  100 ps and hold on the ``s_fill`` inputs over zero in sign-off: not yet
  measured.
- The B top at ccc085a, its sign-off and its checks; the B partition was
  not rebuilt in this run.
