Carrier recovery and soft-bit output
====================================

The carrier unit (``upt_carrier``) removes the frequency offset and the
phase noise from the equalizer output, resolves the quadrant of each
polarization from the burst preamble, frames the payload and maps it to
5-bit LLRs. A frequency NCO derotates every symbol by a phase that advances by
the ONU's frequency word. A blind phase search (BPS) then estimates the
remaining phase over a 9-symbol window, as in "Advanced Digital Signal
Processing and Variable-Rate Coding for Unrepeatered Optical Transmission",
section II. Its unwrapped estimate drives a second-order loop that adapts the
frequency word during the burst, and it is also added to the NCO phase to
form the phase that the LMS engine uses ("Analysis of Signal Processing
Techniques for Optical 112 Gb/s DP-QPSK Receivers with Experimental Data",
sections II.E and II.F). The output register ``upt_soft_output`` runs on the
free-running core clock.

We join the distances of both polarizations in one search. One laser serves
both polarizations, and the LMS engine derotates both by the same phase, so
the equalizer converges to outputs whose phases agree modulo a quarter turn.
The remaining quarter-turn difference is what the per-polarization preamble
decision removes.

The bit-true model is ``model/kilauea_model/carrier.py``. Every step below is
defined there with the same names, and the unit testbench compares the RTL
with it cycle by cycle.

The ``cfg_*`` inputs other than the preamble patterns are driven from the
burst copy of the configuration in the context manager, which is loaded when
a grant is accepted and holds until the next accepted grant. They are
therefore constant for the whole burst.

Number formats
--------------

All values are two's complement unless marked unsigned. Shifts to the right
are arithmetic and round toward minus infinity (floor).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Scale
   * - Equalizer output z, per component
     - 10
     - integer
   * - Phase (NCO phase, ``lms_phase``, stored phase)
     - 16, unsigned
     - one turn = 2^16
   * - Frequency word F, step
     - 16
     - turns per symbol x 2^16
   * - Phasor (c, s) from ``unit_phasor``
     - 9 each
     - 1.0 = 128
   * - NCO-derotated symbol r, test-rotated symbol t
     - 11 each
     - integer
   * - Unwrapped estimate k
     - 5, unsigned
     - one step = 2048 (11.25 degrees), 32 steps per turn
   * - Deviation d
     - 7
     - integer, -63 to 63
   * - Symbol metric m, window metric W
     - 10, 14 unsigned
     - squared integer / 16
   * - Error mean E (``capture_error[15:0]``, ``cfg_error_limit``)
     - 16, unsigned
     - 4 x W
   * - LLR
     - 5
     - -15 to 15

``unit_phasor(p)`` takes k = ((p + 128) >> 8) mod 256 and gives
round(128 cos(2 pi k / 256)) and round(128 sin(2 pi k / 256)), 128 included.

Rotation
--------

Every rotation derotates by a phase p. With (c, s) = ``unit_phasor(p)``:

* re = floor((vI c + vQ s + 64) / 128)
* im = floor((vQ c - vI s + 64) / 128)

The magnitude does not grow beyond 11 bits (the magnitude of z is at most 511 x sqrt(2)), so
no saturation is needed.

NCO and derotation
------------------

The NCO phase theta(n) of symbol n advances only on tagged symbols:
theta(n+1) = theta(n) + step(n) when symbol n has ``tag.valid``, and
theta(n+1) = theta(n) otherwise. At the preload edge theta takes
``preload_phase``, F takes ``preload_freq``, the proportional term is cleared
and step takes ``preload_freq``. The first tagged symbol is derotated by the
preloaded phase. Then r(n) = z(n) derotated by theta(n), per polarization.

Blind phase search
------------------

The eight test phases of symbol r(n) are psi_b = (b - 4) x 2048 for b = 0 to
7, from -45 to +33.75 degrees in steps of 11.25 degrees. Because the QPSK
metric repeats every quarter turn, these cover all phases.

1. Test rotation. t_b = r derotated by psi_b, both polarizations.
2. Deviation. For each of the four components v of t_b (XI, XQ, YI, YQ),
   d = abs(v) - R, limited to -63 to 63, where R = ``cfg_ref_level``. The
   nearest QPSK point of t_b is (sign(vI) R, sign(vQ) R), so d is the
   distance of the component to it.
