Context manager
===============

The context manager (``upt_context_manager``) accepts burst grants, preloads
the units from the ONU's context, tags the burst's symbols at the ingress
output, collects the units' captures and writes them back. It also holds the
APB slave and every configuration register. It is built from five modules.

=========================  =====================================================
Module                     Contents
=========================  =====================================================
``upt_grant_sequencer``    Grant registers, acceptance, preload steps, symbol
                           tags, gap counter, write mask, unit clock enables
``upt_macro_port`` (x6)    Command registers (chip enable, write enable,
                           address) and the 128-bit or 32-bit channel register
                           of one macro, placed beside it
``upt_apb_slave``          APB bus interface on ``apb_clk`` and the APB half of
                           the register handshake
``upt_register_file``      Core half of the handshake, configuration and its
                           burst copy, status, counters, indirect memory access
``upt_event_counter``      16-bit saturating counter, cleared by a write
=========================  =====================================================

Edges are core clock edges counted from the edge that samples
``grant_start`` as edge 1. ``E`` is that edge, ``L`` the grant length and
``P`` the preamble length.

Burst sequence
--------------

The grant pins are registered at edge 1. The acceptance is decided in the
cycle after it, from those registers and from registered state only, so the
pins see no logic beyond their input register.

======  ==============================================================
Edge    Step
======  ==============================================================
1       ``grant_start``, ``grant_onu``, ``grant_length`` registered
2       Command registers of ``u_ctx0`` to ``u_ctx3`` and ``u_slip``
        take a read of the ONU. Burst copy of the configuration and
        the carrier's pattern register loaded. First gated unit edge.
3       The five macros read
4       Read data captured in the channel registers,
        ``preload_valid`` rises
5       Units load from ``preload_*`` (``preload_valid`` is high in
        the cycle that ends here)
9       First symbol tagged at the ingress output (``ing_tag.first``)
8 + L   Last symbol tagged (``ing_tag.last``)
======  ==============================================================

``u_err`` is not read at preload, because no unit starts from the previous
error. The ``preload_*`` outputs are driven straight from the channel
registers, which sit beside their macros. The units take them only at edge 5,
after which the channel registers are free to collect the captures. An SVA
assertion in ``upt_grant_sequencer`` checks that ``preload_valid`` is high in
exactly the cycle that ends at edge 5 of every accepted grant.

A grant is accepted when all of the conditions below hold. A refused grant
is counted under the first reason in this order and sets its sticky flag.

==========  ===========================================================
Reason      Refused when
==========  ===========================================================
disabled    CONTROL enable is 0
lanes       a lane is in reset, the lanes are not aligned or
            ``ing_valid`` is low
preload     edge 1 falls on edge 2, 3 or 4 of the previous accepted grant
gap         edge 1 is earlier than ``E + L + GAP_MIN`` of the previous
            accepted grant, or its write-back has not been issued
length      ``grant_length`` is not larger than the preamble length
==========  ===========================================================

A grant during core reset is ignored and not counted. The gap is counted by a
17-bit down counter loaded at edge 2 with ``L + GAP_MIN - 1``. Its zero flag
is registered, so the acceptance path sees one flip-flop.

Burst configuration
-------------------

The timing loop, the equalizer and the carrier do not read the configuration
registers directly. The register file keeps a copy of the 54 bits that shape a
burst, loaded at edge 2 with the acceptance (``event_accepted``) as its
enable, so a refused grant loads nothing. The copy resets to the registers'
reset values with ``core_reset``, as the registers themselves do. APB reads,
CONTROL enable and the lane skews use the written registers.

===========================  ====  ===============  ===========================
Copy register                Bits  Written in       Read by
===========================  ====  ===============  ===========================
``burst_timing_kp_shift``    4     TIMING_LOOP      timing loop
``burst_timing_ki_shift``    4     TIMING_LOOP      timing loop
``burst_mu_shift``           4     EQUALIZER        LMS update
``burst_ref_level``          8     EQUALIZER        LMS update, carrier BPS
``burst_preamble_length``    6     PREAMBLE_LENGTH  carrier
``burst_freq_kp_shift``      4     CARRIER          carrier
``burst_freq_ki_shift``      4     CARRIER          carrier
``burst_llr_shift``          4     CARRIER          carrier
``burst_error_limit``        16    ERROR_LIMIT      carrier
===========================  ====  ===============  ===========================

