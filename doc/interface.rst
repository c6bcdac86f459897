.. ----------------------------------------------------------------------------
.. interface.rst : Agate-RDX ports, registers and port behaviour
.. ----------------------------------------------------------------------------

=====================================
Agate-RDX interface
=====================================

1. Overview
===========

Agate-RDX has a fill stream in, a listing stream and a column stream out, and an
AXI4-Lite register port with an interrupt. The streams and the core run on
``clk`` (1.0 GHz). The register port runs on ``clk_reg_out``, the 500 MHz
register clock that the engine forwards to the chip's AXI4-Lite master. This
document gives what is seen at the ports of ``agate_rdx`` and of the partition
``rdx_group``, fully enough to verify from. The rules behind the data are in the
Agate-RDX specification.

2. Top ports
============

The ports of ``agate_rdx`` are given below, grouped by interface. The budgets
are input and output delays counted from the mean clock arrival at the port
registers.

==================  ====  ======  ===============  =======  ==========================
Port                Dir   Width   Clock            Budget   Notes
==================  ====  ======  ===============  =======  ==========================
``clk``             in    1                                 southwest corner
``rst_n``           in    1                                 core reset, active low
``reg_rst_n``       in    1                                 register reset, active low
``s_fill_tvalid``   in    1       ``clk``          550 ps
``s_fill_tready``   out   1       ``clk``          550 ps
``s_fill_tdata``    in    256     ``clk``          550 ps   four words, 56 bits each
``s_fill_tdest``    in    2       ``clk``          550 ps   group
``s_fill_tuser``    in    80      ``clk``          550 ps   base [39:0], end [79:40]
``s_fill_tlast``    in    1       ``clk``          550 ps   last beat of a segment
``m_list_tvalid``   out   1       ``clk``          400 ps
``m_list_tready``   in    1       ``clk``          400 ps
``m_list_tdata``    out   128     ``clk``          400 ps   section 3.1
``m_list_tlast``    out   1       ``clk``          400 ps   trailer beat only
``m_col_tvalid``    out   1       ``clk``          500 ps
``m_col_tready``    in    1       ``clk``          500 ps
``m_col_tdata``     out   256     ``clk``          500 ps   section 3.2
``m_col_tlast``     out   1       ``clk``          500 ps   last column of a tile
``clk_reg_out``     out   1                                 forwarded ``clk_reg``
``s_axil_aw*``      in    12+1    ``clk_reg_out``  900 ps   ``awvalid``, ``awaddr``
``s_axil_awready``  out   1       ``clk_reg_out``  900 ps
``s_axil_w*``       in    1+32+4  ``clk_reg_out``  900 ps   ``wvalid``, ``wdata``,
                                                            ``wstrb``
``s_axil_wready``   out   1       ``clk_reg_out``  900 ps
``s_axil_bvalid``   out   1       ``clk_reg_out``  900 ps
``s_axil_bresp``    out   2       ``clk_reg_out``  900 ps   always OKAY
``s_axil_bready``   in    1       ``clk_reg_out``  900 ps
``s_axil_ar*``      in    12+1    ``clk_reg_out``  900 ps   ``arvalid``, ``araddr``
``s_axil_arready``  out   1       ``clk_reg_out``  900 ps
``s_axil_rvalid``   out   1       ``clk_reg_out``  900 ps
``s_axil_rdata``    out   32      ``clk_reg_out``  900 ps
``s_axil_rresp``    out   2       ``clk_reg_out``  900 ps   always OKAY
``s_axil_rready``   in    1       ``clk_reg_out``  900 ps
``irq``             out   1       ``clk_reg_out``  450 ps   level
``scan_en``         in    1       ``clk``          2.0 ns   shift mode only
``test_mode``       in    1       ``clk``          2.0 ns   shift mode only
``scan_in``         in    20      ``clk``          2.0 ns   shift mode only
``scan_out``        out   20      ``clk``          2.0 ns   shift mode only
==================  ====  ======  ===============  =======  ==========================

2.1 Streams
-----------

The three streams follow AXI4-Stream. A transfer takes place at a rising edge of
``clk`` where valid and ready are both high. Every ready and valid output of the
engine comes from a flop and is low while its domain is in reset, so it changes
only just after a rising edge of ``clk``.