3. Symbol metric. m_b(n) = sum over the four components of floor(d^2 / 16),
   at most 992. m_b(n) = 0 for a symbol without ``tag.valid``, so windows
   count only symbols of the burst.
4. Window metric. W_b(n) = m_b(n-4) + ... + m_b(n+4) (W = 4, nine symbols,
   centred on n).
5. Estimate. b^ is the b with the smallest W_b(n), the lowest b on a tie.
   The raw estimate is a = b^ - 4 steps, from -4 to 3.

The RTL keeps W as a running sum (add the newest metric, subtract the one
leaving the window). The sum and the delay line are clocked together and
both hold zero after a reset of at least ten cycles, so the running sum
equals the window sum at every edge.

Unwrap and slips
----------------

The unwrapped estimate k is a step count modulo 32 (a full turn). It is
cleared at the preload edge. For each symbol:

* k~(n) = k + wrap(a(n) - k), where wrap(x) = ((x + 4) mod 8) - 4,
* quarter(k) = ((k + 4) mod 32) / 8, the quarter turn that k lies in,
* when the symbol has ``tag.valid``, k takes k~(n), and a slip is counted if
  quarter(k~(n)) differs from quarter(k) before the update.

k~(n) is used for the output of every symbol, tagged or not, so that the
quarter turn always agrees with the fine estimate a(n). The slip count is a
16-bit saturating count over the burst. It counts every change of quarter
turn, in both directions. Acquisition from a large frequency error therefore
counts slips until the loop has pulled in.

Frequency loop
--------------

The loop error is the unwrapped estimate as a signed phase,
e = k' x 2048, where k' is k read as a signed 5-bit number. For every
tagged symbol whose estimate reaches the loop:

* P = e >> ``cfg_freq_kp_shift`` (proportional term),
* F = F + (e >> ``cfg_freq_ki_shift``), 16 bits, wrapping,
* step = F + P, 16 bits, wrapping.

F is the frequency word written back as the ONU's offset. P is cleared at the
preload edge and holds between tagged symbols. We recommend a proportional
shift of 5 and an integral shift of 11, which we used for the figures under
Performance.

Preamble search
---------------

The first P = ``cfg_preamble_length`` tagged symbols (8 to 32) carry the
patterns ``cfg_preamble_x`` and ``cfg_preamble_y``. Pattern symbol j is in
bits 2j+1:2j. Bit 0 is set for a negative I and bit 1 for a negative Q.

The pattern register takes both patterns from the written PREAMBLE_X and
PREAMBLE_Y registers on ``pattern_load``, which is ``burst_accepted`` from the
context manager. It loads at the edge that samples the acceptance (edge 2 of
the burst sequence), three edges before the preload edge, and the carrier's
gated clock already runs at that edge. It then shifts by one symbol for each
compared symbol. The register is the burst's copy of the patterns, so a
pattern written after the acceptance waits for the next burst. The match
counts and every other state of the carrier load or clear at the preload
edge.

A quadrant index is given to the signs (nI, nQ) of a symbol or of a pattern
symbol as 2 nQ + (nI xor nQ), so (+,+) is 0, (-,+) is 1, (-,-) is 2 and
(+,-) is 3. Tagged symbols are numbered i = 0 from ``tag.first``.

* The decision of symbol i is D(i) = (Q(t_b^) - quarter(k~(i))) mod 4, where
  Q(t_b^) is the quadrant index of the test-rotated symbol of the winning
  test phase. This is the quadrant of the symbol derotated by theta + k~.
* For every symbol i from 2 to P - 3, every offset o from -2 to +2 and each
  polarization, the count c[pol][o][q] with q = (D(i) - pattern(i - o)) mod 4
  is incremented (5 bits, saturating).
* best[pol][o] is the largest count over q, and q[pol][o] the lowest q that
  reaches it.
* The offset found is the o with the largest best[X][o] + best[Y][o]. A tie
  goes to the first in the order 0, -1, +1, -2, +2.
* The quadrant of each polarization is q[pol] at that offset.

