Butterfly equalizer and DD-LMS update
=====================================

The equalizer separates the two polarizations with a 2x2 butterfly of complex
FIR filters (hxx, hxy, hyx, hyy), each with ``TAPS`` taps at T/2 spacing. The
taps live in the DD-LMS update engine (``upt_lms_update``), which adapts them
with a delayed decision-directed LMS as in "Analysis of Signal Processing
Techniques for Optical 112 Gb/s DP-QPSK Receivers with Experimental Data",
section II.E. The butterfly (``upt_butterfly``) reads the tap registers
directly, so the two modules form one loop and are modelled together in
``model/kilauea_model/equalizer.py``.

``TAPS`` is 2 in the package. Every rule below holds for 2 to 4 taps.

Number formats
--------------

All values are two's complement unless marked unsigned. A complex value is
stored as ``{Q, I}``, with I in the lower index.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Scale
   * - Input sample u (``tl_sample``), per component
     - 8
     - integer, the timing loop's output scale
   * - Stored tap h (``taps``, ``preload_taps``, ``capture_taps``)
     - 14
     - 1.0 = 4096
   * - Tap accumulator
     - 20
     - 1.0 = 2^18, the stored tap is bits 19:6
   * - Output z (``eq_out``)
     - 10
     - integer, the input's scale
   * - Phase (``lms_phase``)
     - 16, unsigned
     - one turn = 2^16
   * - Phasor c = (cos, sin) from ``unit_phasor``
     - 9 each
     - 1.0 = 128
   * - Reference level R (``cfg_ref_level``)
     - 8, unsigned
     - output scale
   * - Error e
     - 11
     - output scale
   * - Step shift (``cfg_mu_shift``)
     - 4, unsigned
     - 0 to 15

``unit_phasor(p)`` takes k = ((p + 128) >> 8) mod 256 and gives
round(128 cos(2 pi k / 256)) and round(128 sin(2 pi k / 256)), 128 included.

Butterfly
---------

For symbol n the timing loop delivers the on-time sample u(2n) in
``tl_sample[pol][0]`` and the midpoint u(2n+1) in ``tl_sample[pol][1]``. The
window of symbol n is w[k] = u(2n+1-k) for k = 0 to TAPS-1, so tap 1 is the
on-time sample and taps 2 and 3 come from the previous symbol. Identity taps
are therefore hxx[1] = hyy[1] = 4096 with every other tap zero.

The outputs are

.. math::

   S_x = \sum_k h_{xx}[k]\,w_x[k] + h_{xy}[k]\,w_y[k], \qquad
   S_y = \sum_k h_{yx}[k]\,w_x[k] + h_{yy}[k]\,w_y[k]

with the complex products formed exactly. Each component of z is
floor((S + 2048) / 4096), that is rounded half up, then saturated to
-512 to 511. ``eq_window`` carries the window that formed ``eq_out`` and
changes with it.

The latency from ``tl_*`` to ``eq_*`` is ``LAT_EQ`` = 6 cycles, tag included.
Counting the edge that registers ``eq_out`` for symbol n as E6:

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered
   * - E1, E2
     - sample pair of the symbol
   * - E3
     - full window
   * - E4
     - half products of every tap, with the taps read at this edge
   * - E5
     - per output component, the sum of the upper-half and of the lower-half products
   * - E6
     - rounded and saturated z, and ``eq_window``

Each 8-bit sample is split into a signed upper nibble and an unsigned lower
nibble, so a tap-by-sample product becomes two 14x4 products that fit one
cycle with the tap register's fanout in front of them. The E4 value for one
tap and one component is the pair sum of a complex product, for example
hI wI_hi - hQ wQ_hi, 19 bits wide. E6 forms 16 times the upper sum plus the
lower sum plus 2048, which is S + 2048 exactly.

The window registers hold only the newest pair at E1, E2, E4 and E5. At E3
and E6 the older samples are taken from the previous symbol's register of the
same stage, because the stream is continuous while the unit clock runs.

DD-LMS update
-------------

