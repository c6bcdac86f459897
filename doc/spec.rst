.. ----------------------------------------------------------------------------
.. spec.rst : Agate-RDX specification and implementation plan
.. ----------------------------------------------------------------------------

=====================================
Agate-RDX specification
=====================================

1. Design
=========

Agate-RDX reads compressed acquisition records out of SRAM and turns them into
two views of a logic-analyzer capture: a listing of records in time order and a
tile of display columns. It is one engine of the chip, built in ASAP7 for a
1.0 GHz core clock as four hardened channel-group partitions (``rdx_group``) and
a top level (``agate_rdx``). The core clock is also the acquisition clock, so a
timestamp tick is a quarter of a core cycle.

The levels are given below.

============  ==============  ======================  ===========================
Level         Module          Instances               Macros
============  ==============  ======================  ===========================
Partition     ``rdx_group``   ``u_group0`` to         4 x ``fakeram_256x64``
                              ``u_group3``            (``u_bank0`` to ``u_bank3``)
Top           ``agate_rdx``   one                     2 x ``fakeram7_256x256``
                                                      (``u_tile0``, ``u_tile1``)
============  ==============  ======================  ===========================

Group g serves channels 32g to 32g+31. The ports and registers are given in the
interface document (Agate-RDX interface, sections 2 to 5). This document gives
the rules behind them, the plan of the implementation and the figures that
verification relies on.

2. Data flow
============

A host writes compressed records through the fill stream. The fill router passes
each beat to the group that ``s_fill_tdest`` names. When several of the router's
group buffers hold a beat, they are served in round-robin order from the group
after the one served last. The order after a reset is not defined and cannot be
observed, because the router moves at most one beat per cycle into its buffers
and a buffer that holds a beat with a credit left is served in that cycle, so
the first grant after any reset has exactly one candidate. The group encodes each
56-bit word with SEC-DED and writes it into a free half of its SRAM, two words
per cycle.

A pass is started by a register write. It reads one full half of every group.
Each group reads up to two words per cycle, corrects them, unpacks one record per
cycle and accumulates a 40-bit timestamp. Records go to the merge (listing), to
the expander (display) or to both, as ``MODE`` selects. The merge orders the four
groups' records by timestamp onto the listing stream. Each expander produces a
64-bit slice of every display column, and the column assembler joins the four
slices into a 256-bit column, writes it into a tile SRAM and streams finished
tiles out.

All four groups acquire the same channels' time, so a pass covers one interval
that is the same for every group. The host gives each segment its base
timestamp and its end timestamp when it fills it.

3. Formats
==========

3.1 Records
-----------

A record is a 2-bit header, the 32-bit channel state and a time delta. The
record stream of a segment is packed LSB first across 56-bit words with no gaps,
and word w of a segment holds stream bits 56w+55 to 56w. The header is the first
field of a record, followed by the state and then the delta. The header codes
are given below.

======  ==============  ==============
Header  Delta           Record length
======  ==============  ==============
00      8 bits          42 bits
01      16 bits         50 bits
10      32 bits         66 bits
11      end code        2 bits
======  ==============  ==============

The first record's timestamp is the segment's base plus its delta, and each
later record's timestamp is the previous one plus its delta, modulo 2^40.
Timestamps compare modulo 2^40: a is earlier than b when bit 39 of a - b is
set. Every pass and every display window must lie within 2^39 ticks. Every
record's timestamp must lie from the segment's base to its end.

Every segment must begin with a record of delta zero that gives the channel
state at the base timestamp. The first record of a segment sets the channel
levels and is never counted as an edge, whatever its delta. It is a record like
any other in the listing. A segment that holds only the end code shows every
channel low in every column. Words after the end code are padding and are
never interpreted.

3.2 Stored word
---------------

Each SRAM word holds 56 record bits protected by a (63,56) extended Hamming
code. The code is the systematic form G = [I | P], H = [P^T | I] described in
Error detection in digital systems, section 3.4 (Hamming codes), extended by an
overall parity bit to detect double errors. The bit assignment is given below.

===========  ===================================================================
Word bits    Contents
===========  ===================================================================
55 to 0      data bits d55 to d0 (stream bits of the word)
61 to 56     check bits c5 to c0: cj is the XOR of every di whose column has
             bit j set
62           overall parity: XOR of word bits 61 to 0
63           written 0, never checked
===========  ===================================================================

The column of data bit i in H is the i-th value, in ascending order, of the
6-bit numbers with at least two bits set (3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15,
17 and so on), so d0 has column 3 and d55 has column 62. Column 63 is not used.
The column of check bit j is 2^j.

On read, the syndrome s is the XOR of the stored check bits with those
recomputed from the stored data, and p is the XOR of word bits 62 to 0. The
decoder acts as follows.

=========================  =====================================================
Syndrome and parity        Action
=========================  =====================================================
s = 0, p = 0               clean word
p = 1, s = 0               bit 62 in error, data used as stored, counted
p = 1, s a power of two    check bit in error, data used as stored, counted
p = 1, s a data column     that data bit is inverted, counted
p = 1, s = 63              uncorrectable, treated as a double error
s not 0, p = 0             double error
=========================  =====================================================

3.3 Fill, listing and column beats
----------------------------------

A fill beat holds four words, word k in ``s_fill_tdata[64k+55:64k]``. Bits 63 to
56 of each lane are ignored. Beat n of a segment holds words 4n to 4n+3, so the
length of a segment in words is four times its number of beats.
``s_fill_tuser[39:0]`` is read on the first beat of a segment as its base
timestamp and ``s_fill_tuser[79:40]`` on the ``s_fill_tlast`` beat as its end
timestamp. A segment of one beat carries both. A half holds 512 words (128
beats). Beats past the 128th of one segment are accepted and dropped, and the
group's ``OVERFLOW`` status bit is set.

The listing beat and the column beat are given in the interface document,
section 3.

4. Passes and halves
====================

Each group has two halves of 512 words. Half 0 is banks 0 (even words) and 1
(odd words), and half 1 is banks 2 and 3. Word w of a segment lies at address
w/2 (rounded down) of the even bank when w is even and of the odd bank when w
is odd.

A half is free, filling, full or reading. The transitions are given below.

