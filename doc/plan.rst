Crozon-FEP block specification
==============================

Crozon-FEP is the OFDM receive front end of a DVB-T2-Lite demodulator. It captures one symbol of complex samples into
one half of a ping-pong buffer while the other half is transformed in place by a memory-based FFT. The transformed
symbol is corrected for common phase error, its scattered pilots are sent to the channel estimator, and its data
cells pass through the frequency deinterleaver to the time deinterleaver. FFT sizes are 2K, 4K and 8K in the normal
carrier mode. The block is one flat level, ``crozon_fep``, in IHP SG13G2 at 90 MHz, with eight SRAM macros.

The ports and registers are specified in the interface document (Crozon-FEP interface). This document gives the
function of each unit exactly enough to build a bit-exact model from it, and the schedule, floorplan and clocking
that the implementation follows. The reference model in ``model/`` is the executable form of the arithmetic below.

Normal operation
----------------

Boot software writes the twiddle table and the continual-pilot table (which also holds the P2 reserved carriers) over
AHB-Lite, sets the mode, frame, gain and count registers, and sets ``ENABLE``. From the next symbol-start strobe on,
the block runs by itself:

1. ``fep_capture`` counts valid samples from the strobe and opens a capture window of N samples at each window
   position, in the free buffer half. It latches the descriptor of that half when the window opens.
2. When the window is full, the half is handed over. ``fep_fft_seq`` transforms it in place.
3. In a data symbol, the CPE pass of ``fep_pilot`` reads the continual pilots of the transformed half, correlates
   them against the previous data symbol's pilots held in the pilot table, and updates the phase loop. P2 and
   frame-closing symbols have no continual pilots and skip this step.
4. ``fep_outpass`` walks the carriers in order, derotates each one, sends scattered and edge pilots out on the pilot
   port, accumulates the scattered-pilot phase slope, and writes the data cells into ``fep_deint``.
5. ``fep_deint`` then reads the symbol out in deinterleaved order through ``fep_cellout`` while the next symbol is
   transformed. The half is free again once step 4 has ended.

Formats
-------

All arithmetic is two's complement. A carrier or sample is a complex pair of 16-bit integers (I, Q), read as Q1.15. A
captured sample is the 12-bit input shifted left by four bits (``smp_i * 16``), so the full input range maps onto the
full carrier range.

Two rounding operations appear everywhere:

``rhe(v, s)``
    ``v / 2**s`` rounded to the nearest integer, ties to the even integer. ``rhe(v, 0) = v``.

``sat16(v)``
    ``v`` clipped to the range -32768 to 32767.

Every butterfly and multiplier output is ``sat16(rhe(...))`` of an exact intermediate value, in the RTL and the model
alike. An exact negation of a 16-bit value also saturates, so -(-32768) gives 32767.

In memory, a sample or cell word is 32 bits with I in bits 15:0 and Q in bits 31:16. Two words share a 64-bit macro
word: lane 0 in bits 31:0 and lane 1 in bits 63:32.

Twiddle factors
---------------

An angle ``e`` is an integer in units of 2*pi/8192. ``W(e)`` is ``exp(-j*2*pi*e/8192)``, with cosine ``c`` and sine
``s`` as Q1.15 integers.

Table contents
~~~~~~~~~~~~~~

The twiddle table has 1024 words. Word ``i`` holds angle ``a = i + 1`` of the first octant:

* bits 15:0: ``min(32767, rhe(cos(2*pi*a/8192) * 32768))``
* bits 31:16: ``min(32767, rhe(sin(2*pi*a/8192) * 32768))``