``s_fill_tready`` does not depend on ``s_fill_tvalid`` or ``s_fill_tdest`` in
the same cycle. When the beat at the router's input is for a group that cannot
take it, the fill stream stalls for every group until it moves.

2.2 AXI4-Lite
-------------

The register port is an AXI4-Lite slave with a 12-bit byte address and 32-bit
data. There are no protection signals, and address bits 1 and 0 are ignored.
``s_axil_awready`` and ``s_axil_wready`` rise together, only when both
``s_axil_awvalid`` and ``s_axil_wvalid`` are high, so the slave takes a write
address and its data in one cycle. One write and one read can be outstanding at
once. When a write and a read arrive together, their order is free. A read taken
before a write is taken returns the old value, one taken after the write's
response returns the new value, and one taken in between returns either. A read
of a core-backed register (section 4) is answered only once seven core cycles
have passed since the last START, DROP or ARM acted and since the core left
reset, because the partitions show a command's effect on their status a few
cycles after it acts. A read therefore never returns part of a command's
effect. Every
response is OKAY. A read of an unmapped address returns zero, and a write to one
is ignored.

A write updates only the bytes whose ``s_axil_wstrb`` bit is set. A command
register (``CTRL``, ``INJ_CTRL``) acts only when byte 0 is strobed.

An access to a core-backed address (section 4) taken at or before the
``clk_reg`` edge at which the core enters reset counts as before the reset, and
its response can come while the core is in reset. Every later access to such an
address is held. Its command acts, and its response (``s_axil_bvalid``) or read
data is given, only after the core leaves reset. The edges are given in the
Agate-RDX specification, section 7.2. An access to a register-domain address is
answered as usual.

3. Stream contents
==================

3.1 Listing beat
----------------

The fields of ``m_list_tdata`` are given below.

==========  =============  ======================================================
Bits        Field          Meaning
==========  =============  ======================================================
39 to 0     ``TS``         timestamp of the record
71 to 40    ``STATE``      channel state, channel 32g+i in bit 40+i
73 to 72    ``GROUP``      group g
74          ``ERR_DED``    flagged last record of a group that met a double error
75          ``ERR_NOEND``  flagged last record of a group whose segment ended
                           without an end code
76          ``PASS_END``   trailer beat, carries no record
127 to 77   reserved       zero
==========  =============  ======================================================

Records leave in timestamp order. Records with equal timestamps leave in
ascending group order. A listing pass ends with exactly one trailer beat, whose
``TS`` is the pass's end timestamp, with ``STATE`` and ``GROUP`` zero and
``m_list_tlast`` high. ``m_list_tlast`` is low on every other beat. A flagged
record keeps its place in timestamp order. No record of its group follows it.

3.2 Column beat
---------------

``m_col_tdata[2c+1:2c]`` holds the code of channel c: ``00`` low, ``01`` high,
``10`` transition and ``11`` glitch. Columns leave in order from column 0 to
column N-1 of the window. ``m_col_tlast`` is high on the last column of each
tile, which is column 256k+255 or the last column of the pass.

4. Registers
============

The registers are given below. The domain column tells whether a register lives
in the register domain (R) or is backed by the core (C). Accesses to core-backed
registers taken after the core enters reset are held (section 2.2).

======  ================  ====  ======  ==============================================
Offset  Name              Dom.  Access  Fields
======  ================  ====  ======  ==============================================
0x000   ``ID``            R     RO      0x5244_5801
0x004   ``CTRL``          C     WO      [0] ``START``, [1] ``DROP``, [5:4] ``GROUP``
0x008   ``STATUS``        C     RO      see below
0x00C   ``MODE``          R     RW      [0] ``LISTING``, [1] ``DISPLAY``
0x010   ``WIN_LO``        R     RW      window start [31:0]
0x014   ``WIN_HI``        R     RW      [7:0] window start [39:32]
0x018   ``COLUMNS``       R     RW      [15:0] column count N
0x01C   ``DECIM``         R     RW      [4:0] d, 2^d ticks per column
0x020   ``GLITCH``        R     RW      [15:0] glitch width in ticks
0x024   ``IRQ_STATUS``    R     RW1C    see below
0x028   ``IRQ_ENABLE``    R     RW      same bits as ``IRQ_STATUS``
0x030   ``INJ_LO``        R     RW      injection mask [31:0]
0x034   ``INJ_HI``        R     RW      [30:0] injection mask [62:32]
0x038   ``INJ_CTRL``      C     WO      [1:0] ``GROUP``, [8] ``ARM``
0x040   ``G0_CORRECTED``  C     RO      [15:0] corrected words, saturating
0x044   ``G0_ERRWORD``    C     RO      [8:0] word index, [16] ``VALID``
0x050   ``G1_CORRECTED``  C     RO      as for group 0
0x054   ``G1_ERRWORD``    C     RO      as for group 0
0x060   ``G2_CORRECTED``  C     RO      as for group 0
0x064   ``G2_ERRWORD``    C     RO      as for group 0
0x070   ``G3_CORRECTED``  C     RO      as for group 0
0x074   ``G3_ERRWORD``    C     RO      as for group 0
======  ================  ====  ======  ==============================================

