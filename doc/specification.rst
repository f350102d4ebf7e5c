Oloron-VEQ specification
========================

Oloron-VEQ (`veq`) is the decision-directed Volterra equalizer of the 1024-QAM backhaul modem. It takes one
complex symbol per core clock cycle from carrier recovery on the west edge, multiplies a kernel of linear and
odd-order memory taps, slices the sum for the active constellation, adapts every coefficient by sign-error LMS, and
passes equalized samples and hard decisions to the LDPC demapper on the east edge. Kernels and slicer settings for up
to 16 profiles are kept in four single-port SRAMs and swapped at frame boundaries. The modem SoC carries two
instances, one per polarization.

This document fixes every width, rounding, latency and control outcome. The reference model in ``model/`` follows it
bit for bit and cycle for cycle, and the RTL matches the model. The ports and registers are tabulated in the
interface document (Oloron-VEQ interface).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Registers
   * - ``clk``
     - 150 MHz (6.6667 ns); 137.5 MHz (7.2727 ns) in releases 1.0 to 1.2
     - datapath, kernel banks, register file, BIST port, SRAMs
   * - ``cfg_clk``
     - 50 MHz (20 ns), asynchronous to ``clk``
     - register port front end

The testbench runs ``clk`` at 6.65 ns, 0.25% faster than the grade's period. It launches every register request on
a ``cfg_clk`` edge at least 1 ns from every rising ``clk`` edge and searches 40 ``cfg_clk`` cycles for one. At
6.6667 ns the two clocks stand within 0.001 ns of a 3 to 1 ratio, so their phase moves by only 0.002 ns a ``cfg_clk``
cycle, and a request planned near a ``clk`` edge finds no edge to launch from. At 6.65 ns the phase moves by 0.05 ns a
cycle, 2 ns over the search. The workload's power, simulated at the same rate, then reads about 0.25% high.

In functional mode (``func``) ``scan_en`` and ``test_mode`` are low. In scan shift mode (``shift``) both are high and
both clocks run at 25 MHz. The tester holds ``rst_n`` and ``cfg_rst_n`` inactive through a shift and moves them only
with the clocks stopped, because test mode hands both straight to the registers of both clocks. Every flip-flop is a scan flip-flop. Chain 0 holds the ``cfg_clk`` registers and chains 1
to 7 the ``clk`` registers. No chain ends on a synchronizer's first stage or on a flip-flop without a reset, so
``scan_out`` is known after reset in functional mode.

The block is hardened as one level with no partition inside it, so the sign-off timing of the flat netlist is the
block's flat timing, with no hierarchy to merge.

Number formats and operators
----------------------------

All values are two's complement unless marked unsigned. A format Qm.f has m integer bits including the sign and f
fractional bits. Two operators are used throughout.

``rnd(v, s)``
   Rounds half up by ``s`` bits: ``floor((v + 2^(s-1)) / 2^s)`` for ``s >= 1``, and ``v`` for ``s = 0``. Ties go toward
   plus infinity for both signs.

``sat(v, n)`` and ``usat(v, n)``
   Clamp ``v`` to the ``n``-bit signed range ``[-2^(n-1), 2^(n-1) - 1]`` or the unsigned range ``[0, 2^n - 1]``.

Every rounding in the block is ``rnd`` and every sum that can overflow saturates.

.. list-table:: Formats
   :header-rows: 1

   * - Quantity
     - Width
     - Format
   * - input sample ``x`` (``in_i``, ``in_q``)
     - 10
     - Q1.9
   * - tap operand ``u``
     - 12
     - Q1.11
   * - ``|x|^2`` (``m2``) and ``|x|^4`` (``m4``)
     - 12 unsigned
     - Q1.11 unsigned
   * - coefficient ``c``
     - 12
     - Q2.10
   * - accumulator ``a``
     - 18
     - Q2.16
   * - stored coefficient (SRAM slot half)
     - 16
     - Q2.14
   * - tap product ``p``
     - 16
     - Q3.13
   * - equalized sample ``y`` (``out_i``, ``out_q``)
     - 12
     - Q2.10
   * - slicer input ``z``
     - 16
     - Q8.8, in units of half the level spacing
   * - slicer gain ``g``
     - 16 unsigned
     - Q6.10 unsigned

Kernel
------

The kernel has ``T = LINEAR_TAPS + 3`` complex taps. ``LINEAR_TAPS`` is a parameter of the RTL and the model, set to
2, the value from 2 to 5 that comes nearest the planned 33,000 cells. Tap ``j`` has operand ``u_j`` and coefficient ``c_j``.

.. list-table::
   :header-rows: 1

   * - Tap index ``j``
     - Operand for symbol ``n``
   * - ``0`` to ``LINEAR_TAPS - 1``
     - ``x[n-j] * 4`` (linear, exact)
   * - ``LINEAR_TAPS``
     - ``v3[n]``, third order, newest symbol
   * - ``LINEAR_TAPS + 1``
     - ``v3[n-1]``, third order, previous symbol
   * - ``LINEAR_TAPS + 2``
     - ``v5[n]``, fifth order, newest symbol

