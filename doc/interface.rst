Crozon-FEP interface
====================

Crozon-FEP has one sample input, one AHB-Lite slave for configuration and status, a cell output with flow control
toward the time deinterleaver, a pilot output toward the channel estimator, and scan and memory BIST ports for test.
Everything in the core runs on ``clk``; only the AHB slave runs on ``hclk``. The function behind the ports is given in
the Crozon-FEP block specification.

Ports
-----

=====================  =====  =====  ========  ===============================================================
Port                   Dir    Edge   Clock     Function
=====================  =====  =====  ========  ===============================================================
``clk``                in     west             core clock, 90 MHz
``rst_n``              in     west             core reset, active low, asynchronous assertion
``hclk``               in     west             AHB clock, 45 MHz, asynchronous to ``clk``
``hresetn``            in     west             AHB reset, active low, asynchronous assertion
``smp_valid``          in     west   clk       a sample is on ``smp_i`` and ``smp_q``
``smp_i[11:0]``        in     west   clk       sample, in-phase
``smp_q[11:0]``        in     west   clk       sample, quadrature
``smp_sym_start``      in     west   clk       with ``smp_valid``: first sample of symbol 0 of a frame
``ahb_sel``            in     west   hclk      HSEL
``ahb_addr[13:0]``     in     west   hclk      HADDR, byte address
``ahb_trans[1:0]``     in     west   hclk      HTRANS
``ahb_write``          in     west   hclk      HWRITE
``ahb_size[2:0]``      in     west   hclk      HSIZE
``ahb_burst[2:0]``     in     west   hclk      HBURST, ignored
``ahb_prot[3:0]``      in     west   hclk      HPROT, ignored
``ahb_wdata[31:0]``    in     west   hclk      HWDATA
``ahb_ready``          in     west   hclk      HREADY
``ahb_readyout``       out    west   hclk      HREADYOUT
``ahb_resp``           out    west   hclk      HRESP, 1 for ERROR
``ahb_rdata[31:0]``    out    west   hclk      HRDATA
``cell_i[15:0]``       out    east   clk       cell, in-phase
``cell_q[15:0]``       out    east   clk       cell, quadrature
``cell_index[12:0]``   out    east   clk       cell position ``q`` in deinterleaved order
``cell_symbol[10:0]``  out    east   clk       symbol index ``l`` within the frame
``cell_valid``         out    east   clk       a cell is offered
``cell_ready``         in     east   clk       the time deinterleaver takes the offered cell
``pilot_i[15:0]``      out    east   clk       pilot, reference removed, in-phase
``pilot_q[15:0]``      out    east   clk       pilot, quadrature
``pilot_index[12:0]``  out    east   clk       carrier index ``k``
``pilot_valid``        out    east   clk       a pilot is on the port for this cycle only
``scan_en``            in     south  both      scan shift enable
``scan_mode``          in     south  both      test mode: bypasses reset synchronizers, opens clock gates
``scan_in[7:0]``       in     south  both      chain inputs; chain 7 is the ``hclk`` chain
``scan_out[7:0]``      out    south  both      chain outputs
``bist_start``         in     south  clk       a rising edge requests memory BIST
``bist_done``          out    south  clk       BIST finished
``bist_fail``          out    south  clk       BIST found a mismatch; valid with ``bist_done``
=====================  =====  =====  ========  ===============================================================

Every output is driven straight from a register. All ports but the clocks are sampled or launched on the rising
edge of their clock.

Timing budgets
~~~~~~~~~~~~~~

Budgets count from the mean clock arrival at the port registers, in mode ``func`` (core 11.111 ns, AHB 22.222 ns)
and ``shift`` (both clocks 40 ns, ``scan_mode`` and ``scan_en`` high):