Write-only registers read as zero. Bits outside a register's fields read as
zero, and writes to them are ignored. Every register resets to zero, except
``ID``. ``CORRECTED`` and ``ERRWORD`` are cleared by an accepted ``START``.
The word index of ``ERRWORD`` reads as zero while ``VALID`` is clear.

The fields of ``STATUS`` are given below.

==========  ===============  ====================================================
Bits        Field            Meaning
==========  ===============  ====================================================
0           ``RUNNING``      a pass runs
1           ``DONE``         the last pass ended; cleared by an accepted START
2           ``CMD_ERROR``    the last START or DROP was refused; cleared by the
                             next accepted one
3           ``INJ_PENDING``  an injection is armed and not yet applied
7 to 4      ``OVERFLOW``     one bit per group, a segment had more than 128
                             beats; cleared by a core reset
23 to 8     ``HALF``         group g, half h at bits 8+4g+2h+1 and 8+4g+2h:
                             00 free, 01 filling, 10 full, 11 reading
==========  ===============  ====================================================

The bits of ``IRQ_STATUS`` are given below. A bit is set by its event and cleared
by writing 1 to it. ``irq`` is high while any bit set in both ``IRQ_STATUS`` and
``IRQ_ENABLE``. An event and a clearing write in the same register cycle leave
the bit set.

==========  ================  ===================================================
Bits        Field             Event
==========  ================  ===================================================
0           ``PASS_DONE``     a pass ended
1           ``CMD_ERROR``     a START or DROP was refused
5 to 2      ``DED``           group g ended its part on a double error (bit 2+g)
9 to 6      ``NOEND``         group g's segment ended without an end code
==========  ================  ===================================================

4.1 Commands
------------

A write to ``CTRL`` with ``START`` set starts a pass when no pass runs, ``MODE``
is not zero, every group has a full half and the four oldest full halves have
equal base and end timestamps. ``MODE``, the window, ``COLUMNS``, ``DECIM`` and
``GLITCH`` are taken for the pass at that moment, and later writes to them act
on the next pass. A refused START sets ``CMD_ERROR`` and changes nothing else.
With ``MODE`` 3 a stalled listing or column sink stops the other stream once the
buffers between them fill, so both streams must be taken together.

A write with ``DROP`` set frees the oldest full half of group ``GROUP`` when no
pass runs and that group has a full half, else it sets ``CMD_ERROR``. When
``START`` and ``DROP`` are both set, only ``START`` is evaluated.

A write to ``INJ_CTRL`` with ``ARM`` set arms an injection: the 63-bit mask of
``INJ_HI`` and ``INJ_LO`` is XORed into bits 62 to 0 of the next word that group
``GROUP`` writes into its SRAM. Of the two words of one write cycle, the
lower-indexed one is next. The mask is taken at the ARM. Each group holds one
armed injection, and a new ARM replaces only that group's. Injection is meant
for tests of the error paths.

5. Partition ports
==================

Every port of ``rdx_group`` is a flop output or drives a flop input, with no
logic between the flop and the pin. The ports are given below.