``x[n-k]`` is the k-th valid symbol before ``n``. Delay lines advance only with a valid symbol, in bypass too, and hold
zero after a core reset.

The basis values of symbol ``n`` with components ``xi`` and ``xq`` are computed per component as follows.

.. code-block:: text

   m2  = usat(rnd(xi*xi + xq*xq, 7), 12)
   v3  = sat(rnd(x * m2, 9), 12)         for x = xi and x = xq
   m4  = usat(rnd(m2 * m2, 11), 12)
   v5  = sat(rnd(x * m4, 9), 12)         for x = xi and x = xq

Each tap product is a complex multiply rounded to 16 bits, and the equalized sample is their saturating sum.

.. code-block:: text

   p_j.i = rnd(u_j.i*c_j.i - u_j.q*c_j.q, 8)
   p_j.q = sat(rnd(u_j.i*c_j.q + u_j.q*c_j.i, 8), 16)
   y.i   = sat(rnd(sum over j of p_j.i, 3), 12)
   y.q   = sat(rnd(sum over j of p_j.q, 3), 12)

The sums over ``j`` are exact (no intermediate saturation). The I part of a product always fits in 16 bits, and the Q
part can overflow only at plus 32768 (all four operands at minus 2048), so only the Q part saturates. The coefficient is the rounded top of the accumulator of
each component, ``c = sat(rnd(a, 6), 12)``.

Pipeline
--------

A symbol is on the west pins in cycle 0. Stage S1 captures it at the end of that cycle, and stage ``Sk`` registers its
result at the end of cycle ``k - 1``. The pipeline never stalls.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registered at end of cycle
     - Contents
   * - S1
     - 0
     - input registers
   * - S2
     - 1
     - ``m2``; symbol tags (bypass, parameter set, swap)
   * - S3
     - 2
     - ``v3``, ``m4``
   * - S4
     - 3
     - ``v5``; every tap operand ``u_j``; the adapt bit
   * - S5
     - 4
     - the four real products ``u.i*c.i``, ``u.q*c.q``, ``u.i*c.q`` and ``u.q*c.i`` of every tap, exact, using the
       coefficients held during cycle 4
   * - S6
     - 5
     - every tap product ``p_j``; partial sums of the ``p_j`` may start here
   * - S7
     - 6
     - ``y``
   * - S8
     - 7
     - the gain products ``y*g``, exact in every bit that can reach ``z``
   * - S9
     - 8
     - ``|z|``, its sign and its comparisons with every threshold and every reference
   * - S10
     - 9
     - output registers, which take the decisions directly, with the equalized or bypassed sample, frame start and
       profile carried beside the slicer; error signs
   * - S11
     - 10
     - accumulator and coefficient update

Outputs appear on the east pins in cycle 10, so the forward latency is 10 cycles for every profile and in bypass. The
error of a symbol reaches the accumulators and coefficient registers at the end of cycle 10, so the update delay is 11
cycles. The coefficients used by a symbol that arrives in cycle ``t`` hold every update that landed at the end of cycle
``t + 3`` or earlier. At full rate, symbol ``n + 7`` is the first that is multiplied with the update of symbol ``n``.

A complex multiply with rounding does not fit one cycle at the slow corner in this library (about 7.5 ns of logic
against 6.7 ns available at 137.5 MHz, and 6.1 ns at 150 MHz), and neither does the gain multiply with rounding, so each is split after its exact
products. The two extra stages keep the latency within the limits of 13 cycles forward and 14 for the update.
The output registers take the decision logic of S10 directly, so the last forward stage carries logic like every
other stage. S9 makes every comparison of ``|z|`` that the slicer needs, and S10 makes the selections: the axis order
of a cross corner, the level, the decision and the error sign of the chosen level. The decision and the error sign
then take about the same logic, so the forward path and the update loop are balanced at S10.

When ``out_valid`` is low, ``out_frame_start``, ``out_i``, ``out_q``, ``out_dec_i``, ``out_dec_q`` and
``out_profile`` are zero. Input fields other than ``in_valid`` are ignored in a cycle where ``in_valid`` is low.

Slicer
------

The slicer uses the parameter set of its own symbol: gain ``g``, constellation code, step and eight ring offsets
``o[0]`` to ``o[7]`` (signed 8 bits, ``o[0]`` belongs to the outermost ring). First the gain is applied per component.

.. code-block:: text

   z = rnd(y * g, 12)

The result always lies between minus 32767 and plus 32751, so it needs no saturation. Each axis then has ``K`` levels per sign, at nominal positions ``(2k + 1) * 256`` for ``k = 0 .. K - 1``.