===========================================  ==========================  =================================
Ports                                        func                        shift
===========================================  ==========================  =================================
``smp_*``                                    input 5.0 ns                input 10 ns
``ahb_*``                                    input and output 10 ns      input and output 10 ns
``cell_*``                                   input and output 7.2 ns     input and output 10 ns
``pilot_*``                                  output 4.4 ns               output 10 ns
``bist_start``                               input 5.0 ns                input 10 ns
``bist_done``, ``bist_fail``                 output 5.0 ns               output 10 ns
``scan_in``, ``scan_out``                    input and output 5.0 ns     input and output 10 ns
``scan_en``, ``scan_mode``                   held at 0                   held at 1
===========================================  ==========================  =================================

The tester budgets for every port in ``shift`` are 25% of the 40 ns shift period. At speed in ``func`` the BIST
ports and the chain ends get 5.0 ns, the same as the sample port; the chain ends carry nothing that is read then. Every port is driven by ``sg13g2_buf_4`` and loaded with 20 fF.

Samples
-------

A sample is taken in each ``clk`` cycle with ``smp_valid`` high. The block takes samples at any rate up to one a
cycle; the T2-Lite rate is 9.142857 Msps, one sample every 9.84 cycles. ``smp_sym_start`` is read only with
``smp_valid`` and reseeds the window grid (Capture and windows, in the block specification). Samples arrive whether
or not the block is enabled; there is no back-pressure.

Cells
-----

A cell moves in each cycle in which ``cell_valid`` and ``cell_ready`` are both high. ``cell_valid`` stays high and
the cell stays unchanged until it has moved. ``cell_ready`` may change in any cycle and may stay low for any time.
Cells of a symbol leave in order of ``cell_index`` from 0 to ``C - 1``, then the next symbol follows. With
``cell_ready`` high, cells leave at four every six cycles. ``C`` depends on the symbol's kind (data, P2 or
frame-closing) and is given in the block specification (Carriers and pilots). The reserved carriers of a P2 symbol
leave on neither port. A skipped window shows as a gap in ``cell_symbol``, and a new frame starts again at
``cell_symbol`` 0 when its strobe window is captured.

The ports carry no frame marker. When the strobe window and the windows after it are all skipped, the first symbol
of the new frame leaves with the ``l`` of its own window, and the receiver cannot tell it from a later symbol of the
old frame with the same or a higher index. A receiver that lets ``cell_ready`` stay low across a strobe sees the
loss in ``SKIPS``, and must then find the frame boundary from its own count of strobes.

While ``cell_ready`` is low the deinterleaver holds its symbol, the output pass of the next symbol waits for it, and
capture skips every window whose half is still held (``SKIPS`` counts them).

Tone reservation in data symbols is not supported. The block takes the reserved carriers of such a symbol for data
cells, so its cell count and deinterleaving are wrong and its cells cannot be used, even with indices dropped
downstream.

Pilots
------

``pilot_valid`` is high for one cycle for each edge and scattered pilot, in order of carrier index within a symbol.
The pilot port has no flow control. Pilots of a symbol leave during its output pass, before any cell of that symbol.

AHB-Lite slave
--------------

``hresetn`` must be released in step with ``hclk``, as AMBA requires. During the fabric reset ``ahb_readyout`` is high
and no transfer is taken. The slave accepts a transfer in the address phase when ``ahb_sel``, ``ahb_trans[1]`` and ``ahb_ready`` are high. Only
32-bit transfers (``ahb_size = 2``) to a word address are served. Every register and table access crosses to the core
through a four-phase handshake, so at the stated clocks ``ahb_readyout`` is low for about six ``hclk`` cycles of a
register access and eight of a table access. An
access that is refused gets the two-cycle ERROR response (``ahb_resp`` high with ``ahb_readyout`` low, then with
``ahb_readyout`` high). ``ahb_rdata`` is valid in the last cycle of an OKAY read.

Registers
~~~~~~~~~

=======  ==========  ======  =====================================================================================
Offset   Name        Access  Fields
=======  ==========  ======  =====================================================================================
0x000    ID          RO      0x46455001
0x004    CTRL        RW      [0] ENABLE
0x008    MODE        RW      [1:0] FFT_SIZE (0 2K, 1 4K, 2 8K); [6:4] GI (0 1/128, 1 1/32, 2 1/16, 3 19/256,
                             4 1/8, 5 19/128, 6 1/4); [10:8] PP (0 to 7 for PP1 to PP8)