The cosines of words 0 to 6 (angles 1 to 7) round to 32768 and are saturated to 32767, so the table holds no -1.0.
Word 1023 holds 45 degrees (23170, 23170). Boot software must load exactly these values; the model writes them in
``tests/cases/*/twiddle.hex``.

Lookup
~~~~~~

For ``e`` in 0 to 8191, let ``q = e >> 11`` and ``r = e & 2047``.

* If ``r = 0`` the angle is a multiple of 90 degrees, and the product is exact: ``W(0)`` passes the value unchanged,
  ``W(2048) = -j``, ``W(4096) = -1``, ``W(6144) = +j`` (swap and saturating negation). No multiplier is used.
* If ``1 <= r <= 1024``: ``(c0, s0) = (cos, sin)`` of word ``r - 1``.
* If ``1025 <= r <= 2047``: ``(c0, s0) = (sin, cos)`` of word ``2047 - r``.

The quadrant then gives ``(c, s)``: q = 0: ``(c0, s0)``; q = 1: ``(-s0, c0)``; q = 2: ``(-c0, -s0)``;
q = 3: ``(s0, -c0)``. Table values are never negative, so these negations are exact.

Twiddle product
~~~~~~~~~~~~~~~

For a carrier ``z = (zr, zi)`` and angle ``e`` that is not a multiple of 2048:

* ``I = sat16(rhe(zr*c + zi*s, 15))``
* ``Q = sat16(rhe(zi*c - zr*s, 15))``

This is ``z * W(e)``. The sums are exact 33-bit values.

FFT
---

The transform is a decimation-in-frequency FFT of radix-4 stages, followed by one radix-2 stage where log2(N) is odd.

========  ======================================================  ===================
Size      Stages (span L)                                          Total shift
========  ======================================================  ===================
2K        r4 (2048, 512, 128, 32, 8), r2 (2)                        5
4K        r4 (4096, 1024, 256, 64, 16, 4)                           6
8K        r4 (8192, 2048, 512, 128, 32, 8), r2 (2)                  6
========  ======================================================  ===================

Every radix-4 stage shifts by one bit and the radix-2 stage by none. For a noise-like OFDM symbol the power then
stays level through the radix-4 stages, so the fixed shift keeps both headroom and resolution, and the output is the
DFT divided by 2 to the total shift.

Radix-4 stage of span L
~~~~~~~~~~~~~~~~~~~~~~~

With ``Q = L/4``, for each block base ``B`` (a multiple of L) and each ``j`` in 0 to Q-1, the four operands are
``a_m = x[B + j + m*Q]``, m = 0 to 3. Then:

* ``t0 = a0 + a2``, ``t1 = a0 - a2``, ``t2 = a1 + a3``, ``t3 = a1 - a3``
* ``y0 = t0 + t2``, ``y2 = t0 - t2``
* ``y1 = (t1r + t3i, t1i - t3r)``, that is ``t1 - j*t3``
* ``y3 = (t1r - t3i, t1i + t3r)``, that is ``t1 + j*t3``
* ``z_m = sat16(rhe(y_m, 1))`` for each component
* ``x[B + j + m*Q] = z_m * W(e_m)`` with ``e_m = (j * m * 8192 / L) mod 8192``

For m = 0, and wherever ``e_m`` is a multiple of 2048, the twiddle product is the exact case above. In the last
radix-4 stage of 4K, ``j`` is always 0.

Radix-2 stage
~~~~~~~~~~~~~

For each even ``B``: ``x[B] = sat16(a0 + a1)`` and ``x[B+1] = sat16(a0 - a1)`` with ``a0 = x[B]``, ``a1 = x[B+1]``.

Output order
~~~~~~~~~~~~

Write the frequency index ``f`` with one digit for each stage, the first stage's digit lowest: ``f = d1 + 4*d2 +
16*d3 + ...``, each digit radix 4 except a last radix-2 digit. After the transform, ``X[f]`` lies at buffer address
``A(f) = d1*(N/4) + d2*(N/16) + ...``, where the last digit has weight 1. For 2K this is
``A = 512*d1 + 128*d2 + 32*d3 + 8*d4 + 2*d5 + d6``.

Carriers and pilots
-------------------

=====  ======  =========  ===========  ======================
Size   N       Carriers   Centre k_c    P2 symbols (N_P2)
=====  ======  =========  ===========  ======================
2K     2048    1705       852          8
4K     4096    3409       1704         4
8K     8192    6817       3408         2
=====  ======  =========  ===========  ======================

Carrier ``k`` (0 to K-1) has the signed bin ``b = k - k_c`` and is read from FFT output ``f = b mod N``.

The symbol index ``l`` counts windows from 0 at each strobe, skipped windows included. It is 11 bits wide and wraps
after 2047, so without a strobe window 2048 is ``l = 0`` again, a P2 symbol. Symbol ``l`` is even when ``l mod 2 = 0``
and odd otherwise. Captured symbols therefore do not always alternate: after a skipped window or a strobe in
mid-frame, two captured symbols in a row can have the same parity, and the deinterleaver follows ``l``.

Symbol ``l`` is a P2 symbol when ``l < N_P2``, a frame-closing symbol when ``FRAME.CLOSING`` is set, ``FRAME.LF`` is
not 0 and ``l = FRAME.LF - 1``, and a data symbol otherwise. A P2 symbol takes precedence, so with ``LF <= N_P2``
symbol ``LF - 1`` stays a P2 symbol, and with ``LF = 0`` ``CLOSING`` has no effect. Each carrier of the symbol
falls in the first class that it matches, in the order of the table:

=============  ====================================================================  ==============================
Class          Carriers                                                              Use
=============  ====================================================================  ==============================
edge           ``k = 0`` and ``k = K - 1``                                           pilot port
scattered      data symbol: ``k mod (Dx*Dy) = Dx * (l mod Dy)``;                      pilot port, timing slope
               P2 symbol: ``k mod 3 = 0``; closing symbol: ``k mod Dx = 0``           (data symbols only)
continual      data symbols only: the carriers in table words 0 to ``CP_COUNT - 1``  CPE pass only
reserved       P2 symbols only: the carriers in table words ``CP_COUNT`` to          none
               ``CP_COUNT + RC_COUNT - 1``
data           all other carriers                                                    deinterleaver, in order of k
=============  ====================================================================  ==============================

The pilot patterns are PP1 to PP8 with (Dx, Dy) of (3, 4), (6, 2), (6, 4), (12, 2), (12, 4), (24, 2), (24, 4) and
(6, 16). A closing symbol therefore has only edge, scattered and data carriers.

The continual-pilot table holds two lists of carrier indices: the continual pilots of the data symbols in words 0 to
``CP_COUNT - 1``, and the reserved carriers of the P2 symbols in the next ``RC_COUNT`` words. Each list must hold
distinct carrier indices in ascending order. A continual pilot that also falls on a scattered position leaves as a
scattered pilot and is still used by the CPE pass. A reserved carrier is neither a pilot nor a cell and leaves on no
port. A listed reserved carrier that falls on an edge or P2 scattered position stays a pilot. Software must not list
one, and the standard's lists contain none.

The reserved list is read at words ``CP_COUNT`` to ``CP_COUNT + RC_COUNT - 1`` as the counts stand, so a change of
either count moves it. For example, with a 2K table written for ``CP_COUNT = 45`` and ``RC_COUNT = 18``, a change of
``CP_COUNT`` to 44 makes words 44 to 61 the reserved list. The lists belong to one FFT size and pilot pattern, and the
block uses whatever the table and counts hold. It detects neither a table written for other counts nor one written
for another size or pattern, so software reloads the table and both counts after changing any of them (Crozon-FEP
interface, Tables).

The number of data cells ``C`` of a symbol follows from this classification. It is counted before the output pass,
because the odd-symbol permutation needs it (see Frequency deinterleaver). The count walk and the output pass step
through the list of the symbol's kind alongside ``k``: the continual list in a data symbol, the reserved list in a P2
symbol, and no list in a closing symbol. Both walks and the model use the same rule. A pointer starts at the list's
first word. At each ``k``, if the pointer is inside the list and the entry at the pointer equals ``k``, the carrier is
in the list and the pointer advances by one. An entry that ``k`` never equals (out of order, repeated, or ``K`` or
above) stops the walk there, and the rest of the list is not reached in that symbol. An empty list matches nothing.
For example, the list 10, 30, 20, 40 marks carriers 10 and 30 only, and the list 10, 10, 20 marks carrier 10 only.

``C`` is then:

* data symbol: ``K`` less the edge, scattered and continual carriers,
* P2 symbol: ``K`` less the edge, scattered (``k mod 3 = 0``) and reserved carriers,
* closing symbol: ``K`` less the edge and scattered (``k mod Dx = 0``) carriers.

``K - 1`` is a multiple of 24 at every size, so both edge carriers lie on the scattered positions of P2 and closing
symbols, and ``(K - 1) / Dx + 1`` carriers have ``k mod Dx = 0``. With the standard's 18, 36 and 72 reserved carriers
this gives its cell counts for SISO. MISO is not supported, and the block has only the SISO layouts and counts.

======  ======  ============================  ==================================================================
Size    K       P2 symbol                     Closing symbol, PP1 / PP2, PP3, PP8 / PP4, PP5 / PP6, PP7
======  ======  ============================  ==================================================================
2K      1705    1705 - 569 - 18 = 1,118       1,136 / 1,420 / 1,562 / 1,633
4K      3409    3409 - 1137 - 36 = 2,236      2,272 / 2,840 / 3,124 / 3,266
8K      6817    6817 - 2273 - 72 = 4,472      4,544 / 5,680 / 6,248 / 6,532
======  ======  ============================  ==================================================================

The standard lists 1,632 for the 2K PP7 closing symbol (Open items). The cell count of a data symbol depends on the
continual-pilot list, which the table supplies, and on ``l``, because the scattered positions move with ``l mod Dy``
and a continual pilot that falls on one of them is counted once.

``FRAME.CLOSING`` is taken as written. The standard has no closing symbol for PP7 at GI 1/128, PP4 at GI 1/32 and
PP2 at GI 1/16 and 19/256, and software must leave ``CLOSING`` clear for those combinations. The block does not check
it: with ``CLOSING`` set, symbol ``LF - 1`` is handled as a closing symbol, and its pilots and cells will not match
the transmitted data symbol.

Tone reservation in data symbols is not supported. The block handles a data symbol with reserved carriers like any
other, so its reserved carriers count as data cells and ``C`` exceeds the transmitter's by 18, 36 or 72. The
permutation then skips at the wrong bound and every carrier after the first reserved one is shifted in carrier
order, so most cells of such a symbol leave at the wrong index, and dropping indices downstream cannot repair them.

Reference sequence
~~~~~~~~~~~~~~~~~~

Each pilot leaves with its carrier reference removed. The sequence ``w_k`` comes from an 11-bit register, all ones at
``k = 0``. For each carrier ``w_k`` is bit 10, the feedback is bit 8 XOR bit 10 (the polynomial x^11 + x^2 + 1), and
the register shifts left by one with the feedback entering bit 0. A pilot with ``w_k = 1`` is negated (saturating).
The frame-level sign of the standard's pilots is left in the pilot value, for the channel estimator to remove.

Common phase error
------------------

The CPE pass runs after the FFT of every data symbol. The continual-pilot table keeps, beside each continual pilot's
carrier index, that pilot as it was in the last data symbol (32 bits, ramp-corrected, see below). For each entry
n = 0 to ``CP_COUNT - 1``:

1. ``v = X[f(k_n)]`` from the buffer.
2. ``u = v * W(e_r)`` with the ramp angle ``e_r = (b * T * 8192 / N) mod 8192``, where ``T`` is the descriptor's
   accumulated window move (Timing loop). This removes the phase ramp that earlier moves put on the carriers.
3. ``p`` is the stored pilot. ``Cr += pr*ur + pi*ui`` and ``Ci += pr*ui - pi*ur``, exact (the correlation
   ``conj(p) * u``).
4. ``u`` is written back in place of ``p``.

The correlation means something only if the table holds the pilots of the data symbol just before. The pilot unit
keeps a flag for this, set at the end of every data symbol's pass and cleared by every P2 or closing symbol. A
restart window (Chain restart) reads the flag as clear, and ``rst_n`` clears it. Symbols are handled in the order
in which they were captured, and for each one:

* Data symbol with the flag set: ``a = angle(Cr, Ci)`` (CORDIC below), and the increment ``d`` is ``a`` folded
  modulo 180 degrees into -2048 to 2047 (``a - 4096`` when ``a >= 2048``, ``a + 4096`` when ``a < -2048``). The fold
  removes the frame-level sign, which inverts all pilots of some symbols.
* Data symbol with the flag clear: ``d = 0``, so the phase loop is left unchanged, but the pass runs and writes the
  table, so that the next data symbol has pilots to correlate against.
* P2 or closing symbol: no CPE pass. The table is neither read nor written, and ``d = 0``.

The phase ``phi`` is a 17-bit register in units of 1/16 of 2*pi/8192. It is updated as the CPE pass of the same
symbol ends: ``phi = (phi + d * CPE_GAIN) mod 2**17``. The symbol is derotated by ``e_c = ((phi + 8) >> 4) mod
8192``, in P2 and closing symbols too, where ``phi`` is unchanged. The phase is cleared by reset only.

For example, at 2K with ``FRAME.CLOSING`` set the end of one frame and the start of the next go as follows (P1 is
not captured):

============================  ==================  ===============  =====================================
Symbol                        Flag at the start   Pilot field      ``d``
============================  ==================  ===============  =====================================
data, ``l = LF - 2``          set                 read, written    from the correlation
closing, ``l = LF - 1``       set                 not used         0
P2, ``l = 0`` (restart)       clear               not used         0
P2, ``l = 1`` to 7            clear               not used         0
data, ``l = 8``               clear               written          0
data, ``l = 9``               set                 read, written    from the correlation
============================  ==================  ===============  =====================================

A strobe in mid-frame abandons the window in progress and starts again at ``l = 0``, a P2 symbol and a restart, so
the same sequence follows from there. After a skipped window the next captured window, of any kind, is a restart
window (Chain restart). A data symbol there gives ``d = 0`` and writes the table, and the data symbol after it
correlates again. A P2 or closing symbol there has no CPE pass and clears the flag, so the first data symbol after it
gives ``d = 0``.

Angle (CORDIC)
~~~~~~~~~~~~~~

``angle(x, y)`` gives the angle of a complex sum in units of 2*pi/8192, from -4096 to 4095:

1. If ``x = y = 0`` the result is 0.
2. Normalize: ``m = max(|x|, |y|)``, ``sh = max(0, bitlength(m) - 14)``, ``x = x >> sh``, ``y = y >> sh``
   (arithmetic shifts).
3. If ``x < 0``: ``x = -x``, ``y = -y`` and ``z = 32768``; otherwise ``z = 0``.
4. For i = 0 to 13, with the old x and y on the right side: if ``y >= 0``: ``x += y >> i``, ``y -= x >> i``,
   ``z += A_i``; else ``x -= y >> i``, ``y += x >> i``, ``z -= A_i``. ``A_i = rhe(65536 * atan(2**-i) / (2*pi))``,
   so ``A_0 = 8192``.
5. The result is ``((z + 4) >> 3)`` taken modulo 8192 into the signed range.

Output pass
-----------

The output pass walks k = 0 to K - 1 once, one carrier a cycle when nothing stalls. Each carrier is read from the
buffer and derotated by ``W(e_k)`` with ``e_k = (e_c + b * T * 8192 / N) mod 8192``, a single twiddle lookup for the
CPE and the ramp together. The derotated carrier ``d_k`` then goes by its class: an edge or scattered pilot leaves
on the pilot port as ``d_k`` or ``-d_k`` (reference sequence) with ``pilot_index = k``; a data carrier goes to the
deinterleaver as cell ``y[p]``, with ``p`` counting the data carriers from 0. Continual and reserved carriers take
their cycle and are dropped.

Timing loop
~~~~~~~~~~~

In a data symbol the output pass also forms the phase slope between neighbouring scattered pilots, which lie
``Dx*Dy`` carriers apart. With ``g_n`` the n-th scattered pilot as it leaves the pilot port,
``S += g_n * conj(g_(n-1))`` exactly for n >= 1. A window that opens ``tau`` samples early turns bin ``b`` by
``-2*pi*b*tau/N``, so the slope angle ``a_t`` gives ``tau = -a_t * N / (8192 * Dx * Dy)`` samples.

The pilots leave with the ramp of ``T`` removed, so their slope is that of a window that never moved. The loop adds
the ramp's own slope back to measure the window that was actually captured. Without this term the loop would see the
same error in every symbol and move the window without end.

The slope gives ``tau`` only modulo ``N/(Dx*Dy)`` samples. The loop therefore measures the window from its target,
``Ng/2`` samples into the guard interval, where window 0 opens, and adds the target's own slope as well:

``a_t = angle(S) + Dx*Dy*T*8192/N + 4096*Dx*Dy*Ng/N``, taken modulo 8192 into -4096 to 4095.

The last term is a whole number, ``2*Dx*Dy`` times the guard interval of a 2K symbol (16 to 512 samples). A window
that opens ``tau`` samples early reads its offset from the target, ``tau - Ng/2``, at every guard interval and pilot
pattern as long as that offset is less than ``N/(2*Dx*Dy)`` samples either way, so the loop moves it back towards
the target. Beyond that the slope wraps and the loop drives the window further off. Window 0 opens ``Ng/2`` samples
after the strobe, so this is also the largest strobe error, in samples, from which the loop pulls the window back:

=========  ==========  ==========  ==========  ==========
Dx*Dy      12          24          48          96
=========  ==========  ==========  ==========  ==========
2K         85.3        42.7        21.3        10.7
4K         170.7       85.3        42.7        21.3
8K         341.3       170.7       85.3        42.7
=========  ==========  ==========  ==========  ==========

For example, 2K with GI 1/128 and PP7 pulls back a strobe up to 10 samples early or late, which already takes
window 0 out of the 16-sample guard interval. The window moves at most two samples a symbol while ``acc`` keeps
the rest, so a large error at a high gain overshoots the target before it settles (Open items).

At the end of the output pass:

* ``e_t = (-a_t * M) >> 16`` in 1/256 of a sample, with ``M = rhe(2048 * N / (Dx * Dy), 0)`` from the table
  below. A window at the target reads an error of zero, so only timing drift moves it.
* ``acc = acc + ((e_t * TIMING_GAIN) >> 4)``, a 20-bit signed register in 1/256 of a sample, clipped to
  -524288 to 524287. In a restart symbol ``acc`` is cleared before this symbol's own term is added.
* ``D = (acc + 128) >> 8``, clipped to -2 to 2, and ``acc = acc - 256 * D``.

=========  ==========  ==========  ==========  ==========
Dx*Dy      12          24          48          96
=========  ==========  ==========  ==========  ==========
2K         349525      174763      87381       43691
4K         699051      349525      174763      87381
8K         1398101     699051      349525      174763
=========  ==========  ==========  ==========  ==========

``M`` is rounded half to even from the exact quotient. P2 and frame-closing symbols give no measurement (``D = 0``,
``acc`` unchanged). Each loop update reads ``GAINS`` as it stands then: ``CPE_GAIN`` as the CPE pass ends,
``TIMING_GAIN`` at the end of the output pass.

A move ``D`` measured on symbol ``w`` opens window ``w + 2`` ``D`` samples later (a later window takes later
samples) and adds ``D`` to ``T`` from that window on. Window ``w + 2`` shares a buffer half with ``w``, so the move
is known by the time that half is released. A window opens only at the point of the move that it takes, and is never
given up before that point. While the half is held, the window is judged at the latest point that a move can give,
two samples after its unmoved point ``c0 + Ns``, and is skipped there if the half is still held. If the point of the
move has passed when the move becomes known, since the half is released after it, or when a chain restart drops the
move, since a register write makes a window moved later a restart after its unmoved point, the window is skipped at
once. The grid goes on from the unmoved point of every skipped window. If window ``w + 1`` or ``w + 2`` starts a
chain restart, the move is dropped. A skipped window takes no move, and every move pending at a skip is dropped.

A window that opens ``D`` samples later turns bin ``b`` by ``+2*pi*b*D/N``. Each window's descriptor carries
``T`` (modulo 8192), and the CPE and output pass remove the ramp ``b*T`` from every carrier. The channel estimator
therefore sees no phase ramp from the block's own moves, and the CPE correlation spans a move unharmed.

Chain restart
-------------

The state carried from one symbol to the next is the last data symbol's pilots with the flag that says whether they
belong to the symbol just before (Common phase error), ``phi``, ``acc``, pending moves and ``T``. A chain restart
marks the window that first breaks this chain:

* the first window after ``ENABLE`` is set (and so after every reset),
* the first window of every frame (window 0 after each strobe),
* the first window after one or more skipped windows,
* a window whose FFT size, guard interval, pilot pattern or closing flag differs from the previous window's.

In the restart window ``T = 0``, ``acc = 0``, pending moves are dropped, and the CPE reads its flag as clear, so it
gives ``d = 0`` (and writes the table if the window is a data symbol). Nothing else changes: the deinterleaver holds
each symbol whole (see below), so no symbol is lost or sent twice at a restart.

Capture and windows
-------------------

A window is N samples. The guard interval ``Ng`` is ``N * GI`` for GI of 1/128, 1/32, 1/16, 19/256, 1/8, 19/128
and 1/4, and a symbol is ``Ns = N + Ng`` samples. ``smp_sym_start`` marks the first sample of symbol 0 of a frame
and is only read on a valid sample.

``fep_capture`` counts valid samples ``c`` from 0 at the strobe. Window ``l = 0`` opens at ``c = Ng/2``, with the
``Ng`` of the FFT size and GI that ``MODE`` holds at the strobe. When window ``l`` opens at ``c0``, the next opens at
``c0 + Ns + D``, with the ``Ns`` of the FFT size and GI that ``MODE`` holds as window ``l`` opens or is skipped, and
``D`` the move due for it (or 0). Each window latches the descriptor from the registers when it opens, so a register
write takes effect at the next window. After window ``FRAME.LF - 1`` no window opens until the next strobe (LF = 0
means no limit), whatever ``LF`` is written to in between. A write that sets ``LF`` to the ``l`` of the next window
or below ends the frame at once, in the same way. A strobe during a window abandons that window and reseeds the
count, and the next window takes the abandoned window's half. Capture opens windows only while ``ENABLE`` is set;
the first one after ``ENABLE`` is window 0 of the next strobe, and a strobe seen while ``ENABLE`` is clear does
nothing, even to a window that is still filling. Clearing ``ENABLE`` stops new windows from opening; a window that has opened is filled, and every
captured symbol is finished and sent.

Windows alternate between the two halves. A window whose half is still held by the FFT, CPE or output pass at its
point is skipped whole: ``l`` still counts it, ``SKIPS`` counts it, and the next window that is captured starts a
chain restart. It is tried again in the same half. A window whose point passes before its move is known or dropped
(Timing loop) is skipped in the same way.

Descriptor
~~~~~~~~~~

Each half carries the descriptor latched when its window opened: FFT size, guard interval, pilot pattern, closing
flag, ``LF``, ``l``, ``T`` and the restart flag. The FFT, CPE, output pass and deinterleaver use the descriptor of
the symbol they work on.

Symbol buffer
-------------

Each half is two 2048x64 macros, 8,192 samples. Sample address ``n`` (13 bits) sits in lane ``n[0]``, bank
``n[1] ^ n[2] ^ ... ^ n[12]`` and word ``n[12:2]``; bank 0 is the ``lo`` macro and bank 1 the ``hi`` macro. A
radix-4 butterfly's four operands at ``j + m*Q`` (Q a power of two of at least 2) then fall two in each bank, and
every radix-16 group of two stages splits eight and eight, at every size. Capture writes sample ``n`` of the window
at address ``n`` with the lane's bit mask.

Frequency deinterleaver
-----------------------

The standard's frequency interleaver writes ``y[H0(q)] = x[q]`` in even symbols and ``y[q] = x[H1(q)]`` in odd
symbols (parity of ``l``), for q = 0 to C - 1, where ``y`` is in carrier order and ``C`` is the symbol's own cell
count (Carriers and pilots), for example 1,118 in a 2K P2 symbol. The deinterleaver undoes it with one memory used
in two phases for each symbol:

* even: write ``y[p]`` at address ``p``, then read address ``H0(q)`` for q = 0, 1, ...
* odd: write ``y[p]`` at address ``H1(p)``, then read address ``q`` for q = 0, 1, ...

Both address orders are produced by the permutation generator running forward, so no inverse permutation is
needed. The read phase of a symbol starts as soon as its write phase ends and runs while the next symbol is
transformed; the next write phase waits until it has ended. Cells leave in order of ``q`` with ``cell_index = q`` and
``cell_symbol = l``.

An in-place read-modify-write with one even and one odd address sequence would give wrongly ordered cells from the
third symbol on, because in 2K, 4K and 8K ``H1`` is not the inverse of ``H0``. The two phases avoid that and let each
symbol use its own cell count.

The cell memory is two 2048x64 macros, 8,192 cells, mapped like the symbol buffer (``dint_lo`` is bank 0).

Permutation generator
~~~~~~~~~~~~~~~~~~~~~

With ``Nr = log2(N)``, an ``Nr - 1`` bit register ``R'`` is 0 for i = 0 and 1, 1 for i = 2, and for i >= 3 shifts
right by one with the feedback entering its top bit:

====  ========================================================
Size  Feedback into R'[Nr-2]
====  ========================================================
2K    R'[0] ^ R'[3]
4K    R'[0] ^ R'[2]
8K    R'[0] ^ R'[1] ^ R'[4] ^ R'[6]
====  ========================================================

``R`` is a wiring of ``R'``: the table lists, for R' bits Nr-2 down to 0, the R bit that each one drives.

=========  ==========================================
Wiring     R bit driven by R' bits Nr-2 ... 0
=========  ==========================================
2K, H0     0 7 5 1 8 2 6 9 3 4
2K, H1     3 2 7 0 1 5 8 4 9 6
4K, H0     7 10 5 8 1 2 4 9 0 3 6
4K, H1     6 2 7 10 8 0 3 4 1 9 5
8K, H0     5 11 3 0 10 8 6 9 2 4 1 7
8K, H1     8 10 7 6 0 5 2 1 3 9 4 11
=========  ==========================================

For i = 0 to N - 1, ``H = (i mod 2) * 2**(Nr-1) + R``; a value ``H < C`` is the next ``H(q)``, others are skipped.
The bound is the ``C`` of the symbol's kind, so a P2 or closing symbol skips at its own count.

Cell output
-----------

``fep_cellout`` holds a four-entry FIFO in front of registered cell outputs. ``cell_ready`` drives only the output
register enables and the FIFO read pointer, so it acts in the cycle it arrives. The deinterleaver issues a read only
while a registered credit count is positive. The credit count starts at four, falls when a read is issued and rises
a cycle after an entry leaves the FIFO for the port registers, so a read's credit comes back six cycles after its
issue.

Resets
------

``rst_n`` resets the core: every register in the ``clk`` domain, so ``ENABLE``, the tables-loaded flags, the loops
and all units are cleared, and the tables must be loaded again. Macro contents are kept, except that a reset
during memory BIST leaves part of a march pattern (see Memory BIST). ``hresetn`` resets the AHB
bus state only and never changes the core's configuration. A write that a fabric reset interrupts is either done
intact or not done, because the address and data holding registers have no reset and change only for a new
transfer, and the request rises a cycle after the last of them has loaded. ``hresetn`` clears the bus state directly
but the request a little later, through the asynchronous clear of the ``hclk`` reset synchronizer and the scan
multiplexer. A reset that falls just before the edge that loads the write data stops that load, and a request raised
at the same edge could then reach the core with the previous write's data. Neither zero-delay simulation nor STA
shows this race, so the rule is held by the order of the two loads.

``rst_n`` is asserted asynchronously and released through a two-stage synchronizer in ``clk``. ``hresetn`` is
released in step with ``hclk``, as AMBA requires, so the bus state machine takes it directly and serves a transfer in
the first cycle after it, and its recovery and removal are timed like an AHB input. The handshake flops of the AHB
side take a copy through a two-stage synchronizer in ``hclk``, which in scan mode is bypassed like the core's. The AHB
side withdraws a request as soon as its synchronized view of the core reset is active, and the core acts only on a
rising request. Each reset must therefore last long enough for the other side to see it and return to idle:

==========  ====================================================================  ===========
Reset       Covers                                                                Minimum
==========  ====================================================================  ===========
rst_n       core-ready synchronizer in hclk (2 cycles) and the withdrawal (1)     100 ns
hresetn     request synchronizer in clk (2 cycles) and the acknowledge fall (1)   100 ns
==========  ====================================================================  ===========

Both clocks run during a reset. 100 ns covers 4.5 hclk cycles and 9 clk cycles, so both sides are idle when either
reset ends. A transfer that meets a core reset is answered with ERROR; a transfer in the first cycle after either
reset ends is served normally.

Memory BIST
-----------

``fep_mbist`` tests all eight macros at speed through their BIST ports, in parallel, with March C-: up (w0), up (r0,
w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0), on all-zero and all-one words with every mask bit set. A
rising ``bist_start`` is accepted only while ``ENABLE`` is clear and the engine is idle, and ignored otherwise.
``bist_done`` falls at an accepted start and rises when every macro is done; ``bist_fail`` is cleared at the start and
set by any mismatch. ``A_MEN`` and ``A_BIST_MEN`` are held low for one cycle on each side of every change of
``A_BIST_EN``. While BIST runs, table accesses and ``ENABLE`` are refused with ERROR. BIST clears both tables-loaded
flags, so ``ENABLE`` is refused until both tables have been written again.

A core reset is the only way to stop a test, and it ends the test at once. ``rst_n`` clears ``A_BIST_MEN``,
``A_BIST_WEN`` and ``A_BIST_REN`` of every macro asynchronously with the rest of the core, but ``A_BIST_EN`` has no
reset and falls on a rising edge of ``clk``. When ``rst_n`` falls while the controller enters the march (the cycle with
``A_BIST_EN`` high before the first access) or runs a march element, ``A_BIST_EN`` stays high through the first rising
edge after the fall and falls at the second. When it falls in the guard cycle after the last element, ``A_BIST_EN``
falls at the first edge, as it would without the reset, and at any other time it is already low. The same select drives
all eight macros, so this holds for every macro kind at every address of the march.

The select waits because the macro needs both enables low for a whole cycle on each side of a change of ``A_BIST_EN``. A
select cleared with the reset would change within the cycle after a macro access, and the first edge after the fall of
``rst_n`` may still start an access when the fall comes just before it. Such a fall can also move the fall of
``A_BIST_EN`` to the third edge. The functional enables stay low on the other side of the change, because the core is
held in reset for at least 9 cycles and released two cycles later.

After the reset ``bist_done``, ``bist_fail`` and STATUS.BIST_RUNNING are low, and the test is not resumed. The macros
hold part of a march pattern and the tables-loaded flags are clear, so both tables must be loaded again before
``ENABLE`` is set. A new test needs a rising ``bist_start`` after the reset, and a ``bist_start`` that is still high
when the reset ends counts as one.

Clocks, gating and scan
-----------------------

``clk`` (90 MHz) clocks the whole core. ``hclk`` (45 MHz, asynchronous) clocks only the AHB slave. Two coarse clock
gates (``sg13g2_slgcp_1`` behind ``fep_clock_gate``) stop the FFT engine (sequencer, operand file, butterfly and its
two multipliers) and the pilot unit when idle. Both enables include the output pass, which uses a butterfly
multiplier for the slope products and the pilot unit's multiplier for derotation. Finer gates on the same wrapper
stop every register group whose load duty is low (Power).

Full scan uses eight chains, seven in ``clk`` and one in ``hclk``, stitched by location after global placement. No
chain ends on a synchronizer's first stage. ``scan_mode`` bypasses the reset synchronizers. ``scan_en`` opens every clock
gate while the chains shift, and in capture each gate follows its enable.

Schedule and throughput
-----------------------

A 2K symbol at guard interval 1/128 is 2,064 samples at 9.142857 Msps, 20,318 cycles of ``clk``. The requirement is
12,190 cycles (60%) with 16 operand entries and 20,318 with 8. ``busy_cycles_2k`` is the largest, over the
workload's 2K symbols, of the cycles from the hand-over of a captured half to the deinterleaver's last write of that
symbol. The testbench measures it at the ports, from the clock edge that takes the window's last sample to the cycle
in which the pilot of carrier K - 1 leaves. That carrier is an edge pilot and the last one walked, so the port figure
exceeds the internal one by the capture and output pipeline depths, a few cycles.

The FFT engine loads groups of operands from the buffer into the operand file, runs two radix-4 stages on them
(a radix-16 group), and stores the results. A group's second stage reads the first stage's results from the same
entries at most five cycles after the first stage read its operands. Each buffer access moves one 64-bit word per
bank, and a group of stride two or more uses one lane of it.

The measured figures, from the testbench's ``workload`` run on builds of each size (``scripts/run_entries.sh`` and
``scripts/run_bench.sh``), are below. The FFT takes most of the time. The CPE pass takes about ``3 * CP_COUNT + 41``
cycles in a data symbol (176 for the 45 continual pilots of the 2K workload) and none in a P2 or closing symbol, so
the largest figure comes from a data symbol. The output pass takes about K + 17 cycles (1,722 at 2K) in every symbol
while the permutation generator keeps up. The generator gives two candidates a cycle, and the output pass of an odd
symbol writes through ``H1``, so it holds K + 17 cycles only while ``C >= N/2``. That is true for every P2 and
closing symbol with the standard's lists (1,118 against 1,024 in a 2K P2 symbol, for example). With a smaller ``C``
the pass waits for the generator. The count walk that gives the cell count for the odd-symbol permutation runs
during the FFT.

====================  ==============  ==============  ==============
Busy cycles           8 entries       16 entries      32 entries
====================  ==============  ==============  ==============
2K (busy_cycles_2k)   13,152          8,507           7,751
Requirement, 2K       20,318          12,190          20,318
4K                    28,416          18,409          16,888
8K                    60,746          40,758          37,701
====================  ==============  ==============  ==============

The testbench holds each of these figures exactly (``workload``, ``size4k`` and ``size8k``), so a change of the
engine's schedule shows as a failure and the table is measured again. They were measured on the RTL of commit
82b0581. The 8K figure is that of the case's one data symbol after the P2 symbols, which takes no angle step.

Cell count and throughput
-------------------------

The cell counts come from ``scripts/count_cells.sh``: each unit synthesized alone with Yosys onto the slow-corner
library, buffers and ties left out, macros not counted, here on the RTL of c43ddcc. The flow's own synthesis, which
maps for delay and adds the scan flops, gives more (see the runs table).

==================  ==========  =========
Unit (16 entries)   Cells       Flops
==================  ==========  =========
fep_fft_seq         29,019      2,729
fep_pilot           13,885      1,299
fep_outpass         2,849       663
fep_deint           2,451       574
fep_symbuf          1,701       837
fep_capture         1,147       235
fep_mbist           738         53
fep_regs            648         157
fep_twiddle         454         128
fep_cellout         452         294
fep_ahb             223         94
crozon_fep          53,014      6,817
==================  ==========  =========

The whole block has 48,856 cells at 8 entries, 53,014 at 16 and 59,879 at 32 (``fep_fft_seq`` alone 24,888, 29,019
and 35,857). The planned 33,000 cells was an estimate that undercounted the three complex multipliers, which take
about 7,600 cells each, so the planned size is corrected to about 53,000 cells rather than cutting function. The
entry count moves the size by only 8% between 8 and 16. Eight entries would be the nearest to the old estimate, but
its 13,152 cycles miss the 12,190-cycle requirement, so the block is built with ``OPERAND_ENTRIES = 16``.

Timing plan
-----------

The slow corner is 1.08 V and 125 C with maximum RC; hold is also checked at the fast corner (1.32 V, -40 C, minimum
RC). Every path is timed with 5% on-chip variation, 0.33 ns setup and 0.05 ns hold uncertainty on ``clk``.

The flow times the standard cells with the Liberty that sign-off reads, the flow platform's copy of the kit's
library (revision 0.1.3). Until release 1.2's signing run it read the kit's own revision 0.1.4, which is about 2%
slower: on latency-3's routed database and parasitics the worst setup path read +0.436 ns in the flow against
+0.662 ns at sign-off, and +0.662 ns with the platform's copy. The SRAMs' views time alike in both.

The 2048x64 macro's clock-to-output is 9.05 ns at the slow corner, so its read data goes straight into a register on
the macro's pin edge. Its data and mask pins need about 1.1 ns of hold at the slow corner with a real clock slew and
0.41 ns at the fast one. All eight macros are clocked from an early branch of the ``clk`` tree:

* Hold at a macro input: data launched from a register leaf arrives ``0.33 ns`` after that leaf's clock. With the
  macro clock ``A`` earlier, hold needs ``A + 0.33 ns >= 1.1 ns`` plus derate on about 2.5 ns of latency (0.25 ns),
  so ``A >= 1.02 ns``. We build ``A >= 1.25 ns`` at the slow corner and about 0.6 ns at the fast corner (hold 0.41 ns).
* Read path: the macro clock leads by ``A``, so data is at the read register ``9.05 ns - A`` after the register clock,
  plus 5% derate (0.45 ns), against ``11.11 - 0.33 - 0.1 ns``. At ``A = 1.25 ns`` this leaves about 2.4 ns.
* Address and data into the macro then have about 9.5 ns less ``A`` for wire and logic, so every macro input is
  driven straight from a register.

Every other path is planned for 9.5 ns of logic after clock-to-output, setup, scan mux, uncertainty and derate. The
complex multipliers take two pipeline stages. ``cell_ready`` arrives 7.2 ns into the cycle and leaves about 3.5 ns
for the FIFO read pointer and the enables of about 50 output flops.

Hold is repaired with 0.15 ns of margin at every stage from the clock tree on, and last in the ECO round on the
extracted wires to the 0.1 ns of the release target. Routing took up to 0.16 ns of hold back from the global-route
estimate (latency-3: -0.064 ns before the ECO round), and those paths were most of the ECO round's cells; the
difference of the two margins is meant to leave the round fewer. In the ECO round a hold cell goes only where its path keeps 0.708 ns of setup after it, ``cell_ready``'s slack
in release 1.0 and above the 0.6 ns asked of every other path, and never on the port net of ``cell_ready``, which all
its paths share. A hold need on a port path is then mended after its fan-out, on the branch of the register that
needs it: in release 1.1 one delay cell on the port net had taken 0.38 ns of setup for 0.04 ns of hold. The round
reads the SDC after the extracted parasitics, so that the port budgets count from the extracted tree as they do at
sign-off, and repairs setup to 0.65 ns. Before any repair it sizes up, one step at a time and at most three times,
each buffer that drives a clock pin with more than 0.22 ns of slew at the slow corner on the extracted wires: a
clock pin's typical slew, which sign-off holds to 150 ps, was 0.615 to 0.74 times its slow one in latency-3.

Clock trees
-----------

The ``clk`` tree is built for latency as well as power: a register mean of about 3 ns at the slow corner, the free
and gated branches within 0.25 ns of each other, and the macros leading the registers by at least 1.25 ns at the
slow corner and 0.40 to 0.90 ns at the fast one. Release 1.0's tree of ``sg13g2_buf_16`` had 2.98 ns, and release
1.1's 4.59 ns.

The tree builder makes the register tree, with the sixteen macro clock pins (``A_CLK`` and ``A_BIST_CLK``) taken
off the net. A leaf is an ``sg13g2_buf_2`` that drives at most 8 nearby registers (the kit's fanout limit), and the
trunk, the branch points and the root of each tree and subtree use ``sg13g2_buf_8``, with a repeater every 300 um.
The builder adds no dummy loads. With ``sg13g2_buf_16`` at the roots and branch points (749 of them, as in release
1.1) the tree's power at the clock tree stage was 16.0 mW with every clock toggling, and with ``sg13g2_buf_8`` it
is 12.9 mW at the same latency (run cts-latency). It splits each clock net into a tree for its gates and a tree
for its registers, and it then balances their latencies with chains of delay buffers of the root buffer's size. In
release 1.1 those were 158 ``sg13g2_buf_16`` cells, 2.36 mW of the tree's 6.49 mW, in chains of up to 20. Its
balancing cannot be turned off without losing the split, so the tree hook removes every delay buffer (``delaybuf_*``)
and balances the branches itself (below).

Clock nets route on Metal4 and Metal5 only, and every stage estimates clock wires from the routed and extracted clock
nets of run latency-1: 0.55 ohm/um and 0.19 fF/um for a horizontal wire on Metal5 (its via stacks included), and
Metal4's own figures for a vertical one. The platform's clock estimate (2.5 ohm/um, a mix of the lower layers) had
made the trunk from the pin to the middle of the core take 0.5 to 0.85 ns a segment. Metal4 and Metal5 alone, with the
layers' own figures, still left Metal5's capacitance at less than half of the extraction's (0.086 fF/um), so the
long horizontal branches of the west (capture, symbol buffer) came out up to 0.55 ns later than balanced, and the
ECO round added 271 hold buffers for it. With the estimate taken from the extraction, the skew that the clock tree
stage balances is the one that the routed design has.

Latency budget
~~~~~~~~~~~~~~

The budget below is the slow corner's late arrival (5% derate) at the clock tree stage of run latency-3, with the
fast corner's in parentheses, on the clock wire estimate taken from the extraction.

======================================================  ===================  =====================================
Stage                                                   Delay, ns            Arrival, ns
======================================================  ===================  =====================================
``clk`` pin on the west edge, one root delay cell and   0.45 (0.17)          0.45 (0.17)
the register root beside the pin (``clkr_root``)
Trunk to 1 mm into the core                             0.29 (0.15)          0.74 (0.32)
Trunk on towards the middle (a buffer that the clock    0.35 (0.18)          1.09 (0.50)
slew repair adds)
Gate tree: root in the middle of the core, two levels,  0.81 to 0.86         1.90 to 1.95 (0.81 to 0.86)
a leaf beside the gates
Padding ahead of the gate                               0 to 0.56
Clock gate (``sg13g2_slgcp_1``)                         0.19 to 0.43
Branch below the gate: 3 levels for 59 registers,       0.50 to 1.05         3.1 to 3.3 (1.3 to 1.4)
5 levels for 1,184
FFT's nested branch: own feed, outer gate, its gate     2.32 (0.99)          3.06 (1.31)
tree, inner gate, 2 levels
Free registers: trunk, padding, 9 levels                2.39 (1.01)          3.13 (1.33)
Macro branch: root beside the pin, three repeaters to   1.45 to 1.68         (0.62 to 0.72)
the middle, mid-level and column buffers
======================================================  ===================  =====================================

At that stage the register mean is 3.147 ns at the slow corner and 1.324 ns at the fast one, and the branch means
lie within 0.179 ns (0.095 ns). The estimate reads long horizontal wires at their extracted capacitance, which is
the right figure for the trunk and the west branches but a little high for shorter ones: in run latency-2, whose
tree had no slew repair, the routed and extracted mean came out 0.15 ns under the estimate's.

Two things set the mean. Balancing pads every branch up to the latest one, and the lead rule then lifts the
registers to 1.40 ns over the latest macro pin with delay cells at the register root (one ``buf_2`` here). The
latest branches are the pilot unit's and the free registers': their trees are deep (5 to 9 levels) and hang below
the trunk's slew buffer. The clock slew repair (Balancing, step 7) put that buffer on the trunk, which moved every
branch 0.3 ns later; in latency-2, without it, the mean was 2.76 ns after routing but a free-tree leaf broke
sign-off's 150 ps clock slew. The FFT's nested branch, with its two gates in series, is no longer the latest since
its outer gate takes an early feed; below its 3.06 ns only one gate where two stand in series (an RTL change) would
go.

In the signing run, latency-4, the tree stage put the branch means between 3.18 and 3.33 ns at the slow corner, and
the routed tree came out at 2.855 ns (late, clock report) and 2.813 ns at sign-off, with the branch means within
0.191 ns (0.123 ns at the fast corner). Its balanced tree already led the macros by 1.55 ns, so the register root
took no delay cell.

Lead: the registers' mean less the latest macro pin gives 1.47 ns at the slow corner and 0.61 ns at the fast one.
The hook fails if the fast corner's lead falls under 0.40 ns, where the SRAMs' data and address pins would start to
need hold cells.

Balancing
~~~~~~~~~

The hook works on the built tree in this order:

1. The delay buffers of the tree builder come out.
2. Clock nets over the fanout limit of 8 are split (a small gated branch gets no trunk at a 300 um repeater
   distance, so its root would drive all its leaves).
3. Every leaf buffer that drives clock gates becomes an ``sg13g2_buf_8``. The builder gives a gate the same
   ``sg13g2_buf_2`` leaf as eight registers, though the gates on one net stand up to 1.5 mm apart, and such a leaf
   took 0.37 to 0.66 ns (twice on the FFT's nested branch).
4. Every tree buffer that drives a net spanning more than 400 um (the trunk and the upper levels of the gate trees,
   133 cells) becomes an ``sg13g2_buf_16``. With the extracted wire capacitance the branch means were 3.21 to 3.36 ns
   without this, and 2.82 to 2.96 ns with it.
5. An ``sg13g2_buf_16`` beside the pin becomes the register tree's root, so that the port drives one short wire.
6. A gate that has gates below it takes its clock from the first net below that root, through an ``sg13g2_buf_8``
   of its own placed beside it, rather than from a leaf of the gate tree. That is only the FFT's gate
   (``u_cg_fft``), which gains 0.65 ns.
7. Clock slew: a tree buffer whose loads see more than 0.22 ns at the slow corner in the estimate is sized up, and the
   loads of an ``sg13g2_buf_16`` that still does are split in two by position, each half behind an ``sg13g2_buf_8``.
   Sign-off allows 150 ps at the typical corner, and a free-tree leaf over 1.5 mm had 166 ps there (0.395 ns in the
   estimate). With a threshold of 0.30 ns (latency-3) this split four nets, the trunk among them, and sized up one
   buffer, and missed the capture unit's leaf (160 ps at sign-off); 0.22 ns catches it at the clock tree stage.
8. Branches are balanced from the leaves up. For each net that a gate drives, deepest gates first, and then for
   the register root, the children are the gates on it (each already balanced inside) and its largest subtrees
   that hold registers and no gate. The latest child's mean register arrival at the slow corner is the target, and
   each child more than 0.10 ns earlier gets delay cells at its own input until it is within 0.10 ns, the slowest
   that fit first: ``sg13g2_dlygate4sd3_1`` (0.80 ns as placed), ``dlygate4sd2_1`` (0.42 ns), ``dlygate4sd1_1``
   (0.28 ns) and ``sg13g2_buf_2`` (0.10 ns). A second pass corrects the first. Padding thus sits on one net per gate
   or subtree, never on the leaves, and every padded net toggles in every cycle, so fewer cells cost less power. On
   release 1.1's placement the padding took 94 cells (52 ``buf_2``, 23, 14 and 5 delay cells), where ``buf_2``
   alone had taken 193.
9. The lead is measured. Delay cells go in at the register root until it is at least 1.40 ns at the slow corner,
   and ahead of the macro branch's root while it is over 0.85 ns at the fast corner.

The macro branch is our own and taps the ``clk`` port ahead of the register tree: a root buffer beside the pin,
repeaters at most 700 um apart along the central channel to its middle, two mid-level buffers and one buffer for each
macro column, which drives the four clock pins of its column. Port budgets count from the register tree's mean
arrival, so a root delay costs the ports nothing.

``hclk`` clocks only the AHB slave, whose cells are moved into the west zone after global placement, so its tree
stays there. After the trees the SDC is read again, so that the port budgets follow the tree, and setup and hold are
repaired at both corners, setup to a margin of 0.5 ns (0.3 ns until release 1.2's signing run, on the kit's slower
Liberty revision, which read the same paths about 0.2 ns worse; Timing plan).

Floorplan
---------

=======================  =============================================================================
Item                     Size
=======================  =============================================================================
2048x64 macro            784.48 x 626.70 um, six of them
1024x32 macro            416.64 x 336.46 um
256x48 macro             596.48 x 118.78 um
Macro area               3.16 mm2
Core                     3,986.88 x 1,992.06 um (die 4,010.88 x 2,022.30 um), 2:1, 53% utilization
                         with macros counted
=======================  =============================================================================

The outline was fixed at RTL freeze from the placed cell area of the frozen RTL in run place-2, 1.05 mm2 of standard
cells (scan flops and ties included) and 3.16 mm2 of macros, which give 7.95 mm2 of core at 53%. The rows are 3.78 um
and the sites 0.48 um, so the core is 3,986.88 x 1,992.06 um with a 12 um margin for the pins at each side and 15.12 um
at top and bottom.

The macros block Metal1 to Metal4 and have every pin on one edge, so each faces the central channel. The north row
(pins facing south, R0) holds ``sbuf0_lo``, ``sbuf0_hi``, ``twiddle`` and ``dint_lo`` from west to east; the south row
(pins facing north, MX) holds ``sbuf1_lo``, ``sbuf1_hi``, ``cpilot`` and ``dint_hi``. Rows sit flush with the core edge
with a halo of 40 um. The two rows take 2 x 626.7 um of the 1,992 um height, which leaves a channel of about 660 um
inside the halos. The north row is 2,770 um long and the south row 2,950 um, which leaves a west zone of about 400 um
for capture, AHB, registers, synchronizers, BIST and the clock and reset entry.

The operand file and butterfly sit under the corner of ``sbuf*_hi`` and ``twiddle``, with the sequencer beside them;
the pilot unit and output pass near ``cpilot``; the deinterleaver under the ``dint`` macros; and ``fep_cellout`` with
the pilot output registers at the east end, next to their pins. West and east pins lie within the channel's height,
south pins (scan and BIST) in the west zone's part of the south edge.

Power: Metal1 rails, horizontal Metal5 straps crossing the macros' vertical Metal4 supply pins (VDD, VDDARRAY, VSS),
and vertical TopMetal1 stripes, which are the block's supply pins. Signals use Metal1 to Metal5, and TopMetal2 is left
to the chip.

Antennas: the SRAMs' LEFs give each pin its gate area and part of its own wire, but not all of the metal inside the
macro, so the flow's antenna repair does not see every net that crosses a macro's edge. Global routing therefore
starts with an antenna diode (``sg13g2_antennanp``) in the first row in front of each SRAM input, past the halo, and
one beside each cell input that an SRAM output drives, and the routing stages' own antenna repair comes on top. The
GDS, with the macros' own metal and gates, is judged by a strict copy of the kit's antenna deck, in which a diode or
a driver counts for a layer only where metal of that layer or below joins it to the gate. A ratio up to 220 may
stand against the rule's 200.

Power
-----

Release 1.0 spent 40.96 mW on the sustained 2K workload at 90 MHz (typical corner, the workload of the released
testbench). A ``make signoff`` from a clean checkout of 4cfe876, the released design, gave the same figure, and its
per-instance power (``power/instances.tsv``) splits it as follows.

=============================================================  ==========  =======================================
Group                                                          Instances   Power (mW)
=============================================================  ==========  =======================================
Clock tree buffers, all ``sg13g2_buf_16``                      1,753       12.75 internal, 6.27 switching on the
                                                                           clock nets
Dummy clock loads, 114 of them ``sg13g2_buf_16``               577         1.17
Scan flops (``sg13g2_sdfrbpq_1`` and ``_2``)                   7,125       14.96
Other logic                                                                3.74
SRAMs                                                          8           2.06
=============================================================  ==========  =======================================

By unit, the registers spend the following. The load duty is the share of cycles of a 2K symbol (20,318 cycles at
guard interval 1/128) in which the unit's registers can take a new value on the workload.

===================  =========  ==========  ============================================================  ========
Unit                 Registers  Power (mW)  Load duty on the 2K workload                                  Gated in
                                                                                                            1.0
===================  =========  ==========  ============================================================  ========
FFT engine           2,765      3.20        about 42% (8,507 busy cycles), the operand entries far less    yes
Symbol buffer        833        3.17        one sample about every 9.8 cycles, plus the FFT's reads        no
Output pass          664        2.33        about K + 17 cycles (1,722, 8.5%)                              no
Deinterleaver        576        1.90        about K + 17 cycles (8.5%)                                     no
Capture              245        1.07        one sample about every 9.8 cycles (10%)                        no
Cell output          294        0.96        K cells, one every few cycles                                  no
Pilot unit           1,290      0.75        CPE and derotation only                                        yes
Registers            156        0.60        boot only, and a few status words                              no
Twiddle              124        0.47        table loads at boot, lookups while the FFT runs                no
BIST                 79         0.31        only in a test                                                 no
AHB slave            91         0.18        bus transfers only                                             no
===================  =========  ==========  ============================================================  ========

Nearly half of the power was the clock tree, and most of the registers' power was their clock pins, which toggle
in every cycle whether or not the register loads. Release 1.1 therefore builds the tree for power (Clock trees) and
gates the clock of every register group whose load duty is low. Its target is at most 28.0 mW on the same workload.

Gating
~~~~~~

Every gate is an ``sg13g2_slgcp_1`` behind ``fep_clock_gate``, at the root of its branch. Its test pin takes
``scan_en`` (release 1.3; ``scan_mode`` in 1.1 and 1.2), so the gate is open while the chains shift and a capture
cycle observes its enable. An enable is high in every cycle in which
any register of its group can load, and it is built from the load conditions that the RTL already has, so the gated
registers hold exactly the values they held before. The gates added in release 1.1 are listed below.

======================  ================================================  ========  ==========================================
Unit                    Gate (instances)                                  Flops     Enable
======================  ================================================  ========  ==========================================
FFT engine              ``u_opfile.g_entry[i].u_cg_entry`` (16)           512       ``entry_write_q[i]``, a registered mask of
                                                                                    the entries written in the next cycle
FFT engine              ``u_cg_pass``                                     70        sequencer in setup
FFT engine              ``u_cg_desc``                                     36        the sequencer's start condition
FFT engine              ``g_fifo[t].g_item[i].u_cg_item`` (12)            420       write of that twiddle queue item
FFT engine              ``g_set[0].g_item[i].u_cg_item`` (3)              105       write of that second-stage set item
Capture                 ``u_cg_sample``                                   203       ``in_valid | move_valid``
Symbol buffer           ``g_port[i].u_cg_port`` (4)                       568       a capture, FFT or pass access of that
                                                                                    macro, or its access of the last cycle
Output pass             ``u_cg_setup``                                    64        start of a walk
Output pass             ``u_cg_walk``                                     182       walk running, starting or draining
Output pass             ``u_cg_stage``                                    119       a valid stage in the pipeline
Output pass             ``u_cg_dispatch``                                 161       a dispatch, a walk start or a flag to clear
Output pass             ``u_cg_slope_sum``                                84        walk start or a slope sum to add
Output pass             ``u_cg_descriptor``                               49        ``cpe_done``
Deinterleaver           ``u_cg_symbol``                                   27        ``dw_start``
Deinterleaver           ``u_cg_queue``                                    239       ``dw_start | gen_go``
Deinterleaver           ``u_cg_count``                                    35        ``dw_start | gen_go | accept | read_open``
Deinterleaver           ``u_cg_macro``                                    90        ``accept | read_open``
Deinterleaver           ``u_cg_read_pipe``                                48        ``read_open`` or a read in flight
Cell output             ``g_entry[i].u_cg_entry`` (4)                     224       write of that FIFO entry
Cell output             ``u_cg_port``                                     59        FIFO not empty
SRAM wrappers           ``u_cg_read`` (8)                                 464       ``access_q``, an access in the last cycle
Registers               ``u_cg_load``                                     141       a request in idle, a table write in flight
                                                                                    or a skip pulse
Twiddle                 ``u_cg_lookup``                                   92        a lookup, host or BIST access, held open 4
                                                                                    cycles after it and through a core reset
BIST                    ``u_cg_test``                                     75        a test running or a start edge
======================  ================================================  ========  ==========================================

Registers that load in every cycle (pipelines of the FFT engine and the multipliers, the stream counters) stay on
the free clock or on their unit's coarse gate. Groups under about 8 registers stay ungated, since a gate costs about
as much as three flops.

Gate timing
~~~~~~~~~~~

A gate sits at the root of its branch, so it is clocked earlier than its registers by the branch below it: about
1 ns at the slow corner for most gates, and 2.0 ns for the FFT's gate, which takes its clock from the trunk. The
latch inside the gate closes on the rising edge at the gate, so an enable has 11.1 ns less that lead,
clock-to-output, the gate's own setup (0.33 to 0.80 ns), setup uncertainty and derate, about 8 ns. Each enable is a
register or a cone of a few gates from registers. The operand file's write decode, which would be the deepest, is
registered one cycle ahead (``entry_write_q``). At the clock tree stage of run cts-latency the FFT's gate had
+2.30 ns of enable setup and the pilot unit's +6.51 ns. ``cell_ready``, the worst path of release 1.0 (+0.708 ns),
is in no enable cone.

Scan capture
------------

Every clock gate takes its test pin from ``scan_en``, so a gate is open while the chains shift and follows its enable
in capture, where an enable stuck at 1 can then be seen. Functional mode does not depend on it, because both
``scan_en`` and ``scan_mode`` are 0 there. Sign-off's modes, ``func`` and ``shift``, both hold ``scan_en`` constant,
so two checks of our own cover capture:

=================================  ======================================================================================
Check                              What it catches
=================================  ======================================================================================
capture test (gate level)          a gate that stays open in capture: chains loaded, ``scan_mode`` 1, ``scan_en`` 0, one
                                   capture edge, and a gated group with its enable low must hold while a free register
                                   beside it loads, for a gate in every unit that has gates. It must fail on the final
                                   netlist with every gate's test pin moved onto ``scan_mode``.
capture timing (OpenSTA)           a gate whose enable checks fail in capture at the shift clock, ``scan_en``'s
                                   arrival at every gate's test pin and scan-enable pin, and slew, capacitance and
                                   fanout on the ``scan_en`` and ``scan_mode`` trees with ``scan_en`` free, at the slow
                                   and fast corners. Both modes of sign-off hold the two ports constant, and OpenSTA
                                   leaves a constant net out of its fanout and capacitance checks. It must fail on the
                                   same planted database, where no test pin is on ``scan_en``.
=================================  ======================================================================================

The latch in ``sg13g2_slgcp_1`` is open while ``CLK`` is low. If ``scan_en`` falls while the clock is low, the latch
follows it and ``GCLK`` stays low until the next rising edge. If it falls while the clock is high, the latch holds 1
until the clock falls, and the high phase already passed completes without a glitch. In both cases ``scan_en`` must
still meet the gate's setup and hold on both edges around capture: it falls after the hold time of the last shift
edge and before the setup time of the capture edge, and rises after the capture edge's hold time. A fall inside the
hold window of the last shift edge can cut that edge's pulse short, and a rise inside the capture edge's hold window
can open a closed gate late. The capture timing reports all four limits.

Open items
----------

* The six deinterleaver wirings and the first twelve generator values of 2K ``H0`` and ``H1`` are held to the
  standard's figures by a model test. The rest of each sequence follows from the wiring and the feedback taps and has
  not been compared with an independent source.
* The continual-pilot and reserved-carrier lists that software loads have not been compared with an independent
  source.
* The standard gives 1,632 cells for the 2K PP7 closing symbol, where the rule of Carriers and pilots (every carrier
  less those with ``k mod 24 = 0``) gives 1,633. The same rule gives every other published closing count, 3,266 and
  6,532 for PP7 at 4K and 8K included. No cause for the difference has been found, so the block follows the rule
  and sends 1,633 cells.
* Tone reservation in data symbols is not supported (Carriers and pilots). A stream that uses it cannot be
  received, since the reserved carriers of its data symbols are counted as cells and the permutation bound is wrong.
* ``FRAME.CLOSING`` is not checked against the combinations that have no closing symbol.
* ``acc`` is not limited while ``D`` is clipped to two samples, so a large strobe error builds up a backlog of moves
  and the window overshoots. In a run of the model's loop alone with an ideal slope, 2K PP1 at GI 1/4 with
  ``TIMING_GAIN`` 8 and a window 64 samples off the target swung to 61 samples the other way and stayed within two
  samples of the target only after 665 data symbols, and at gain 12 it had not settled after 2,000. Clipping ``acc``
  after each move would settle it in about half the offset in symbols, but it changes the loop and is not made.
* The cell ports carry no frame marker. A frame whose strobe window is skipped, together with the windows after it,
  starts at a ``cell_symbol`` above 0, which a receiver can take for a later symbol of the old frame (interface,
  Cells). A frame flag on the cell port would close this, and is left for a later revision.
