Interface specification
=======================

Kilauea-UPT takes four ADC lanes, a burst grant from the MAC scheduler and
APB, and gives 20-bit soft bits to the FEC decoder. This note gives what is
seen at the ports and registers: every port, the register map, the burst
timing, the outcome wherever requests meet on one resource, and the resets.
Edges are ``core_clk`` rising edges, numbered from the edge that samples
``grant_start`` as edge 1 (``E``). ``L`` is the grant length and ``P`` the
preamble length, both in symbols.

Ports
-----

Input and output budgets are counted from the mean clock arrival at the
registers. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output
sees 5 fF.

=================  =====  =========  ===============  ===============================
Port               Width  Direction  Clock            Budget
=================  =====  =========  ===============  ===============================
``core_clk``       1      in                          1.0 ns
``core_rst_n``     1      in         asynchronous     assertion asynchronous, release
                                                      synchronized
``lane<k>_clk``    1      in                          2.0 ns, k = 0 to 3
``lane<k>_rst_n``  1      in         ``lane<k>_clk``  input 0.15 ns min, 0.90 ns max
``lane<k>_data``   24     in         ``lane<k>_clk``  input 0.15 ns min, 0.90 ns max
``grant_start``    1      in         ``core_clk``     input 0.55 ns max
``grant_onu``      8      in         ``core_clk``     input 0.55 ns max
``grant_length``   16     in         ``core_clk``     input 0.55 ns max
``apb_clk``        1      in                          10 ns
``apb_rst_n``      1      in         asynchronous     assertion asynchronous, release
                                                      synchronized
``apb_psel``       1      in         ``apb_clk``      input 4.0 ns
``apb_penable``    1      in         ``apb_clk``      input 4.0 ns
``apb_pwrite``     1      in         ``apb_clk``      input 4.0 ns
``apb_paddr``      12     in         ``apb_clk``      input 4.0 ns
``apb_pwdata``     32     in         ``apb_clk``      input 4.0 ns
``apb_prdata``     32     out        ``apb_clk``      output 4.0 ns
``apb_pready``     1      out        ``apb_clk``      output 4.0 ns
``apb_pslverr``    1      out        ``apb_clk``      output 4.0 ns
``sb_data``        20     out        ``core_clk``     output 0.40 ns
``sb_valid``       1      out        ``core_clk``     output 0.40 ns
``sb_first``       1      out        ``core_clk``     output 0.40 ns
``sb_last``        1      out        ``core_clk``     output 0.40 ns
``sb_abort``       1      out        ``core_clk``     output 0.40 ns
``scan_en``        1      in         chain clock      40% of the period
``test_mode``      1      in         static           held 0 in function, 1 through a
                                                      scan test (shift and capture)
``scan_in``        13     in         chain clock      40% of the period
``scan_out``       13     out        chain clock      40% of the period
=================  =====  =========  ===============  ===============================

Lane ``k`` carries XI, XQ, YI, YQ for k = 0, 1, 2, 3. A lane word holds four
6-bit two's complement samples, two per symbol, the oldest in bits 5:0.

A grant is one cycle of ``grant_start`` with ``grant_onu`` and
``grant_length`` valid in the same cycle. ``grant_length`` counts every symbol
of the burst, preamble included.

APB follows AMBA APB with wait states. Addresses are byte addresses of 32-bit
registers. ``apb_pready`` is a register, low in the first cycle of every
access phase, and an access takes about four APB cycles. The APB master must
be reset by ``apb_rst_n`` and drop any access while the pin is asserted. An
access that its master abandons, by dropping ``apb_psel`` or ``apb_penable``
before ``apb_pready``, gets no answer. It is performed if the bus interface
had already passed it to the core, and not otherwise, so software reads back
any register that such an access may have written. The next access waits
for the abandoned one to be performed or dropped, and is answered only with
its own response.

``test_mode`` also holds the CE pin of every macro low, so the contexts are
kept through a scan test that ends with the core and APB resets asserted
before ``test_mode`` falls, and ``test_mode`` changes only while the core
reset is asserted (Kilauea-UPT specification, Test structures).

Soft-bit output
---------------