==========  ==========  ======================================================
From        To          Event
==========  ==========  ======================================================
free        filling     first beat of a segment written into it
filling     full        the ``s_fill_tlast`` beat written
full        reading     an accepted START takes the group's oldest full half
reading     free        the group's part of the pass ends
full        free        an accepted DROP for that group
==========  ==========  ======================================================

A segment is written only into a free half. While neither half of a group is
free, the first beat of its next segment waits in the router's and the group's
buffers, and ``s_fill_tready`` falls once the beat at the router's input is for
that group and cannot move.

START is accepted when no pass runs, ``MODE`` is not zero, every group has a
full half and the four oldest full halves have equal base and equal end
timestamps. Otherwise it is refused with ``CMD_ERROR`` and nothing else changes.
DROP frees the oldest full half of one group when no pass runs and that group
has a full half, so software can discard the segment of an interval that the
other groups do not hold.

A group's part of a pass ends when its unpacker reaches the end code, a word
with a double error or the end of the segment, and its expander has sent its
last slice. Its half is then free. The pass ends when every group has ended its
part, the listing trailer has been transferred (listing mode) and the last
column has been transferred (display mode).

4.1 Errors in a pass
--------------------

A corrected single error increments the group's ``CORRECTED`` count once, when
the unpacker first needs a bit of that word. The read fetches words ahead of the
unpacker, but never past the segment's length, and a word that is read ahead and
never needed (padding after the end code) is never counted.

When the unpacker first needs a bit of a word with a double error, the group
ends its part. It sends one flagged record (``ERR_DED``) with the timestamp and
state of its last good record (the base timestamp and state zero when there was
none), drops the rest of the segment, records the word index in ``ERRWORD`` and
raises ``DED`` in ``IRQ_STATUS``. The display keeps the last good levels to the
end of the window. A segment that reaches its length without an end code ends
in the same way with ``ERR_NOEND`` and ``NOEND``, and ``ERRWORD`` then holds the
index of the segment's last word. ``ERRWORD`` is written when the unpacker
reaches the word. ``DED`` or ``NOEND`` and the free half follow when the group's
part ends. A double error in a word that the unpacker never needs has no effect.

The record that is lost on a double error can run on into the next word, and
that word can hold a corrected single error. Such a word may or may not be
counted.

5. Display expansion
====================

5.1 Columns
-----------

A display pass has a window start W, a decimation d (2^d ticks per column) and a
column count N. Column j covers the ticks from W + j 2^d up to, but not
including, W + (j+1) 2^d. Records earlier than W set levels and glitch timers
only. Records at or after the end of the window are ignored by the expander.

Each channel is coded in each column as given below, in order of priority.

======  ==========  ==========================================================
Code    Name        Column content
======  ==========  ==========================================================
11      glitch      at least one glitch edge of the channel
10      transition  at least one edge of the channel, none of them a glitch edge
01      high        no edge, the channel is high through the column
00      low         no edge, the channel is low through the column
======  ==========  ==========================================================

An edge is a change of the channel's state between a record and the one before
it in the same segment. A column with no edge of a channel shows the level that
the channel holds after the last record in or before that column. Columns before
a group's first record show low. After the segment ends, normally or on an error, the
remaining columns show the last good levels. Every group sends exactly N slices,
and the column assembler joins slice j of the four groups into column j. With
N = 0 a display pass sends no column and ends when every group has ended its
part.

5.2 Glitch timers
-----------------

A glitch edge is an edge that follows the previous edge seen by its channel's
timer by less than the programmed glitch width, in ticks. With
``GLITCH_TIMERS`` = T (16 to 32), channels 2k and 2k+1 share one timer for
k < 32 - T, and every other channel has its own. A shared timer holds the time
of the latest edge of either channel of its pair, so an edge on one channel that
follows an edge on the other within the glitch width codes the later channel as
a glitch. When both channels of a pair have an edge in the same record, each is
checked against the timer's value before that record. Timers are empty at the
start of a pass, so the first edge of a channel is never a glitch edge. A glitch
width of zero gives no glitch codes.

The sharing for a few values of T is given below.

=================  ========================  =================================
``GLITCH_TIMERS``  Shared pairs              Channels with their own timer
=================  ========================  =================================
32                 none                      0 to 31
24                 (0,1) to (14,15)          16 to 31
16                 (0,1) to (30,31)          none
=================  ========================  =================================

The model takes T as a parameter, and the benches check the rule at the
design's value.

6. Latency and throughput
=========================

The engine sustains one record per cycle per group, one merged record per cycle
and one column per cycle. A group reads up to 112 bits per cycle and consumes at
most 66, so its reads are paced by the read-ahead rule below.

The read controller keeps a registered count C of the bits in the bit window not
yet consumed plus 56 for every word in flight. With a target of 330 bits, it
reads nothing when C is at least 330, one word (one bank alone) when 330 - C is
56 or less, and two words otherwise. It never reads past the segment's length.
The target is four cycles of extraction at 66 bits plus one record, which is
the amount that keeps the unpacker busy while a read is in flight.

A record that meets no backpressure (the sink is ready, no credit is awaited and
the merge order does not hold it) reaches ``m_list_tdata`` at most 12 cycles
after the clock edge at which the SRAM samples the address of the last word
that holds any of its bits. The stage table is given in section 6.1. Records
that the merge holds for order have no bound. With four groups interleaved,
each group is popped about once every four cycles, so a record spends about 36
cycles or more from read to output. The benches print both figures.

6.1 Stages
----------

The stages of a record on its way to the listing are given below. Edge 0 is the
clock edge at which the SRAM samples the address of the record's last word. The
read decision is made from registered levels in the cycle before.

=========  =================================================  ========================
Edge       Stage                                              Unit
=========  =================================================  ========================
0          SRAM samples the address (decision in cycle -1)    ``rdx_grp_read``
1          raw word captured beside the macro                 ``rdx_grp_read``
2          corrected word enters the bit window               ``rdx_secded_dec``,
                                                              ``rdx_unpack``
2 to 7     word waits behind earlier records                  ``rdx_unpack``
3 to 8     record fields extracted at the pointer             ``rdx_unpack``
4 to 9     timestamp summed into the ``rec_`` pin flop        ``rdx_unpack``,
                                                              ``rdx_grp_port``
5 to 10    record in the merge head, FIFO bypassed            ``rdx_merge``
6 to 11    listing output register (``m_list_tdata``)         ``rdx_merge``
=========  =================================================  ========================

