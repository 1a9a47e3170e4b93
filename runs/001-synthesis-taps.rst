001: first full synthesis and the tap count
===========================================

All six units had landed, so we synthesized the whole block at the slow
corner with ``TAPS`` at 3 (the plan) and at 2, to set the size parameter
against the planned 50,000 placed cells. Both runs used the committed
synthesis script at 4 threads on commit c40cdfc, with the package edited in
a scratch copy for the second.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Registers
     - Cell area (um2)
   * - 3
     - 72,678
     - 11,978
     - 10,286
   * - 2
     - 63,038
     - 11,018
     - 8,881

The cell area leaves out the 6,320 um2 of macros. Neither setting comes near
50,000. The unit syntheses explain why: the equalizer and LMS engine take
34,200 cells at three taps against the plan's 23,000 (96 multipliers split
into 4-bit halves for 1.0 GHz), the carrier 18,400 against 11,500, the
ingress 7,900 against 6,000 and the context manager 7,200 against 4,500.
Keeping every register for the equivalence checks adds about 5%.

We set ``TAPS`` to 2, the setting nearest the planned size, and corrected
the unit estimates in the specification. Nothing was padded or cut. Two taps
at T/2 spacing span one symbol, which is enough without bulk dispersion at
access reach, and the equalizer's unit bench passes at 2, 3 and 4 taps.