0x00C    FRAME       RW      [10:0] LF, symbols in a frame with P2 (0: no limit); [16] CLOSING
0x010    GAINS       RW      [4:0] CPE_GAIN; [11:8] TIMING_GAIN
0x014    CP_COUNT    RW      [8:0] continual pilots, in table words 0 to CP_COUNT - 1, 0 to 256
0x018    STATUS      RO      [0] ENABLE; [1] BUSY; [2] TWIDDLE_LOADED; [3] CPILOT_LOADED; [4] BIST_RUNNING;
                             [5] BIST_DONE; [6] BIST_FAIL
0x01C    SKIPS       RW      [15:0] skipped windows, saturating; a write clears it
0x020    PHASE       RO      [16:0] phase register ``phi``
0x024    TIMING      RO      [12:0] ``T`` of the last window opened (a skipped window is not opened)
0x028    SYMBOL      RO      [10:0] ``l`` of the same window
0x02C    RC_COUNT    RW      [8:0] P2 reserved carriers, in table words CP_COUNT to CP_COUNT + RC_COUNT - 1,
                             0 to 256
=======  ==========  ======  =====================================================================================

Unused bits read 0 and are ignored on write. A write to a read-only register is answered OKAY and changes nothing.
Writing ENABLE = 1 while it is set changes nothing. STATUS.BUSY is set from the opening of a capture window until the
last cell of that symbol has left the port. A write to SKIPS in the same cycle as a skip leaves SKIPS at 1. Every
register resets to 0 with ``rst_n``, except ID.

FRAME.CLOSING is followed as written. Software must leave it clear for PP7 at GI 1/128, PP4 at GI 1/32 and PP2 at
GI 1/16 and 19/256, which have no closing symbol in the standard. The block does not check this, and with CLOSING
set it handles symbol LF - 1 as a closing symbol. CLOSING has no effect while LF is 0, and a symbol LF - 1 that is a
P2 symbol (LF up to N_P2) stays one. SYMBOL and ``cell_symbol`` wrap from 2047 to 0, and without a strobe window 2048
is a P2 symbol again.

RC_COUNT is 18, 36 or 72 at 2K, 4K and 8K, the lengths of the standard's P2 reserved-carrier lists. At its reset
value of 0 no carrier is reserved, so a 2K P2 symbol gives 1,136 cells instead of 1,118. Only SISO is supported; the
block has no MISO pilot layout or cell count. At 2K with PP7 a closing symbol gives 1,633 cells where the standard
lists 1,632 (block specification, Open items).

Tables
~~~~~~

===============  ===========  ===================================================================================
Offset           Table        Word
===============  ===========  ===================================================================================
0x1000-0x1FFC    twiddle      1024 words: [15:0] cosine, [31:16] sine (block specification, Twiddle factors)
0x2000-0x23FC    continual    256 words: [12:0] carrier index; other bits read 0. Words 0 to CP_COUNT - 1 hold
                              the continual pilots and the next RC_COUNT words the P2 reserved carriers, each
                              list in ascending carrier order.
===============  ===========  ===================================================================================

Writing the last word of a table (0x1FFC, 0x23FC) sets its loaded flag in STATUS. Software writes a whole table in
ascending order, so both lists of the continual-pilot table are loaded in one pass, and words past the lists may
hold any value. The pilot field of the continual-pilot table belongs to the engine and is not visible. The engine
writes it only in the continual pilots' words, never in the reserved carriers' words.

The reserved list is read at words CP_COUNT to CP_COUNT + RC_COUNT - 1 as the counts stand, so a change of either
count moves it (with CP_COUNT changed from 45 to 44, words 44 to 61 become the reserved list). A count write leaves
CPILOT_LOADED as it is, and nothing detects a table written for other counts, another FFT size or another pilot
pattern. Software must therefore write both lists again after changing either count. To change the FFT size or pilot
pattern it clears ENABLE, waits for STATUS.BUSY to clear, and writes MODE, the continual-pilot table and both counts
before it sets ENABLE again.