A write that the core performs at edge 1 or earlier reaches the copy of that
burst, and one performed at edge 2 or later waits for the next accepted grant.
The length check compares ``grant_length`` with the written preamble length,
which is the value the copy takes at the same edge, so the check and the
carrier's framing always agree. The preamble patterns are not copied here.
The context manager brings the acceptance out as ``burst_accepted``, and the
carrier loads the written patterns into its own pattern register with it.

The next copy is loaded at edge 2 of the next accepted grant. A grant is
accepted only once the running burst's write-back has been issued (the gap
rule above), so every burst runs on one copy from edge 2 to its write-back.

Symbol tags and aborts
----------------------

The tag register is loaded from a lead counter (6 at edge 2) and a symbol
counter. While tags are being issued, from edge 2 to the last tag, the lanes
are watched. If a lane is in reset, the lanes lose alignment or
``ing_valid`` falls, the next tag is an abort (``abort`` = 1, ``valid`` = 0),
no further tag is issued, and the burst's write-back is dropped. The abort
tag can come before the first symbol when the loss falls within the lead. A
loss after the last tag does not abort the burst, because all its symbols have
left the ingress.

After an abort the sequencer waits 28 cycles (``LAT_TIMING + LAT_EQ +
LAT_CARRIER + 2``) so that the abort tag leaves the carrier and ``cr_tag``
returns to zero, and then ends the burst.

Captures and write-back
-----------------------

Captures are taken only between the last tag and the write-back of a burst
that was not aborted. Each capture loads its fields of the channel registers:

==========================  ==================================================
Capture                     Channel bits loaded
==========================  ==================================================
``timing_capture_valid``    ``u_ctx1[127:112]`` = tau,
                            ``u_ctx3[127:112]`` = integrator
``lms_capture_valid``       ``u_ctx0`` to ``u_ctx3`` bits 111:0 = taps of hxx,
                            hxy, hyx, hyy, unused taps as 0
``carrier_capture_valid``   ``u_ctx0[127:112]`` = frequency,
                            ``u_ctx2[127:112]`` = carrier phase,
                            ``u_err`` = ``carrier_capture_error``,
                            ``u_slip`` = burst count + 1 and slip count +
                            ``carrier_capture_slips``, each saturating at
                            0xFFFF, from the word read at preload
==========================  ==================================================

The write-back is issued at the edge that samples ``carrier_capture_valid``:
the command registers take a write of every enabled macro and the macros
are written one edge later, from the channel registers loaded at the same
edge. A macro is enabled unless the write mask has its bit, and the four
context macros are enabled only when ``carrier_capture_converged`` is 1. The
timing and LMS captures precede the carrier capture by their stage counts.

The write mask has one bit per macro (``u_ctx0`` to ``u_ctx3``, ``u_err``,
``u_slip``). It is cleared at edge 2 and a bit is set when an indirect write to
that macro and to the burst's ONU is issued while the burst is live. Every
such write reaches its macro at edge 4 or later, after the preload read, so
the burst never started from the value that the mask protects. A write that
reaches the macro at edge 2 is read by the preload and is not masked.

Burst gap
---------

The carrier raises ``carrier_capture_valid`` in the cycle in which ``cr_tag``
shows the last tagged symbol, or up to two cycles later when it frames the
burst at a late preamble offset. That is at edge ``E + L + 32`` to
``E + L + 34`` counted as the edge that loads it. The write-back is then
issued at ``E + L + 33`` to ``E + L + 35`` and the macros are written one edge
later. The earliest legal next grant has edge 1 at ``E + L + GAP_MIN`` and
issues its read at edge 2, so the sequencer must be idle in the cycle after
``E + L + GAP_MIN``.

* With ``GAP_MIN`` = 36 the sequencer accepts every grant that keeps the gap
  for a carrier capture loaded up to edge ``E + L + 35``, one cycle later than
  the carrier needs. The cycle-level model shows this, and with ``GAP_MIN`` =
  35 and a capture at that edge it finds a legal grant refused.
* The next preload lands at ``E + L + GAP_MIN + 4``, at least five edges
  after the latest carrier capture, so no unit is loaded while it holds the
  previous burst.

