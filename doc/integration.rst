.. ----------------------------------------------------------------------------
.. integration.rst : Agate-RDX placement and connection in the chip
.. ----------------------------------------------------------------------------

=====================================
Agate-RDX integration note
=====================================

1. The block
============

Agate-RDX reaches the chip as one hard block, ``agate_rdx``, which holds the
four ``rdx_group`` partitions and the two tile SRAMs. The chip places and
connects ``agate_rdx`` alone. The partitions lie inside its layout and its
netlist hierarchy, and none of their pins is seen by the chip. The outline,
pins, power grid and macro places in this note are read from the final DEF
of run t22, the top laid out at the RTL of commit 9cd45ed on the floorplan
of run t20; the outline and the macro places are those of release 1.2
(run t11's), and the port pins lie elsewhere along the same edges (section
2). The
timing, clock, power and IR figures in sections 3 to 7 are release 1.2's
(run t16 after its fourteenth ECO round, stepping B run t18 B, read again
in run t19 at commit bee7606) where no later run is named; the README gives
run t22's sign-off figures. The hand-off views of ``make handoff`` follow
the checkout: at release 1.2 they are built from the layouts of run t19
(those of runs g21, g24, t16 and t18 B), on main from those of runs t21
(partitions) and t22 (tops).

1.1 Outline and layers
----------------------

The outline and the layers of the block are given below.

=========================  ========================================================
Item                       Value
=========================  ========================================================
Outline                    268.704 x 270.000 um (72,550.1 um2), aspect 0.995
Origin                     (0, 0) at the southwest corner of the outline
Core                       2.16 um inside the outline on every side
Rows                       ``asap7sc7p5t`` site, 0.270 um rows
Signal routing             M2 to M7, cell pins on M1
Clock routing              M4 to M7
Signal pins                M4 on the west and east edges, M5 on the north and south
                           edges
Power grid                 M1 and M2 rails, straps on M5 to M9
Supply pins                ``VDD`` and ``VSS``, upright M9 straps
Obstructed layers          M1 to M9 over the whole outline
Free above the block       Pad
=========================  ========================================================

1.2 Partitions and tile SRAMs
-----------------------------

The four partitions sit in two rows with a horizontal spine of top logic
between them, and a column of top logic and tile SRAMs runs along the east
edge (the specification, section 8.1). The south row is placed R0 and the
north row MX (FS in DEF), so that the same pin edge of every partition faces
the spine. The north tile SRAM is mirrored as well, so that both tiles' clock
pins lie near the spine. The table below is made from the DEF by:

.. code-block:: text

   python3 scripts/pin_table.py --def build/agate_rdx/6_final.def --part macros \
       --macros rdx_group fakeram7_256x256 --lef build/rdx_group/abstract/rdx_group.lef \
       $FLOW_HOME/platforms/asap7/lef/fakeram7_256x256.lef

.. Made by scripts/pin_table.py --part macros from 6_final.def of agate_rdx.
.. Die 268.704 x 270.000 um, 884 signal pins, 2 supply pins.

The hard macros are placed as given below, with DEF orientations and corners in um.

===========================  ====================  =======  =======  =======  =======  =======
Instance                     Master                Orient.  x0       y0       x1       y1
===========================  ====================  =======  =======  =======  =======  =======
``u_group0``                 ``rdx_group``         N        2.160    2.160    106.704  115.020
``u_group2``                 ``rdx_group``         N        117.072  2.160    221.616  115.020
``u_col_asm/u_tile0.u_ram``  ``fakeram7_256x256``  N        233.280  2.160    266.530  86.160
``u_group1``                 ``rdx_group``         FS       2.160    154.980  106.704  267.840
``u_group3``                 ``rdx_group``         FS       117.072  154.980  221.616  267.840
``u_col_asm/u_tile1.u_ram``  ``fakeram7_256x256``  FS       233.280  183.816  266.530  267.816
===========================  ====================  =======  =======  =======  =======  =======

