Lane ingress
============

The lane ingress (``upt_ingress``) takes the four ADC lanes into the core
clock. Each lane has its own write side on its lane clock
(``upt_lane_writer``), which registers the lane word and writes it into a
16-word buffer in flops. One reader on the core clock
(``upt_ingress_reader``) reads the same word of all four buffers, so the lanes
leave the buffers aligned to the same sample. A per-lane delay
(``upt_lane_deskew``) then removes the fixed skew found at calibration.

The buffers, the reader and all pointer synchronizers run at all times and are
never clock-gated. Bursts do not exist for the ingress. It outputs two
samples per lane in every core cycle while it is aligned.

Lane write side
---------------

Each lane clock edge registers the lane word (``lane<k>_data``) and the lane
reset (``lane<k>_rst_n``) in the input registers ``data_in`` and
``lane_reset``. Both inputs have the lane data budget. At the next edge the
registered word is written into the buffer at the 4-bit address
``wr_pointer[3:0]``, and the 5-bit binary pointer steps by one.

The Gray register ``wr_gray`` is loaded at the same edge as the buffer word,
from the next binary pointer. It therefore always holds the Gray code of
``wr_pointer``, and it feeds the core-side synchronizer with no logic in
between. A word is complete in the buffer at the edge that announces it in
``wr_gray``.

While ``lane_reset`` is set, the pointer and ``wr_gray`` are held at 0, no word
is written and the overrun flag is cleared. The first word sampled with
``lane<k>_rst_n`` high is written to word 0. When the ADC interface releases
the four lanes on the same ADC word, the four buffers hold the same samples at
the same addresses, whatever the lane clock phases.

Crossings
---------

Every signal that leaves a lane domain or enters one crosses in one of the
ways below. The synchronizers are ``upt_sync_bit`` (two flops, no reset).

===================  ================  =========================================
Signal               Direction         Crossing
===================  ================  =========================================
``wr_gray`` (5)      lane k to core    Gray code from a register, two flops
``rd_gray`` (5)      core to lane k    Gray code from a register, two flops in
                                       each lane
``lane_reset``       lane k to core    Level, two flops, gives
                                       ``lane_in_reset[k]``
``overfull``         lane k to core    Level, two flops
``buffer_word``      lane k to core    Read only while aligned, two or more
                                       synchronized words behind the write
===================  ================  =========================================

A lane reset reaches the core on ``lane_in_reset`` one lane cycle before the
write pointer jumps back to 0, because the pointer is cleared at the edge after
``lane_reset`` is set. The reader therefore leaves the aligned state before the
jump can be seen. The same order holds at release, where the pointer moves
only after ``lane_reset`` has cleared.

Reader
------

The read pointer ``rd_pointer`` (5 bits) addresses all four buffers. Each word
is read in two core cycles. In the first the reader takes bits 11:0 (samples 0
and 1), in the second bits 23:12 (samples 2 and 3), and the pointer then steps
by one. The reader registers the two samples of each lane in ``pair``, the
older one in element 0. A word is taken into ``pair`` only while the ingress
is aligned.

``rd_gray`` is loaded from the next read pointer at the same edge as
``rd_pointer``. The read pointer is held at 0 from a joint lane reset until the
start of reading, and otherwise steps one word in every two core cycles. It
therefore changes by a single Gray step whenever a lane is running, except at
a core reset, after which the ingress is unaligned and no slip is counted.

Alignment
---------

The reader has four states. ``lanes_aligned`` is 1 in ``ALIGNED`` only.

=============  ===================================================================
State          Meaning and exits
=============  ===================================================================
``UNALIGNED``  After a core reset, a lane reset alone or a slip. Goes to ``ARMED``
               when all four ``lane_in_reset`` are 1 in the same cycle.
``ARMED``      A joint lane reset is seen. The read pointer is held at 0. Goes to
               ``FILLING`` when no lane is in reset.
``FILLING``    All lanes released. Goes to ``ALIGNED`` in the first cycle in which
               every synchronized write pointer lies in 8 to 15, and to
               ``UNALIGNED`` if any lane enters reset alone.
``ALIGNED``    Reading. Goes to ``UNALIGNED`` on a slip or when any lane enters
               reset alone.
=============  ===================================================================

A joint lane reset (all four lanes in reset in the same core cycle) takes every
state to ``ARMED``. A synchronized pointer steps by at most one in a core
cycle, so the first cycle in which all four lie in 8 to 15 is the cycle in
which the slowest one reaches 8. Reading then starts at word 0, exactly eight
words behind the slowest synchronized write pointer.

The core reaches ``ALIGNED`` about 18 core cycles after the release word and
raises ``ing_valid`` 10 cycles later. Which core cycle sees the slowest
pointer reach 8 depends on the lane phases, so the ingress latency can differ
by one word from one alignment to the next. It is constant while the ingress
stays aligned.

The ADC interface must hold the four lane resets together for at least four
lane cycles, so that the core sees them asserted in the same cycle, and must
release them on the same ADC word. A lane released one word late cannot be
told apart from a skew of four samples.

Fill and slips
--------------

``lane_fill[k]`` is the core's view of each lane's fill in words. It is
registered every core cycle as the synchronized write pointer minus the read
pointer, modulo 32.