Only symbols 2 to P - 3 are compared, so that every offset sees the same
symbols and every compared pattern symbol lies within the tagged preamble.
The last one, P - 3, is also the latest whose decision can still reach the
output in time (see Stage counts). The search then compares P - 4 symbols per
polarization, 4 at the shortest preamble and 28 at the longest. We recommend
a preamble of at least 16 symbols with a pattern whose shifts by one and two
symbols differ in most places.

The decision is taken once per burst, when symbol P - 3 has been counted.
``burst_offset`` then shows the offset (signed, 3 bits) and
``burst_offset_valid`` is high for one cycle. A burst aborted before symbol
P - 3 takes no decision and has no payload.

Framing
-------

With offset o, the payload is the tagged-symbol positions P + o to
L - 1 + o, so it always holds L - P symbols. The output symbol at position n
is tagged from the symbol at position n - o:

* ``valid`` when symbol n - o has ``tag.valid`` and i(n - o) >= P,
* ``first`` when i(n - o) = P,
* ``last`` when symbol n - o has ``tag.last``.

With o = +2 the last two payload symbols are the two untagged symbols that
follow the burst. They take the NCO phase after the last tagged symbol and
windows that hold only the tagged part of the burst.

An abort (``tag.abort``) passes through at its own position with ``valid``
low. From then on nothing of the burst is tagged.

LLR mapping
-----------

For each payload symbol the fine estimate a(n) is applied with one more
rotation. With (c, s) = ``unit_phasor(a x 2048)`` and SI = rI c + rQ s,
SQ = rQ c - rI s (full precision, no rounding yet), and h =
``cfg_llr_shift``:

* LLR = floor((S + 2^(6+h)) / 2^(7+h)), limited to -15 to 15.

A positive LLR means bit 0 (a positive I or Q). With h = 0 the LLR is the
rounded rotated component itself, so its sign is the sign used by the
decisions. The LLR pair of each polarization is then turned by
(quarter(k~(n)) + q[pol]) quarter turns, each turn taking (LI, LQ) to
(LQ, -LI). The range is symmetric, so the turn is exact.

``cr_data`` is {Y LQ, Y LI, X LQ, X LI} in bits 19:15, 14:10, 9:5 and 4:0.

``lms_phase``
-------------

``lms_phase`` for symbol n is present in the cycle after ``eq_out`` shows it
and equals theta(n) + 2048 k, where k is the unwrapped estimate as it stands
in that cycle. The newest estimate in k is that of symbol n - 12, so the LMS
engine sees the NCO phase of its own symbol and a BPS estimate 12 symbols
old. The quadrant decision is not included, because the LMS decision does not
depend on it.

Statistics and capture
----------------------

* Error mean E. For every tagged symbol with i >= P, with Wmin the window
  metric of the winning test phase: the first such symbol sets E = 4 Wmin,
  and each later one sets E = E - floor(E / 16) + floor(Wmin / 4). E settles
  at about 4 x the mean of Wmin.
* Converged means E < ``cfg_error_limit``. Only noise gives a large E (an
  ONU that did not answer).
* Stored phase. theta(L - 1) + 2048 k after the last tagged symbol, that is
  the whole derotation of the last symbol without the preamble quadrant.

.. list-table:: Capture outputs
   :header-rows: 1

   * - Port
     - Value
   * - ``capture_freq``
     - F
   * - ``capture_phase``
     - stored phase
   * - ``capture_slips``
     - slip count of the burst
   * - ``capture_converged``
     - E < ``cfg_error_limit``
   * - ``capture_error[15:0]``
     - E
   * - ``capture_error[16]``
     - converged
   * - ``capture_error[17]``
     - preamble decision taken
   * - ``capture_error[20:18]``
     - offset found
   * - ``capture_error[22:21]``, ``[24:23]``
     - quadrant of X, of Y
   * - ``capture_error[31:25]``
     - 0

``capture_valid`` is high for one cycle, in the cycle where ``cr_tag`` shows
the last payload symbol (offset 0 to +2), or where the last tagged symbol
would have been shown (offset -1 and -2). It is also high in the cycle where
``cr_tag`` shows an abort, so that the context manager sees one capture for
every burst. It drops the write-back of an aborted burst. The capture values
are the state registers themselves and hold until the next preload.

Stage counts
------------

Cycle 0 is the cycle in which ``eq_out`` shows symbol n. Stage k is the
register whose output shows symbol n in cycle k.