The spine runs from y = 115.020 to 154.980 um (39.96 um), the channels
between the partitions of a row from x = 106.704 to 117.072 um (10.368 um),
and the east column from x = 221.616 um to the core's east edge (44.9 um).
The clock tap lies where the spine and both channels meet, at (111.9,
133.0) um. Each partition is 104.544 x 112.860 um, routes on M1 to M6, and
has its own four ``fakeram_256x64`` banks. Its supply pins are its M6
straps, which the top's M7 straps cross and join.

1.3 Obstructions
----------------

The DEF has no placement or routing blockage of its own. The abstract LEF
obstructs every layer that the block occupies over the whole outline, so the
chip cannot route over the block, and only the Pad layer is free above it.
The threshold-voltage implant layers are obstructed in the same way, so the
chip's cells keep off the outline. No cell of the block lies outside its
core. The abstract of the top written from run t16 has this form, and the
views stage writes every abstract the same way.

2. Pins by edge and layer
=========================

Every signal pin is a rectangle on the outline, 0.024 um wide and 0.084 um
deep into the block, on M4 on the west and east edges and on M5 on the north
and south edges. Pins are at least two tracks apart and keep 2 um from the
corners. The tables below are made from the final DEF of run t22 by:

.. code-block:: text

   python3 scripts/pin_table.py --def build/agate_rdx/6_final.def --part pins

The script reads the DEF's pin section, gives each port to its interface by
its prefix (as in the interface document, section 2), and writes one row for
each port, edge, layer and group of pins within 10 um of each other. It stops
on any pin it cannot place or read. The supply pins are given in section 6.

.. Made by scripts/pin_table.py --part pins from 6_final.def of agate_rdx.
.. Die 268.704 x 270.000 um, 884 signal pins, 2 supply pins.

The clock and reset pins are given below, with positions in um along the edge from its west or south end.

=============  =====  =====  ====  =======  =======
Port           Edge   Layer  Pins  From     To
=============  =====  =====  ====  =======  =======
``clk``        west   M4     1     4.908    4.908
``rst_n``      south  M5     1     110.316  110.316
``reg_rst_n``  south  M5     1     110.412  110.412
=============  =====  =====  ====  =======  =======

The pins of the fill stream are given below, with positions in um along the edge from its west or south end.

==================================================  ====  =====  ====  =======  =======
Port                                                Edge  Layer  Pins  From     To
==================================================  ====  =====  ====  =======  =======
``s_fill_tuser[79:0]``                              west  M4     80    117.900  137.772
``s_fill_tdata[247:192, 183:128, 119:64, 55:0]``    west  M4     224   118.668  152.460
``s_fill_tdest[1:0]``                               west  M4     2     124.236  124.620
``s_fill_tready``                                   west  M4     1     124.524  124.524
``s_fill_tvalid``                                   west  M4     1     125.004  125.004
``s_fill_tlast``                                    west  M4     1     136.620  136.620
``s_fill_tdata[255:248, 191:184, 127:120, 63:56]``  west  M4     32    176.940  179.916
==================================================  ====  =====  ====  =======  =======

The pins of the listing stream are given below, with positions in um along the edge from its west or south end.

========================  ====  =====  ====  =======  =======
Port                      Edge  Layer  Pins  From     To
========================  ====  =====  ====  =======  =======
``m_list_tdata[76:0]``    east  M4     77    125.004  139.500
``m_list_tlast``          east  M4     1     128.940  128.940
``m_list_tready``         east  M4     1     129.420  129.420
``m_list_tvalid``         east  M4     1     129.516  129.516
``m_list_tdata[127:77]``  east  M4     51    178.284  183.084
========================  ====  =====  ====  =======  =======

The pins of the column stream are given below, with positions in um along the edge from its west or south end.