======================  ====  =====  ==============================================
Port                    Dir   Width  Meaning
======================  ====  =====  ==============================================
``clk``                 in    1      core clock
``rst_n``               in    1      core reset, already synchronized, active low
``fill_valid``          in    1      one fill beat
``fill_data``           in    224    four words, word k in [56k+55:56k]
``fill_user``           in    80     base [39:0] (first beat), end [79:40] (last)
``fill_last``           in    1      last beat of a segment
``fill_credit``         out   1      one pulse for each freed beat slot
``rec_valid``           out   1      one record beat
``rec_ts``              out   40     timestamp
``rec_state``           out   32     channel state
``rec_flags``           out   2      [0] ``ERR_DED``, [1] ``ERR_NOEND``
``rec_last``            out   1      last beat of the group's listing
``rec_credit``          in    1      one pulse for each freed merge FIFO slot
``slice_valid``         out   1      one slice
``slice_data``          out   64     codes of channels 32g to 32g+31
``slice_last``          out   1      column N-1
``slice_credit``        in    1      one pulse for each freed slice FIFO slot
``cfg_start``           in    1      one-cycle pulse, start the pass
``cfg_drop``            in    1      one-cycle pulse, free the oldest full half
``cfg_mode``            in    2      held from ``cfg_start`` to the pass end
``cfg_win_start``       in    40     held as ``cfg_mode``
``cfg_columns``         in    16     held as ``cfg_mode``
``cfg_decim``           in    5      held as ``cfg_mode``
``cfg_glitch_width``    in    16     held as ``cfg_mode``
``cfg_inj_valid``       in    1      one-cycle pulse, arm an injection
``cfg_inj_mask``        in    63     injection mask
``stat_half``           out   4      half 0 in [1:0], half 1 in [3:2]
``stat_oldest_base``    out   40     base of the oldest full half, else 0
``stat_oldest_end``     out   40     end of the oldest full half, else 0
``stat_has_full``       out   1      a half is full
``stat_done``           out   1      high from the end of the group's part until
                                     the next ``cfg_start``
``stat_ded``            out   1      two-cycle pulse, part ended on a double error
``stat_noend``          out   1      two-cycle pulse, part ended with no end code
``stat_corrected``      out   16     corrected words, cleared at ``cfg_start``
``stat_err_word``       out   9      word index of the error end
``stat_err_valid``      out   1      ``stat_err_word`` holds a value
``stat_inj_pending``    out   1      an injection is armed
``stat_overflow``       out   1      a segment had more than 128 beats
``scan_en``             in    1      scan shift enable
``test_mode``           in    1      test mode
``scan_in``             in    4      scan chain inputs
``scan_out``            out   4      scan chain outputs
======================  ====  =====  ==============================================

The three streams across the partition edge use credits, because both sides
register them. The sender keeps a counter, sends only while it is above zero,
decrements it for each beat and increments it for each credit pulse. The counters
start at 2 for fill beats, 8 for records and 8 for slices, which are the depths
of the receivers' buffers. A core reset returns them to these values.

``scan_in`` and ``scan_out`` have a function only in shift mode. Outside it
``scan_out`` shows the last flop of each chain and its value is not specified.

``rec_last`` marks the last beat of a group's listing. When ``rec_flags`` is
zero that beat is an end marker and carries no record. Its ``rec_ts`` and
``rec_state`` repeat the last record of the pass, or carry the base timestamp
and state zero when the pass had none. Otherwise it is the
flagged record, which carries the last good timestamp and state. In a
display-only pass the ``rec_`` port stays idle, and in a listing-only pass the
``slice_`` port stays idle.

6. Hand-off views
=================

``make views-group`` and ``make views-top`` write each level's views from its
final database, each timing view in a session of its own with one corner
loaded, from the functional SDC without its port driver:

==============================================  ==========================================
File                                            Contents
==============================================  ==========================================
``build/<level>/6_final.gds``                   layout; the top's holds the partitions'
``build/<level>/abstract/<level>.lef``          abstract (pins and obstructions)
``build/<level>/abstract/<level>_SS.lib``       timing model at SS (likewise TT, FF)
``build/<level>/views/<level>.v``               final netlist
``build/<level>/views/<level>_SS.spef``         extraction (one set of RC rules for all
                                                corners)
``build/<level>/views/<level>.sdc``             the functional SDC as the tool wrote it
==============================================  ==========================================

The tile SRAMs have no layout in the kit and stay black boxes in the top's
GDS. The views of run t09 are of a top that is not signed off (see the
README's open items).