The first record of a pass reaches the ``rec_`` pins of its partition 8 cycles
after the edge that samples ``cfg_start``: two cycles of configuration capture in
the port unit, the read decision, and the five edges from the SRAM sample to the
pin flop of a record that waits in no window.

The wait in the window is at most five cycles, because with a target of 330
bits up to eight 42-bit records can stand ahead of a record when its last word
is requested, and the unpacker takes one of them per cycle from the decision
cycle on. The worst record reaches ``m_list_tdata`` at edge 11, one cycle inside
the bound, which leaves room for one spine register stage at the top. The
window holds seven 56-bit words: after any cycle's reads the count is at most
385 bits, and the unconsumed bits plus an offset of at most 55 bits into the
first word fit in 392.

7. Clocks, resets and test
==========================

7.1 Clocks
----------

``clk`` enters at the southwest corner and runs at 1.0 GHz. ``clk_reg`` runs at
500 MHz and is made in ``rdx_clk_div`` by a clock gate whose enable is a toggle
register, so its rising edges are every second rising edge of ``clk``. It is
forwarded to ``clk_reg_out``, which the chip's AXI4-Lite master uses as its
clock. Paths between the two clocks are synchronous and are timed at one core
period.

The toggle runs through every reset. When the joint reset (both domains in
reset) ends, the toggle is cleared for exactly one core cycle. That can
lengthen one ``clk_reg`` period to 3 ns and never shortens one, so the master
never sees a period below 2 ns in functional mode. In test mode the gate passes
every edge.

7.2 Resets
----------

Each clock domain has its own reset: ``rst_n`` for the core domain, which holds
both levels' datapaths, and ``reg_rst_n`` for the register file. Both pins are
asynchronous. Each is synchronized, assertion and release, by a two-flop
``rdx_reset_sync`` on ``clk``, and the synchronized level drives every
synchronous reset of its domain and the gate on its ports' ready and valid
outputs. A domain is in reset from the second ``clk`` edge after its pin falls
to the second ``clk`` edge after it rises.

While the core is in reset, ``s_fill_tready``, ``m_list_tvalid`` and
``m_col_tvalid`` are low, every half returns to free, credits return to their
initial values and the SRAM contents are lost for the pass. ``rdx_regs`` holds
off every core-backed access taken after the core enters reset (below), and the
register-domain registers keep answering. While the register domain is in reset,
every AXI4-Lite ready and valid output and ``irq`` are low, and the core keeps
running a pass that was started.

The register domain's ports are timed against ``clk_reg_out``, so its reset is
counted in ``clk_reg`` edges. Each ``clk_reg`` edge samples the synchronized
level of ``reg_rst_n`` into a flop of the register domain. From the first
``clk_reg`` edge that samples the level asserted (edge Ea), every AXI4-Lite
ready and valid output and ``irq`` are low, and from the next ``clk_reg`` edge
(Ea + 2 ns) the register flops are in reset. A handshake at Ea itself is taken
by logic that is not yet in reset, and its response is lost with the reset, as
for any access taken before a reset. A write taken at Ea has no effect. An
earlier write whose response is lost may have acted. The release is counted the
same way: the first ``clk_reg`` edge that samples the level released reopens the
ports, and the flops leave reset at that edge.

The hold-off of core-backed accesses is decided on ``clk_reg`` edges too. At each
``clk_reg`` edge the register side samples the synchronized core level as it
stood before that edge, and it raises the ready of a core-backed access only
when that level showed the core out of reset. A ``clk_reg`` edge at which the
core enters reset therefore still finds the core out of reset.

An access taken at or before the ``clk_reg`` edge at which the core enters reset
counts as before the reset. When the core enters reset between two ``clk_reg``
edges, the last ``clk_reg`` edge before the entry takes that place. A read
returns the state before the reset or, when it is still waiting for the core at
that edge, is held. A write acts before the reset or, when it reaches the core in
reset, is held. Either response can come while the core is in reset.

Every later access is held like one offered during the reset. Its command acts,
and its response or read data is given, only after the core leaves reset. The
first ``clk_reg`` edge after the core enters reset is the next ``clk_reg`` edge
after the entry, never the edge of the entry itself. An access can still be
taken there, because its ready was raised at the edge before, and it is held.

A command never acts while a core-backed read is taken and not yet answered.
A read held over a core reset is answered at a ``clk_reg`` edge once the
settle count has run out after the release, and a command written after it
waits until then, so that the read returns the state without it at either
phase of the release.

A reset of one domain alone never stops ``clk_reg`` or moves its phase, because
the toggle is cleared only when the joint reset ends.

7.3 Minimum reset lengths
-------------------------

A reset pin must stay low long enough for the synchronizer to see it and for
every flop, pipeline and handshake of its domain to be cleared. The minimum
lengths are given below, in ``clk`` cycles of pin low time.

=========  =======  ===============================================================
Reset      Length   Derivation
=========  =======  ===============================================================
core       4        1 cycle to be sampled by the synchronizer for any pin phase,
                    then 3 edges with the level asserted: the reset flops clear at
                    the first, the partitions' ``stat_`` pins at the second and the
                    top's status captures at the third. Credit counters and
                    buffers on both sides of the partition edge are in the core
                    domain and clear together.
register   8        1 cycle to be sampled, up to 2 cycles until the next
                    ``clk_reg`` edge samples the level again, 2 cycles until the
                    register flops see that copy, and 3 cycles of margin so that
                    two ``clk_reg`` edges always fall inside the reset.
joint      8        as the register reset. The toggle is cleared for one cycle at
                    the end, so both levels must be asserted together on at
                    least one edge.
=========  =======  ===============================================================

A write or read of a core-backed register that waits during a core reset is
carried out when the core leaves reset. A START held in this way is refused,
because the reset freed every half, and it sets ``CMD_ERROR``.

7.4 Test
--------

Every flop except those of the two reset synchronizers is a scan flop. The
clock gates are ``ICGx1_ASAP7_75t_R`` behind ``rdx_clock_gate``. Their test
enable is ``scan_en``, so every gated register shifts, and the divider's gate
has ``test_mode`` on its test enable, so ``clk_reg`` passes every ``clk`` edge in
test mode. In ``shift`` mode (``test_mode`` = 1, ``scan_en`` = 1) ``clk`` runs at
100 MHz and every register shifts on it. Each partition has four chains, and
the top joins them to ``scan_in[15:0]`` and ``scan_out[15:0]``. The top's own
flops form chains 16 to 19. The chain lengths are given in section 8.2. The
flop of a chain is an SDFH, which has only an inverted output, so each chain
inverts at every stage.