.. list-table:: Constellation codes
   :header-rows: 1

   * - Code
     - Constellation
     - ``K``
     - Corner size ``C``
   * - 0
     - QPSK
     - 1
     - 0
   * - 1
     - 16-QAM
     - 2
     - 0
   * - 2
     - 64-QAM
     - 4
     - 0
   * - 3
     - 256-QAM
     - 8
     - 0
   * - 4
     - 1024-QAM
     - 16
     - 0
   * - 5
     - 32-QAM cross
     - 3
     - 1
   * - 6
     - 128-QAM cross
     - 6
     - 2
   * - 7
     - 512-QAM cross
     - 12
     - 4

Ring offsets move the reference position of the outer levels, so that a compressed outer ring is still met by its
decision region. Level ``k`` has the offset ``off(k) = 2 * o[K - 1 - k]`` when ``K - 1 - k <= 7`` and zero otherwise,
its reference ``r_k = (2k + 1) * 256 + off(k)``, and the threshold between levels ``k - 1`` and ``k`` is
``t_k = 512 * k + floor((off(k - 1) + off(k) + 1) / 2)`` for ``k = 1 .. K - 1``. With offsets limited to 8 bits the
thresholds always increase with ``k``.

For each axis, with ``a = |z|`` taken without saturation:

1. The level ``k`` is the number of thresholds ``t_k`` that are less than or equal to ``a``.
2. For a cross constellation (``C > 0``), when both axes have ``k >= K - C`` the point lies in a missing corner. The
   axis with the smaller ``a`` is then set to level ``K - C - 1``; when both ``a`` are equal the Q axis is moved.
3. The decision is ``k`` when ``z >= 0`` and ``-(k + 1)`` when ``z < 0``, as a 5-bit two's complement number
   (``out_dec_i``, ``out_dec_q``).
4. The signed reference is ``d = r_k`` when ``z >= 0`` and ``d = -r_k`` otherwise. The error is ``e = d - z`` and its
   sign ``s`` is ``+1`` when ``e >= 0`` and ``-1`` when ``e < 0``.

Adaptation
----------

Each component of each tap has an 18-bit accumulator. For a symbol that updates, with error signs ``s.i`` and ``s.q``,
the operand ``u_j`` that the symbol itself was multiplied with at S5, and the step ``step`` (0 to 15) of its parameter set:

.. code-block:: text

   d.i = s.i * u_j.i + s.q * u_j.q
   d.q = s.q * u_j.i - s.i * u_j.q
   a.i = sat(a.i + rnd(d.i, step), 18)
   a.q = sat(a.q + rnd(d.q, step), 18)

This is the sign-error LMS step ``a += mu * csgn(e) * conj(u)``. A symbol updates only if it was valid, it is not
bypassed, adaptation was enabled (``CTRL.adapt_en``) at the edge at which it entered S4, and no kernel swap happened at
an edge after that one, up to and including the edge of its update. The flagged symbol of a switch therefore updates
the new kernel, and older symbols whose updates would land at or after the swap edge do not update at all. Regressor delay lines advance with
their own symbol, so an error is always paired with the operands of its own symbol.

Kernel banks
------------

Each SRAM (``u_bank.u_mem0`` to ``u_mem3``, RM_IHPSG13_1P_64x64_c2_bm_bist) holds 64 words of 64 bits. A word holds
two 32-bit slots, slot 0 in bits 31:0. Profile ``p`` (0 to 15) and row ``r`` (0 to 3) are at address ``{p, r}`` in all
four memories, so a row is eight slots: slot ``s`` is in memory ``s / 2`` (integer division), half ``s mod 2``.

.. list-table:: Row layout of a profile
   :header-rows: 1

   * - Row
     - Slot
     - Bits
     - Contents
   * - 0
     - ``j`` (0 to ``T - 1``)
     - 15:0 and 31:16
     - stored coefficient of tap ``j``, I and Q (Q2.14)
   * - 1
     - 0
     - 15:0, 18:16
     - gain ``g``, constellation code
   * - 1
     - 1
     - 3:0
     - step
   * - 1
     - 2
     - 7:0, 15:8, 23:16, 31:24
     - ring offsets ``o[0]`` to ``o[3]``
   * - 1
     - 3
     - 7:0, 15:8, 23:16, 31:24
     - ring offsets ``o[4]`` to ``o[7]``

Row 0 slots from ``T`` to 7, the unused bits of row 1 and rows 2 and 3 are kept for firmware and never read by the
bank controller. Loading a kernel sets each accumulator to the stored value times 4. Writing a kernel back stores
``sat(rnd(a, 2), 16)`` of each accumulator into slots 0 to ``T - 1`` of row 0 under the SRAM bit mask, so the other
slots of the row are left as they were.

Profile switch
--------------

A profile switch is announced on the west port by a valid symbol with ``in_switch`` high and the new profile on
``in_profile`` (the flag). It takes effect at the first valid symbol with ``in_frame_start`` high that arrives at least
16 valid symbols after the flag (the flagged symbol). In that count the flag symbol is symbol 0, so a frame start
that is the 16th valid symbol after the flag qualifies. The switch is committed when the flagged symbol is captured
at S1. The flagged symbol and all later symbols use the new kernel and the new parameter set.

The block keeps a committed profile and at most one pending target. Each flag is judged when its symbol is captured
at S1, after a commit in the same cycle.