The update of symbol n uses z, the window and the tag of that symbol, and
``lms_phase``, which arrives in the cycle after ``eq_out`` shows the symbol.
With c the phasor of ``lms_phase`` and s the sign taken as -1 below zero and
+1 otherwise:

1. Decision. sI = s(zI cos + zQ sin) and sQ = s(zQ cos - zI sin), both exact.
   These are the signs of z derotated by -``lms_phase``.
2. Decision in the equalizer frame. With P = R cos and Q = R sin,
   DI = floor((sI P - sQ Q + 64) / 128) and DQ = floor((sI Q + sQ P + 64) / 128).
3. Error. eI = DI - zI and eQ = DQ - zQ. The magnitude of D is at most 363, so e lies
   within -875 to 875.
4. Gradient for tap k of filter hab (output a, input b). With w = w_b[k],
   gI = eI wI + eQ wQ and gQ = eQ wI - eI wQ, which is e_a conj(w).
5. Step. With m = ``cfg_mu_shift``, the step is g for m = 0 and
   floor(g / 2^m) + bit m-1 of g otherwise, which rounds half up.
6. Accumulate. acc = acc + step, saturated to the 20-bit range.

The error is the decision rotated back by +``lms_phase``, minus z. This
equals the derotated error d - z_rot rotated back, up to rounding, because c
has unit magnitude. We form it this way because ``lms_phase`` is only present
in cycle 1, and the table look-up and a 10x9 complex multiply do not fit one
cycle together. The look-up takes cycle 1. R cos and R sin are ready with the
signs at the end of cycle 2, so cycle 3 needs a selection and one addition
instead of a second complex multiply.

Updates are made for symbols with ``eq_tag.valid`` only. Counting the edge
that registers ``eq_out`` for symbol n as T:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Registered
   * - T+1
     - capture
     - z, the newest sample pair of each window, valid and last
   * - T+2
     - phasor
     - cos and sin of ``lms_phase``
   * - T+3
     - decision
     - sI, sQ for each polarization, P and Q
   * - T+4
     - error
     - e for each polarization, full window
   * - T+5
     - product, first half
     - upper-nibble and lower-nibble pair sums of e conj(w), 16 bits each
   * - T+6
     - product, second half, and scaling
     - g shifted by m, and its rounding bit
   * - T+7
     - accumulate
     - tap accumulators, so ``taps`` shows the update from cycle T+7 on

The accumulator write at T+7 is ``LMS_LOOP`` = 7 cycles after the ``eq_out``
register, inside the specification's 8-cycle target.

Update delay
------------

The butterfly reads the taps at E4, two edges before ``eq_out``. An update
written at T+7 is first read at the E4 edge T+8, which belongs to the symbol
whose ``eq_out`` is registered at T+10. The update of symbol n is therefore
first used by symbol n+10, and the model applies it exactly then: before it
forms the output of symbol m it lands, in order, every update of symbols up to
m-10. Untagged symbols count in this delay, because the pipeline advances
every cycle.

Preload, capture and the single writer
--------------------------------------

On the edge where ``preload_valid`` is 1 (edge 5 of the grant) the
accumulators load ``preload_taps`` with zeros in bits 5:0. During a burst the
update stage is the only writer. A preload and an update in the same cycle
cannot occur when grants keep ``GAP_MIN``, and an assertion checks it.

When the update of the symbol with ``eq_tag.last`` is written at T+7,
``capture_valid`` is high for the following cycle. ``capture_taps`` equals
``taps``, the accumulators truncated to 14 bits, which are the taps the
butterfly used last. They hold until the next preload. Truncation costs at
most one stored LSB (1/4096) per burst, and the next burst adapts it away. An
aborted burst has no last symbol, so it raises no ``capture_valid``.

Reset clears the tag pipelines and ``capture_valid``. Samples, products and
accumulators have no reset, and ``eq_out`` is undefined until the first
preload.

Assertions
----------

``upt_lms_update`` carries three properties:

- every tagged symbol enables the accumulator write that lands ``LMS_LOOP``
  cycles after its ``eq_out`` register,