8. Implementation plan
======================

8.1 Floorplan
-------------

The top is a rectangle near 1:1. The four partitions sit in two rows with a
horizontal spine of top logic between them, and a column of top logic and tile
SRAMs along the east edge. The south row (``u_group0`` west, ``u_group2`` east)
is placed R0 and the north row (``u_group1``, ``u_group3``) MX, so the same pin
order faces the spine in both rows. The clock pin is at the southwest corner,
the fill pins on the west edge, the listing and column pins on the east edge,
and the AXI4-Lite pins, ``irq`` and ``clk_reg_out`` on the north edge above the
channel between ``u_group1`` and ``u_group3``.

Inside a partition the four SRAMs lie along the edge away from the pins as two
facing pairs. Each pair is one half, with the even bank mirrored (MY) so that
both banks' pins face the channel between them. Partition pins lie on the edge
that faces the spine, with fill pins toward the west, record and slice pins
toward the east and ``clk`` in the middle.

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry the top's
power grid, which joins the partitions' M6 straps through M7. The static IR-drop
limit of 3% is shared as 1% inside a partition and 2% at the top.

8.2 Sizes
---------

The cell counts of synthesis are given below. They are counted by
``scripts/synth_counts.py`` on the synthesized netlist, with flops, clock gates
and buffers, before the scan swap.

================  ==========  =========  ==========================================
Level             Planned     Measured   Note
================  ==========  =========  ==========================================
``rdx_group``     24,000      20,092     at 32 timers; 4,585 flops, 58 clock gates
``agate_rdx``     18,000      28,783     own cells; 9,198 flops, 88 clock gates
engine            114,000     109,151    four partitions and the top's own cells
================  ==========  =========  ==========================================

The first synthesis gave 21,109 cells at 32 timers and 19,082 at 16, so each
glitch timer costs about 127 cells and even 32 timers leave the partition below
its planned 24,000 cells. ``GLITCH_TIMERS`` is therefore 32, the value in the
allowed range nearest the plan, and the planned size of a partition is
corrected to about 20,100 cells. The top's own logic is larger than planned
because its FIFOs are flip-flops: the merge holds 4 x 8 records of 76 bits, the
column assembler 4 x 8 slices and a four-column output queue, and the router a
beat for each group. Its planned size is corrected to about 29,000 cells, which
is within the locked ceiling of 36,000.

The partition outline follows from 53% utilization: standard cells with scan
flops (3,229 um2 placed) plus four SRAMs of 16.72 x 42.0 um (2,809 um2) over
0.53 give about 11,330 um2 of core. With the core 8.3 um taller than wide and
rounded to the placement grid, the core is 102.384 x 110.700 um (52.94%) and the
partition 104.544 x 112.860 um. The top's die is 268.704 x 270.000 um (aspect
0.995), with a spine of 39.96 um, channels of 10.368 um between the partitions
of a row and an east column of 44.9 um.

The scan chains are given below. Every flop except the four reset-synchronizer
flops of the top is on a chain, and each chain starts and ends near its pins.
With 20 scan inputs, the top's own 9,194 flops form four chains twice as long as
a partition's, so one load takes 2,299 shift cycles (23 us at 100 MHz).

==================  ======  ===============  =============================
Chains              Count   Flops per chain  Pins
==================  ======  ===============  =============================
each partition      4       1,146 to 1,147   ``scan_in[4g+3:4g]``
top's own flops     4       2,298 to 2,299   ``scan_in[19:16]``
==================  ======  ===============  =============================

8.3 Partition port budgets
--------------------------

Every partition pin is a flop pin on both levels, joined across the top's spine.
The longest spine run is about 170 um, from the ``rec_`` pins of ``u_group1`` to
the merge in the east column, and takes four BUFx4 stages of about 60 ps at SS.
The budget of each partition port is derived from that run as given below.

================================  ==========  ==========
Part                              Input (ps)  Output (ps)
================================  ==========  ==========
launch flop clock-to-output       50
spine wire and buffers            240         240
capture flop setup                            20
clock skew between the levels     100         100
sum                               390         360
budget                            400         400
================================  ==========  ==========

Every data port of ``rdx_group`` has 400 ps of input or output delay in
``func``, which leaves the partition 570 ps or more for its own run between the
pin and the flop. In ``shift`` every port has 2.0 ns.

8.4 Clock trees
---------------

The partition's tree is built with BUFx12f-class buffers on M5 wiring. The
SRAM clock pins are taken off the net before the tree is built, and each bank
then gets its own buffer beside the nearest ungated register leaf, so the banks
are balanced with the flops. The clock-path slew is limited to 85 ps in the
SDCs of both levels, which keeps the typical corner near 55 ps. The figures of
the routed partition (runs g16 and g20) are given below.

======  ==================  =======  ===============  ======================
Corner  Insertion (ps)      Skew     SRAM clock pins  Worst clock-pin slew
======  ==================  =======  ===============  ======================
SS      227.5 to 272.6      45.1     263 to 270       55.9 ps
TT      164.3 to 203.0      38.7     194 to 201       47.4 ps
FF      130.1 to 165.0      34.9     155 to 163       45.2 ps
======  ==================  =======  ===============  ======================

The top's clock is built in three parts around one tap, where the spine and
both channels meet (111.9, 133.0 um). Every register and SRAM clock pin of
both levels must fall within 600 ps of the ``clk`` pin at SS and within 100
ps of each other. A partition adds its own insertion of 227.5 to 272.6 ps
(mean 250 ps) behind its ``clk`` pin, so its pin must be reached 250 ps before
the mean arrival of the top's registers, and that mean may lie at most about
300 ps after the pin at SS.

================================  ===================================================
Part                              Structure
================================  ===================================================
trunk                             ``clk`` pin, 112 um east under ``u_group0`` on the
                                  trunk's rule (double spacing on M4 to M7, double
                                  width on M6 and M7 only),
                                  then three BUFx16f up the south channel to the tap
partition branches                one BUFx12f in the spine above each column of
                                  partitions, driving the ``clk`` pins 20 um below
                                  and above it
