Timing loop
===========

The timing loop (``upt_timing_loop``) picks the symbol timing out of the two
samples per symbol that the ingress delivers. Eight linear interpolators
(``upt_interpolator``, four lanes by two outputs) read a 6-sample window of
each lane at the timing phase tau. A Gardner detector
(``upt_gardner_detector``) forms the timing error from both polarizations,
and a proportional-integral loop filter (``upt_timing_filter``) steers tau.
The loop is a decision-free feedback loop with a fixed delay of nine symbols.

The unit runs on its gated clock, one symbol per cycle. Its state (tau and the
integrator) changes only on symbols tagged valid.

Number formats
--------------

==================  ====  ================================================
Quantity            Bits  Format
==================  ====  ================================================
ADC sample          6     Signed integer
tau                 16    Unsigned. Bits 15:14 give the integer sample
                          offset m in the window, bits 13:0 the fraction.
                          One sample (T/2) is 16384.
Weight w            6     Unsigned, tau bits 13:8, 1.0 = 64
Output sample       8     Signed, four times the ADC scale
Timing error e      18    Signed integer
Integrator          16    Signed, in units of 1/256 of a tau step
==================  ====  ================================================

Sample window
-------------

For the symbol n at the ingress output, the window of each lane holds the
pairs of symbols n - 2, n - 1 and n, oldest first:

  v(0..5) = x(2n - 4), x(2n - 3), x(2n - 2), x(2n - 1), x(2n), x(2n + 1)

At the reset value of tau (0x8000, m = 2) the on-time sample is x(2n - 2), so
the loop can move the sampling point by up to two samples either way.

Interpolation
-------------

For tau with offset m and weight w, the on-time sample uses window positions
m and m + 1, and the midpoint half a symbol later uses m + 1 and m + 2.

  y(p) = floor((64 v(p) + w (v(p + 1) - v(p)) + 8) / 16)

with p = m for the on-time sample and p = m + 1 for the midpoint. The result
rounds half up. It is a convex mix of two 6-bit samples, so it lies in -128 to
124 and needs no saturation. The weight uses the six fraction bits below the
offset, and the lower eight bits of tau only accumulate.

``tl_sample[pol][0]`` holds the on-time sample and ``tl_sample[pol][1]`` the
midpoint, each as {Q, I}. Polarization X is built from lanes 0 (I) and 1 (Q),
polarization Y from lanes 2 and 3.

Timing error
------------

With y_on(n) and y_mid(n) the complex on-time and midpoint outputs of symbol
n, the error is summed over both polarizations:

  e(n) = sum over X, Y of Re{ (y_on(n - 1) - y_on(n)) conj(y_mid(n - 1)) }

A symbol sampled late gives a negative error, which moves tau down and the
sampling point earlier. Each product of a 9-bit difference and an 8-bit
midpoint fits 16 bits, and the sum of the four fits 18 bits exactly.

Loop filter
-----------

The gains are powers of two set by ``cfg_kp_shift`` (kp) and ``cfg_ki_shift``
(ki), 0 to 15. Every shift below is arithmetic and rounds half up, which is
shift(v, k) = floor((v + 2^(k - 1)) / 2^k) for k > 0 and v for k = 0.
Rounding keeps the integrator from drifting on a zero-mean error.

For a valid symbol n, in this order:

* integ = sat16(integ + shift(e(n), ki))
* tau = clamp(tau + shift(e(n), kp) + shift(integ, 8), 0, 0xFFFF)

where sat16 limits to -32768 to 32767 and the second line uses the integrator
already updated. tau saturates at the ends of the window, so no sample is
skipped or repeated within a burst. ONUs lock to the downstream clock and
drift little in one burst. On a symbol that is not valid both registers hold.

Loop delay
----------

The phase used for symbol n includes the updates from every valid symbol up
to n - 9, and none after. The model keeps exactly this delay.

====================================  ==========================================
Edge after the ingress output         Step for symbol n
====================================  ==========================================
1                                     Window registers
2                                     Selected samples, differences, weight
                                      (tau read here)
3                                     Interpolation products
4                                     ``tl_sample`` and ``tl_tag``
5                                     Gardner differences and previous midpoints
6                                     Four products
7                                     Error e(n)
8                                     Gain shifts and rounding bits
9                                     Integrator
10                                    tau, and ``capture_valid`` after the last
                                      symbol
====================================  ==========================================

The update from symbol n lands at edge 10. Symbol n + 9 reads tau after its own
edge 1, which is edge 10 counted from symbol n, so it is the first symbol to
see the update. ``LAT_TIMING`` is 4 from ``ing_sample`` and ``ing_tag`` to
``tl_sample`` and ``tl_tag``.

Preload and capture
-------------------

The preload loads tau and the integrator at the edge where ``preload_valid``
is 1 (grant edge 5). The symbol at the ingress output at edge 4 is the first
interpolated with the preloaded phase. For the burst's first symbol at edge 9
that is symbol first - 5. No update is in flight then, because updates follow
only valid symbols and ``GAP_MIN`` leaves the loop idle for far longer than
ten cycles.

``capture_valid`` is 1 for one cycle, in the cycle after edge 10 of the
burst's last symbol (tag.valid and tag.last), which is six cycles after
``tl_tag`` shows that symbol. ``capture_tau`` and ``capture_integ`` are the
loop registers themselves and hold the final state until the next valid
symbol or preload. A burst cut short has no last symbol and is not captured.

At reset tau is 0x8000 and the integrator 0. The tag pipeline and the
capture flag are reset. The window and the arithmetic stages are not.

Reference model
---------------

``model/kilauea_model/timing_loop.py`` implements ``TimingLoop(kp_shift,
ki_shift)`` with ``preload(tau, integ)``, ``step(pairs, valid)`` and
``state()``. ``step`` takes one symbol, returns the on-time and midpoint
samples of both polarizations and applies the update with the nine-symbol
delay above. Its window and previous outputs start at zero, where the RTL
holds unknown values until the stream has filled them. A model that is to
match the RTL is preloaded before the step of the symbol five ahead of the
burst's first one.

From a quarter-symbol timing offset (half a sample) the model converges with
kp = 4 and ki = 9 within about 100 symbols, to tau near 0xA000 for a late
signal and 0x6000 for an early one. Rounded shifts keep the integrator within
a few hundred counts of 0 on a signal without clock drift.

Unit testbench
--------------

``tests/unit/timing`` generates a continuous stream of eight bursts with
band-limited DP-QPSK at two samples per symbol (raised cosine, roll-off 0.5,
6-bit samples near plus or minus 16) and compares every output of the unit
with the model, cycle by cycle. ``gen_vectors.py`` writes the vectors into the
build folder.

==========================================  ===================================
Burst                                       Covers
==========================================  ===================================
Offsets of +0.25 and -0.25 symbol           Convergence both ways
Delay ramp, preload from the last capture   Drift, integrator, chained state
Abort after 120 symbols                     No capture for a cut burst
Delay beyond the window both ways           tau clamped at 0 and 0xFFFF
kp = ki = 0                                 Integrator saturation, zero shifts
kp = ki = 15                                Largest shifts
==========================================  ===================================

Every output of 2,280 cycles matched, with seven captures, in the project's
simulator and in Verilator. With the sign of the Gardner difference reversed
the testbench fails.