A boot at 2K with 45 continual pilots, for example, goes as follows:

1. Write the 1024 twiddle words in ascending order.
2. Write all 256 words of the continual-pilot table in ascending order: words 0 to 44 with the continual pilots,
   45 to 62 with the reserved carriers, and the rest with any value.
3. Write MODE, FRAME and GAINS, then CP_COUNT = 45 and RC_COUNT = 18.
4. Write CTRL with ENABLE set.

Refused accesses
~~~~~~~~~~~~~~~~

An access gets ERROR and changes nothing when:

* its size is not 32 bits or its address is not mapped,
* the core is in reset (as seen by the AHB side),
* it writes CTRL with ENABLE set while a table is not loaded or BIST runs,
* it writes CTRL with ENABLE set while CP_COUNT + RC_COUNT is above 256,
* it writes MODE with FFT_SIZE 3 or GI 7,
* it reads or writes a table, CP_COUNT or RC_COUNT while ENABLE or BUSY is set or BIST runs,
* it writes CP_COUNT or RC_COUNT with a value above 256,
* it writes CTRL with ENABLE set in the same cycle as an accepted ``bist_start``.

Requests that meet
~~~~~~~~~~~~~~~~~~

==============================================  =============================================================
Case                                            Outcome
==============================================  =============================================================
AHB table access and the engine                 Cannot meet: tables are refused while ENABLE or BUSY is set.
AHB register write and a window opening         The window takes the old or the new value; the order is free.
                                                Software changes mode between frames to fix it. A change of
                                                FFT size or pilot pattern also needs the table reloaded
                                                with ENABLE clear (Tables).
``FRAME`` write and the point of window ``l``   The window takes the old or the new value. With an ``LF`` of
                                                ``l`` or below it does not open and the frame ends. Otherwise
                                                it opens, as a closing symbol if ``l`` is ``LF - 1`` and
                                                ``CLOSING`` is set. Window ``LF - 1`` ends the frame as it
                                                opens or is skipped, whatever ``LF`` is written to before the
                                                next strobe.
AHB table access and BIST                       Refused with ERROR while BIST runs.
``bist_start`` and the engine                   ``bist_start`` is ignored while ENABLE or BUSY is set.
``bist_start`` and an AHB access                The access that reaches the core first wins: a table access
                                                before the start completes, one after it is refused.
AHB access during a core reset                  Four data-phase cycles with ``ahb_resp`` low, then the
                                                two-cycle ERROR response. A table write whose data phase meets
                                                the start of a core reset may still have reached the table;
                                                the tables are reloaded after a core reset.
Fabric reset during a write                     The write is done intact or not done; nothing else changes.
AHB access in the first cycle after a reset     Served normally.
``cell_ready`` low and capture                  Capture skips windows whose half is held; no cell is lost from
                                                a symbol that is sent.
A window opening and the release of its half    The half is free at most 45 ``clk`` cycles after the last
                                                pilot of its symbol leaves the port. A window due before then
                                                may be captured or skipped. It never opens after its point, and
                                                is never skipped before it.
``cell_ready`` and the deinterleaver read       Reads are issued only against credit, so a stall never drops a
                                                cell that is already read.
==============================================  =============================================================

Memory BIST
-----------

A rising edge on ``bist_start`` while ENABLE and BUSY are clear starts the test. ``bist_done`` falls at the first
``clk`` edge after the one that samples ``bist_start`` high, and rises 20,494 cycles after it falls, when all eight
macros have been tested. It stays high until the next accepted start. ``bist_fail`` is valid while ``bist_done`` is
high. Both are low after ``rst_n``. The controller waits eight cycles after an accepted start so that a table access
already in flight can finish. After BIST both tables must be written again.