``sb_data`` = {Y Q-LLR, Y I-LLR, X Q-LLR, X I-LLR} in bits 19:15, 14:10, 9:5
and 4:0. Each LLR is a 5-bit two's complement value from -15 to +15, and a
positive LLR means bit 0, a positive I or Q. Only payload symbols are output,
``L - P`` of them per burst, one per cycle without gaps. ``sb_first`` and
``sb_last`` mark the first and last payload symbol, with ``sb_valid``. A burst
cut short ends with one cycle of ``sb_abort`` with ``sb_valid`` = 0, and no
later symbol of it is output. There is no backpressure. The flags come from
free-running registers and are 0 after reset.

Burst timing
------------

================================  ===============================================
Event                             Edge
================================  ===============================================
Grant registered                  ``E``
Preload read issued               ``E + 1``
Burst configuration copied        ``E + 1``, the preamble patterns into the carrier
Macros read                       ``E + 2``
``preload_valid``, units loaded   high in the cycle that ends at ``E + 4``
First symbol at the ingress       ``E + 8`` (``GRANT_LEAD``)
output
Last symbol at the ingress        ``E + L + 7``
output
First payload symbol at the       ``E + P + 34``, from ``GRANT_LEAD`` + ``P`` +
pins (``sb_first``)               ``LAT_TIMING`` + ``LAT_EQ`` + ``LAT_CARRIER``
Last payload symbol at the pins   ``E + L + 33``
Six macros written                ``E + L + 34``
Earliest legal next grant         ``E + L + GAP_MIN`` = ``E + L + 36``
================================  ===============================================

The carrier searches the preamble over symbol offsets -2 to +2 and frames the
burst from the best match. The offset found moves the first and last payload
symbol at the pins and the write-back by the same amount, and it is reported
in BURST_OFFSET for the MAC's ranging. The MAC times each grant so that the
burst's first symbol leaves the ingress ``GRANT_LEAD`` edges after edge 1.

Register map
------------

Every register is 32 bits wide. Bits not listed read 0 and, but for
SRAM_COMMAND, are ignored on write. An access ends in ``apb_pslverr`` if its address is not listed or not
a multiple of 4, if it writes a read-only register, if it writes
SRAM_SELECT, SRAM_WDATA0 to 3 or SRAM_COMMAND while the indirect access is
busy, or if it writes SRAM_COMMAND with a value other than 1 or 2 or with a
macro select above 5. A refused write changes nothing.

=======  ==================  ======  ===========  ==============================================
Address  Name                Access  Reset        Fields
=======  ==================  ======  ===========  ==============================================
0x000    CONTROL             RW      0x00000000   [0] enable: grants are accepted
0x004    STATUS              RO/W1C  see fields   [0] lanes aligned (RO), [7:4] lane k in reset
                                                  (RO), [8] misaligned, set in every cycle in
                                                  which the lanes are not aligned, [9] dropped while
                                                  disabled, [10] dropped for lanes, [11] dropped
                                                  during a preload, [12] dropped inside the gap,
                                                  [13] dropped as too short, [14] burst aborted,
                                                  [15] burst not converged, [16] write-back
                                                  masked. Bits 8 to 16 are sticky, reset 0 and
                                                  cleared by writing 1.
0x010    LANE_SKEW           RW      0x00000000   [4k+3:4k] lane k delay, 0 to 15 samples
0x014    TIMING_LOOP         RW      0x000000B5   [3:0] kp shift (5), [7:4] ki shift (11)
0x018    EQUALIZER           RW      0x00004009   [3:0] mu shift (9), [15:8] reference level (64)
0x01C    PREAMBLE_LENGTH     RW      0x00000010   [5:0] preamble symbols (16)
0x020    PREAMBLE_X_LOW      RW      0x00000000   X preamble symbols 0 to 15
0x024    PREAMBLE_X_HIGH     RW      0x00000000   X preamble symbols 16 to 31
0x028    PREAMBLE_Y_LOW      RW      0x00000000   Y preamble symbols 0 to 15
0x02C    PREAMBLE_Y_HIGH     RW      0x00000000   Y preamble symbols 16 to 31
0x030    CARRIER             RW      0x00000394   [3:0] frequency kp shift (4), [7:4] frequency
                                                  ki shift (9), [11:8] LLR shift (3)
0x034    ERROR_LIMIT         RW      0x0000FFFF   [15:0] a burst converged when its error is
                                                  below this
