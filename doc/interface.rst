====================
Limpet-WDM Interface
====================

``limpet_wdm`` takes fingers from the despreader on the ``dsp_`` port, sends one record per user
and Walsh symbol to the deinterleaver on the ``sm_`` port, and is programmed over AXI4-Lite on the
``s_axi_`` port. The despreader and soft-metric ports run on ``clk`` and the AXI port on
``ctrl_clk``. The arithmetic behind every record, the reset lengths and the internal register
handshake are given in the Limpet-WDM Specification, sections Arithmetic and Resets.

Every transfer on a valid/ready pair happens on a rising edge of its clock where both are high.
Widths and cycle counts that depend on the lane count are given with ``LANES`` (2 or 4, set to 2)
and ``SLOTS`` = 64 / ``LANES``.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 117.96 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``ctrl_clk``
     - in
     - 1
     -
     - control clock, 58.98 MHz, rising edges aligned with ``clk``
   * - ``ctrl_rst_n``
     - in
     - 1
     - asynchronous
     - control reset, active low
   * - ``dsp_valid``
     - in
     - 1
     - ``clk``
     - beat valid
   * - ``dsp_ready``
     - out
     - 1
     - ``clk``
     - beat ready, a register output
   * - ``dsp_last``
     - in
     - 1
     - ``clk``
     - marks beat 15 of a finger
   * - ``dsp_chip_i``
     - in
     - 32
     - ``clk``
     - I part of chip j of the beat in bits 8j+7:8j (j = 0 to 3), signed
   * - ``dsp_chip_q``
     - in
     - 32
     - ``clk``
     - Q part, same layout
   * - ``dsp_user``
     - in
     - 7
     - ``clk``
     - user, sampled with beat 0
   * - ``dsp_finger``
     - in
     - 9
     - ``clk``
     - finger slot, sampled with beat 0, used only for error capture
   * - ``dsp_parity``
     - in
     - 1
     - ``clk``
     - Walsh-symbol parity, sampled with beat 0
   * - ``sm_valid``
     - out
     - 1
     - ``clk``
     - record valid
   * - ``sm_ready``
     - in
     - 1
     - ``clk``
     - deinterleaver ready
   * - ``sm_user``
     - out
     - 7
     - ``clk``
     - user of the record
   * - ``sm_index``
     - out
     - 6
     - ``clk``
     - hard decision, the lowest k holding the peak
   * - ``sm_peak``
     - out
     - 16
     - ``clk``
     - peak energy
   * - ``sm_soft``
     - out
     - 36
     - ``clk``
     - soft metric b in bits 6b+5:6b (b = 0 to 5), signed
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - ``ctrl_clk``
     - write address handshake
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``ctrl_clk``
     - write byte address
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - ``ctrl_clk``
     - write data handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - ``ctrl_clk``
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``ctrl_clk``
     - byte strobes
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - ``ctrl_clk``
     - write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``ctrl_clk``
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - ``ctrl_clk``
     - read address handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - ``ctrl_clk``
     - read byte address
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - ``ctrl_clk``
     - read data handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - ``ctrl_clk``
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``ctrl_clk``
     - read response
   * - ``scan_en``
     - in
     - 1
     - static
     - scan enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - resets bypass their synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - shift
     - scan chain inputs, unread in functional mode
   * - ``scan_out``
     - out
     - 16
     - shift
     - scan chain outputs, low in the RTL

The AXI4-Lite port has no ``AWPROT`` or ``ARPROT``. Every AXI output is decided from registers
and never depends on an AXI input in the same cycle, except that the five ready and valid outputs
also fall at once with ``ctrl_rst_n``.


Despreader input
================

A finger is 16 beats. Beat b carries chips n = 4b + j in lanes j = 0 to 3 of ``dsp_chip_i`` and
``dsp_chip_q``. ``dsp_last`` must be high on beat 15 and low on beats 0 to 14. ``dsp_user``,
``dsp_finger`` and ``dsp_parity`` are sampled with beat 0 and ignored on the other beats. The
despreader may raise and drop ``dsp_valid`` in any cycle, and a pause inside a finger is allowed.

