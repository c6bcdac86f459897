t12: the top's ECO round with the clock balanced on the extraction
==================================================================

The ECO round was run on the routed top of run t11 (``6_route.odb``, kept by
content hash) in the project's main build folder, at commits 7114c84 to
59f50c0:

.. code-block:: text

   make eco-top THREADS=8 THREADS_TOP=10
   make views-top THREADS=8 THREADS_TOP=10

Clock balance on the extraction
-------------------------------

A session of the t11 database with its extraction and one with placement
parasitics gave the leaves' arrivals at SS side by side. Every leaf came out
29.5 ps earlier on the extraction on average, with a standard deviation of
16.7 ps between leaves (from 70.0 ps earlier to 15.7 ps later), and the
partition branch pins about 40 ps earlier. A session with global-route
parasitics was no closer (mean 47.6 ps, deviation 14.4 ps). A tree balanced
before routing therefore cannot keep a 50 ps window, and the ECO round now
balances it again on the extraction before it repairs hold
(``flow/agate_rdx/eco_clock_balance.tcl``; the specification, section 8.4).

.. code-block:: text

   balance: before, 796 leaves from 435.6 to 534.1 ps
   balance: target 472.5 ps, window 15.0 ps either side
   balance: tree net clknet_1_1__leaf_u_col_asm\/_09726_, BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L, 11 of 11 loads split off, load slew 226.9 to 18.1 ps
   balance: tree net clknet_1_0_0_clk, BUFx12f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L, 8 of 8 loads split off, load slew 177.1 to 15.0 ps
   balance: 1050 tree cells behind repeaters left as they are
   balance: pass 0, 160 resized, 184 delay buffers, 796 leaves from 419.5 to 495.4 ps
   balance: u_group0/clk at 231.5 ps, registers behind it at about 481.5 ps
   balance: 4 tree drivers resized, 12 tree nets split, 160 leaf drivers resized, 185 leaf delay buffers, 4 partition delay buffers

The early end of 419.5 ps after the balance is the leaves behind the 12
repeaters, whose arrivals read early until the wire up to each repeater is
routed.

Three faults were found on the way. The step file set ``before``, the name of
the stage's own snapshot of the nets, which made all 44,857 nets read as
changed; the snapshot now has names of its own. ``remove_buffers`` stopped
with GRT-0703, because it merges the global routes of the two nets, which
came from detailed wires; the hold cells are now taken out in the database.
The emptied nets, destroyed at once, crashed the global router's incremental
update (signal 11 in ``updateDirtyRoutes``); they are now destroyed after
it. A split of the trunk's tap net gave its double-width wires 12 "Rect
Only" markers that the router did not clear in 39 iterations; the trunk is
no longer split, and nets that keep markers are routed once more without
their rule.

Hold cells
----------

The route stage places its hold cells against placement parasitics, whose
leaf arrivals are 17 ps off the extraction's. On the extraction, 2,963 of its
7,907 cells had more hold slack behind them than their own delay and the
15 ps margin, and were taken out. The ECO's own cells are now sized to the
shortfall (HB1xp67 to HB4xp67), because a larger delay cell gives more delay
per area than a chain of HB1xp67.

.. code-block:: text

   hold trim: 2963 delay cells removed, margin 15.0 ps
   eco: 2110 hold delay cells inserted, 0 endpoints below the margin without setup room
   eco: 191 hold delay cells inserted, 1 endpoints below the margin without setup room
   eco: 16 hold delay cells inserted, 1 endpoints below the margin without setup room
   eco: 32 hold delay cells inserted, 2 endpoints below the margin without setup room
   eco: 10383 nets rerouted, -285 cells added
   eco: 2963 empty nets removed

The detailed route first stopped in its second iteration on ``[ERROR
DRT-1231] Pin u_col_asm/slice_mem\[3\]\[516\]$_DFFE_PP_/SI does not have
access point``. The stage ripped up the four nets on that cell and routed
again. Three "Rect Only" markers then stayed on the trunk's tap net, which
was rerouted because the partition delay buffers went onto it; one router
worker spent about 40 minutes in the 60th iteration before they cleared.

.. code-block:: text

   eco: DRT-1231 on u_col_asm/slice_mem\[3\]\[516\]$_DFFE_PP_/SI, retry 1 of 3, wires destroyed on 4 nets: ...
   eco: routed after 1 retries, 4 nets ripped up for DRT-1231
   eco: 0 DRC markers after the detailed route, on 0 nets
   [INFO DRT-0267] cpu time = 07:08:13, elapsed time = 01:38:28, memory = 16280.71 (MB), peak = 20311.41 (MB)

Judged after the first round
----------------------------

``signoff run signoff/agate_rdx.toml --only
parasitics,corners,slack,clocks,electrical,grid,lvs,routing,equiv,structure,placement,macros,size,crossings,exceptions,constrained,sdc``
was run on the finished first round, then ``make clock-report`` and ``make
layout-metrics``:

.. code-block:: text

   SIGNOFF FAIL agate_rdx (not signed off): 13 passed; failed: equiv; open: slack, clocks, electrical
   fail setup/func/SS: -0.22342 ns, u_col_asm/slice_read_ptr[0][0]$_SDFF_PN0_/QN to u_col_asm/write_data[39]$_DFFE_PP_/D; 2 of 20844 endpoints miss
   fail hold/func/FF: -0.052241 ns, u_regs/oldest_end_q[138]$_DFF_P_/QN to u_merge/fifo_mem[3][131]$_DFFE_PP_/SI; 1625 of 20842 endpoints miss
   fail slew/func/SS: 272 pins over; worst u_col_asm/write_data[39]$_DFFE_PP_/D 1.505 ns (at most 0.15)
   fail slew/func/TT: 93.458 ps (at most 60), u_col_asm/queue_mem[0][51]$_DFFE_PP_/CLK; 57 of 9198 pins over
   fail macros: 2 of 2386 macro inputs differ from the synthesised netlist: u_col_asm.u_tile1.u_ram/clk, u_col_asm.u_tile0.u_ram/clk
   clock_insertion_clk_SS_ps              582.5     600.0 PASS
   clock_skew_clk_SS_ps                   135.7     100.0 FAIL
   clock_skew_clk_TT_ps                   117.2     100.0 FAIL
   clock_skew_clk_FF_ps                   105.6     100.0 FAIL
   hold_buffer_area_pct                   10.14     10.00 FAIL
   clock_slew_func_SS_ps                  206.6      85.0 FAIL

The table compares the first round with t11 before its ECO round.

====================================  ==================  ====================  ==========
Figure                                t11                 t12, first round      Limit
====================================  ==================  ====================  ==========
setup WNS, func SS                    -87.2 ps (4)        -223.4 ps (2)         0
hold WNS, func FF                     -27.8 ps (125)      -52.2 ps (1,625)      0
slew, pins over 150 ps at SS          2,112               272                   0
clock skew, SS / TT / FF              139.5 / 123.1 /     135.7 / 117.2 /       100
                                      112.2 ps            105.6 ps
clock insertion, SS                   536.1 ps            582.5 ps              600
clock-pin slew at TT                  99.6 ps (61)        93.5 ps (57)          60
tree-pin slew at SS                   226.9 ps            206.6 ps              85
hold buffers, cell area               11.89% (7,907)      10.14% (7,293)        10%
equivalence                           not run             tile SRAM clk differ
====================================  ==================  ====================  ==========

The balance did not hold on the routes. The leaves behind the twelve
repeaters were left as they were, and once the wire up to each repeater was
routed they came out later than before, so insertion rose to 582.5 ps and
the latest sinks are column-assembler flops behind the gated tree that was
split (``write_data[3]``), while the earliest are leaves that the balance
had delayed (``queue_mem[1][233]``). The hold repair had read those leaves'
capture clocks early by the same wire, so 1,625 endpoints at FF ended up to
52.2 ps short, many of them among the 2,963 whose cells the trim had taken
out. The worst setup path and the worst slew are one net: the first
round's own slew repair put a BUFx2 (``wire25568``) on a 69 fF wire to
``write_data[39]``. The worst tree pin (206.6 ps at SS) is the input of a
leaf buffer behind one of the repeaters (``clkbuf_leaf_18_u_col_asm/_09726_``),
which drives the far half of the old wire; the split was too coarse to
bring that net under 85 ps.

The equivalence check found a fault of the tree stage that dates from t11:
each tile's clock buffer is fed from the net of the nearest register leaf,
and for both tiles that leaf lay behind a column-assembler clock gate, so
the SRAMs' clk was gated. ``make eco2-top`` runs a second round on this
extraction, whose step moves both tile buffers onto the nearest ungated
clock net within 20 ps of their old arrival:

.. code-block:: text

   eco_tile_clock: u_col_asm/clk_trim_52114879 from clknet_clkbuf_u_col_asm_u_tile0_u_ram (411.9 ps) to clknet_trim_56114908 (405.9 ps), driver 43.7 um away
   eco_tile_clock: clkbuf_u_col_asm_u_tile1_u_ram from clknet_repeat_723023 (421.6 ps) to clknet_trim_72515072 (428.4 ps), driver 26.9 um away
   eco: 2759 hold delay cells inserted, 2 endpoints below the margin without setup room
   eco: 542 hold delay cells inserted, 2 endpoints below the margin without setup room
   eco: 36 hold delay cells inserted, 2 endpoints below the margin without setup room
   eco: 5136 nets rerouted, 3444 cells added

Second round
------------

``make eco2-top`` ran the round again on the first round's extraction, with
the tile clock step and no balance or trim, then ``make final-top``:

.. code-block:: text

   [INFO RSZ-0034] Found 106 slew violations.
   [INFO RSZ-0038] Inserted 97 buffers in 106 nets.
   eco: 5136 nets rerouted, 3444 cells added
   eco: 0 DRC markers after the detailed route, on 0 nets