0x040    COUNT_ACCEPTED      RO/WC   0            [15:0] accepted grants
0x044    COUNT_DISABLED      RO/WC   0            [15:0] grants dropped while disabled
0x048    COUNT_LANES         RO/WC   0            [15:0] grants dropped for lanes
0x04C    COUNT_PRELOAD       RO/WC   0            [15:0] grants dropped during a preload
0x050    COUNT_GAP           RO/WC   0            [15:0] grants dropped inside the gap
0x054    COUNT_LENGTH        RO/WC   0            [15:0] grants dropped as too short
0x058    COUNT_ABORTED       RO/WC   0            [15:0] aborted bursts
0x05C    COUNT_UNCONVERGED   RO/WC   0            [15:0] bursts that did not converge
0x060    COUNT_MASKED        RO/WC   0            [15:0] counted when the write-back skips a
                                                  word that it would have written
0x064    COUNT_SLIP0 to 3    RO/WC   0            [15:0] elastic-buffer slips of lane k, at
         (to 0x070)                               0x064 + 4k
0x080    BURST_OFFSET        RO      0x00000000   [2:0] preamble offset of the last burst, -2
                                                  to +2 symbols, [8] an offset has been found
                                                  since reset
0x084    LANE_FILL           RO      live         [8k+4:8k] fill of lane k in words
0x100    SRAM_SELECT         RW      not reset    [7:0] ONU, [10:8] macro: 0 to 3 ``u_ctx0``
                                                  to ``u_ctx3``, 4 ``u_err``, 5 ``u_slip``
0x104    SRAM_COMMAND        RW      0x00000000   write: the whole value 1 starts a read, 2
                                                  starts a write. read: [0] busy, [1] done
0x110    SRAM_WDATA0 to 3    RW      not reset    write data, word 0 = bits 31:0; 32-bit
         (to 0x11C)                               macros take word 0 and return their word in
                                                  SRAM_RDATA0, with SRAM_RDATA1 to 3 reading 0
0x120    SRAM_RDATA0 to 3    RO      not reset    read data of the last indirect read
         (to 0x12C)
=======  ==================  ======  ===========  ==============================================

Counters saturate at 0xFFFF and a write of any value clears them (WC).
Configuration registers are not written by hardware, and a read returns the
value written. The burst-scoped registers below may be written at any time,
bursts running or not. Each accepted grant copies them at ``E + 1`` and the
burst runs on that copy until its write-back. Which burst a write reaches is
given under Contention.

============================================  =====  =======================================
Register                                      Scope  Reason
============================================  =====  =======================================
CONTROL                                       live   enable is judged at the acceptance
                                                     itself
LANE_SKEW                                     live   acts on the lane streams between bursts
                                                     and moves the ingress latency, so it is
                                                     written only with no burst in flight,
                                                     before a joint lane reset
TIMING_LOOP, EQUALIZER, CARRIER, ERROR_LIMIT  burst  read by the units for the whole burst
PREAMBLE_LENGTH                               burst  read by the carrier for the whole burst.
                                                     The acceptance check reads the written
                                                     value, which is the value copied at the
                                                     same edge, so acceptance and framing
                                                     agree
PREAMBLE_X_LOW to PREAMBLE_Y_HIGH             burst  loaded into the carrier's pattern
                                                     register, which is their copy
============================================  =====  =======================================

A context word holds the taps of one filter and one 16-bit field. Tap k sits
at bits 28k+27 to 28k with I in the low 14 bits and Q in the high 14 bits,
two's complement with 1.0 = 4096. Bits 127:112 hold the field: the frequency
offset in ``u_ctx0``, the clock phase tau in ``u_ctx1``, the carrier phase in
``u_ctx2`` and the timing-loop integrator in ``u_ctx3``. The filters are hxx,
hxy, hyx and hyy in that order. ``u_slip`` holds the burst count in bits
31:16 and the cycle-slip count in bits 15:0.

An indirect access is started by writing SRAM_COMMAND after SRAM_SELECT and,
for a write, SRAM_WDATA0 to 3. Busy is set at once. The memory access waits
for a cycle that no preload or write-back takes, and done is set two core
cycles after that. Software polls SRAM_COMMAND until busy is 0.

After a core reset software restores the configuration, then sets CONTROL
enable. Grants are dropped until then.

Contention
----------