The despreader toggles ``dsp_parity`` from one Walsh symbol to the next and gives every finger of
one symbol the same value. A finger whose parity differs from the one stored for its user starts a
new symbol for that user. Fingers of different users may be interleaved in any order.

Each user combines ``expected`` fingers per Walsh symbol (see `User table entries`_). The finger that
brings the user's count to ``expected`` is the last one, and its record follows. A user whose
symbol ends early (a finger with the other parity arrives first) gives no record for that symbol.

``dsp_ready`` is a register output and never depends on an input in the same cycle. No ``dsp_``
data, tag or lookup reaches its register, but its next value does read ``dsp_valid`` and
``dsp_last``, to stop at a short finger's ``dsp_last`` and to end a discard. It follows these
rules.

.. list-table::
   :header-rows: 1

   * - state
     - ``dsp_ready``
   * - core in reset, up to the third ``clk`` edge that samples ``rst_n`` high, at which it rises
       to discard
     - low
   * - inside a finger, ``LANES`` 2, and the cycle after its beat 15
     - low in the cycle after each accepted beat of a finger, beat 15 included (with or without
       ``dsp_last``), high otherwise. This row comes before the boundary and discarding rows.
   * - discarding beats after a core reset or after a finger without ``dsp_last`` on beat 15
     - high, whatever ``ENABLE`` and the record buffer. The cycle after the beat with ``dsp_last``
       that ends the discard follows the boundary row.
   * - at a finger boundary (the next beat is beat 0)
     - high if ``ENABLE`` is 1 and fewer than four record-buffer entries are held or reserved
   * - inside a finger, ``LANES`` 4
     - high
   * - padding a finger whose ``dsp_last`` came on beat k below 15
     - low for 2(15 - k) + 1 cycles at ``LANES`` 2 and 15 - k at ``LANES`` 4, the cycles that
       beats k + 1 to 15 take at full rate

With ``dsp_valid`` held high and the record buffer draining, a finger is accepted every ``SLOTS``
cycles (32 at two lanes, 16 at four). Every finger reserves a record-buffer entry at beat 0, and
one that is not the last of its symbol, or is for a disabled user, releases it when its lookup
returns.


Soft-metric records
===================

A record transfers when ``sm_valid`` and ``sm_ready`` are both high. While ``sm_valid`` is high, the
record on ``sm_user``, ``sm_index``, ``sm_peak`` and ``sm_soft`` stays stable until it is taken.
While ``sm_valid`` is low, these outputs keep their values. A core reset does not change them, so
before the first record after power-up they are undefined.
Records leave in the order of the users' last fingers. The record buffer holds four records, and
``sm_ready`` low stops the input only at a finger boundary.

With ``sm_ready`` high and the buffer empty, ``sm_valid`` rises at most 28 + 64 / ``LANES`` cycles
(60 at two lanes, 44 at four) after the edge that accepted beat 15 of the user's last finger,
whatever the following fingers do. For a last finger whose ``dsp_last`` came on beat k below 15,
the count starts at the edge at which beat 15 would have been accepted at full rate, 2(15 - k)
cycles after the ``dsp_last`` beat at ``LANES`` 2 and 15 - k at ``LANES`` 4.


AXI4-Lite
=========