Its route took 22 minutes. The same partial sign-off run, the clock report
and the layout metrics then read:

.. code-block:: text

   SIGNOFF FAIL agate_rdx (not signed off): 10 passed; failed: equiv, routing, lvs, parasitics; open: slack, clocks, electrical
   fail pending/macros: nothing fails under the pending row agate_rdx:equiv:macros: remove the row
   fail opens: 1 of 48128 signal nets open: clknet_trunk_tap14338 (clk_group_balance_023224/A on M1 at 54.621 134.865 um does not reach u_clk_div.u_gate.u_icg/CLK)
   fail rules/Min_Area/M6: 2 in .../routing/violations.txt: clknet_trunk_tap14338 at 102.800 135.440 um, clknet_trunk_tap14338 at 112.044 135.440 um
   fail setup/func/SS: -0.057488 ns (at least 0), scan_in[5] to u_group1/scan_in[1]; 3 of 20844 endpoints miss
   fail hold/func/FF: -0.024466 ns (at least 0), u_group0/slice_data[50] to u_col_asm/slice_mem[0][245]$_DFFE_PP_/D; 40 of 20842 endpoints miss
   fail slew/func/SS: 270 pins over; worst u_col_asm/wire13290/A 0.595 ns (at most 0.15)
   fail slew/func/TT: 93.452 ps (at most 60), u_col_asm/queue_mem[0][51]$_DFFE_PP_/CLK; 56 of 9198 pins over
   clock_insertion_clk_SS_ps              578.2     600.0 PASS
   clock_skew_clk_SS_ps                   136.9     100.0 FAIL
   hold_buffer_area_pct                   13.50     10.00 FAIL

==================================  ====================  ====================  ==========
Figure                              first round           second round          Limit
==================================  ====================  ====================  ==========
setup WNS, func SS                  -223.4 ps (2)         -57.5 ps (3)          0
hold WNS, func FF                   -52.2 ps (1,625)      -24.5 ps (40)         0
slew, pins over 150 ps at SS        272                   270                   0
clock skew, SS / TT / FF            135.7 / 117.2 /       136.9 / 125.5 /       100
                                    105.6 ps              117.0 ps
clock insertion, SS                 582.5 ps              578.2 ps              600
clock-pin slew at TT                93.5 ps (57)          93.5 ps (56)          60
hold buffers, cell area             10.14% (7,293)        13.50% (10,640)       10%
equivalence                         tile SRAM clk differ  proved
routing, LVS, parasitics            pass                  trunk tap net open    clean
==================================  ====================  ====================  ==========

The tile SRAMs' clk is proved equal to the synthesized netlist again. The
second round's 3,337 delay cells took hold at FF from 1,625 endpoints to 40,
and raised the hold buffers to 13.5% of the cell area. Its route left the
trunk's tap net open at the input pin of a partition delay buffer of the
first round (``clk_group_balance_023224``) and with two minimum-area
markers on M6, although its own marker report was empty. That net lost its
non-default rule when the global router disabled it in the first round
(``GRT-0273``) and was not among the nets the second round changed; why the
router touched it was not found. The slew misses are the route stage's long
column-assembler nets (``wire13290`` and its neighbours), which neither
round's ``repair_design`` buffered. The setup miss is a scan input that the
round's hold cells lengthened into ``u_group1``.

``signoff run signoff/agate_rdx.toml --only drc`` on the second round, in
a run of its own (33 minutes):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1996 s
         note: the deck ran on 146 of the die's 729 windows; --seed draws others

Not run on either round: the bench, coverage, mutants, gate-level runs,
power, IR drop, flat timing and scan shift.

Power and IR drop
-----------------

``signoff run signoff/agate_rdx.toml --only power,ir -j 3 --out
build/signoff/ir_t12`` on the second round's layout (power 34 minutes, IR 36
minutes), then ``make ir-sum`` on this run and the partition's g21 run, and
``make ir-map IR_MAP_DIR=build/signoff/ir_t12/ir``:

.. code-block:: text

   PASS  power        3 of 3 items passed, 2033 s
   FAIL  ir           2 of 3 items passed, 2151 s
         fail pending/drop/VSS: nothing fails under the pending row agate_rdx:ir:drop/VSS: remove the row
   figures: power_mw=192.64
   drop/VDD pass 1.7487 % (at most 2), 12.2 mV at u_group1 (54.432, 211.863)
   drop/VSS pass 1.71 % (at most 2), 12 mV at u_group0 (54.432, 57.753)
   ir_drop_VDD_pct    2.147   3.000 PASS
   ir_drop_VSS_pct    2.068   3.000 PASS

The rebuilt grid, with every rail joined to its straps (make pdn-vias),
brings the VSS drop from 10.4% (t09) to 1.71%; the worst points are the
partitions' supply pins. The run's only failure was the pending row for the
old VSS drop, which is removed, with the IR sum's. The figures rest on the
SRAMs' Liberty power, so they are estimates, and the grid is frozen through
the later ECO rounds. The map is ``runs/agate_rdx_ir.png``.