.. list-table:: Flag outcomes
   :header-rows: 1

   * - State when the flag is captured
     - Flag profile
     - Outcome
   * - nothing pending
     - the committed profile
     - no change
   * - nothing pending
     - another profile
     - pending, notice counted from this flag
   * - pending, not forced
     - the pending target
     - no change; the original notice stands
   * - pending, not forced
     - the committed profile
     - the pending switch is cancelled
   * - pending, not forced
     - any other profile
     - replaces the pending target, notice counted from this flag
   * - pending, forced
     - the pending target
     - no change
   * - pending, forced
     - any other profile
     - replaces the target, stays forced, notice counted from this flag

A forced switch is the reload that follows clearing bypass. While ``CTRL.bypass`` is set, flags and frame starts
take no switch and reach no bank, and no flag outcome above applies. A symbol is judged with the ``bist_en`` value of its own cycle on the pins. Every cycle in which
``bist_en`` is high, with or without a valid symbol, sets the notice count of a pending switch to zero instead of
advancing it, and a frame start captured in such a cycle is ignored. Flags are judged as usual during BIST. A switch is therefore taken only at
a frame start at least 16 valid symbols after ``bist_en`` falls.

A frame start that arrives with a switch pending (forced or not) but less than 16 valid symbols after the flag takes
no switch and sets ``STATUS.short_notice``. The switch then waits for the next frame start. A frame start captured while
``CTRL.bypass`` is set, during BIST, or on the first valid symbol after bypass is cleared (symbol 0 of the forced
reload) never sets ``short_notice``.

When the switch is committed, the bank controller has already read rows 0 and 1 of the target into the staging
registers (one 32-bit register beside each tap) and into the inactive one of the two slicer parameter sets. When the
flagged symbol enters S4, every accumulator is loaded from its staging register and every staging register takes the
rounded old accumulator, in the same cycle (the swap). The coefficient registers take the new kernel at the same edge,
so the flagged symbol is the first multiplied by it. Updates that would land at or after the swap edge from symbols
older than the flagged symbol are dropped. The bank controller then writes the staging registers back to row 0 of the
old profile, unless the accumulators held no profile.

.. list-table:: Switch cases
   :header-rows: 1

   * - Case
     - Outcome
   * - switch to another profile
     - new kernel and parameter set from the flagged symbol on; old kernel written back
   * - flag to the committed profile with nothing pending
     - no reload and no write-back; adaptation goes on
   * - flag back to the committed profile while a switch is pending
     - pending switch cancelled; the adapted kernel stays
   * - frame start less than 16 symbols after the flag
     - no switch there; ``STATUS.short_notice`` set; the next frame start is judged again
   * - flag on the flagged symbol or after it
     - judged against the new committed profile; can arm the next switch
   * - accumulators hold no profile (after reset, bypass or BIST)
     - the switch loads the new kernel and writes nothing back

The accumulators hold a profile (``STATUS.kernel_valid``) from the swap of a switch until a core reset, setting
bypass, or a cycle with ``bist_en`` high. A write-back that has not reached the SRAM when ``bist_en`` rises is dropped.

Waiting flag
~~~~~~~~~~~~

Besides the switch state, the block keeps the last flag that the link has not yet acted on, the waiting flag, in bypass
and out of it. Only flags on the west port become waiting flags, never the forced reload. ``STATUS.flag_waiting`` and
``STATUS.waiting_profile`` show it. Every valid symbol is judged, whatever ``CTRL.bypass`` and ``bist_en``, with the
frame start first:

1. A frame start at least 16 valid symbols after the waiting flag ends the wait, because the link has switched there.
   The flag symbol is symbol 0, as for a switch.
2. A flag with another profile than the waiting flag, or with no flag waiting after step 1, becomes the waiting flag,
   and its count starts at this symbol. A flag with the waiting flag's profile leaves the count as it is.

The count advances through BIST, because the link does not see it, while the notice of a switch is zeroed by
``bist_en``. The two counts can therefore differ, and out of bypass only the switch's notice decides a switch.

When bypass clears, the forced reload takes the waiting flag's profile if a flag is waiting at the write, and
``start_profile`` otherwise. The target is fixed at the write, and ``STATUS`` shows it as the pending target at once. A
frame start on the first symbol after the write can end the wait but does not change the target. The notice of the
forced reload is still counted from that first symbol, because the bank controller can only read the target once the
banks are released. Until the reload, symbols stay bypassed, so a late reload never equalizes with the wrong kernel.
Once the link has switched in bypass, firmware names the profile with ``start_profile``, as before any flag.