======================  ====  =====  ====  =======  =======
Port                    Edge  Layer  Pins  From     To
======================  ====  =====  ====  =======  =======
``m_col_tdata[255:0]``  east  M4     256   80.076   154.188
``m_col_tlast``         east  M4     1     133.260  133.260
``m_col_tready``        east  M4     1     134.412  134.412
``m_col_tvalid``        east  M4     1     134.508  134.508
======================  ====  =====  ====  =======  =======

The pins of the register port and the interrupt are given below, with positions in um along the edge from its west or south end.

=======================  =====  =====  ====  =======  =======
Port                     Edge   Layer  Pins  From     To
=======================  =====  =====  ====  =======  =======
``s_axil_wdata[31:0]``   north  M5     32    110.124  122.796
``s_axil_araddr[11:0]``  north  M5     12    113.868  122.700
``s_axil_awaddr[11:0]``  north  M5     12    113.964  121.740
``clk_reg_out``          north  M5     1     114.060  114.060
``irq``                  north  M5     1     114.348  114.348
``s_axil_rdata[31:0]``   north  M5     32    114.444  122.892
``s_axil_rresp[1:0]``    north  M5     2     114.828  122.220
``s_axil_bvalid``        north  M5     1     115.596  115.596
``s_axil_bresp[1:0]``    north  M5     2     115.692  116.652
``s_axil_arvalid``       north  M5     1     115.980  115.980
``s_axil_wvalid``        north  M5     1     116.268  116.268
``s_axil_wstrb[3:0]``    north  M5     4     117.804  122.988
``s_axil_awvalid``       north  M5     1     117.996  117.996
``s_axil_rready``        north  M5     1     118.092  118.092
``s_axil_rvalid``        north  M5     1     119.916  119.916
``s_axil_wready``        north  M5     1     120.396  120.396
``s_axil_bready``        north  M5     1     120.876  120.876
``s_axil_awready``       north  M5     1     121.260  121.260
``s_axil_arready``       north  M5     1     122.028  122.028
=======================  =====  =====  ====  =======  =======

The test pins are given below, with positions in um along the edge from its west or south end.

===================  =====  =====  ====  =======  =======
Port                 Edge   Layer  Pins  From     To
===================  =====  =====  ====  =======  =======
``scan_in[7:0]``     south  M5     8     50.220   50.892
``scan_out[7:0]``    south  M5     8     55.500   64.140
``scan_en``          south  M5     1     94.764   94.764
``scan_in[19:16]``   south  M5     4     94.860   95.148
``test_mode``        south  M5     1     95.244   95.244
``scan_out[19:16]``  south  M5     4     110.220  110.700
``scan_in[15:8]``    south  M5     8     165.132  165.804
``scan_out[15:8]``   south  M5     8     170.412  179.052
===================  =====  =====  ====  =======  =======

Bits 63 to 56 of each 64-bit lane of ``s_fill_tdata`` are never read (the
specification, section 3.3). Their 32 pins lie apart from the rest, from
176.940 to 179.916 um on the west edge, and the chip may tie them.
``m_list_tdata[127:77]``, ``s_axil_bresp`` and ``s_axil_rresp`` are always
zero.

3. Clocks and budgets
=====================

3.1 Clocks
----------

The engine has one clock pin, ``clk``, and forwards a divided clock on
``clk_reg_out`` (the specification, section 7.1). The clocks of each mode's
SDC are given below.

===============  =====  =================================  ==========  ===========================
Clock            Mode   Defined on                         Period      Definition
===============  =====  =================================  ==========  ===========================
``clk``          func   ``clk`` pin                        1,000 ps    primary clock
``clk_reg``      func   ``u_clk_div.u_gate.u_icg/GCLK``    2,000 ps    generated, ``clk`` divided
                                                                       by 2
``clk_reg_out``  func   ``clk_reg_out`` pin                2,000 ps    generated from the gate
                                                                       output, divided by 1