The slave takes the write address and the write data in either order. ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` each depend only on whether the holding register of their
channel is empty. An address or data beat can therefore be taken while a response waits, but no
access starts until the response has been taken. A write runs when both its address and data are
held. One access runs at a time, and when a complete write and a read are both waiting, the write
runs first. ``s_axi_bvalid`` and ``s_axi_rvalid`` stay high until ``s_axi_bready`` and
``s_axi_rready``. While ``ctrl_rst_n`` is asserted, every ready and valid output is low.

The response is OKAY (``2'b00``) or SLVERR (``2'b10``). SLVERR is given only for a core address
while the control domain sees the core in reset, and it means that the access had no effect (a read
returns 0). Control-domain addresses answer in the control domain. A core address is reached through
the register handshake, and its response is OKAY only after the core has performed the access.

.. list-table:: Access time without stalls, from the AW or AR handshake to the B or R handshake
   :header-rows: 1

   * - address
     - ``ctrl_clk`` cycles
   * - core
     - 5
   * - control domain
     - 2

These figures were measured in the unit testbench of ``lw_regs`` with ``lw_axi_slave``, with the
write data taken with the write address and ``s_axi_bready`` and ``s_axi_rready`` held high.


Register map
============

Registers are 32 bits wide in a 4 KiB window. ``addr[1:0]`` is ignored, so every access addresses
the whole word. Unlisted bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 18 9 8 53

   * - address
     - name
     - domain
     - access
     - contents
   * - 0x000
     - ``ID``
     - control
     - RO
     - 0x4C570001
   * - 0x004
     - ``CTRL_STATUS``
     - control
     - RO
     - bit 0 ``CORE_RESET``, 1 while the control domain sees the core in reset
   * - 0x008, 0x00C
     - reserved
     - control
     -
     - read 0, writes ignored, OKAY
   * - 0x010
     - ``CONTROL``
     - core
     - RW
     - bit 0 ``ENABLE``, bits 11:8 ``METRIC_SHIFT``
   * - 0x014
     - ``STATUS``
     - core
     - RO
     - bits 2:0 ``RECORDS_HELD`` (0 to 4), bit 8 ``BUSY``
   * - 0x020
     - ``FINGERS``
     - core
     - RW0C
     - bits 15:0, fingers looked up
   * - 0x024
     - ``RECORDS``
     - core
     - RW0C
     - bits 15:0, records sent
   * - 0x028
     - ``FRAMING_ERRORS``
     - core
     - RW0C
     - bits 15:0, malformed fingers
   * - 0x02C
     - ``DISABLED_FINGERS``
     - core
     - RW0C
     - bits 15:0, fingers for disabled users
   * - 0x030
     - ``ERROR_CAPTURE``
     - core
     - RW0C
     - bits 8:0 finger, bits 22:16 user, bit 24 type, bit 31 valid
   * - 0x200 + 4u
     - ``USER[u]``
     - core
     - RW
     - u = 0 to 127, see `User table entries`_
   * - any other
     -
     - core
     -
     - read 0, writes ignored, OKAY

Every core register is reset to 0 by ``rst_n`` alone, and ``ctrl_rst_n`` does not touch them.
``ID`` and ``CTRL_STATUS`` hold no state of their own.

.. list-table:: Fields
   :header-rows: 1
   :widths: 22 10 10 58

   * - field
     - bits
     - reset
     - behaviour
   * - ``CONTROL.ENABLE``
     - 0
     - 0
     - 1 lets fingers in at finger boundaries, 0 holds ``dsp_ready`` low from the next boundary
       (discarding aside). Fingers already accepted complete and send their records.
   * - ``CONTROL.METRIC_SHIFT``
     - 11:8
     - 0
     - right shift of every metric difference
   * - ``STATUS.RECORDS_HELD``
     - 2:0
     - 0
     - records in the record buffer, the one on the ``sm_`` port included
   * - ``STATUS.BUSY``
     - 8
     - 0
     - 1 while any unit holds a finger, pass or record
   * - counters
     - 15:0
     - 0
     - count up by one per event and wrap from 0xFFFF to 0
   * - ``ERROR_CAPTURE.FINGER``
     - 8:0
     - 0
     - ``dsp_finger`` of the captured finger
   * - ``ERROR_CAPTURE.USER``
     - 22:16
     - 0
     - ``dsp_user`` of the captured finger
   * - ``ERROR_CAPTURE.TYPE``
     - 24
     - 0
     - 0 framing error, 1 disabled user
   * - ``ERROR_CAPTURE.VALID``
     - 31
     - 0
     - 1 once an error is captured. The first error after a clear is held until the next clear.

``FINGERS`` counts every finger that reaches a lookup, malformed fingers and fingers for disabled
users included. Beats discarded after a reset or after a long finger are not fingers. ``RECORDS``
counts records taken on the ``sm_`` port.

Strobes. In a RW register a byte whose strobe is low keeps its value. A RW0C register is cleared
by any write with at least one strobe set, whatever the data. A write with no strobe set has no
effect on any register and is answered OKAY, except at a core address while the control domain
sees the core in reset, which answers SLVERR. Writes to RO registers are ignored and answered OKAY.


User table entries
==================

Each user has one entry, read and written at ``USER[u]``.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 10 56

   * - field
     - bits
     - access
     - reset
     - meaning
   * - ``SCALE``
     - 3:0
     - RW
     - 0
     - energy scale shift, latest programmed value
   * - ``EXPECTED``
     - 12:8
     - RW
     - 0
     - fingers per Walsh symbol, latest programmed value. 0 disables the user, 1 to 16 is the
       normal range, and 17 to 31 follow the same rule.
   * - ``ARRIVALS``
     - 20:16
     - RO
     - 0
     - fingers of the current symbol so far
   * - ``PENDING``
     - 24
     - RO
     - 0
     - 1 while a change waits for the user's next first finger
   * - ``PARITY``
     - 28
     - RO
     - 0
     - parity of the last finger combined for the user

Byte 0 carries ``SCALE`` and byte 1 ``EXPECTED``. A write that strobes neither byte has no effect.
A field whose byte is not strobed keeps its latest programmed value, which is the pending value
while ``PENDING`` is 1. With the resulting scale and expected count, the write does one of three
things.

.. list-table::
   :header-rows: 1

   * - case
     - effect
   * - new expected count 0
     - The user is disabled at once. ``SCALE`` takes the new value, ``ARRIVALS`` and ``PENDING``
       become 0, and the partial sums of the current symbol are abandoned.
   * - user disabled, new expected count not 0
     - The user is enabled at once with the new values, ``ARRIVALS`` 0 and ``PENDING`` 0. The next
       finger is a first finger.
   * - user enabled, new expected count not 0
     - The new values are held as pending and ``PENDING`` becomes 1. ``ARRIVALS`` is unchanged. The
       user's next first finger (arrivals 0 or a parity change) installs them and uses them, so the
       symbol under way finishes at its old scale and count.

A read returns the entry as it stood in the cycle in which the core performed the read.


Concurrent requests and special cases
=====================================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - table write and admission of the same user in one cycle
     - The write is applied one cycle after its request, and one that meets an admission of the
       same user waits one cycle and lands after it. The admitted finger keeps the values that it
       looked up. A field that both change takes the write's value. A disable leaves the entry
       disabled with ``ARRIVALS`` 0 while the finger goes on. A pending write leaves ``PENDING`` 1
       with its own values, even if the finger was a first finger that installed an earlier
       pending change.
   * - two writes to an enabled user before its next first finger
     - The second replaces the pending values, and a field that it does not strobe keeps the first
       write's value. The next first finger installs the result once. A disable among them takes
       effect at once and clears ``PENDING``.
   * - disable while the user's fingers are in flight
     - Fingers admitted before the write keep their lookup. A last finger already admitted still
       sends its record.
   * - finger for a disabled user
     - Accepted at the normal rate and dropped after the lookup. The entry does not change.
       ``FINGERS`` and ``DISABLED_FINGERS`` count it, and ``ERROR_CAPTURE`` takes it with type 1
       if empty.
   * - ``dsp_last`` early, on beat k below 15 (k = 0 included)
     - ``dsp_ready`` is low for the padding of beats k + 1 to 15. The finger counts as an arrival of
       its user with energy 0 at every k, and its record, if it is the last finger, carries the
       other fingers' totals. ``FRAMING_ERRORS`` counts it and ``ERROR_CAPTURE`` takes it with type
       0 if empty.
   * - ``dsp_last`` missing on beat 15
     - The 16 beats form a malformed finger, handled as above. Beats are then accepted and
       discarded up to and including the next one with ``dsp_last``, and beat 0 follows.
   * - malformed finger for a disabled user
     - Counted in ``FRAMING_ERRORS`` and ``DISABLED_FINGERS``. Which of the two errors
       ``ERROR_CAPTURE`` takes is free.
   * - finger with a new parity before the user's count is complete
     - The finger starts the new symbol as a first finger. The incomplete symbol gives no record and
       no count.
   * - record buffer full (four entries held)
     - ``dsp_ready`` stays low at the next finger boundary until a record leaves, and with ``ENABLE``
       1 it rises at the ``clk`` edge after the edge that takes the record. No finger is stalled
       inside and no record is lost.
   * - ``ENABLE`` cleared inside a finger
     - The finger completes, and ``dsp_ready`` is low from the next boundary.
   * - ``METRIC_SHIFT`` written while final passes are in flight
     - A record uses the value in force when its metrics are computed, after the last returned slot
       of its final finger. A write that lands while a final pass is in flight can apply to that
       record or to the next one.
   * - saturation
     - Energies saturate at 65535, combined totals at 65535, metrics at -32 and 31. Nothing is
       flagged or counted.
   * - a counter event in the cycle of a clear
     - The counter reads 0 or 1 afterwards (the order is free). A counter wraps from 0xFFFF to 0.
   * - an error in the cycle of an ``ERROR_CAPTURE`` clear
     - The register is clear or holds that error afterwards (the order is free).
   * - complete write and read waiting together
     - The write runs first. A read waiting with only the write address or only the write data held
       runs first.
   * - two accesses to one register
     - They run one at a time in the slave's order, and each response follows its own access.
   * - write with no strobe set, or a ``USER`` write that strobes neither byte 0 nor byte 1
     - No effect. OKAY, except at a core address while the control domain sees the core in reset,
       which answers SLVERR.
   * - unmapped address
     - Reads return 0 and writes are ignored, with OKAY. Outside 0x000 to 0x00C this goes through
       the core, so SLVERR is given while the core is in reset.
   * - core address while the core is in reset
     - SLVERR, read data 0, no effect. ``ID``, ``CTRL_STATUS`` and the reserved words answer OKAY.
   * - first core access after ``rst_n`` rises
     - SLVERR while ``CTRL_STATUS.CORE_RESET`` still reads 1, which lasts up to three ``ctrl_clk``
       cycles after ``rst_n`` rises. OKAY after that.
   * - first access after ``ctrl_rst_n`` rises
     - Taken when the ready outputs rise and served normally.
   * - core reset alone in any cycle of a core access
     - The access ends SLVERR unless the control domain had already captured the core's
       acknowledgement, in which case it ends OKAY. The bus never hangs, and a request from before
       the reset is never performed after it. The cycle-by-cycle outcome is given in the
       Limpet-WDM Specification, section Resets.
   * - control reset alone in any cycle of a core access
     - The response is lost. The core performs the access exactly once if its request had risen,
       and otherwise not at all. ``ENABLE``, ``METRIC_SHIFT``, the table and the counters keep
       their values.
   * - core reset alone in mid-traffic
     - ``dsp_ready`` and ``sm_valid`` fall within three ``clk`` edges of ``rst_n`` falling. Fingers
       in flight and records in the buffer are lost, and every register returns to reset, so the
       table is all disabled. After the release the first ``dsp_last`` ends a discard, so a finger
       under way, or the next whole finger if none was, is lost.
   * - control reset alone in mid-traffic
     - Fingers and records flow on unchanged.
   * - both resets together
     - Both domains return to reset. Core addresses answer SLVERR until ``CORE_RESET`` reads 0.

In every case a table entry holds either its old value or the written one, never a mix, and no
access is performed twice.