.. list-table:: Flags around bypass
   :header-rows: 1

   * - Case
     - Outcome
   * - flag in bypass, bypass cleared before the flag's frame start
     - the forced reload takes the flag's profile
   * - flag in bypass, its frame start (16 or more symbols later) also in bypass
     - the wait ends there, and the forced reload takes ``start_profile``
   * - frame start 16 or more symbols after the waiting flag but less than 16 after the clear
     - no switch at that frame start and ``STATUS.short_notice`` set; the reload of the flag's profile takes the next
       frame start
   * - second flag in bypass with another profile
     - the second flag names the reload, with its count started at that flag
   * - second flag in bypass with the same profile
     - no change; the first flag's count stands
   * - flag with the same profile on the frame start that ends the wait
     - the wait ends, and the flag waits again with its count started at this symbol
   * - switch pending when bypass is set
     - the pending switch is cancelled, its flag stays waiting and can name the reload
   * - flag on the first valid symbol after the clear
     - judged after the forced reload as a flag to a forced switch, so a flag with another profile replaces the target

Bypass
------

``CTRL.bypass`` is set by a core reset. While it is set, every symbol captured at S1 is bypassed: its outputs are
``out_i = xi * 2`` and ``out_q = xq * 2`` (the input in the output format), both decisions are zero, ``out_profile``
is zero, the latency stays 10 cycles, and the symbol does not adapt. Firmware owns the banks.

Setting bypass takes effect with the next symbol captured at S1. If the accumulators hold a profile, they are
written back to row 0 of the committed profile, holding every update that landed before the bit was set; whether
it also holds later updates of symbols captured before the bit is free. ``STATUS.kernel_valid`` is cleared. A pending
switch is cancelled.

Clearing bypass arms a forced switch to the waiting flag's profile if a flag is waiting, and to the ``start_profile``
written with it otherwise, and ``STATUS`` shows it pending at once. It counts as a flag that arrives with the first valid symbol after the write. That symbol is symbol 0 of the
notice, a frame start on it takes no switch, and a real flag on it is judged after the forced one. Symbols stay bypassed until the flagged symbol of that switch. The forced switch always loads
the kernel, even if it names the committed profile, and writes nothing back.

Register access to the banks
----------------------------

Bank slots are reached through ``BANK_ADDR`` and ``BANK_DATA``. A bank access is performed only while ``CTRL.bypass``
is set and ``bist_en`` is low. It waits for a write-back that setting bypass started, and for the idle cycles around a
change of ``bist_en``. A bank access at any other time
completes without an SRAM access, reads zero and sets ``STATUS.bank_error``. A write changes only its own slot (the
SRAM bit mask selects the half word).

BIST port
---------

The BIST port drives the SRAMs' own BIST pins from the chip's memory-test controller. Every ``bist_*`` input passes
through two registers on its way to the macros, and the first stage is seen by the bank controller, so it can keep the
SRAMs idle in the cycle before and the cycle after their ``A_BIST_EN`` changes, as the SRAM datasheet requires.
``bist_men`` is one-hot and selects one memory.

A read issued in cycle ``t`` (``bist_en``, ``bist_ren`` and ``bist_men[k]`` high on the pins) returns the data of
memory ``k`` on ``bist_dout`` in cycle ``t + 5``. In any cycle that is not such a return, ``bist_dout`` is zero. A write
in cycle ``t`` writes ``bist_din`` under the bit mask ``bist_bm`` at the edge that ends cycle ``t + 2``. The memory-test
controller must keep ``bist_men``, ``bist_wen`` and ``bist_ren`` low in the two cycles around a change of ``bist_en``
that the Oloron-VEQ interface names (BIST port timing).

While ``bist_en`` is high, pending switches are held as described above, bank accesses from the register port fail,
and the accumulators no longer hold a profile. The datapath keeps running and adapting on its current kernel.

While ``scan_en`` is high, the enables of both the functional and the BIST port of every SRAM are forced low, so scan
shift cannot write the banks.

Register port
-------------

The register port is a four-phase level handshake on ``cfg_clk``. The host raises ``reg_req`` with ``reg_addr``,
``reg_write`` and ``reg_wdata`` stable, and holds them until ``reg_ack`` rises. ``reg_rdata`` is valid while
``reg_ack`` is high. The host then lowers ``reg_req``, and the block lowers ``reg_ack``. The next request may rise only
after ``reg_ack`` has fallen.

The registers live in the core clock domain. The config front end captures the request fields in registers without
reset and passes a request level to the core through a two-flop synchronizer. The core performs the access, holds the
read data, and returns an acknowledge level through a two-flop synchronizer. The request fields are sampled in the core
only while the synchronized request is high, and the read data only on the synchronized acknowledge, so neither needs
a synchronizer of its own.

Resets
------

``rst_n`` resets the core clock domain and ``cfg_rst_n`` the config clock domain. Both are active low, asserted
asynchronously and released synchronously through two-flop reset synchronizers. In test mode the synchronizers are
bypassed and the reset pins drive the registers directly.

The registers whose outputs reach the SRAM inputs (bank controller, switch state with the waiting flag, ``BANK_ADDR``, ``CTRL`` and the core
half of the register handshake) are reset synchronously: their reset is synchronized to ``clk`` in assertion as well as
release, so a reset never changes one bit of an SRAM address or enable without the others. The sticky bits of
``STATUS`` (``short_notice``, ``bank_error`` and ``output_clipped``) take the same reset as the rest of ``STATUS``
and ``CTRL``, so every register read that the core takes returns its fields from one cycle. The registers that drive
the SRAM pins, the staging registers and the bank write data have no reset.