``clk``          shift  ``clk`` pin                        10,000 ps   primary clock
``clk_reg_out``  shift  ``clk_reg_out`` pin                10,000 ps   generated from ``clk``,
                                                                       divided by 1
===============  =====  =================================  ==========  ===========================

``clk_reg`` is the output of a clock gate whose enable toggles in every
``clk`` cycle, so it rises on every second rising edge of ``clk``. Each of its
pulses is one high phase of ``clk`` (500 ps at 1.0 GHz) and it stays low for
the rest of its 2 ns period. The SDC's divide-by-2 definition places the
falling edge 1 ns after the rising one, which does not match that waveform,
so the chip's AXI4-Lite master must use the rising edge of ``clk_reg_out``
only. At the end of a joint reset, one period is stretched to 3 ns. No
period is ever shorter than 2 ns in functional mode. In test mode the gate
passes every ``clk`` edge, so ``clk_reg_out`` carries ``clk``.

3.2 Phase of the forwarded clock
--------------------------------

At the pins, ``clk_reg_out`` rises once for every second rising edge of
``clk``, later by the delay of its path through the engine: the trunk from
the ``clk`` pin to the tap, the divider's clock gate, a BUFx12f, the
``clk_reg`` tree, and the port's buffer on the nearest ``clk_reg`` leaf (the
specification, section 8.4). No run has reported the delay from ``clk`` to
``clk_reg_out`` yet. Section 3.3 gives the arrival at the ``clk_reg``
registers, which share that path up to their leaves.

3.3 Insertion delay and skew
----------------------------

The insertion delay and skew measured from the ``clk`` pin through both
levels are given below. They were measured by ``make clock-report`` on the
routed and extracted top of run t16 after its fourteenth ECO round (stepping
A, release 1.1), and read the same in release 1.2 (run t19). The limits are 600 ps of insertion for ``clk`` (700 ps for ``clk_reg``)
and 100 ps of skew, at every corner.

======  ===================  ===============  ========================  =====================
Corner  ``clk`` (ps)         ``clk`` skew     ``clk_reg`` (ps)          ``clk_reg`` skew
======  ===================  ===============  ========================  =====================
SS      458.0 to 551.2       93.2             494.2 to 543.0            48.8
TT      347.2 to 423.1       75.9             372.4 to 408.7            36.3
FF      285.3 to 352.5       67.2             304.5 to 334.5            30.0
======  ===================  ===============  ========================  =====================

Insertion and skew meet their limits at every corner. Stepping B (run t16
B) reads 554.4 ps of insertion and 95.0, 76.4 and 67.7 ps of skew at SS, TT
and FF. In run t12, before the third to eleventh
ECO rounds, skew was 136.9 ps at SS with 578.2 ps of insertion.

3.4 The clock at the ``clk`` pin
--------------------------------

The engine is timed with the conditions at its ``clk`` pin that are given
below. The chip's clock must meet them.

===========================  ==============================  ==============================
Condition                    func                            shift
===========================  ==============================  ==============================
Period                       1,000 ps                        10,000 ps
Waveform                     50% duty cycle (default)        50% duty cycle (default)
Source latency               none declared                   none declared
Setup uncertainty            30 ps                           30 ps
Hold uncertainty             5 ps                            5 ps
Driver of the pin            ``BUFx4_ASAP7_75t_R``, pin Y    ``BUFx4_ASAP7_75t_R``, pin Y
Transition on clock paths    at most 85 ps at SS             at most 85 ps at SS
===========================  ==============================  ==============================

No source latency is declared, so every figure of section 3.3 starts at the
``clk`` pin, and the chip balances its own delay up to the pin against them.
The jitter of the chip's clock at the pin must fit within the uncertainties
above, because the engine is timed with no more. Stepping B raises the hold
uncertainty (section 8). No clock transition is
set on the pin. The SDC drives it, like every input, from a
``BUFx4_ASAP7_75t_R``, and the first buffer of the engine's trunk lies after
112 um of wire from the pin, so the chip's driver must be at least that
strong and close to the pin.