The package value of 36 therefore stands.

Unit clock enables
------------------

The four ``unit_clock_enable`` bits are one signal. It is the acceptance
decision itself in the cycle after edge 1, so that the first gated edge is
edge 2, then a register set at edge 2. The register falls one edge after the
write-back has been issued or the abort flush has ended, so every capture
pulse and the abort tag have returned to zero before the unit clocks stop. The
enable is ORed with ``core_reset``.

Memory ports and indirect access
--------------------------------

Each macro has its own command register set and channel register, so the
layout can put them in the channel beside the macro. The command of a cycle
is chosen in this order:

1. preload read (the edge after an accepted grant),
2. write-back (the edge that samples the carrier capture),
3. indirect access from the register file.

The indirect access waits while either of the first two takes the cycle,
whatever macro it wants. The macro chip enable is the command register ANDed
with the inverted core reset. A command registered in the cycle before a core
reset therefore never reaches its macro in the reset cycles.

Each macro's clock passes a clock gate at the top level that this chip enable
opens, so a macro is clocked only in the cycles in which it is
accessed, and never in a reset cycle.

An indirect command is issued at edge ``k``, reaches the macro at ``k + 1``,
and read data is taken into SRAM_RDATA at ``k + 2``, when busy falls and done
rises. Writes to SRAM_SELECT, SRAM_WDATA or SRAM_COMMAND while busy end in
``apb_pslverr`` and are ignored, so the command's fields are stable until it
has finished.

Register handshake
------------------

Every configuration register is in the core domain. The APB side holds the
bus interface, its request toggle, the request fields and a reset echo. Two
bundles of ``upt_sync_bit`` cross the domains:

* core to APB: ``core_reset`` and the acknowledge toggle,
* APB to core: the request toggle, ``apb_reset`` and the echo.

The request fields (address, data, write) are held from the toggle to the next
request, and the core takes them at the edge that sees the toggle. The
response data and error are held by the core until the next request. Within
a bundle, a change that must be seen after another is launched after it by
more than the bound on the crossing (specification, Ordered crossings).

The APB side starts a request when the bus is in its access phase, the core
is not seen in reset, its own reset synchronizer is not asserting and the
request level equals the acknowledge level. It answers with ``apb_pready``
when the acknowledge arrives, or with ``apb_pslverr`` at once when it sees
the core reset. An access that its master abandons before the answer leaves
the APB side waiting for nothing: it answers no access with the response of
another, and the level rule holds a new request back until the acknowledge
of the abandoned one has arrived. Seeing the core reset also clears its
request level and sets the echo. The core side serves a request when its
levels differ and all of the following hold:

* it is out of reset,
* the APB reset is not seen,
* the echo is low,
* since the last cycle of its own reset, it has seen the APB reset or the
  echo.

The last rule keeps a request that was made before the APB side saw a core
reset from being served after it. The APB reset clears the core's
acknowledge level at once. A core reset clears it in its 17th cycle, after
16 cycles asserted in a row, so that the APB side sees the reset first. Both
sides then come back to level 0.

The rules assume that the core reset lasts at least 17 core cycles, so that
the acknowledge is cleared, and longer than the round trip of the echo, so
that the echo of one reset is gone before the next one's last cycle. The
reset synchronizer holds it for at least 33 core cycles.

Resets
------

======================  =====================================================
Reset alone             Effect
======================  =====================================================
core                    Sequencer, tags, enables, counters, flags,
                        configuration and its burst copy return to their
                        reset values, CONTROL enable to 0. A burst and its
                        write-back are dropped, no macro is accessed in the
                        reset cycles and the memories keep their contents.
                        An APB access in flight or started in reset ends in
                        ``apb_pslverr`` and is never performed.
APB                     Only the bus interface and the APB half of the
                        handshake are cleared. The core drops a request it
                        has taken but not yet performed. Configuration and
                        bursts continue.
lane ``k``              The running burst is aborted as above and grants are
                        refused (lanes) until all four lanes have been reset
                        together and are aligned again.
======================  =====================================================

Model checking
--------------

Two Murphi models in ``formal/`` were checked with rumur before the RTL was
written and kept in step with it. ``formal/run_models.sh`` builds and runs
both (``make model``) and fails on any error.