register tree                     the tree builder's, from the tap, for the top's
                                  flops and clock gates only
divided branch                    the divider's gate beside the tap, a BUFx12f after
                                  it and the builder's ``clk_reg`` tree behind it
tile SRAMs                        a BUFx12f each, beside the nearest register leaf and
                                  fed from the net that feeds that leaf
``clk_reg_out``                   the port's buffer on the nearest ``clk_reg`` leaf
================================  ===================================================

The partitions, the tile SRAMs and the ``clk_reg_out`` buffer are taken off
the clock before the builder runs, so that it builds the register tree alone.
The builder's own delay chains are removed, because it padded the ungated
registers by about 330 ps to its estimate of the gated branches and the
``clk_reg_out`` port by about 750 ps. The tree is then balanced by its timed
arrivals at SS on placement parasitics, in a session of its own: the window's
top is the arrival that 97% of the ``clk`` register sinks meet, every leaf
whose sinks arrive more than 50 ps below it gets a delay buffer in front of
those sinks until none does, the divided branch gets delay buffers after its
gate until its registers reach the window's middle, and the partition
branches get delay buffers until their pins are within 20 ps of the register
mean less 250 ps. The north tile SRAM is mirrored (MX), so that both tiles'
clock pins lie near the spine. The tiles stay at the two ends of the east
column, because the listing and column pins fill the east edge beside the
spine and the column assembler's output stage sits behind them.

The first build of this tree (run t11) gave the figures below at SS on
placement parasitics, before routing.

================================  ==========================
Sinks                             Arrival at SS (ps)
================================  ==========================
tap buffer output                 159
partition ``clk`` pins            237
top registers, window             486 to 536
top registers, all                480 to 580
``clk_reg`` registers, mean       528
================================  ==========================

On the routed and extracted top of the same run, before its ECO round, ``make
clock-report`` measured the figures below from the ``clk`` pin through both
levels.

======  ==================  ===========  ====================================
Corner  ``clk`` (ps)        Skew (ps)    ``clk_reg`` (ps), skew
======  ==================  ===========  ====================================
SS      396.6 to 536.1      139.5        up to 501.6, 39.5
TT      up to 421.5         123.1        up to 378.1, 27.5
FF      up to 357.2         112.2        up to 309.8, 21.7
======  ==================  ===========  ====================================

Insertion now meets its 600 ps at every corner, and skew does not. On the
extraction, every leaf of that run arrived 29.5 ps earlier than on placement
parasitics on average, with a spread of 16.7 ps between leaves, and the
partition pins about 40 ps earlier (189.5 and 198.4 ps). The 50 ps window
therefore became 99 ps, and the partitions' flops (396.6 to 452.2 ps at SS)
arrived before the top's registers (437.3 to 536.1 ps). Global-route
parasitics came no closer to the extraction (a spread of 14.4 ps), so a
window set before routing cannot be tighter than about 100 ps.

The tree stage therefore builds the tree so that insertion and clock slew
are met before routing, and aims the partition branches at the offset that
the extraction showed. The routed rounds of runs t12 to t19 found the
causes that it now handles (their records keep the history), and it works in
this order on placement parasitics at SS:

1. Each tile SRAM's buffer is fed from the net of the nearest register
   leaf that no clock gate drives. In runs t11 and t12 the nearest leaf lay
   behind a column-assembler clock gate, which gated both tiles' clock, and
   sign-off's equivalence check found it.