The lane side keeps its own fill, ``wr_pointer`` minus the synchronized read
pointer, and registers ``overfull`` when that fill reaches 16. The two views
lag in opposite directions. The core's fill is low by up to about one word,
and the lane's fill is high by one or two words, so each end of the window is
judged by the side whose error is safe.

A slip of lane k is counted in a core cycle in which the ingress is aligned,
no lane is in reset, and either

* ``lane_fill[k]`` is below 3 (the reader is two words or less behind the
  writer as seen through the synchronizer), or
* the synchronized ``overfull`` of lane k is set (the writer is one or two
  words from overwriting a word not yet read).

A slip gives one ``lane_slip[k]`` pulse of one core cycle and takes the reader
to ``UNALIGNED``. As the ingress is then unaligned, each event is counted once.
A lane reset is not a slip.

After a joint release the fill lies between 8 and 11 words. In the unit
testbench, with phases wandering by up to 3.2 ns peak to peak, the fill stayed
within 8 to 11. A lane that ran ahead was flagged at a fill of 14, after about
three words of drift, and a lane that fell behind at a fill of 2, after about
six. In both cases alignment was lost before any wrong sample was output.

Deskew
------

Each lane delays its sample stream by ``cfg_lane_skew[k]`` = s samples, 0 to
15. With x the lane's samples in reading order and the current pair holding
x(2n) and x(2n + 1), the output register is loaded with

* ``ing_sample[k][0]`` = x(2n - s)
* ``ing_sample[k][1]`` = x(2n + 1 - s)

The delay line holds the 15 samples before the current pair. It has no reset.
``ing_valid`` rises only when that line holds eight pairs read since
alignment, so no sample from before the start reaches a valid output at any
skew. A lane that leads the others by s samples at the pins is aligned by a
skew of s.

Stage counts
------------

==========================================  ============================
Step                                        Clock edges
==========================================  ============================
Lane pins to ``data_in``, ``lane_reset``    1 lane edge
``data_in`` to buffer word and ``wr_gray``  1 lane edge
``wr_gray`` to the reader                   2 core edges (synchronizer)
``lane_reset`` to ``lane_in_reset``         2 core edges (synchronizer)
``rd_gray`` to the lane fill monitor        2 lane edges, then 1 for
                                            ``overfull``
Read pointer to ``pair``                    1 core edge
``pair`` to ``ing_sample``                  1 core edge, plus s samples
``ALIGNED`` to ``ing_valid``                10 core edges
==========================================  ============================

Resets
------

===================  ===========================================================
Reset                Effect
===================  ===========================================================
Core reset alone     The reader returns to ``UNALIGNED`` with the read pointer
                     at 0, and ``ing_valid``, ``lane_slip`` and the warm-up
                     count are cleared. The lanes keep writing. The ingress stays
                     unaligned until the next joint lane reset, because the core
                     cannot know whether the lanes were realigned while it was
                     held.
One lane alone       That lane stops writing and restarts from word 0 on release.
                     The core sees it on ``lane_in_reset`` and leaves
                     ``ALIGNED`` (no slip is counted). The ingress stays
                     unaligned after the release, until the next joint lane
                     reset.
All four lanes       The reader goes to ``ARMED`` and aligns again after the
                     release, as above.
===================  ===========================================================

The lane reset is synchronous and acts on the edge after it is registered. A
lane that has never been reset holds unknown pointers, which only affect
``lane_fill`` until its first reset.

Reference model
---------------

``model/kilauea_model/ingress.py`` gives ``LANE_NAMES``, ``unpack_word`` and
``pack_word`` for lane words (oldest sample in bits 5:0), ``deskew(samples,
skew)`` for one lane's sample list, and ``symbol_pairs`` to form the
per-symbol sample pairs that the timing loop takes. The model has no
buffer. Its output stream starts at the first sample read after alignment,
and zeros stand for the samples before it.

Unit testbench
--------------

``tests/unit/ingress`` drives four lane clocks of 2.0 ns with independent
triangular phase wander of 2.4 to 3.2 ns peak to peak, periods of 1,900 to
4,300 words and 30 ps of jitter, against a 1.0 ns core clock. Lane k carries a
sample count modulo 61, advanced by its skew (0, 5, 15 and 9 samples). The
prime modulus makes a word read one buffer turn early or late visible. The
checker requires every valid cycle to show the same count on all four lanes,
two more than the cycle before.

=========================================  ==========================================
Run                                        Result
=========================================  ==========================================
Core reset, then first joint lane release  Aligned, samples valid
Drift run of 8,300 words with idle         No slip, every sample aligned and
periods of 6 and 600 words (1.2 us)        continuous, fill 8 to 11
Lane 2 reset alone                         Unaligned at once, no slip, unaligned
                                           for 1,000 cycles after its release
Joint reset after it                       Aligned again
Core reset alone in mid-traffic            Unaligned for 1,000 cycles, until a
                                           joint lane reset
Lane 1 drifting ahead by 12 ns             One slip on lane 1 at fill 14,
                                           alignment lost, no wrong sample
Lane 3 drifting behind by 14 ns            One slip on lane 3 at fill 2,
                                           alignment lost, no wrong sample
Joint release with lanes 1.9 ns apart      Aligned, no slip
=========================================  ==========================================

The testbench passes in the project's simulator and in Verilator, with about
35,400 valid output cycles checked. With the underrun threshold removed from
the reader it fails, as the lane 3 slip is no longer seen.