.. list-table:: What each reset does alone
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - Every core register except the core half of the register handshake is cleared. ``CTRL`` returns to bypass with
       adaptation off and start profile 0. The SRAM contents are kept. A write-back under way when the reset asserts either completes whole or does not
       start, and one that would follow a save or swap within three cycles of the reset is dropped, so row 0 keeps
       its whole old value. A save strobe raised in the cycles before the bank reset catches up is ignored by the
       datapath, which is already in reset. The outputs are zero.
       A register request that arrives during the reset waits, unacknowledged, until the reset ends. An access already
       taken completes with its own data. A bank access cut by the reset is acknowledged, reads zero, and either
       reached the SRAM whole or not at all. No access is performed twice.
   * - ``cfg_rst_n`` alone
     - The front end drops ``reg_ack`` and forgets the request. The core half of the handshake is reset through its own
       synchronizer, and an access that the core had already taken completes in the core. Core registers, the
       datapath and the banks are not affected.

Minimum reset lengths follow from the synchronizer depths. ``rst_n`` must stay low for at least 4 ``clk`` cycles,
which covers the two-flop synchronizer, the synchronous bank reset behind it and one cycle of margin. ``cfg_rst_n`` must
stay low for at least 4 ``cfg_clk`` cycles (80 ns, which is 11 ``clk`` cycles), which covers the front end and the
two-flop synchronizer that carries it into the core half of the handshake. A request may rise in the first cycle
after either reset ends. It is taken as soon as the synchronized resets have released, because requests are taken by
level.

Floorplan
---------

The die is 2:1 with the long side east-west, and the core is sized for 54% starting utilization. The four SRAMs stand
in the corners. The south pair is placed against the south edge and mirrored so that its pins face north. The north
pair stands below a routing channel of 30 to 50 um along the north edge, with its pins facing south. The gap between
the north SRAMs is at least 150 um wide between halos, and holds the register front end, bank controller and BIST
registers under the north control pins. BIST data pins are spread over the north SRAMs and reach the gap through the
channel. No cell is placed in the channel over the north SRAMs, because a cell there reaches the logic only around an
SRAM, and global routing overflowed at the SRAM corners when the placer filled it. The ``bist_dout`` port buffers
(``sg13g2_buf_4``) therefore stand at the two mouths of the channel in the gap and drive its wires.

Each register that alone drives an SRAM input pin or alone captures an SRAM output is placed in rows beside that
SRAM's pin edge, in pin order, after global placement. The SRAM outputs are characterised up to 64 fF, which a route
to a register in the middle band exceeds.

Data runs west to east through the middle band. The input registers and basis generator are at the west, with the
fifth-order tap beside them. The taps form two rows along the band, with the regressor delay line running west to east
between them. The sum tree and slicer sit between the rows at the middle of the array, so that no accumulator is more
than about 0.6 mm from the slicer. The output registers stand at the east pins and take the decisions from the
slicer directly, so the S10 logic carries the hop.

Pins
----

West: symbol input and profile controls in carrier recovery's order (file ``pins/west.order``), with ``clk`` and
``rst_n`` in the middle of the edge. East: outputs in the demapper's order (file ``pins/east.order``). North: register
port, ``cfg_clk``, ``cfg_rst_n``, scan and BIST control over the centre gap, BIST data over the north SRAMs. Every
port that switches has a buffer beside its pin, and each ``scan_out`` buffer is added when the chains are stitched.

Power grid
----------

Metal1 rails are joined to TopMetal1 straps running north-south by stacked vias, and the TopMetal1 straps are the
block's supply pins for the top level's TopMetal2. Metal5 straps east-west form a macro grid over each SRAM and cross
its Metal4 supply pins. No TopMetal2 is drawn in the block. Signals are routed on Metal1 to Metal5. The static drop
stays within 3% of each rail at the workload's power.

Clock structure
---------------

One ``clk`` tree drives every core register and the SRAM clock pins, which hang on the register tree rather than on a
separate macro tree. Each SRAM clock pin has a leaf buffer of its own beside the SRAM, driven from the parent of the
nearest ungated register leaf, so the SRAM is clocked with the registers that launch into it and capture from it. The
``cfg_clk`` tree is built the same way. Clock gates are ``sg13g2_slgcp_1`` cells behind the ``veq_clock_gate``
wrapper, with the test enable from ``scan_en``. The accumulator and coefficient gates open for an update, a swap or a
load, and the staging gates for a prefetch, a swap or a save. On the sustained workload every gate is open, so the
tree's power is set by its buffers and the registers' clock pins, not by gating.

The tree is sized from the library at the slow corner (1.08 V, 125 C), where the register clock pin presents 2.94 fF
and every output has a fanout limit of 8. The table gives the load that each buffer drives within a given output
transition, read off the Liberty transition tables at 0.15 ns input transition.