================================================  =================================================
Requests that meet                                Outcome
================================================  =================================================
Preload against an indirect access                The preload takes the cycle and the indirect
                                                  access waits one cycle, whatever macro it wants.
                                                  An indirect write that reaches the macro before
                                                  the preload read (edge 2) is read by the
                                                  preload.
Write-back against an indirect access             The write-back takes the cycle and the indirect
                                                  access waits one cycle. An indirect read after it
                                                  returns the written-back word.
Indirect write to the ONU whose burst is in       The write takes effect. The burst's write-back
progress (from edge 2 to the write-back)          skips that macro's word only. It is counted in
                                                  COUNT_MASKED and flagged in STATUS[16] when the
                                                  write-back skips a word that it would have
                                                  written. An indirect read returns the stored
                                                  word.
Grant during a burst                              Dropped for the gap unless it keeps
                                                  ``GAP_MIN``. The running burst is not disturbed.
Grant during a preload (edge 1 on edge 2 to 4)    Dropped, COUNT_PRELOAD.
Same ONU back to back at ``GAP_MIN``              Accepted. The second preload reads the words
                                                  that the first burst wrote back.
Two grants in consecutive cycles                  The second is dropped (preload) when the first
                                                  was accepted.
Configuration write against a grant               A write that the core performs at ``E`` or
                                                  earlier applies to that burst, one performed at
                                                  ``E + 1`` or later to the next accepted grant.
                                                  A dropped grant copies nothing, so a write
                                                  performed around it also applies to the next
                                                  accepted grant.
Converged flag 0 at the write-back                ``u_err`` and ``u_slip`` written, context words
                                                  kept, COUNT_UNCONVERGED, STATUS[15].
Indirect command while one is busy                ``apb_pslverr``, the command and the
                                                  SRAM_SELECT and SRAM_WDATA registers unchanged.
================================================  =================================================

Resets
------

``core_rst_n`` and ``apb_rst_n`` pass through reset synchronizers that assert
within three edges of the pin, or four if the pin meets the setup window of
the first plain stage, and release at the 37th or 38th edge after the pin is
released. Every register
resets synchronously. The lane resets are synchronous to their lane clocks.

===================  ==================================================  ===========================================
Reset alone          Effect                                              In the first cycle after it
===================  ==================================================  ===========================================
``core_rst_n``       Pipeline, sequencer, counters, flags,               A grant is dropped (disabled). An APB
                     configuration and its burst copy return to reset    access in the first three APB cycles may
                     values, CONTROL enable to 0. The lanes stay         still see the reset and end in
                     unaligned until all four are reset together. A      ``apb_pslverr``; it is never performed.
                     burst in progress is dropped without                Later accesses complete normally.
                     ``sb_abort``, its write-back is not done, no
                     macro is accessed in the reset cycles and the
                     memories keep their contents, as do the indirect
                     access registers. An indirect command that has
                     not reached its macro is dropped, and
                     SRAM_COMMAND reads 0. An APB access in flight or
                     started during the reset ends in ``apb_pslverr``
                     at once and is never performed.
``apb_rst_n``        Only the bus interface and its half of the          An access completes normally and sees
                     handshake are cleared. An access in flight is       the written configuration. An access
                     abandoned and not performed unless the core had     started while the synchronizer is still
                     already performed it. Configuration and bursts      asserting the reset, after a pulse shorter
                     continue undisturbed.                               than three APB cycles, waits through the
                                                                         hold and is then performed.
``lane<k>_rst_n``    The lanes lose alignment. A burst in progress ends  A grant is dropped and counted in
                     with one tag that aborts it, ``sb_abort`` at the    COUNT_LANES until all four lanes have been
                     pins, and no write-back. STATUS[8] and STATUS[14]   reset together and are aligned again.
                     are set, COUNT_ABORTED counts it.
===================  ==================================================  ===========================================

An access that meets the start of a core reset may have been performed just
before it and still end in ``apb_pslverr``. The APB side sees a core reset no
later than the acknowledge change that it causes, because the core clears its
acknowledge only in the 17th cycle of the reset, which trails the reset by
more than one APB period and the 3 ns bound on each crossing (specification,
Ordered crossings). The reset lasts at least 33 core cycles, so the cleared
acknowledge reaches the APB side before the reset is released.