3.5 Port budgets
----------------

The budget of each data port is given in the interface document, section 2.
The core ports' budgets count from the mean clock arrival at the engine's
port registers, and those of the register port and ``irq`` from
``clk_reg_out``. The other conditions at the boundary are given below.

==============================  ===============================================================
Condition                       Value
==============================  ===============================================================
Driver of every input           ``BUFx4_ASAP7_75t_R``, pin Y
Load on every output            10 fF
Minimum input and output delay  0 ps on every timed port
Test pins in func               500 ps each way (``scan_en``, ``test_mode``, ``scan_in``,
                                ``scan_out``)
Every port in shift             2.0 ns each way
``rst_n`` and ``reg_rst_n``     at most 1,000 ps from the pin, with no hold check
==============================  ===============================================================

4. Resets
=========

Each clock domain has its own asynchronous, active-low reset pin (the
specification, section 7.2). Each pin is synchronized, in assertion and in
release, by a two-flop ``rdx_reset_sync`` on ``clk``, and a domain is in
reset from the second ``clk`` edge after its pin falls to the second
``clk`` edge after it rises. The reset pins are given below, with the
minimum low times of the specification, section 7.3.

=============  ====================================  =====================  ====================
Pin            Domain                                Synchronizer           Minimum low time
=============  ====================================  =====================  ====================
``rst_n``      core, the datapaths of both levels    ``u_core_rst_sync``    4 ``clk`` cycles
``reg_rst_n``  register file                         ``u_reg_rst_sync``     8 ``clk`` cycles
both           joint reset                           both                   8 ``clk`` cycles
=============  ====================================  =====================  ====================

A joint reset must hold both pins low together on at least one ``clk`` edge.
``clk`` must run during every reset, because both synchronizers run on it and
the register domain counts its reset in ``clk_reg`` edges. The chip should
apply a joint reset at power-up, which gives the divider's toggle its known
value when it ends.

No release order is required. A reset of one domain alone never stops
``clk_reg`` or moves its phase. Accesses to core-backed registers that are
taken after the core enters reset are held until it leaves reset, and register-domain
accesses are answered as usual (the interface document, section 2.2). While
a domain is in reset, its ready and valid outputs are low, and so is
``irq`` for the register domain. The register port reopens at the first
``clk_reg`` edge that samples the released level.

The reset pins enter the synchronizers only. Their arrival is bounded to one
core period inside the engine and has no hold check, so the chip can drive
them from any clock or none. The four synchronizer flops are not on any scan
chain.

5. Scan
=======

Every flop except the four reset-synchronizer flops is a scan flop (the
specification, section 7.4). Each partition has four chains, and the top's
own flops form chains 16 to 19. Chain ``k`` of ``u_group`` g runs from
``scan_in[4g+k]`` to ``scan_out[4g+k]``. The chains are given below, with
their lengths from the placement stage's stitch (runs g21 and t11) and their
pins' positions along the south edge.

===========  =================  ===================  ===================  ===================  ======================
Chains       Flops from         Inputs               Outputs              Flops per chain      Pins, x (um)
===========  =================  ===================  ===================  ===================  ======================
0 to 7       ``u_group0``,      ``scan_in[7:0]``     ``scan_out[7:0]``    1,146 (1,147 on      in 50.220 to 50.892,
             ``u_group1``                                                 chains 3 and 7)      out 55.500 to 64.140
8 to 15      ``u_group2``,      ``scan_in[15:8]``    ``scan_out[15:8]``   1,146 (1,147 on      in 165.132 to 165.804,
             ``u_group3``                                                 chains 11 and 15)    out 170.412 to 179.052
16 to 19     top's own flops    ``scan_in[19:16]``   ``scan_out[19:16]``  2,298 on 16 and 18,  in 94.860 to 95.148,
                                                                          2,299 on 17 and 19   out 110.412 to 110.700