2. A leaf whose sinks spread more than 32 um (width plus height) is split
   into groups, each behind a BUFx6f or BUFx8 at its centre, and a leaf
   driver more than 10 um outside its sinks' box moves to the box's centre.
   Such leaves kept their sinks over the clock-pin slew limit in every size
   once routed (run t13: 16 to 18 sinks over 57 to 64 um, driven from one
   end, and the north tile SRAM's pin 25 um from its buffer).
3. A tree net whose buffer and clock-gate loads read more than 55 ps takes
   a larger driver (buffers up to BUFx16f, gates up to ICGx5). Where that is
   not enough and its loads spread more than 50 um, they are grouped at most
   50 um across, each group behind a BUFx12f at its centre, reached from the
   driver through BUFx12f every 50 um along an L that stays off the blocks.
   Placement parasitics read these nets at about half the slew that the
   global routes give (164 against 297 ps at one leaf buffer's input in run
   t20), so the aim lies 15 ps under the 70 ps that the routed rounds used
   on the extraction. Only the first pass splits, because a split in every
   pass stacked new levels on the late branches and put the window's top at
   654 ps.
4. Leaf drivers whose sinks read more than 45 ps take a larger buffer, which
   keeps the clock pins under 60 ps at TT.
5. The window, the divided branch and the leaf trim follow as above. A trim
   buffer stands at the centre of its sinks, a BUFx4 for up to 8 sinks and
   a BUFx6f for more, because a trim buffer at its first sink drove the
   rest of a wide leaf from one end (run t13).
6. The partition branches get delay buffers until their pins lie within 20
   ps of the register mean less 250 ps, plus 15 ps. On the extraction of run
   t11 the leaves came out 30 ps earlier than on placement parasitics and
   the partition branches 45 ps earlier, so the branches are aimed 15 ps
   late.
7. Leaf drivers are sized again after the trim, whose buffers are new leaf
   drivers.

The first routed stage balances the leaves and the partition branches again
on the extraction (``flow/agate_rdx/eco_clock_balance.tcl``), before hold is
repaired. A partition branch gets delay buffers until its pin lies no more
than 10 ps before the register mean less 250 ps, and until the partition's
earliest sink (the pin's arrival plus the partition's earliest insertion at
SS, which ``make window-group`` reads on the routed partition) lies 10 ps
after the top's earliest register or SRAM sink: skew is counted from the
earliest sink through the hierarchy, and the partition's own sinks spread
over 45 ps behind its pin. The later routed stages size the leaf drivers on
theirs (``flow/agate_rdx/eco_clock_leaf_size.tcl``): every leaf driver takes the
size whose sinks meet 55 ps at SS and lie nearest inside the window of the
other sinks. The B stepping can only resize clock buffers, so the A tree
must leave skew met with room.

Nets round a partition
~~~~~~~~~~~~~~~~~~~~~~

The column assembler's logic lies both in the channel west of the
south-east and north-east partitions and in the east column, so many of its
nets run from one to the other. The partitions take M1 to M6 and the top's
M7 runs north-south, so no horizontal wire can cross a partition: the
router takes such nets round it, through the 2.16 um strip between the
core's and the die's edge, 124 to 232 um on M2 and M3 where no row is (run
t15). No buffer can cut them there. The global-route stage therefore takes
each net whose ends face each other across a partition, and whose far load
reads over 90 ps at SS on the global routes, through the spine, down or up
the channel, along the spine row beside the partition and up or down the
east column, with a BUFx6f at most 60 um apart, where the loads' setup slack
covers the chain (``flow/agate_rdx/eco_crossings.tcl``; 19 nets, 64
buffers in run t20). The global routes read these nets about 20% under the
extraction, and the routed stages apply the same rule at 110 ps on theirs.

8.5 Top back end
----------------

The top is routed on the partition's routed views. The global-route stage
first gives each port of a tie net a tie cell of its own, on a net of the
port's name (the 51 reserved listing bits ``m_list_tdata[127:77]`` hung on
one TIELOx1, 170 to 252 ps at the ports in run t13), and routes globally.
It then takes the nets round a partition through the spine (section 8.4),
repairs slew and capacitance on placement parasitics with 25% of the limit
in hand, routes again, sizes the drivers of nets that still read over 100
ps at SS on the global routes (a resized cell keeps its net's route), and
repairs setup on placement parasitics. Repair cells are legalized within 100
um, because repair_design places some buffers over a partition, beyond the
legalizer's default reach. Its repair on global-route parasitics stops in
its own legalization (DPL-0036), which is why slew is repaired on placement
parasitics, and repair_timing on global-route parasitics stopped with
EST-0104 (inconsistent parasitics state) as soon as an endpoint missed (run
t22). Placement parasitics read long top nets 20 to 30 ps under the
extraction at 150 ps, so the margin covers that and leaves B's 110 ps limit
nearly met; the routed stages repair setup again on the extraction.

The hold misses at FF come from short paths between flops on different
leaves of the register tree: scan shifts from QN to SI and the FIFOs'
register-to-register moves. The leaves are spread over 50 ps at SS (about 35
ps at FF), while such a path has only about 25 ps of its own at FF. Run t11
found 11,160 endpoints short of the 10 ps margin on placement parasitics, of
which 5,170 were scan inputs and 4,799 data inputs below 10 ps. The route
stage repairs them with the FF corner alone, on placement parasitics, to the
SDC's own uncertainty and no further. Placement parasitics read the leaves
off the extraction, and a 10 ps margin on them stopped the repair at its
buffer limit with 12.96% of the cell area in hold cells (run t20), where
the uncertainty alone took 3,444 cells, 5.35% (run t21). The margin is
added on the extraction by the routed stages. With SS and FF in one
session, the divided clock takes the slow corner's latency up to its
divider at FF as well, so hold repair acts on crossings into ``clk_reg``
that sign-off, one corner at a time, does not see.

The design is then routed in detail.

Three routed stages follow (``make post1-top`` to ``post3-top``), each on
the extraction of the stage before it, each in three sessions:

1. The input is extracted in a session of its own, because extraction
   rewrites the routed wires of the session that runs it.
2. A session at SS alone balances the tree on the extraction (the first
   stage) or sizes its leaf drivers (the others), then sizes, buffers or
   cuts slow signal nets: drivers of nets over 120 ps take a larger cell,
   nets round a partition over 110 ps go through the spine, drivers with no
   larger size over 130 ps get a BUFx12f beside them, and nets still over
   140 ps are cut at the bend of their L. It repairs slew and setup, routes
   the changed nets globally and writes every hold endpoint's setup slack.
3. A session at FF alone takes out the hold cells whose own delay lies
   below the hold slack behind them less the margin and 5 ps, inserts a
   delay cell (HB1xp67 to HB4xp67, by the shortfall) in front of each
   endpoint under the margin, where the setup slack read at SS leaves room
   for the cell's slow delay, routes every changed net in detail and writes
   the extraction and the netlist.

The hold margin is 10 ps on the extraction, B's hold uncertainty, and 19 ps
on paths that start or end at a partition pin, because flat timing reads
those up to 8.8 ps worse than the partition's views (section 8.6). Without
that gap a path from a partition repaired to +3 ps through the views read
about -6 ps flat at FF, and B inherited the repair. Each stage writes its
hold cells' count and area (``reports/STAGE_hold_cells.txt``), and ``make
flat-hold-post2`` reads flat hold at FF on the second stage, with the
partition's own netlist and extraction, before the third. Every retry of the
detailed route after DRT-1231 orders the nets that it rips up by name, so
that two builds at the same thread count give the same bytes, and every
incremental global route writes its congestion report to a named file in
``build/agate_rdx/reports/``.

The tree builder pads gated branches with chains of delay cells, which the
tree stage takes out by their top-level name (``delaybuf_N``) only; chains
that the builder puts inside a unit (``u_regs/delaybuf_N_clk``) stay. The
first routed stage therefore takes cells out of each such chain, from its
head, until the middle of the leaves behind it lies nearest the target. In
run t22 the register port's chain of seven held its leaves at 568 to 619
ps against a target of 475 ps; six were taken out, and the tree's leaves
then lay from 452 to 549 ps.

A fourth routed stage (``make post4-top``) times the third stage's
extraction in func and shift mode at SS, TT and FF, one session each, and
puts delay cells in front of every endpoint below zero in any of them, and
of every endpoint whose worst hold path starts at an input port and reads
below 10 ps in any of them, to 10 ps at each corner where func setup at SS
keeps 20 ps; it then repairs
slew on the extraction at SS and routes the changed nets. The three stages
before it repair hold in func at FF alone. In shift mode, where test_mode
and scan_en hold every clock gate open, OpenSTA passes no clock edge
through a gate whose enable is held at 1, so the flow's shift sessions
leave the registers behind the gates untimed while sign-off times them.
The measure sessions free both inputs for that reason. In run t22 they
read 66 register-port inputs (``s_axil_*`` into the ``clk_reg`` registers,
about 110 ps behind the mean arrival of ``clk`` that the shift-mode input
budgets refer to) up to 83 ps short at SS, and sign-off 87.6 ps; the stage
put 139 delay cells in front of them. An input port's budget counts from
the register nearest the mean clock arrival, which the SDC picks when it is
read (``at_mean_arrival``). The measure sessions read the extraction, then
the SDC, then the extraction again, as sign-off does, so that they pick
sign-off's register at each corner; the 10 ps margin on paths from a port
covers the later stages' changes. The repair sessions of the routed stages
(``flow/lib/stage_eco.tcl``) still read the SDC ahead of the extraction,
so their port budgets count from another register than sign-off's; the
measure-based passes of the fourth and eighth stages set the port paths'
hold.

A fifth routed stage (``make post5-top``) mends the pins that the fourth
stage's extraction reads over the slew limit at SS
(``flow/agate_rdx/post_slew.tcl``). repair_design times a net that it has
changed from the platform's wire estimate, which reads a long wire lighter
than extraction does: in run t22 the fourth stage put a BUFx2 next to the
BUFx12f that drove a 114 um scan-input wire to ``u_router``, and the BUFx2
then drove the whole wire (224.8 ps at its far end, sign-off's figure). Five
``scan_out`` port nets, 49 to 57 um from BUFx2 and BUFx3 output buffers to
the pins with the SDC's 10 fF load, read 151 to 153 ps. The stage puts a
BUFx12f halfway along each single-load net whose driver lies more than 80
um from the load and sizes its buffer driver to BUFx12f, sizes every other
such net's buffer driver to BUFx6f, keeping its flavour, puts a BUFx6f
beside a hold delay cell that drives a net over the limit, so that the
delay cell keeps its size and delay, and stops on a net that none of these
mends. It then runs the stage's repair_design and routes the
changed nets.

A sixth routed stage (``make post6-top``) keeps clk's skew through the
hierarchy under its 100 ps at SS (``flow/agate_rdx/post_skew.tcl``). On the
fifth stage's extraction it reads the arrival of every top-level flop and
SRAM clock pin of clk, the sinks of the clock report, and of each
partition's sinks, from the arrival at its clk pin plus the partition's
earliest and latest insertion at SS (``make window-group``). In front of
each top-level sink later than the earliest sink through the hierarchy plus
95 ps it takes out buffers that are the only load of their
input net, where every sink behind them stays at least 10 ps after the
earliest, shortest merged net first, two a group at most, until the
estimate brings the group under that limit; a late sink that none can mend
stops the stage, and so does a partition whose latest sink lies over the
limit. In run t22 the fifth stage's layout read 111.0 ps (17
``u_col_asm/write_data`` registers at 568.0 ps behind four BUFx12f
repeaters along the channel between ``u_group0`` and ``u_group2``, against
``u_merge`` at 457.0 ps), and the stage took two repeaters out. Their own
delays promised 22.5 ps for that group, and the sixth stage's layout read
it 10.7 ps earlier, with skew at 100.3 ps: the merged wire is longer.

A seventh routed stage (``make post7-top``) takes one clock level away
from sinks that still lie later than the earliest sink through the
hierarchy plus 95 ps at SS, counted as in the sixth stage
(``flow/agate_rdx/post_bypass.tcl``). On the sixth stage's extraction it
walks each such sink's clock path back from the sink and takes out the
first buffer whose loads are all clock buffers and whose input net a
buffer drives, moving its loads to that input net, where every sink behind
it stays at least 10 ps after the earliest with the buffer's whole delay
taken off, and where half that delay brings the group under the limit; a
late sink that no buffer mends stops the stage. In run t23 the 17
``u_col_asm/write_data`` registers of the sixth stage, at 556.5 to 557.3
ps, hung behind two leaf buffers on one more buffer (26.3 ps of its own)
where their neighbouring leaf hangs on that buffer's input net directly;
the stage took it out, and the group came to 535.5 to 537.4 ps on the
stage's final extraction. In run t23 at ccc085a the sixth and seventh
stages counted from the top's own sinks alone (485.0 ps), while
``u_group0``'s began at 466.4 ps, and clk skew through the hierarchy read
113.5 ps at SS on the final stage; they count through the hierarchy since.

An eighth routed stage (``make post8-top``) repeats the fourth stage's hold
pass on the seventh stage's extraction (six measure sessions, then delay
cells from ``flow/agate_rdx/post_shift_hold.tcl``, slew repair and a route
of the changed nets), because the slew and clock stages move input wires
and clock arrivals after the fourth stage has timed them. The final stage
reads this stage's database.