.. list-table:: Buffer drive at the slow corner
   :header-rows: 1

   * - Cell
     - Input capacitance
     - Load within 0.15 ns
     - Load within 0.2 ns
   * - ``sg13g2_buf_2``
     - 2.5 fF
     - 43 fF
     - 59 fF
   * - ``sg13g2_buf_4``
     - 3.5 fF
     - 82 fF
     - 116 fF
   * - ``sg13g2_buf_8``
     - 8.0 fF
     - 170 fF
     - 236 fF
   * - ``sg13g2_buf_16``
     - 15.9 fF
     - 338 fF
     - 470 fF

Leaf clusters hold at most 8 sinks, the fanout limit. A full cluster is 23.5 fF of clock pins plus its wire at
0.145 fF/um, which stays within the 59 fF of ``sg13g2_buf_2`` up to about 240 um of wire. Each register leaf is
therefore sized, once the tree is built, to the smallest buffer that drives its own load within 0.2 ns, which is
``sg13g2_buf_2`` for nearly all of them. Because every register and SRAM clock pin sits below exactly one leaf, gated
or not, the leaf sizing moves every branch by about the same delay and keeps the balance that the tree builder set.

The root and the branch points use ``sg13g2_buf_8``, which drives eight ``sg13g2_buf_8`` inputs and 700 um of wire
within 0.15 ns. The ungated register tree spans the whole die while the gated branches are short, so the branch
buffers must be strong enough that wire delay does not separate the two. With ``sg13g2_buf_4`` at the branch points
the ungated registers arrived up to 0.5 ns after the gated branches that they feed once the block was globally
routed, and the basis generator's S2 stage failed setup by 0.69 ns. The tree builder places no repeaters of its own
at a fixed distance. Clusters are built for the ungated tree only; each gated net gets an H-tree below its gate.

The tree builder clusters only nets of more than 200 sinks, and ends an H-tree below a gate only where a region holds
8 sinks or fewer, so a gated net of 132 sinks gets five levels and 32 leaves of about four sinks. Once the tree is
built, wherever a buffer of a gated tree drives exactly two leaves whose sinks number 8 or fewer together, one leaf
takes both groups from their centroid, the other leaf is removed, and the buffer above becomes ``sg13g2_buf_2``,
since it then drives a single input. Every merged branch is later by about the same delay. The tree builder's dummy
loads are not used, because the leaf sizing sets the leaf loads afterwards. The root of the ungated register tree
keeps three of the delay buffers that the tree builder put there to match the gated branches, and loses the rest:
with all of them the register tree's S1 registers launch after the S2 registers that capture from them once the
block is routed, and with none of them the port registers arrive over 0.5 ns before the mean. The basis generator's
S2 gate is clocked three ``sg13g2_buf_8`` later and its S3 gate two, which is useful skew: S2 captures from those S1
port registers and cannot take their clock earlier, while S3 and S4 have slack to give.

Release 1.0 used ``sg13g2_buf_16`` at every level with a repeater every 100 um. Its 1,461 buffers drove five loads
each on average and drew 34.8 mW of the block's 87.7 mW on the workload.

Power budget
------------

The 150 MHz grade may draw at most 76.4 mW on the sustained workload at the typical corner, which is release 1.1's
energy of 0.509 nJ a symbol at 150 MBd. Release 1.2's hand-off drew 66.64 mW at 137.5 MHz, about 72.7 mW at 150 MHz
on the same netlist, and the flip-flops alone took 59% of it. The budget below holds each class of cell to its share,
so that faster mapping, upsizing and stronger clock leaves are paid for where they are spent. ``make power-breakdown``
holds the routed block to every row, with sign-off's parasitics and workload.

.. csv-table:: Power budget at 150 MHz
   :file: power_budget.csv
   :header-rows: 1

The clock tree's row is 0.7 mW below release 1.2's 14.3 mW at 150 MHz, to be saved in the gated branches, which are
built with more levels than their 20 to 132 sinks need, and in the tree builder's dummy loads. The other logic may
grow by about 15% over release 1.2's 14.7 mW at 150 MHz. A placed database has no clock tree yet, so the budget is
shown there but judged only on the routed block.

Spare cells
-----------

The base layers carry spare cells, so that a functional change found after tape-out can be made in the metal and via
masks alone. Spares stand in groups on a grid of 120 um in each direction over the standard-cell rows. A grid point is
dropped where the group would fall in an SRAM halo, in the north channel or in a placement blockage. Every logic cell
then lies within 120 um (Manhattan) of a grid point, and within 120 um plus one grid step where a point next to an
SRAM is dropped. That distance keeps a tap from a base register to its nearest spare well inside the 240 um or so of
minimum-width wire that a spare gate input allows below its joining layer.