===========  =================  ===================  ===================  ===================  ======================

The 20 chains hold 27,534 flops. One load of the engine alone takes 2,299
shift cycles (23 us at 100 MHz), set by the top's longest chain. The flop of
every chain is an SDFH, which has only an inverted output, so every stage
inverts, and the chip's test tool reads this from the netlist.

The test pins set the engine's mode as given below.

=========  =============  ===========  ==========  ===========================  ============================
Mode       ``test_mode``  ``scan_en``  ``clk``     Clock gates                  ``clk_reg``
=========  =============  ===========  ==========  ===========================  ============================
func       0              0            1.0 GHz     follow their enables         every second ``clk`` edge
shift      1              1            100 MHz     open                         every ``clk`` edge
capture    1              0            not set     follow their enables         every ``clk`` edge
=========  =============  ===========  ==========  ===========================  ============================

Every clock gate takes ``scan_en`` as its test enable, so every gated
register shifts, and the divider's gate takes ``test_mode``. In functional
mode the chip must hold both pins low, because the functional SDC times the
engine with both at 0. Capture has no SDC of its own, and no run has timed
it. The tester holds the reset pins steady through shift.

The chip may join each engine chain to one of its own at either end. In
shift every engine chain runs on ``clk`` alone, and no lockup latch stands at
its ends, so a join to a chip chain on another clock or clock phase needs a
lockup latch on the chip's side. ``make scan-shift-top`` flushed every
chain through both levels' final netlists of run t16 and of run t16 B (20
chains, 27,534 flops).

6. Supplies
===========

The engine has one supply domain (``VDD`` and ``VSS``), whose pins are
upright M9 straps over the whole height of the block. The table below is made
from the DEF by ``scripts/pin_table.py --part supplies``.

.. Made by scripts/pin_table.py --part supplies from 6_final.def of agate_rdx.
.. Die 268.704 x 270.000 um, 884 signal pins, 2 supply pins.

The supply pins are given below, with strap centres and extents in um.

=======  ======  =====  =======  =====  =====  ======  ================  ================
Pin      Use     Layer  Straps   Count  Width  Pitch   Centres           Extent
=======  ======  =====  =======  =====  =====  ======  ================  ================
``VDD``  power   M9     upright  12     1.600  21.600  8.400 to 246.000  2.151 to 267.849
``VSS``  ground  M9     upright  13     1.600  21.600  6.160 to 265.360  2.151 to 267.849
=======  ======  =====  =======  =====  =====  ======  ================  ================

Each ``VDD`` strap lies 0.64 um east of a ``VSS`` strap. The power grid under
the pins is given below by layer, with widths and pitches in um. The pitch is
that of one net's straps.

=========  =========  ======  ======  ===================================================
Layer      Direction  Width   Pitch   Role
=========  =========  ======  ======  ===================================================
M1, M2     flat       0.018   0.54    rails on the rows of the top's own cells
M5         upright    0.120   4.32    straps of the top's own cells, and onto the tiles'
                                      M4 supply bars
M6         flat       0.288   4.32    straps of the top's own cells
M7         upright    0.544   8.64    across the die, onto the partitions' M6 pins
M8         flat       1.600   21.6    across the die
M9         upright    1.600   21.6    supply pins
=========  =========  ======  ======  ===================================================

The chip's grid meets the pins from the Pad layer, through V9 onto the M9
straps. It cannot continue M9 into the block, because the abstract obstructs
M9 outside the pin shapes. The sign-off drop is computed with each net fed
over all of its M9 pin shapes, so the chip's grid must reach every strap of
both nets, and the chip's own drop up to the pins is outside the engine's
budget.

The static drop budget is 3% of the supply, 1% inside a partition and 2% at
the top (the specification, section 8.1). The drops last measured are given
below. They rest on the abstract SRAM power models and are estimates.