- every accumulator write comes from such a symbol,
- preload and update never write the taps in the same cycle.

Unit testbench
--------------

``tests/unit/equalizer/gen_vectors.py`` runs the model one symbol per cycle
and writes the stimulus and the expected outputs of every cycle into
``build/equalizer/vectors``. ``tests/unit/equalizer/tb_equalizer.sv`` drives
``upt_butterfly`` and ``upt_lms_update`` together, with ``lms_phase`` given in
the cycle after ``eq_out`` shows the symbol, and compares in every cycle:

- ``eq_out``, ``eq_window`` and ``eq_tag`` with the model's symbol six cycles
  earlier,
- ``taps`` with the taps the model used for the symbol three cycles earlier,
  which checks the update delay of 10 symbols,
- ``capture_valid`` and ``capture_taps`` with the model's stored taps.

The preload is given nine cycles before the first symbol at ``tl_*``, as at
edge 5 of a grant. The stream holds four bursts, separated by at least
``GAP_MIN`` symbols:

.. list-table::
   :header-rows: 1

   * - Burst
     - Symbols
     - Signal
     - Start taps
     - m, R
     - End
   * - 1
     - 700
     - QPSK, polarization rotated by 30 degrees, carrier phase 70 degrees, SNR 25 dB
     - identity
     - 2, 64
     - last
   * - 2
     - 200
     - random full-scale samples, random phase in every symbol
     - random, full range
     - 0, 255
     - abort
   * - 3
     - 400
     - QPSK, rotated by -20 degrees, carrier phase turning once in 500 symbols
     - identity with hxy[0] set
     - 5, 90
     - last
   * - 4
     - 60
     - QPSK, rotated by 5 degrees
     - random, half range
     - 1, 127
     - last

Burst 2 drives ``eq_out`` and the accumulators into saturation. The
generator takes ``--taps`` for the package's ``TAPS`` and ``--seed``.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cycles
     - Outputs compared
     - Tap sets compared
     - Captures
     - Saturated outputs
     - Misses
   * - 2
     - 1,620
     - 1,565
     - 1,568
     - 3
     - 22
     - 0
   * - 3
     - 1,620
     - 1,565
     - 1,568
     - 3
     - 25
     - 0
   * - 4
     - 1,620
     - 1,565
     - 1,568
     - 3
     - 37
     - 0

Each run passed in the four-state simulator and in Verilator. Three faults
put in on purpose were each caught: a step without its rounding bit
(1,223 tap misses), the update enable delayed by one cycle (both delay
assertions and the tap comparison), and a preload in the middle of burst 1
(the single-writer assertion).

Size and timing
---------------

Synthesis of each module alone at the SS corner with a 1.0 ns clock, 30 ps
uncertainty, 5% derate and inputs arriving 80 ps after the clock, on LVT
and SLVT cells, gives the figures below.
They are estimates before placement. Synthesis trades the spare time for area,
so every module closes with little slack left. A build for speed has about
280 ps to spare in the LMS engine and 320 ps in the butterfly.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Butterfly cells
     - LMS cells
     - Total
   * - 2
     - 10,088
     - 13,710
     - 23,798
   * - 3
     - 15,080
     - 19,141
     - 34,221
   * - 4
     - 19,722
     - 24,892
     - 44,614

At 3 taps the unit is about 11,200 cells above the 23,000 in the plan. The
multipliers dominate. Each module has 48 real products (14x8 in the
butterfly, 11x8 in the LMS engine), each built as two nibble products, and
about 1,550 and 2,270 registers. The longest paths at 3 taps are:

.. list-table::
   :header-rows: 1

   * - Stage
     - From, to
     - Slack (ps)
   * - Butterfly E4
     - window register to upper half product
     - 0.5
   * - Butterfly E4
     - ``taps`` to lower half product
     - 25.7
   * - LMS decision
     - z to derotated sign
     - 11.4
   * - LMS product, first half
     - error to lower half product
     - 15.7
   * - LMS phasor
     - ``lms_phase`` to cosine
     - 67.7