``context_messages.m`` is the protocol at message level: two ONUs, two words
(one context word, ``u_slip``), two grants, two APB indirect accesses, one
core reset, one APB reset and one abort. Each synchronizer bundle is an
in-order queue of level changes, so the receiver may see them at any later
time. A message that its receiver does not expect in its state is an error.
It checks that every word holds its latest write, that a burst starts from
its ONU's latest written state, that the units hold one burst at a time, that
an access is served at most once, never after the bus was told it failed, and
never answered without being served, and that the bus and the sequencer can
always return to idle.

``context_sequencer.m`` is the sequencer cycle by cycle with the stage counts
of the package, two ONUs, grant lengths of 1 and 2 with a preamble of 1, two
grants, one indirect access and one disturbance (lane loss or core reset).
The carrier capture comes from one cycle before to two cycles after the last
tagged symbol is at the pins, and the burst may or may not converge. It checks
the preload edge, the tag edges, that the memory words hold their latest
writes, that no legal grant finds the sequencer busy, that no unit is
preloaded while it holds the previous burst, that the unit clocks run while a
unit holds symbols, that every indirect access reaches its macro, and that it
always completes.

============================  ===========  ========  ====================
Model                         States       Time      Result
============================  ===========  ========  ====================
``context_messages.m``        9,358,287    75 s      no error
``context_sequencer.m``       1,216,198    66 s      no error
============================  ===========  ========  ====================

Both run with two threads. To stay within five minutes the sequencer model
allows at most one of an APB command, a lane loss or a core reset in any one
cycle, uses bursts of at most two symbols, and leaves out the register
handshake, which the message model covers. The message model leaves out
cycle timing and the slot order.

What the models found, each now a case in ``tests/unit/context``:

* A request toggled just before the APB side saw a core reset reached the
  core after its reset ended and was served, although the bus had already
  been answered with ``apb_pslverr``. This is why the core waits for the echo
  or the APB reset before it serves again (test: core reset).
* A core that rearmed only when it saw equal request and acknowledge levels
  missed a request that arrived just after an APB reset, and then waited for
  ever. The core therefore serves any level difference once the rules above
  allow it (test: APB reset).
* Without the write mask an APB write to the live ONU is lost at the
  write-back (test: live slip write).
* With ``GAP_MIN`` = 35, a capture at the latest allowed edge makes a legal
  grant find the sequencer busy (test: back to back).
* An indirect access issued in the cycle that the preload or the write-back
  takes is lost unless it waits (tests: preload collision, write-back
  collision).
* Gates closed two cycles early stop a unit while it still holds the abort
  tag (test: lane reset).

Unit testbench
--------------

``tests/unit/context/tb_context.sv`` drives the context manager with both
reset synchronizers, the six memory wrappers and their models, and plays the
timing loop, LMS and carrier units. It compares the memories with the
contents the rules above predict after every case, and watches the preload
edge, the first tag edge, the unit clock enables and the macro enables in
reset. The collision cases look at internal signals of the device to meet
the slot exactly.

==============================================  ========================
Case                                            Checked
==============================================  ========================
Basic burst, read back over APB                 preload, tags, write-back
Same ONU back to back at exactly ``GAP_MIN``,   second preload sees the
capture two cycles late                         first write-back
Grant errors (during preload, inside the gap,   each counted once, burst
too short, unaligned, disabled)                 undisturbed
APB write to the live ONU's ``u_slip``          taps written, word
                                                skipped, counted, flagged
Burst that did not converge                     context kept, statistics
                                                written, counted
Indirect read against the preload slot          access waits one cycle
Indirect write against the write-back slot      access waits one cycle
Lane reset alone in mid-burst, grant in the     abort, no write-back,
first cycle after realignment                   grants refused, counted
Core reset alone in mid-burst with an access    ``apb_pslverr``, access
in flight, APB at 25 ns                         never performed, grant and
                                                access right after reset
APB reset alone after an odd number of          no access performed,
accesses, in mid-burst                          configuration kept
==============================================  ========================

The bench runs in the simulator and in Verilator (6,552 core cycles, 3,901
checks, no miss). With the echo rule removed it fails the core reset case,
and with the mask never set it fails the live slip write case and every
later comparison of the memories.