================================  ===========  ==============  ==============  =====
Part                              Budget       ``VDD``         ``VSS``         Run
================================  ===========  ==============  ==============  =====
inside a partition                1%           0.40%           0.36%           g21
top                               2%           1.75%           1.71%           t16
sum of both levels                3%           2.15%           2.07%           t16
================================  ===========  ==============  ==============  =====

The top's figures come from the ``ir`` check of the A top's release run of
release 1.1 (run t16; 1.75% and 1.71%, the same as runs t12 to t15 and as
release 1.2, run t19) on the
grid of run t11, which every later ECO round keeps, and the sum from ``make
ir-sum`` on that run and the partition's release run. The
worst points are the partitions' supply pins. The ``VSS`` drop of 10.37%
in run t09 came from rails at the spine's edges that reached too few straps
(317 of 3,666 rails short); on the current grid every rail reaches its
straps (0 of 3,666, ``make pdn-vias``).

7. Views and corners
====================

7.1 Hand-off folders
--------------------

``make handoff`` writes one folder for each stepping and level,
``build/handoff/<stepping>_<level>``, with the stepping ``a`` or ``b`` and
the level ``agate_rdx`` or ``rdx_group``. ``make handoff-a`` and ``make
handoff-b`` write one stepping, and ``make handoff-group-a``, ``make
handoff-top-a`` and their B twins write one level. A folder is filled under
a temporary name and renamed when every file is in, and the target fails on
any missing file. The contents of a folder are given below.

================================  =============================================================
File                              Contents
================================  =============================================================
``<level>.gds``                   layout, the top's with the partitions' layouts in it
``<level>.lef``                   abstract, with pins and obstructions
``<level>_SS.lib``                timing model of func mode at SS (likewise TT and FF)
``<level>.v``                     final netlist
``<level>_SS.spef``               extraction of the level's own nets (likewise TT and FF)
``func.sdc``, ``shift.sdc``       the SDC of each mode
``func_b.sdc``, ``shift_b.sdc``   the B SDC of each mode, in the B folders only
``SHA256SUMS``                    checksums of the other files
================================  =============================================================

The top's netlist instantiates ``rdx_group`` without defining it, so a
netlist of the whole engine takes both levels' folders. The netlists
instantiate the kit's ``fakeram_256x64`` (partition) and
``fakeram7_256x256`` (top), whose LEF and Liberty views come from the ASAP7
platform and are not in the folders.

For the partition, ``make handoff-group-a`` writes its folder from the
layout of run g21 with every stage kept, and ``make handoff-group-b`` from
g24. ``make handoff-top-a`` writes the top's A folder from the layout of
run t16 after its fourteenth ECO round, and ``make handoff-top-b`` the B
folder from the B ECO on that layout (run t16 B).

7.2 Corners
-----------

The Liberty corners are given below, from the views' own headers.

======  ========  ============  ============================
Corner  Supply    Temperature   Use
======  ========  ============  ============================
SS      0.63 V    100 C         setup, hold, slew, insertion
TT      0.70 V    25 C          clock-pin slew, power, IR drop
FF      0.77 V    0 C           hold
======  ========  ============  ============================

Each Liberty view is a timing model of func mode alone, written from the
functional SDC without its port driver, one corner a session. The three
SPEFs of a level are the same extraction, because the kit gives one set of
RC rules for all corners.

7.3 Cautions
------------

The following points matter when the chip reads the views.