Each group holds the cells below. The mix follows the changes that a block like this receives: a status flag on a
datapath word, which compares a 12-bit word with constants (three or four 4-input gates a word), and a new register
bit, which decodes the 8-bit register address and ORs a term into the read data's next state (2-input gates,
inverters and the AOI and OAI pair). Metal revision 1, mapped onto these types alone, takes 59 gates: 17 ``inv_1``,
15 ``nand2_1``, 7 ``nor2_1``, 6 ``nand4_1``, 9 ``nor4_1``, 4 ``o21ai_1`` and one ``a21oi_1``, with one flop. The
4-input gates are doubled so that its 24-bit rail test draws from four or five groups rather than nine.

.. list-table:: Spare group
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sg13g2_sdfrbp_1``
     - 1
     - a new register, with reset
   * - ``sg13g2_nand2_1``, ``sg13g2_inv_1``
     - 3 each
     - decode and OR terms
   * - ``sg13g2_nor2_1``, ``sg13g2_nand4_1``, ``sg13g2_nor4_1``
     - 2 each
     - decode, wide compares
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 1 each
     - hold and select terms, a parity or count bit
   * - ``sg13g2_buf_4``
     - 1
     - driver for a net across the block
   * - ``sg13g2_antennanp``
     - 2
     - antenna diodes, unconnected in the base
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - as the fanout limit needs
     - tie the spare inputs

A spare gate drives about 240 fF of wire within the 2.5 ns transition limit at the slow corner only from its
``sg13g2_buf_4``, so a net that crosses the block (the output stage and the register core are 1.2 mm apart) takes
the buffer. A metal change cannot add a diode, so a long new net that breaks an antenna rule is mended by connecting a
group's spare diode beside the gate input.

The grid is 16 x 8 points of 114.24 x 112.45 um over the core. 28 points fall in keep-outs, which leaves 100
groups. The farthest logic cells are the SRAM pin registers in the south rows of the middle band, about 150 um from
the first row of groups, so the floorplan check allows 160 um. Each group holds 27 cells: the 20 above with six
``sg13g2_tielo`` and one ``sg13g2_tiehi``, because the library's fanout limit of 8 binds the tie outputs too. The
spares cost 2,700 cells and 29,212 um2, 4.1% of the standard-cell area, and about 1 mW on the workload (66.59 mW
in run r23 against 65.61 mW in run r21 of release 1.1), most of it in the 100 spare clock pins and their leaves.

The groups are created after global placement and before the scan chains are stitched, and the detailed placer
legalizes them with the rest. Gate inputs are tied low, gate outputs are left open, and the gates, buffer, diodes
and ties are ``dont_touch``. The spare flop is connected when it is created: CLK to ``clk``, SCE to ``scan_en``,
D tied low and RESET_B tied high. It is not ``dont_touch``, because the tree builder must buffer its clock pin, so
it is clocked from the ungated register tree and is stitched into a scan chain like every flop. A flop taken by a
change keeps its clock and its place in the chain. Every spare is named ``spare_g<group>_<cell><n>``, so that a
script finds the spares by name.

Functional revisions
--------------------

``ID[7:4]`` counts functional revisions of the block, the changes that firmware can see. Revision 0 is the function
of releases 1.0 and 1.1 and of the base layers of release 1.2. Revision 1 was first made in metal on release 1.2's
spare cells (metal revision 1) and is part of the RTL from release 1.3 on. It gives ``ID`` its revision field, so
``ID`` reads 0x56455112, and adds ``STATUS.output_clipped`` (bit 13), as given in the interface guide. The flag is one
register in the output stage. It is set at the clock edge that loads an equalized output symbol at either rail into
the output registers, and is cleared by a write of 1 to bit 13, a set in the same cycle winning. The core reset
clears it.

A speed grade is not a functional revision. Release 1.3 runs the core clock at 150 MHz with exactly the function and
cycle behaviour of revision 1, so it keeps ``ID`` at 0x56455112, and the modem's own chip identification tells the
grade.

Fanout
------

No register in the forward path or the update loop drives more than 16 loads, counted through buffers and inverters to
logic inputs. The RTL clones the S1 input registers per consumer, ``m2`` three times, the multiplicand of every real
multiply, the error signs once per accumulator, the step once per 16 shifter selects, and the swap and load strobes
through registered fan-out trees that start early enough to arrive in time.

Synthesis maps for delay and copies logic as it sees fit, so the loads of one register bit follow the mapping as
well as the RTL. After global placement the flow therefore clones every register bit of the rule that still drives
more than 16 loads: its loads are cut by place into groups of about 12, each copy takes the register's inputs and
sits at the centre of its group, and its name is the register's followed by ``_clone`` and a number.

Every multiplier operand of a datapath multiply (the coefficients, the S1 squares, ``m2``, the v3 and v5 samples and
the slicer's ``y``) is recoded to radix-4 Booth digits before its register, in the same cycle as the logic that feeds
it. Each partial-product row then has its own registered 1x select, 2x select and two negate copies, because a
plain operand bit drives a whole row's negate select and no copy of it can split those loads. The step is held as
one-hot coarse (0, 4, 8, 12) and fine (0 to 3) shift selects, one copy per term. The encoding changes no value
and no cycle.
