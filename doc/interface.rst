Oloron-VEQ interface
====================

This document gives what you see at the ports and registers of ``veq``. The behaviour behind them (formats, latency,
switch rules, resets) is in the Oloron-VEQ specification.

Ports
-----

.. list-table:: West edge, ``clk`` domain
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 150 MHz (137.5 MHz up to release 1.2)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, at least 4 ``clk`` cycles
   * - ``in_valid``
     - in
     - 1
     - a symbol is on ``in_i`` and ``in_q``
   * - ``in_frame_start``
     - in
     - 1
     - first symbol of a frame
   * - ``in_i``, ``in_q``
     - in
     - 10 each
     - sample, Q1.9
   * - ``in_switch``
     - in
     - 1
     - switch flag, read with ``in_valid``
   * - ``in_profile``
     - in
     - 4
     - profile of the switch flag

.. list-table:: East edge, ``clk`` domain
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``out_valid``
     - out
     - 1
     - an equalized symbol is on the outputs, 10 cycles after its input
   * - ``out_frame_start``
     - out
     - 1
     - the symbol's ``in_frame_start``
   * - ``out_i``, ``out_q``
     - out
     - 12 each
     - equalized sample, Q2.10
   * - ``out_dec_i``, ``out_dec_q``
     - out
     - 5 each
     - hard decision per axis, two's complement level index
   * - ``out_profile``
     - out
     - 4
     - profile of the kernel that equalized the symbol, zero in bypass

All east outputs other than ``out_valid`` are zero while ``out_valid`` is low.

.. list-table:: North edge, register port, ``cfg_clk`` domain
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``cfg_clk``
     - in
     - 1
     - config clock, 50 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - config reset, active low, at least 4 ``cfg_clk`` cycles
   * - ``reg_req``
     - in
     - 1
     - request level
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high; zero after a write

.. list-table:: North edge, test and BIST, ``clk`` domain
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; forces every SRAM enable low
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains 0 to 7; chain 0 is the ``cfg_clk`` domain
   * - ``bist_en``
     - in
     - 1
     - hands the SRAMs to the BIST port
   * - ``bist_men``
     - in
     - 4
     - one-hot memory select
   * - ``bist_wen``, ``bist_ren``
     - in
     - 1 each
     - write and read enable
   * - ``bist_addr``
     - in
     - 6
     - word address
   * - ``bist_din``, ``bist_bm``
     - in
     - 64 each
     - write data and bit mask
   * - ``bist_dout``
     - out
     - 64
     - read data, 5 cycles after the read, zero otherwise

Register handshake
------------------

.. code-block:: text

   cfg_clk    _/~\_/~\_/~\_/~\_/~\_/~\_/~\_/~\_/~\_/~\_/~\_/~\_/~\_
   reg_req    ___/~~~~~~~~~~~~~~~~~~~~~~~~~~~~~\___________________
   reg_addr   ===X==== stable =================X===================
   reg_ack    _____________________/~~~~~~~~~~~~~~~~~~~\___________
   reg_rdata  =====================X== valid ==========X===========

1. The host raises ``reg_req`` with ``reg_addr``, ``reg_write`` and ``reg_wdata`` stable.
2. The block raises ``reg_ack`` after the access is done, with ``reg_rdata`` valid.
3. The host lowers ``reg_req``. It may change the fields from the same edge.
4. The block lowers ``reg_ack``. The host may raise the next request in the cycle after.

An access takes about 4 ``clk`` cycles plus 4 ``cfg_clk`` cycles from ``reg_req`` to ``reg_ack``, and a bank access a
few ``clk`` cycles more. The host must not depend on the exact count. While the core is in reset, a request is not
acknowledged until the reset ends.

Registers
---------

Addresses are word addresses on ``reg_addr``. Unlisted addresses read zero and ignore writes. Unlisted bits read zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - 31:8
     - RO
     - 0x564551
     - block identifier
   * -
     -
     - 7:4
     - RO
     - revision
     - functional revision, 1 in this block (0 in releases 1.0 and 1.1 and in the base layers of release 1.2)
   * -
     -
     - 3:0
     - RO
     - ``LINEAR_TAPS``
     - linear tap count, 2 in this block
   * - 0x01
     - ``CTRL``
     - 0
     - RW
     - 1
     - ``bypass``
   * -
     -
     - 1
     - RW
     - 0
     - ``adapt_en``, enables adaptation
   * -
     -
     - 7:4
     - RW
     - 0
     - ``start_profile``, loaded when bypass is cleared
   * - 0x02
     - ``STATUS``
     - 0
     - W1C
     - 0
     - ``short_notice``, a frame start came too early for a pending switch
   * -
     -
     - 1
     - W1C
     - 0
     - ``bank_error``, a bank access was refused
   * -
     -
     - 2
     - RO
     - 0
     - ``kernel_valid``, the accumulators hold a profile
   * -
     -
     - 3
     - RO
     - 0
     - ``switch_pending``
   * -
     -
     - 7:4
     - RO
     - 0
     - committed profile
   * -
     -
     - 11:8
     - RO
     - 0
     - pending target, zero when nothing is pending
   * -
     -
     - 12
     - RO
     - 0
     - ``flag_waiting``, a flag on the west port waits for its frame start
   * -
     -
     - 19:16
     - RO
     - 0
     - ``waiting_profile``, profile of the waiting flag, zero when none waits
   * -
     -
     - 13
     - W1C
     - 0
     - ``output_clipped``: an equalized output symbol was clipped
   * - 0x03
     - ``BANK_ADDR``
     - 8:0
     - RW
     - 0
     - slot address ``{profile[3:0], row[1:0], slot[2:0]}``
   * - 0x04
     - ``BANK_DATA``
     - 31:0
     - RW
     - none
     - reads or writes the slot at ``BANK_ADDR``