- ``func.sdc`` and ``shift.sdc`` read the sign-off command's SDC library
  (``sdc.tcl``) for ``at_mean_arrival``, which places each port budget at the
  mean clock arrival of the port registers. The chip's timing tool needs
  that library or the resolved values. The functional SDC as the tool wrote
  it (``views/<level>.sdc`` in the level's build folder) has them resolved,
  but it is not in the hand-off folder.
- In the top's Liberty views written so far, every arc of the register port
  is referenced to ``clk``, and ``clk_reg_out`` has arcs to itself only. The
  views carry no generated clock, so the chip's SDC must declare
  ``clk_reg_out`` itself. How the chip's timing of the register port against
  ``clk_reg_out`` combines with these arcs has not been checked.
- The SRAMs of both levels are the kit's abstract models. They have one
  typical Liberty view, which the SDCs derate by 10% each way, and no
  layout, so they are empty cells in the GDS. Timing at the SRAM pins at SS
  and FF is therefore an estimate, and DRC and LVS do not reach inside them.
- Power and static drop rest on the abstract SRAM power of 5 mW for each
  ``fakeram_256x64`` and 12 mW for each ``fakeram7_256x256``, and are
  estimates: 39.3 mW for a partition at TT on the workload, 31.3 mW of it
  SRAM (run g21), and 192.8 mW for the engine (run t16).
- The top is timed on the partitions' abstract Liberty views. Timing through
  both levels' netlists (``make flat-timing``) ran on run t16's layout and
  reads one scan input path 23 ps short (section 9).

8. Steppings A and B
====================

Stepping B is an ECO of stepping A that tightens the hold margin and the
transition limit for aging and leaves the footprint alone. Its pins, outline,
supply pins and macro places are A's, so the chip's floorplan is the same for
both steppings, and only the views inside the outline change. The
differences are given below.

===============================  ===============================  ================================================
Item                             A                                B
===============================  ===============================  ================================================
Hold uncertainty, every clock    5 ps                             10 ps
Setup uncertainty                30 ps                            30 ps
Max transition, every net        150 ps                           110 ps
Max transition, clock paths      85 ps                            85 ps
Mode SDCs                        ``func.sdc``, ``shift.sdc``      ``func_b.sdc``, ``shift_b.sdc``, each reading
                                                                  A's file of its mode
Logic                            frozen at the RTL freeze         A's netlist, so no flop is added or removed
Ports, pins, pin order           own                              A's
Outline                          own                              A's
Clock tree                       own                              A's, with no clock cell added, moved or removed,
                                                                  and the top's buffers resized in place only
Power grid                       own                              A's, unchanged
Macros                           own                              not moved
Cell changes                                                      cells added or resized, none removed, at most
                                                                  3% of A's cells moved
Hold buffers                     at most 10% of the cell area     at most 10% of the cell area
Timing targets                   setup at SS, hold at SS, TT and  A's, met with the B SDCs
                                 FF
State                            SIGNOFF PASS at both levels in   SIGNOFF PASS at both levels in release 1.2
                                 release 1.2 (run t19), not       (run t19), not signed off: flat timing misses
                                 signed off: flat timing misses
===============================  ===============================  ================================================

The B hand-off folders carry A's SDCs beside the B ones, because each B file
reads A's file of the same mode from its own folder.

9. Open items
=============

The following items of this note are open.

- Release 1.2 is not signed off. The A top reads SIGNOFF PASS at release
  1.2 (run t19), but flat timing through
  both levels' netlists reads the path from ``scan_in[7]`` into ``u_group1``
  23 ps short at SS, which timing through the partition's views meets;
  inside the partition the chain's first scan input sits behind a hold
  cell whose delay grows with the slew of the top's long scan wire. The
  scan pins of section 2 lie on the south edge, away from the spine-edge
  scan pins of the partitions whose chains they feed; a layout that moves
  them changes section 2.
- The B top reads SIGNOFF PASS at release 1.2 (run t19): setup +19.1 ps at SS,
  hold +3.4 ps at FF, no pin over 110 ps (worst 104.4 ps at SS), hold
  buffers 9.06%, 0.99% of A's cells moved and no clock cell changed.
  Flat timing reads the scan input path into ``u_group1`` 3.1 ps short at
  SS and meets hold (``runs/t18.rst``, ``runs/t19.rst``).
- The delay from ``clk`` to ``clk_reg_out`` has not been reported by any run.
- Capture mode has no SDC and has not been timed.