8.6 Stepping B of the top
-------------------------

Stepping B takes the A top's routed database after its eighth routed stage
and its extraction, and changes cells only: delay cells are added or sized
up, signal drivers are sized up and buffers are added. Clock cells, the
partitions, the SRAMs and every other cell keep their places. The top is
repaired in five rounds (``make eco-top-b`` to ``eco5-top-b``), each on the
previous round's extraction and each in three steps, and a sixth step
then moves the slowest remaining wires up or repeats them (below).

1. Six timing sessions, one for each mode and corner, list the hold and
   setup slack of every endpoint with the B constraints. Only one corner is
   loaded in a session, so that the divided clock ``clk_reg`` keeps its own
   latency at FF (section 8.5).
2. One session at SS repairs hold from those lists and then slew on the
   extraction. Every unchanged cell is locked first, so that the
   legalization places only new and resized cells, into free sites beside
   them. The session counts moved and clock cells against A's database and
   stops when a clock cell has changed or more than 3% of A's cells have
   moved.
3. A session of its own extracts the result for the next round.

A's layout already meets hold with B's 10 ps of uncertainty at every corner
in both modes. The first round's lists read no endpoint below zero, and the
worst reading at FF is +0.33 ps on ``u_router/ready_q`` (a path from
``s_fill_tvalid``). At FF 1,778 endpoints read below 10 ps, which is where
the earlier B step, repairing to 10 ps above the uncertainty with SS and
FF loaded together, put its 1,900 delay cells. The hold repair therefore
acts only where a reading is below zero or has become worse than the first
round's, which marks a path that a later slew change has made faster. It
sizes up a delay cell that drives the endpoint alone, where one exists, and
else puts a new delay cell in front of the endpoint, keeping 10 ps of SS
setup slack.

A path that starts in a partition is read worse flat than through the
partition's views. Flat timing of both released layouts at FF reads such
paths a median 7.0 ps and at worst 8.8 ps (A) and 8.2 ps (B) worse, while
paths inside the top read the same to 0.3 ps (``make partition-hold-gap``
on the release runs of run t16). The hold repair therefore reads every path
from a partition 9 ps worse than its views give. On A's layout 21 such
endpoints read below zero.