``ID`` reads 0x56455112. Firmware takes the tap count from ``ID[3:0]`` alone and the functional revision from
``ID[7:4]``, because subtracting 0x56455100 from ``ID`` gives 18, which is wrong. Releases 1.0 and 1.1 and the base
layers of release 1.2 read 0x56455102. The 150 MHz grade of release 1.3 reads the same ``ID`` as release 1.2's metal
revision 1, because the grade changes no function that firmware sees. The modem's chip identification tells the
grade.

``output_clipped`` is set by the clock edge that puts on the east port an output symbol with
``out_valid`` high, bypass clear for that symbol (the symbol whose ``out_dec_i``, ``out_dec_q`` and ``out_profile`` are
not masked), and ``out_i`` or ``out_q`` at a rail, -2048 (0x800) or +2047 (0x7FF). -2047 and +2046 do not set it, nor
does a cycle with ``out_valid`` low or a symbol passed in bypass. Writing ``STATUS`` with bit 13 at 1 clears it; a
clipped symbol in the same cycle as the write wins, and the bit stays set. The core reset (``rst_n``) clears it; the
config reset (``cfg_rst_n``) alone does not. It reads 0 in releases 1.0 and 1.1 and in the base layers of release 1.2.

``BANK_ADDR`` advances by one (modulo 512) after every access to ``BANK_DATA``, whether the access was performed or
refused, so firmware can stream a whole profile. A ``BANK_DATA`` write changes only the addressed slot. The row layout
of a profile is given in the specification (Kernel banks).

Writing ``CTRL`` with ``bypass`` going from 0 to 1 starts bypass and the write-back of the active kernel. Writing it
with ``bypass`` going from 1 to 0 arms the forced reload of the waiting flag's profile, or of ``start_profile`` when no
flag waits. A write that leaves ``bypass`` unchanged
changes only ``adapt_en`` and ``start_profile``.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - ``STATUS`` write of 1 to a sticky bit, and the event that sets it, in the same cycle
     - the bit stays set
   * - ``STATUS`` write of 1 to ``output_clipped`` and a clipped output symbol in the same cycle
     - the bit stays set
   * - core reset and ``output_clipped``
     - the bit clears, like every other core register
   * - config reset alone and ``output_clipped``
     - the bit keeps its value; only the register port's handshake restarts
   * - bypass and ``output_clipped``
     - symbols passed in bypass never set it, at a rail or not; the bit keeps its value through bypass
   * - bank access and the write-back that setting bypass started
     - the write-back goes first, then the access
   * - bank access with ``bypass`` clear or ``bist_en`` high
     - no SRAM access, reads zero, sets ``bank_error``, ``BANK_ADDR`` advances
   * - bank access and a change of ``bist_en``
     - judged by ``bist_en`` when the core takes the access; an access that is performed waits for the idle cycles
       around the change
   * - ``CTRL`` write setting bypass and a pending or forced switch
     - the switch is cancelled
   * - ``CTRL`` write setting bypass and a swap in the same cycle
     - the swap completes first, and the newly loaded kernel is the one written back
   * - ``CTRL`` write setting bypass after a switch is committed and before its swap
     - the swap completes; the old kernel is written back to row 0 of the old profile, then the new kernel to row 0
       of the new one
   * - flag and frame start on the same symbol
     - the frame start is judged first (it can commit a switch), then the flag
   * - BIST port access and any functional access
     - only one port of the SRAMs is live, selected by ``bist_en``; the other gets no access
   * - BIST port access and the core reset
     - a core reset cancels the return of every BIST read in flight; a BIST write issued in the cycle in which
       ``rst_n`` falls or in the next two cycles may still be performed, whole, and a later one is not
   * - register port accesses
     - one at a time, in the order the host issues them

BIST port timing
----------------

Every BIST input is registered twice before the SRAM pins. A read with ``bist_en``, ``bist_ren`` and ``bist_men[k]``
high in cycle ``t`` returns memory ``k``'s word on ``bist_dout`` in cycle ``t + 5``, and ``bist_dout`` is zero in
every cycle that carries no return. A write in cycle ``t`` is performed at the edge that ends cycle ``t + 2``. Keep
``bist_men``, ``bist_wen`` and ``bist_ren`` low in the last cycle with the old ``bist_en`` value and in the first
cycle with the new one.