=====  ================================================================
Stage  Content
=====  ================================================================
0      ``eq_out``, phasor of theta(n) (looked up in the previous cycle)
1      products of the NCO derotation
2      r(n)
3      t_b(n) for the eight test phases
4      deviations
5      m_b(n)
10     W_b(n), once m_b(n + 4) has arrived
11     pairwise comparisons of the W_b
12     a(n), k~(n), quarter, Wmin, Q(t_b^), phasor of a(n)
13     LLR products, preamble counts, F and P, E, slip flag
14     shifted sums, best count per offset and polarization, step, slips
15     ``cr_data``, ``cr_tag``, preamble decision, ``capture_valid``
16     ``sb_*`` (``upt_soft_output``)
=====  ================================================================

The loop delays follow from the table. The estimate of symbol n reaches k at
stage 12, F and P at 13 and the step at 14, and the step of cycle n + 14
advances the NCO from symbol n + 14 to n + 15. The estimate of symbol n
therefore first changes theta(n + 15).

The preamble decision must reach the output before the first payload symbol,
which is P - 2 at offset -2. That symbol is formed at stage 15 in cycle
P + 12. Symbol P - 3 reaches the counts at stage 13 in cycle P + 10, its best
counts at stage 14 and the decision at stage 15 in cycle P + 12, exactly in
time. Comparing symbol P - 2 as well would be one cycle late.

The NCO phasor is looked up from the next phase in the cycle before it is
used. At the preload edge it still holds the phasor of the old phase for one
cycle. That symbol is untagged and at least 14 symbols ahead of the burst, so
it never reaches a window or the output.

Soft-bit output
---------------

``upt_soft_output`` registers ``cr_*`` on the free-running core clock. The
flags reset to 0 and ``sb_data`` has no reset. The carrier clock runs at
least until the write-back, one cycle after ``capture_valid``, so ``cr_tag``
is back to zero before the carrier clock gate closes.

Performance
-----------

We ran the model on 2,000-symbol bursts with a 16-symbol preamble, R = 64,
shifts 5 and 11 and a signal-to-noise ratio of 14 dB per component. Payload
errors are counted from the LLR signs.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - 0.008 turns per symbol from a stored 0 (true word 524)
     - F within 33 of the true word after 102 symbols, written back 525,
       no payload error in 1,984 symbols
   * - 0.0125 turns per symbol from a stored 0 (true word 819)
     - F within 33 after 174 symbols, written back 817, no payload error
   * - Initial carrier phase in each of the four quadrants against the stored
       phase
     - quadrants 0, 1, 2 and 3 found for both polarizations, no payload error
   * - Preamble at offsets -2, -1, +1 and +2
     - each offset found, payload framed with ``first`` and ``last`` in place
   * - Noise only
     - E = 11,219, against 1,239 to 1,647 with signal

We therefore take 0.0005 turns per symbol (33 in F) as the tolerance of the
written-back offset, and recommend an error limit of about 6,000 for R = 64.
The limit scales with R squared, because d is a distance in output units.

Unit testbench
--------------

``tests/unit/carrier/gen_vectors.py`` runs the model on two configurations
and writes stimulus and expected vectors for every cycle into
``build/carrier/vectors``. The testbench ``tests/unit/carrier/tb_carrier.sv``
drives ``upt_carrier`` and ``upt_soft_output`` from them and compares, in
every cycle, ``lms_phase``, ``cr_tag``, ``cr_data`` (on payload symbols),
``burst_offset_valid`` and ``burst_offset``, ``capture_valid`` and the capture
values, and the ``sb_*`` register against ``cr_*`` of the cycle before.
The file list is ``tests/unit/carrier/files.f`` and the lint waivers are in
``tests/unit/carrier/lint.vlt``.

.. list-table::
   :header-rows: 1

   * - Vector set
     - Content
   * - ``long_preamble``
     - P = 16, llr shift 0. Six bursts: 0.0125 and 0.008 turns per symbol
       from a stored 0, offsets -2 to +2, an abort at symbol 120, noise only.
   * - ``short_preamble``
     - P = 8, llr shift 2, shifts 4 and 10, R = 90. Offsets -2, +2 and -1, a
       negative frequency, an abort at symbol 4 before the decision.