The repair margin of 3 ps covers the session's own error. A new delay cell
stands in front of its endpoint, and the session times its short new nets
without wires and the shortened driver net with its extracted wire, so its
reading of the cell is pessimistic. On the trial rounds of run t17, the lists'
reading at FF of the 102 endpoints that the second round repaired, plus the
light-load delay of the cell added or the growth of the cell sized up, was
at most 0.2 ps above the next round's reading of the same endpoints on its
extraction, and a median 4.8 ps below it.

Slew is repaired on every signal net with a pin over 104 ps at SS. A
combinational driver takes the smallest larger size of its function and
threshold voltage that brings every pin under 98 ps on the extraction.
Where none does, or the driver is a register, clock gate, delay cell,
partition or port, a BUFx12f is added, beside the driver when the driver's
own output is slow and else halfway along the wire. Every change reroutes
its net, and a rerouted long net can come out much longer than the route
stage made it: in the first trial round ``net9995`` went from 90.9 um,
mostly on M6, to 194.3 um on M2 to M5, and from 106.5 to 310.2 ps. So no
net is changed whose loads have less than 40 ps of setup slack at SS, and
each round repairs what the previous one left.

The nets that the rounds leave so are taken by a sixth step without the
global router (``make eco6-top-b``, ``stage_promote_b.tcl``). After the
fifth round three remained, each a two-pin net of about 110 um behind a
strong buffer on a scan input wire, slow because of its wire: the route
stage's global router assigns layers by congestion, and ``net13356`` ran
on M2 and M3, which the extraction gives 30 to 31 ohm per micron against
18 to 19 on M4 and M5 and 12 to 12.5 on M6 and M7. Six timing sessions
list the fifth round's result, and every signal net with a pin over 104
ps loses its wire and guides and gets guides of its own: a stack of one
gcell at each pin, and an L of M7 and M6 that crosses no block
obstructing its layers (the partitions obstruct M1 to M6), with a pin on
a partition's edge reached from outside the partition. A net that
already runs mostly on M4 to M7 gains little so; it gets a BUFx12f repeater
in SLVT at the L's corner, and a buffer that drives it is sized to the
same cell, because the repeater's own delay otherwise cost the scan input
path its setup slack (run t18). The detailed router routes these nets in
their guides. The step stops if any other cell changes, if a marker
remains, or if a net of 40 um or more runs mostly below M5.

The scan inputs carry no function in ``func``, where ``scan_en`` and
``test_mode`` are held at 0 by case analysis. An SDFH takes D while SE is
0, so a ``scan_in`` bit reaches no captured state, yet the cell's setup arc
on SI does not depend on SE, and case analysis leaves it in place. Until
release 1.2 the top's ``func.sdc`` timed the scan ports at half a core
period, and those paths alone made the flat-timing misses of both steppings
(-23 ps in A and -3.1 ps in B at SS, from ``scan_in[7]``). ``func.sdc`` now
declares setup from ``scan_in`` and to ``scan_out`` false, each with its
reason, and keeps their hold checks, because a clocked port keeps its hold
check. ``scan_en`` and ``test_mode`` stay outside the exception. ``make
scan-proof`` shows on the final netlists of both levels, linked as flat
timing links them, that with ``scan_en`` and ``test_mode`` at 0 no
``scan_in`` bit reaches a flop's next state, a clock-gate enable, a macro or
an output except through an SI pin, and that each ``scan_out`` bit is one
flop's output through buffers and inverters. It fails with ``scan_en`` left
free (``make checks-selftest``). ``shift`` keeps the locked budgets.

9. RTL freeze and outlines
==========================

The RTL is frozen at commit 5125eb4 (the expander's run queue). Both benches
pass every run on it, coverage and mutants pass on both levels, and the
partition is routed with setup and hold met. A later change of the RTL needs a
reason from a report, a review or a failing test, and the same review as the
plan.

One change has been made since, in commit ff0832e: the eight ``unique case``
statements of ``rdx_grp_read`` and ``rdx_unpack`` carry ``(* parallel_case
*)`` instead. The reason is a failing test: the top's gate-level runs
simulate the partitions as RTL from random values and from all ones, and the
unique-case check on ``u_read``'s one-hot selector failed at time 0 in every
run, before reset had acted (run t08). The attribute gives synthesis the
same semantics, and the synthesized partition and top netlists are
byte-identical to those of 5125eb4, so the layouts stand. The selectors are
checked again in simulation by probes bound into both modules. They run on the
partition bench in a check of their own (``make select-probes``), because the
sign-off bench may not reach inside the design.

A second change, in commit 9cd45ed, mends two faults of the register port
that a report found after the top was laid out. ``ERRWORD`` showed the word
index of an earlier pass after an accepted START had cleared its ``VALID``
bit, and a STATUS read outstanding together with a START, DROP or ARM write
could join the new pass state with the halves from before the command.
``rdx_regs`` now shows the index only with ``VALID`` and answers a
core-backed read only once the command settle count has run out (Agate-RDX
interface, section 2.2). The same commit removes ``rdx_sync``, which no
module instantiated. The top bench's test ``commands`` fails on the earlier
RTL and passes on this one. The partition's RTL is unchanged, so its layout
stands.

A third change, in commit ccc085a, mends a fault of the second that a report
found before the top was signed off at it. A STATUS read held over a core
reset was answered at the first ``clk_reg`` edge that found the settle count
at zero, while a command written after the read acted in the first core
cycle at zero. When that cycle ended between two ``clk_reg`` edges, a
refused DROP set ``CMD_ERROR`` before the read was answered, and the read
returned it. A command now waits while a core-backed read is taken and not
yet answered (section 7.2). The top bench's test ``read_held_reset`` fails on
the earlier RTL and passes on this one. The top must be laid out again at
this RTL in both steppings.

The outlines that 53% partition utilization gives are given below. They are
taken from the placed runs g09 and t04 and may join the locked limits as goals.

==============  =========================  ============  ======================
Outline         Width x height (um)        Area (um2)    Note
==============  =========================  ============  ======================
``rdx_group``   104.544 x 112.860          11,798.8      core 102.384 x 110.700
``agate_rdx``   268.704 x 270.000          72,550.1      aspect 0.995
==============  =========================  ============  ======================
