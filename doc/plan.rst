========================
Limpet-WDM Specification
========================

Limpet-WDM is the reverse-link noncoherent Walsh demodulator of one carrier. It sits between the
despreader and the deinterleaver and serves 128 users and 512 finger slots across two receive
antennas. For every finger it correlates the 64 received Walsh chips against all 64 Walsh codes,
squares and scales the correlations, and adds the energies into the user's totals in SRAM. When a
user's last finger of a Walsh symbol has arrived, the block sends one record to the deinterleaver
with the hard decision, the peak energy and six soft metrics. An AXI4-Lite slave on a half-rate
control clock programs the user table and reads status.

The block is the level ``limpet_wdm``, signed off flat on IHP SG13G2 at 117.96 MHz. The lane count
``LANES`` (2 or 4, set to 2) and every width derived from it are set in the package ``lw_pkg``.
``SLOTS`` = 64 / ``LANES`` is the number of cycles that one finger occupies in the datapath. Ports,
protocols and registers are specified in the Limpet-WDM Interface.

The size of the block is the placed count of the release run, route-05. The lane study and the
floorplan's derived sizes come from the first synthesis and placement (the runs table, place-03 and
place-04). The timing margins are derived by hand from the kit's Liberty data, and the sign-off
figures of route-05 stand beside them in the runs table.


Function
========

The despreader delivers each finger's Walsh symbol as 16 beats of four complex chips. The block
reads the beats into a fast Hadamard transform (FHT) that produces all 64 correlations exactly, one
output slot of ``LANES`` correlations per cycle. A squarer on each lane forms the energy, applies
the user's scale shift with rounding, and saturates it to 16 bits. The energies go to eight SRAM
banks, where a read-modify-write adds them into the user's 64 totals.

The user table counts the fingers of each user's Walsh symbol. The first finger of a symbol writes
its energies without reading, and the last one adds its energies and sends the totals to the
search instead of writing them back. The search finds the peak and twelve conditional maxima over the 64
totals, forms the soft metrics and places the record in a four-entry buffer in front of the
``sm_`` port.

Throughput is one finger every ``SLOTS`` cycles with back-to-back input. Full load is 512 fingers
per Walsh symbol of 24,576 cycles (128 users with 4 fingers each), and partial load for power is
128 fingers per Walsh symbol (32 users with 4 fingers each).


Arithmetic
==========

The datapath is integer and bit-exact. Values are integers with a power-of-two scale, renormalized
by a shift after each product, following the fixed-point convention of *Implementação de uma Rede
Neural Artificial em FPGA: Aplicação da MLP como Arquitetura Modular*, section 2 (Representação
dos Dados em Ponto Fixo). The scale shift on the energies is the only rounding, and the metric
shift is the only truncation.

Correlation
-----------

Chip n of a finger (n = 0 to 63) is chip j of beat b, with n = 4b + j, and x[n] is its I or Q part,
each signed 8-bit. Correlation k (k = 0 to 63) is computed for I and Q separately in natural
(Sylvester) order:

    C[k] = sum over n of x[n] (-1)^popcount(k AND n)

Each of the six FHT stages adds one bit, so the correlations leave the FHT as exact 14-bit signed
values. The extremes are -8192 (every chip -128, at k = 0) and 8160 (32 chips at 127 and 32 at -128
with the matching signs, at k other than 0).

Energy and scale
----------------

The energy is E = CI\ :sup:`2` + CQ\ :sup:`2`, an unsigned value of up to 2\ :sup:`27`. The user's
scale s (0 to 15) is applied once, to that sum. For s = 0 the result is E itself, and for s of 1 or
more it is (E + 2\ :sup:`s-1`) >> s, which rounds half up. The result is then saturated to 65535.
A malformed finger (see `Special cases`_) contributes energy 0 at every k.

.. list-table:: Widths at each stage
   :header-rows: 1

   * - stage
     - value
     - format
     - range
   * - input
     - chip I, Q
     - signed 8
     - -128 to 127
   * - FHT stage i (i = 1 to 6)
     - partial sums
     - signed 8 + i
     -
   * - FHT output
     - CI, CQ
     - signed 14
     - -8192 to 8160
   * - squares
     - CI\ :sup:`2`, CQ\ :sup:`2`
     - unsigned 27
     - 0 to 2\ :sup:`26`
   * - sum
     - E
     - unsigned 28
     - 0 to 2\ :sup:`27`
   * - rounding
     - E + 2\ :sup:`s-1`
     - unsigned 28
     - below 2\ :sup:`28`
   * - scaled energy
     - e[k]
     - unsigned 16
     - 0 to 65535
   * - combined total
     - T[k]
     - unsigned 16
     - 0 to 65535
   * - metric difference
     - D[b]
     - signed 17
     - -65535 to 65535
   * - soft metric
     - metric[b]
     - signed 6
     - -32 to 31

Combining
---------

Each user's totals are T[k] = min(T[k] + e[k], 65535), one addition per finger of one Walsh symbol,
on each 16-bit half of an SRAM word. Every term is non-negative, so the result equals the saturated
sum of all the fingers and does not depend on their order.

Record
------

Over the 64 totals of a final pass, the peak is the largest T[k], and the index is the lowest k that
holds it. For each code bit b (0 to 5), M0[b] is the largest T[k] over the k with bit b clear and
M1[b] the largest over the k with bit b set. The difference D[b] = M0[b] - M1[b] is shifted right
arithmetically by ``METRIC_SHIFT`` (0 to 15), which rounds toward minus infinity, and the result is
saturated to -32 to 31. A positive metric favours a 0 in bit b.

.. list-table:: Worked values
   :header-rows: 1

   * - input
     - result
   * - every chip I = Q = -128
     - CI[0] = CQ[0] = -8192, every other correlation 0, E[0] = 2\ :sup:`27`
   * - that E at s = 0 or s = 1
     - 65535 (saturated)
   * - that E at s = 15
     - (2\ :sup:`27` + 2\ :sup:`14`) >> 15 = 4096
   * - E = 2 at s = 2, E = 1 at s = 2
     - 1 (a half rounds up), 0
   * - one chip (a, b), every other chip 0
     - E = a\ :sup:`2` + b\ :sup:`2` at every k, so index 0 and every metric 0
   * - two fingers of 40000 at one k
     - 65535
   * - D = -1 at shift 1, D = 63 at shift 1
     - -1, 31
   * - D = 64 at shift 1, D = -65 at shift 1
     - 31, -32 (saturated)


Units and pipeline
==================

Every unit runs on the core clock ``clk`` except ``lw_axi_slave``, which runs on ``ctrl_clk``.
Each unit has the synchronized core reset and ``scan_en`` as ports and builds its own clock gates.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - job
     - place
   * - ``lw_ingress``
     - beat counter and framing, tag capture, lookup request, credits, ``dsp_ready``
     - centre, below the north gap
   * - ``lw_fht``
     - ``log2(LANES)`` butterfly stages across lanes, then 6 - ``log2(LANES)`` delay-feedback
       stages across slots, and a tag FIFO four deep
     - centre, below the north gap
   * - ``lw_energy``
     - squares, sum with scale shift and rounding, saturation, in three register stages
     - centre, below the north gap
   * - ``lw_distrib``
     - carries energies and pass tags to the banks, registered at the centre, in the middle of
       each half and at each bank
     - central band
   * - ``lw_bank`` (8, ``u_bank[b]``)
     - read-modify-write of one SRAM bank, return of final sums
     - along the pin edge of its macro
   * - ``lw_search``
     - running peak and twelve conditional maxima, metrics, record buffer four deep
     - centre, above the south gap
   * - ``lw_user_table``
     - 128 entries in flops, admission and table writes
     - west end
   * - ``lw_regs``
     - core-domain registers, counters, error capture, core side of the register handshake
     - west end
   * - ``lw_axi_slave``
     - AXI4-Lite slave, ``ID`` and ``CTRL_STATUS``, control side of the register handshake
     - west end
   * - ``lw_sram_bank``, ``lw_clock_gate``, ``lw_reset_sync``, ``lw_sync``
     - wrappers, the only modules that name kit cells
     - with their users

Pass tag
--------

Every finger carries a pass tag from the lookup to the banks: the user (7 bits), the scale (4 bits)
and four flags. The flag ``first`` marks the first finger of the user's symbol, which skips the SRAM
read. The flag ``last`` marks the final finger, which sends the totals to the search. The flag
``pass`` is 0 for a disabled user, whose finger stops at ``lw_energy``. The flag ``malformed`` marks
a framing error and forces the energies to 0.

Ingress and admission
---------------------

A beat is accepted on a clock edge where ``dsp_valid`` and ``dsp_ready`` are both high. The beat
counter runs from 0 to 15, and ``dsp_user``, ``dsp_finger`` and ``dsp_parity`` are captured with
beat 0. In the cycle after beat 0 is accepted, ingress sends a lookup to the user table, and the
result returns two cycles later. The table registers the request, then reads and updates the entry
and registers the result in one cycle:

* The finger is a first finger if the entry's arrivals are 0 or ``dsp_parity`` differs from the
  entry's parity, so a new Walsh symbol restarts the user.
* A first finger installs the pending scale and expected count, if any, before they are used.
* The finger passes if the expected count in use is not 0. A finger that does not pass changes
  nothing in the entry.
* The finger is the last one if its arrival count (0 for a first finger) plus one is at least the
  expected count.
* Arrivals become 0 after a last finger and the finger's arrival count plus one otherwise, and the
  parity is stored.

The finger's tag is pushed into the FHT's tag FIFO no later than the cycle in which its last slot
enters the FHT, in finger order. The tag FIFO is popped after the finger's last output slot.

Credits
-------

Ingress counts the record-buffer entries that are held or reserved (0 to 4). A finger reserves one
when its beat 0 is accepted. The entry is released when the lookup shows that the finger is not
final or does not pass, and otherwise when its record leaves the buffer. At a finger boundary,
``dsp_ready`` is high only if ``ENABLE`` is 1 and fewer than four entries are held, so the record
buffer never overflows and ``sm_ready`` can stall the input only between fingers.

A final finger holds its entry from beat 0 to its record, which is 30 + 55 = 85 cycles at
``LANES`` 2 and 15 + 38 = 53 cycles at ``LANES`` 4. Back-to-back final fingers arrive every 32 or
16 cycles, so they need ceil(85 / 32) = 3 entries at two lanes and ceil(53 / 16) = 4 at four. The
buffer has four entries at both lane counts.

FHT
---

FHT input slot c (0 to ``SLOTS`` - 1) carries chips n = ``LANES`` x c + lane. At ``LANES`` 4 a slot
is one beat, and at ``LANES`` 2 beat b fills slots 2b and 2b + 1. The delay-feedback stages have
delays of ``SLOTS`` / 2, ``SLOTS`` / 4 and so on down to one slot. Each buffer is a small register
file with a write pointer on the input side and a read pointer on the output side. The differences
of a finger therefore drain one per cycle on their own, and a pause of the input stops only the
input side. The output leaves in natural order, slot m carrying correlations k = ``LANES`` x m +
lane, one slot per cycle when available.

Banks
-----

Each ``lw_bank`` runs a four-stage read-modify-write.

.. list-table:: Read-modify-write
   :header-rows: 1

   * - stage
     - register
     - action
   * - 1
     - request register
     - takes the address, energies and flags, and enables a port A read unless the pass is first
   * - 2
     - SRAM
     - port A reads the word
   * - 3
     - read register
     - stands beside the macro and captures port A's data
   * - 4
     - sum register
     - takes the energies for a first pass, else the per-half saturating sum of the read data and
       the energies

The sum register drives port B and the return data. Port B writes the sum at the next edge unless
the pass is last, and a last pass sends the sum to the search instead.

A finger with expected count 1 is first and last at once, so it neither reads nor writes, and its
energies go straight to the search. The next finger of a user after a last finger is again a first
finger and overwrites the words, so the totals are cleared without an extra SRAM access and SRAM
contents from before a reset never reach an output.

Search
------

The return path has two register stages. In the middle of each half, the banks of that half
(0, 1, 4 and 5 west, 2, 3, 6 and 7 east) are ORed into a register, the even banks into word 0 and
the odd banks into word 1 at ``LANES`` 4, and every bank into word 0 at ``LANES`` 2. A centre
register at the search then takes the half that holds data. The search keeps the running peak with
its index and the twelve conditional maxima over the ``SLOTS`` returned slots of a final pass,
forms the metrics and writes the record into the buffer. A record uses the ``METRIC_SHIFT`` in
force when its metrics are computed, after the last returned slot of its final finger, so a write
that lands while a final pass is in flight can apply to that record or to the next one. The ``sm_``
outputs come from registers and keep their values while ``sm_valid`` is low.

Latency
-------

The latency is counted in cycles from the edge that accepts beat 15 of a user's last finger (for
a finger whose ``dsp_last`` came early, the edge given in the Limpet-WDM Interface, section
Soft-metric records) to the first edge with ``sm_valid`` high, with ``sm_ready`` high and the record
buffer empty. The FHT drains on its own, so the following fingers do not change it.

.. list-table:: Latency
   :header-rows: 1

   * - stage
     - ``LANES`` 2
     - ``LANES`` 4
   * - ingress, beat 15 to the last FHT input slot
     - 1
     - 0
   * - FHT and energy, last input slot to last energy
     - 40
     - 24
   * - distribution
     - 3
     - 3
   * - bank read-modify-write
     - 4
     - 4
   * - return
     - 2
     - 2
   * - search and metrics
     - 3
     - 3
   * - record buffer, ``sm_valid`` set
     - 1
     - 1
   * - edge that sees ``sm_valid`` high
     - 1
     - 1
   * - total
     - 55
     - 38
   * - limit, 28 + 64 / ``LANES``
     - 60
     - 44

At ``LANES`` 2 the accepting edge loads the first slot of beat 15, and the second slot follows one
cycle later. The FHT and energy figures were measured in the unit testbench of ``lw_fht`` with
``lw_energy``, and the 13 cycles from the last energy to ``sm_valid`` in the unit testbench of
``lw_distrib``, the banks and ``lw_search``. This leaves 5 cycles at ``LANES`` 2 and 6 at
``LANES`` 4. The totals are sums of unit measurements until the latency run of the top-level
testbench (``test=latency``) reports them.


Lanes and banks
===============

The block was planned at about 32,000 cells. ``LANES`` is set to 2, the lowest value, and the
signed-off design (route-05) holds 52,063 placed cells beside its eight SRAMs. No logic is added or
removed for the count. The table gives the composition, from ``make census`` on the final database.

.. list-table:: Placed cells of route-05 by class
   :header-rows: 1

   * - class
     - cells
     - area (um\ :sup:`2`)
   * - synthesized logic
     - 29,679
     - 259,557
   * - flops, all with scan
     - 7,767
     - 493,308
   * - clock gates
     - 253
     - 7,804
   * - tie cells
     - 1,588
     - 11,525
   * - clock tree buffers and inverters
     - 2,941
     - 90,432
   * - buffers of the leaf span cut
     - 420
     - 9,907
   * - chains that balance the gated groups
     - 668
     - 6,693
   * - hold delay cells
     - 2,057
     - 33,590
   * - setup and electrical repair buffers
     - 6,250
     - 56,364
   * - port buffers
     - 247
     - 1,802
   * - antenna diodes
     - 193
     - 1,051
   * - placed cells
     - 52,063
     - 972,032

The excess over the plan has four causes. The user table is 128 entries in flops, 3,253 flops
and about 9,000 gates of write, select and compare logic (the largest unit). The transform's
delay-feedback buffers are 1,729 flops with their own write and read pointers. Every flop has a
reset pin, so a flop without a reset and every tied SRAM test input needs a tie cell. The clock tree,
its balancing chains and the hold repair add 6,086 cells.

Both lane counts were synthesized and placed with the same flow in the lane study. The synthesized
counts leave out the buffers that ABC inserts, and the placed counts include the scan flops and the
repair buffers.

.. list-table:: Cell counts at both lane counts
   :header-rows: 1

   * - ``LANES``
     - synthesized cells
     - placed cells
     - run
   * - 2
     - 37,705
     - 41,584
     - the runs table, place-04 (commit e8ed46f)
   * - 4
     - 47,307
     - 51,478
     - the runs table, place-03 (commit 903261c)

At two lanes a finger takes 32 cycles, full load fills 16,384 of the 24,576 cycles of a Walsh
symbol, and the latency bound is 28 + 32 = 60 cycles. ``LANES`` 4 remains supported.

Energy k is stored in word pair p = k >> 1, in bits 15:0 for even k and bits 31:16 for odd k. FHT
slot m yields ``LANES`` / 2 words, and word w of the slot (w = 0 to ``LANES`` / 2 - 1) holds k =
``LANES`` x m + 2w and k + 1, so p = (``LANES`` / 2) x m + w. The word goes to bank p mod 8 at bank
address {user[6:0], p[4:3]}, so each bank holds four words for every user.

At ``LANES`` 4 the two words of a slot always fall in two banks of one quadrant, the even banks
take word 0 and the odd banks word 1, and every bank is touched once every four slots. At
``LANES`` 2 the single word of slot m goes to bank m mod 8. The same word is touched again by the
same user's next finger, at least ``SLOTS`` cycles later, while its read-modify-write ends within
four cycles, so the combiner needs no forwarding.

.. list-table:: Slot to bank at ``LANES`` 4 (address {user, p[4:3]})
   :header-rows: 1

   * - slot m
     - word 0 k
     - word 0 bank
     - word 1 k
     - word 1 bank
     - p[4:3]
   * - 0
     - 0, 1
     - 0
     - 2, 3
     - 1
     - 0
   * - 1
     - 4, 5
     - 2
     - 6, 7
     - 3
     - 0
   * - 2
     - 8, 9
     - 4
     - 10, 11
     - 5
     - 0
   * - 3
     - 12, 13
     - 6
     - 14, 15
     - 7
     - 0
   * - 4
     - 16, 17
     - 0
     - 18, 19
     - 1
     - 1
   * - 5
     - 20, 21
     - 2
     - 22, 23
     - 3
     - 1
   * - 6
     - 24, 25
     - 4
     - 26, 27
     - 5
     - 1
   * - 7
     - 28, 29
     - 6
     - 30, 31
     - 7
     - 1
   * - 8
     - 32, 33
     - 0
     - 34, 35
     - 1
     - 2
   * - 9
     - 36, 37
     - 2
     - 38, 39
     - 3
     - 2
   * - 10
     - 40, 41
     - 4
     - 42, 43
     - 5
     - 2
   * - 11
     - 44, 45
     - 6
     - 46, 47
     - 7
     - 2
   * - 12
     - 48, 49
     - 0
     - 50, 51
     - 1
     - 3
   * - 13
     - 52, 53
     - 2
     - 54, 55
     - 3
     - 3
   * - 14
     - 56, 57
     - 4
     - 58, 59
     - 5
     - 3
   * - 15
     - 60, 61
     - 6
     - 62, 63
     - 7
     - 3


Memories
========

Each bank is one ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (685.49 x 219.77 um, signal pins on the bottom
edge in Metal2, supplies ``VDD!``, ``VDDARRAY!`` and ``VSS!`` on Metal4), instance
``u_bank[b].u_sram.u_macro``. Port A only reads and port B only writes, both on ``clk``.

.. list-table:: Macro pin ties in ``lw_sram_bank``
   :header-rows: 1

   * - pins
     - connection
   * - ``A_CLK``, ``B_CLK``
     - ``clk``
   * - ``A_MEN``, ``A_REN``
     - read enable
   * - ``A_WEN``, ``B_REN``
     - 0
   * - ``B_MEN``, ``B_WEN``
     - write enable
   * - ``A_ADDR``, ``A_DOUT``
     - read address, read data
   * - ``B_ADDR``, ``B_DIN``
     - write address, write data
   * - ``A_DIN``
     - 0
   * - ``A_BM``, ``B_BM``
     - all ones
   * - ``A_DLY``, ``B_DLY``
     - 1, as the macro requires
   * - every ``*_BIST_*`` input, ``A_BIST_EN``, ``B_BIST_EN``
     - 0

The enables are asserted only in a cycle with an access. Port A never reads a word in the cycle in
which port B writes it, because a word is written three cycles after its read and read again only
by the next finger of its user. A bank can see one read and one write of different words in the
same cycle, which the macro allows.

At the slow corner the macro's read data arrives about 6.6 ns after ``A_CLK``, and the read
register that captures it stands beside the macro's pins. The input hold on address and data
reaches 1.2 to 1.4 ns with a slow clock edge, the enable setup is 0.3 to 1.0 ns, and the address
and data setup is negative. The SRAM clock pins are therefore fed about 0.5 ns ahead of the
register tree. This adds 0.5 ns to the read path and to the input hold margin, and takes 0.5 ns
from the input setup, which has several nanoseconds to spare (see `Timing margins`_).


Special cases
=============

The outcomes seen at the ports are listed in the Limpet-WDM Interface, section Concurrent requests
and special cases. This section gives the mechanisms behind them.

Framing. A finger is always 16 beats long in the datapath. If ``dsp_last`` comes on beat k below
15, ingress marks the finger malformed and inserts zero chips for beats k + 1 to 15 while
``dsp_ready`` is low. If beat 15 arrives without ``dsp_last``, the 16 beats run as a malformed
finger and ingress then discards beats, with ``dsp_ready`` high, up to and including the next one
with ``dsp_last``. A malformed finger is looked up and counted as an arrival like any other, and its
pass runs normally with zero energies. A first malformed finger therefore clears the user's words,
and a last one sends the totals of the other fingers.

Lost fingers. A finger can be lost to a core reset or to the discard after a long finger. The
user's count then falls one short, and the next finger with the other parity starts a new symbol.
The loss costs one record, and the user is aligned again from the next Walsh symbol.

Disabled users. A finger for a user whose expected count is 0 is accepted at the normal rate,
looked up, counted and captured as an error. Its lookup returns pass 0 and leaves the entry
unchanged. Its credit is released at the lookup, and the finger stops at ``lw_energy``.

Table changes. A write that disables a user or enables a disabled one takes effect at once and
restarts the user. A write to an enabled user is held as pending and installed by the user's next
first finger, so every record combines the fingers of one Walsh symbol at one scale and count.
Table writes are registered and applied one cycle after the request. An admission has the entry
update first, so a write that meets an admission of the same user waits one cycle and lands after
it. This gives the same final state as the merge rule in the Limpet-WDM Interface, section
Concurrent requests and special cases.

Back pressure. With four entries held, ``dsp_ready`` stays low at the next finger boundary until a
record leaves. Nothing inside the datapath stalls.


Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period
     - entry
   * - ``clk``
     - 117.96 MHz (96 times the chip rate)
     - 8.477 ns
     - north, centre gap
   * - ``ctrl_clk``
     - 58.98 MHz
     - 16.954 ns
     - west edge
   * - both, scan shift mode ``shift``
     - 20 MHz
     - 50 ns
     -

The two functional clocks come from one source and are timed together as synchronous clocks with
rising edges aligned, so every second ``clk`` edge coincides with a ``ctrl_clk`` edge. A path between
the domains is captured one ``clk`` period after its launch in either direction. Every crossing is
a single register of the receiving domain, and no timing exception is needed. The setup uncertainty
is 250 ps and the hold uncertainty 50 ps, with 5% on-chip variation. The mode ``func`` holds
``scan_en`` and ``test_mode`` at 0 and the mode ``shift`` holds them at 1.


Resets
======

Both reset inputs are active low and asynchronous. Each passes through an ``lw_reset_sync`` of its
own domain, two flops that take both the assertion and the release on a clock edge. Every other
flop of the domain uses the synchronized reset as its asynchronous clear, so every flop changes only just after an edge of
its own clock, recovery and removal are timed, and every path between the domains stays an ordinary
timed path during reset. Both clocks must run while either reset is asserted. In ``test_mode`` the
reset ports drive the resets directly.

The AXI slave's five ready and valid outputs are the exception. Each is ANDed with the
``ctrl_rst_n`` pin at the output, so it falls as the pin falls, up to two ``ctrl_clk`` edges before
the synchronized reset clears the slave. The pin reaches no flop or clock gate this way. The slave's
takes, responses and clock gates read the internal readies and valids, so in those two edges it can
still take a beat that the outputs no longer show, or start an access. A request raised at the
second edge is cleared by the synchronized reset well before the next ``clk`` edge, so the core
never sees it. A request raised at the first edge comes from a beat taken while the pin was high,
and the table under Reset during a register access gives its outcome.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum
     - clears
   * - ``rst_n``
     - 8 ``clk`` cycles (67.8 ns)
     - every core register, the datapath, the record buffer and the core side of the register
       handshake
   * - ``ctrl_rst_n``
     - 4 ``ctrl_clk`` cycles (67.8 ns)
     - the AXI slave and the control side of the register handshake

An input held low for 8 ``clk`` cycles is sampled low by at least 7 consecutive edges, whatever
its phase, so it gives at least 7 cycles of internal core reset. Every core flop that has a
reset is cleared at the first of them. The captured request and the previous-request flop both
reset to 1, so a request left high across the reset shows no rising edge and is never performed,
and only the control domain can end that access, by seeing the reset. The control domain captures the core's
reset state at every ``ctrl_clk`` edge, and 7 ``clk`` cycles contain at least three such edges,
where one is needed. In the unit testbench of ``lw_regs`` with ``lw_axi_slave``, ``rst_n`` low for
2 ``clk`` cycles in every phase of an access was enough. The specified minimum stays 8 ``clk``
cycles, and 4 ``ctrl_clk`` cycles for ``ctrl_rst_n``.

An input held low for 4 ``ctrl_clk`` cycles gives at least 3 cycles (6 ``clk`` cycles) of internal
control reset. The request falls at the first of them. A request captured by the core just before
is performed within two ``clk`` edges, and the core lowers its acknowledgement two ``clk`` edges
after it sees the request low. The acknowledgement is therefore low and captured as low before the
control domain leaves reset, and its first access after the reset starts from a quiet handshake.

Core reset alone
----------------

Every core register returns to its reset value. The user table is all disabled, ``ENABLE`` and
``METRIC_SHIFT`` are 0, the counters and error capture are clear, and the record buffer and the
datapath are empty. ``dsp_ready`` and ``sm_valid`` are low from the edge at which the synchronized
reset asserts, and ``dsp_ready`` stays low in the cycle after it releases. Ingress then discards
beats up to and including the next one with ``dsp_last``. The SRAM contents are left as they are.
AXI accesses to core addresses end with SLVERR while the control domain sees the core in reset, and
control-domain registers answer normally.

Control reset alone
-------------------

The AXI slave drops any access under way and any response waiting. Its ready and valid outputs
are 0 from the falling edge of ``ctrl_rst_n``, and the request from the first edge of the
synchronized reset, until the slave leaves reset. The core keeps running with its own settings, because
``ENABLE``, ``METRIC_SHIFT``, the counters and the table are core registers reset only by
``rst_n``. A request already captured by the core is performed there.

Reset during a register access
------------------------------

A register access to a core address is a four-phase handshake. The control domain raises the
request with the address, data and strobes held stable. The core captures it in a register at every
``clk`` edge, performs the access in the cycle after the captured request rises, and raises the
acknowledgement with the read data. The control domain captures the acknowledgement at its next
edge, ends the AXI access OKAY and lowers the request. The core lowers the acknowledgement when it
sees the request low, and the control domain starts no other core access until it has captured the
acknowledgement low. The core clears the acknowledgement in the same edge at which its reset
asserts, so the control domain never sees both at once.

.. list-table:: Reset of one domain in each step of the handshake
   :header-rows: 1

   * - reset asserts after
     - core reset alone
     - control reset alone
   * - an access is chosen, request not yet raised
     - the access ends SLVERR and has no effect (a request raised before the control domain sees
       the reset is never performed)
     - the access is dropped without effect or response
   * - request raised, not yet captured by the core
     - the request is never performed, the access ends SLVERR
     - the core still captures it, because the request is high for at least two ``clk`` edges,
       and performs it once, but the response is lost
   * - request captured, access not yet performed
     - not performed, the access ends SLVERR
     - performed once, response lost
   * - access performed, acknowledgement not yet captured
     - the acknowledgement is cleared and the access ends SLVERR, and a write's effect is cleared
       by the reset with everything else
     - response lost, the write stands
   * - acknowledgement captured, response waiting
     - the response stays OKAY, and the reset then clears the registers
     - the response is dropped, the write stands
   * - request low, acknowledgement not yet low
     - the acknowledgement is cleared and the handshake is idle after the reset
     - the core lowers the acknowledgement on its own
   * - acknowledgement low, not yet captured
     - no effect on the handshake
     - no effect on the handshake

In every case an access is performed at most once and a table entry holds either its old value or
the written one, never a mix. Both resets together return both domains to their reset state.


Scan
====

The design has full scan on sixteen chains, ``scan_in[15:0]`` to ``scan_out[15:0]``. The chains are
stitched in the flow, and the RTL leaves ``scan_in`` unread and ties ``scan_out`` low. The
control-domain flops are on chains of their own, so no chain mixes the two clocks and no lockup
latch is needed. No chain ends on the first stage of a synchronizer. ``scan_en`` drives the scan
enable of every flop and the test enable (``SCE``) of every clock gate, which holds every gate open
during shift. ``test_mode`` only makes the reset synchronizers pass the reset ports straight
through. Both clocks shift at 20 MHz.


Clock gating
============

Every register group sits behind an explicit ``lw_clock_gate``, the wrapper of ``sg13g2_slgcp_1``,
in two levels. Each unit has a root gate on ``clk``, placed at the centre of the registers that it
drives and enabled while the unit holds anything in flight or has input arriving. Leaf gates on the root's output follow
the lane valid, a bank access, a final pass, a table entry or an AXI strobe. The only flops on a
free clock are the reset synchronizers, the ingress front that watches ``dsp_valid`` (beat counter,
``dsp_ready`` and tag capture), the register unit's request capture and the AXI slave's front. The
enable flops of the other units stand behind an upstream gate. At idle no gated clock toggles.

A gate enable is a registered signal or a short function of registered signals. It must never wait
for a register behind the same gate, which could stop the gate from opening to clear its own
enable.

At two lanes full load keeps the datapath busy for 512 x 32 / 24,576 = 2/3 of the cycles and
partial load for 1/6. With P\ :sub:`idle` the idle power and P\ :sub:`busy` the extra power of a
busy cycle, the idle limit of 15% of full load gives P\ :sub:`idle` below 0.1 / 0.85 = 11.8% of
P\ :sub:`busy`, and the partial limit of 40% gives 0.1 / 0.6 = 16.7%. At four lanes the busy
fractions are 1/3 and 1/12, and the limits 5.9% and 8.3%. The idle limit binds at both lane
counts, and it is the reason that the root gates stop whole subtrees. Apart from the power limits,
at least 90% of the flops must be behind a clock gate.


Floorplan
=========

The outline is a 4:1 rectangle, with the despreader on the north long edge, the deinterleaver on
the south long edge and AXI on the west edge. Utilization is counted as standard cells and macros
over the core area, as the floorplan and the sign-off count it, and the first floorplan of the
synthesized netlist targets 53%. The standard-cell density in the core left beside the macros is
reported with it. The figures below are from the first synthesis at ``LANES`` 2 (the runs table,
place-04), and the frozen RTL gives the same cell count and area. The outline was fixed at RTL freeze at 3780.00 x 945.00 um
(3.5721 mm\ :sup:`2`), and the flow now takes it from its settings instead of sizing it from the
netlist.

.. list-table:: Derived sizes
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - cell area
     - synthesized, before scan replacement
     - 647,628 um\ :sup:`2`
   * - SRAM area
     - 8 x 685.49 x 219.77 um
     - 1,205,201 um\ :sup:`2`
   * - core
     - (647,628 + 1,205,201) / 0.53, height rounded to whole pairs of rows
     - 3759.84 x 922.32 um (3.468 mm\ :sup:`2`)
   * - die
     - core with margins of 10.08 um in x and 11.34 um in y
     - 3780.00 x 945.00 um (4:1)
   * - utilization at the floorplan
     - cells and macros over the core
     - 53.43%
   * - cell density beside the macros at the floorplan
     - cells over the core less the macros
     - 28.62%
   * - utilization after placement
     - with scan flops and repair buffers
     - 57.53%
   * - cell density beside the macros after placement
     - with scan flops and repair buffers
     - 34.91%
   * - gap between the banks of a pair
     - 705.60 - 10.08 - 685.49
     - 10.03 um
   * - centre gap
     - 2388.48 - (705.60 + 685.49)
     - 997.39 um
   * - central band height
     - 710.64 - (11.34 + 219.77)
     - 479.53 um

Banks 0 to 3 stand west to east in a row along the north core edge, unmirrored (R0) with their pins
facing south. Banks 4 to 7 stand below them along the south edge, mirrored (MX) with their pins
facing north. In each row one pair of banks stands at the west core edge and one at the east core
edge, which leaves the centre gap between the pairs. Signals cannot cross a bank row from north to
south, because Metal4 is blocked over the macros and Metal5 runs east-west, so the despreader and
soft-metric pins sit in the centre gaps. The north gap holds 86 pins (``dsp_`` ports, ``clk``,
``rst_n``) and the south gap 67 (``sm_`` ports), both at a pitch of 4 um.

.. list-table:: Bank placement (lower-left corner from the die origin)
   :header-rows: 1

   * - banks
     - row
     - orientation
     - x
     - y
   * - 0, 4
     - north, south
     - R0, MX
     - 10.08 um
     - 710.64, 11.34 um
   * - 1, 5
     - north, south
     - R0, MX
     - 705.60 um
     - 710.64, 11.34 um
   * - 2, 6
     - north, south
     - R0, MX
     - 2388.48 um
     - 710.64, 11.34 um
   * - 3, 7
     - north, south
     - R0, MX
     - 3084.00 um
     - 710.64, 11.34 um

``lw_ingress``, ``lw_fht`` and ``lw_energy`` fill the centre below the north gap and ``lw_search``
the centre above the south gap. Each ``lw_bank`` sits in the rows along its macro's pin edge.
``lw_distrib`` carries the energies east and west along the central band, with its middle registers
about halfway to the outer banks, and the sums come back to the centre. ``lw_axi_slave``,
``lw_regs`` and ``lw_user_table`` fill the west part of the central band, where the AXI,
``ctrl_clk``, ``ctrl_rst_n`` and test pins sit on the west edge. The centres of the outer banks are
about 1.54 mm from the centre line.


Power grid
==========

The standard-cell rails are on Metal1. Straps run east-west on Metal5 over the whole core,
including the banks, where they join the macros' Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` to
VDD, ``VSS!`` to VSS). Straps run north-south on TopMetal1 and form the block's supply pins. Nothing
is drawn on TopMetal2, which belongs to the chip. The TopMetal2 spacing rule (TM2.bR) is still
measured in the block's GDS, which must hold no pair of lines that breaks it.

Static IR drop is analysed with the chip's TopMetal2 straps assumed east-west every 150 um over the
block, feeding the grid at their crossings with the TopMetal1 straps. The drop from those crossings
to the cells must stay within 3% of the supply on each supply net.


Clock tree
==========

Release 1.1 distributes ``clk`` from the floorplan. The block is 3,780 um wide and its root gates,
SRAM clock pins and free-running registers lie in three places: the eight bank root gates, the
register unit and the SRAM pin edges at the west and east banks, and the root gates of the
datapath units, the ingress front and the user table within 300 um of the pin's x (the user
table's root gate stands 270 um west of it). A spine along the central
band reaches all three, and the tool's tree builder is left only the subtrees below the gates and
the register taps. Release 1.0.2's tree is described at the end of this section.

Distribution
------------

.. list-table:: Distribution of ``clk`` (release 1.1)
   :header-rows: 1

   * - level
     - cell
     - stands
     - drives
   * - root
     - ``sg13g2_buf_16``
     - beside the ``clk`` pin, north centre
     - a drop of about 450 um on Metal4 to the centre of the core
   * - spine
     - three ``sg13g2_buf_16`` side by side at the centre of the core
     - x of the pin, middle of the central band
     - west spine (about 1,560 um), east spine (about 1,520 um), middle branch
   * - spine loads
     - the root gates themselves, a register tap, an SRAM column tap
     - on the spine, at their loads' centre
     - west: 5 root gates (banks 0, 1, 4, 5, register unit), the register unit's 26 free
       registers, the SRAM columns at x = 353 and 1,048 um. East: 4 root gates (banks 2, 3, 6, 7),
       the SRAM columns at x = 2,731 and 3,427 um. Middle: 6 root gates (ingress, FHT, energy,
       distribution, search, user table) and the 15 free registers of the ingress front and the
       core reset synchronizer
   * - register tap
     - ``sg13g2_buf_4``, a chain of ``sg13g2_buf_1`` ahead of it
     - at its registers' centre
     - a tree from the builder
   * - SRAM column tap
     - ``sg13g2_buf_8``, a chain of ``sg13g2_buf_4`` ahead of it
     - on the spine below the column's pins
     - the four clock pins of the column's north and south macro, 240 um up and down
   * - below a root gate
     - the builder's ``sg13g2_buf_4`` and ``sg13g2_buf_8``, leaf gates, chains of
       ``sg13g2_buf_1``
     - inside the unit
     - the unit's leaf gates and registers

Every net of the distribution has at most 8 loads, the kit's fanout limit. The root gates stay
where placement put them, at the centre of the registers that they drive, because a gate's enable
comes from its own unit and the spine passes every unit. The root gates therefore take their clock
about 0.5 ns after the pin and 2 ns before their registers, and a gate's enable path loses that
time against its registers. The wide spine nets run on Metal4 and Metal5 with the default rule.
A wider, double-spaced rule was not applied, because the spine's wire delay at the measured
capacitance is under 0.2 ns of the 2.5 ns and the tree builder's repair after it stops on rule
wires in this OpenROAD version.

The builder gets the register taps, the 253 gate outputs and ``ctrl_clk``, with clusters of at
most 8 registers within 40 um and no delay of its own. A leaf whose loads span more than 200 um is
cut into parts with a buffer each, and a net with more than 8 loads gets one more level.

Balancing
---------

The groups of registers behind the gates then reach their clock pins 1.0 to 2.5 ns after the
pin, because the subtrees differ in depth (a bank's root gate drives three leaf gates of about
40 registers, the user table's gate drives 128 entry gates of 14 to 25 registers, and the
distribution unit's root gate drives leaf gates at both ends of the die). The latest group sets
the target. A chain of ``sg13g2_buf_1`` (0.12 ns a stage at the slow corner) is placed ahead of
every gate whose group is early, one gate level after the other, and an outer gate gets only what
its least early inner group needs. A chain ahead of a root gate runs at idle, so a root gate's
chain stands behind the gate instead, as far as the gate's enable slack allows with 1 ns to spare,
because there it also delays the registers that launch the enable. A chain ahead of a leaf gate
stops with its root gate. The register taps are delayed at their input, and a leaf that
is still more than three quarters of a stage early gets a chain ahead of its driver.

The SRAM clock pins must lead the register mean by 0.4 to 0.6 ns (see Memories). Each column tap's
chain of ``sg13g2_buf_4`` is laid in two rounds: the first from the stage delay measured on
``ctrl_clk``, the second from the chain's own measured stage, to a lead of 0.5 ns.

``ctrl_clk`` gets a tree from the builder at the west end, and buffers at its root bring its
register mean to ``clk``'s at the slow corner. Its groups are balanced against each other by the
trim after routing. The two trees differ at the fast corner, so the
crossing paths get hold repair there. In scan shift, ``scan_en`` opens every gate, and both clocks
use the same trees at 20 MHz.

Estimate and goals
------------------

The estimate takes clock wires at 0.165 fF/um, the mean that route-05's nominal extraction gave
the clock nets, scaled by the corner's factor (0.185 fF/um at the slow corner). That is twice the
Metal5 figure that the placement estimate otherwise uses. ``make clock-estimate`` reports it on the
tree-stage database: insertion delay at the slow and fast corners, and the power of each part at
the typical corner with the clock toggling at its rate. The part ahead of the gates is what idle
costs. Behind the gates the timer propagates the enables' default activity, so that figure is no
bound for full load, which ``make power`` measures.

.. list-table:: Estimate of the distribution at the tree stage (run tree-02)
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - root buffer output
     - 0.229 ns
     -
   * - spine driver outputs
     - 0.42 to 0.56 ns
     -
   * - ``clk`` register clock pins, mean
     - 2.520 ns
     - 1.039 ns
   * - ``clk`` register skew
     - 0.390 ns
     - 0.225 ns
   * - SRAM clock pins ahead of the register mean
     - 0.47 to 0.52 ns
     - 0.10 to 0.13 ns
   * - ``ctrl_clk`` register clock pins, mean
     - 2.733 ns
     - 1.151 ns

The mean of 2.520 ns is above the goal of 2.5 ns below. It is set by the latest groups, the
distribution unit's leaf gates at both ends of the die and the user table's entries, which lie three
gate and buffer levels deeper than a bank's registers. The SRAM lead of 0.4 to 0.6 ns at the slow
corner is only 0.06 to 0.15 ns at the fast corner, so each of the 432 timed SRAM inputs still needs
hold repair there.

.. list-table:: Clock power estimate at the typical corner, every clock net toggling
   :header-rows: 1

   * - part
     - release 1.0.2 (route-05 tree stage)
     - release 1.1 (tree-02)
   * - ahead of the gates (idle)
     - 3.21 mW, 276 cells
     - 1.25 mW, 163 cells
   * - behind the gates, at the timer's propagated activity
     - 21.4 mW, 4,006 cells
     - 16.7 mW, 4,804 cells

The goals of release 1.1, at the slow corner with sign-off's parasitics: insertion delay of
``clk`` at most 2.5 ns, register skew at most 0.42 ns, SRAM clock pins 0.4 to 0.6 ns ahead, fewer
than 1,000 hold delay cells, and every clock pin's slew within its Liberty limit at every corner
and mode. At the typical corner with the testbench's activity: standard-cell power at most
2.0 mW at idle, 8.0 mW with 128 finger slots and 25.76 mW at full load.

Trim after routing
------------------

Extraction gives the long spine wires on Metal4 and Metal5 less capacitance than the estimate's
mean and the crowded leaves more, so the routed groups stand up to 0.2 ns from where the tree
stage put them (runs/tree-01-03.rst). The trim, a scripted stage on the routed database with
sign-off's extraction (``eco/trim.tcl``), reads every group's mean and moves it to the register
mean by whole stages of ``sg13g2_buf_1``: the root gates first, then the leaf gates and the leaves,
by what is left of their own registers. A stage is added ahead of a gate or a leaf driver, or taken
out of the chain that the tree stage laid there. The SRAM columns and the register taps are moved
the same way. ``ctrl_clk``'s tree is delayed at its root only at the tree stage, which leaves its
free registers about 1 ns ahead of those behind the AXI slave's root gate, so the trim moves each of
its leaves to the gated registers' mean (a leaf that also feeds the gate first gets a buffer of its
own for its registers) and then its root chain to ``clk``'s mean. Only the nets on changed cells
are routed again. The eco of timing repair follows
it on a fresh extraction.

Release 1.0.2 tree
------------------

Release 1.0.2 grows its tree with the tool's builder from the ``clk`` pin, with the 253 gates as
the builder's sinks and the trunk buffered every 250 um, and balances the groups and the SRAM pins
with the chains above. Its SRAM taps stand beside the trunk driver that they tap. Its ungated
part drew 2.89 of the 3.24 mW at idle (run eco-01).

Timing margins
==============

Port budgets are taken from the mean clock arrival at the block's registers, so the tree's insertion
delay does not count against them. Inputs are driven by ``sg13g2_buf_2`` and outputs load 10 fF.
Every port not listed below has 20% of its clock period on either side, in both modes, and every
minimum delay is 0.

.. list-table:: Margins at the slow corner
   :header-rows: 1

   * - path
     - derivation
     - left
   * - SRAM read, ``A_CLK`` to read register
     - 8.477 - 0.25 - 6.6 + 0.5 = 2.13 ns, less about 0.3 ns of setup and 0.33 ns of derate on
       the 6.6 ns arc
     - about 1.5 ns for the wire to the read register and skew
   * - request register to SRAM inputs
     - 8.477 - 0.25 - 0.5 - 1.0 (worst enable setup)
     - 6.7 ns
   * - despreader inputs to their first register
     - 8.477 - 0.25 - 3.4
     - 4.83 ns, setup included
   * - ``dsp_ready`` register to port
     - 8.477 - 0.25 - 3.4
     - 4.83 ns
   * - ``sm_`` registers to ports, ``sm_ready`` to its first register
     - 8.477 - 0.25 - 3.8
     - 4.43 ns
   * - AXI inputs to registers, registers to AXI outputs
     - 16.954 - 0.25 - 9.3
     - 7.40 ns
   * - between ``clk`` and ``ctrl_clk``
     - 8.477 - 0.25
     - 8.23 ns, one register each
   * - ``dsp_valid`` to the ingress root gate's enable (release 1.1)
     - 8.477 + 0.48 - 0.25 - 0.20 - (2.52 + 3.4), the gate clocked 2 ns before the register mean
     - 2.58 ns
   * - ``sm_ready`` to the search root gate's enable (release 1.1)
     - 8.477 + 0.48 - 0.25 - 0.20 - (2.52 + 3.8)
     - 2.18 ns

A path from a despreader input through the user-table lookup to ``dsp_ready`` would have 8.477 -
3.4 - 3.4 - 0.25 = 1.43 ns, but needs about 4 ns (2.8 mm of wire to the table at the west end and
back, a 128-to-1 multiplexer, a compare and the credit count). ``dsp_ready`` is therefore a register
output, the lookup runs in the cycles after beat 0, and no ``dsp_`` data, tag or lookup path
reaches it. Its next value does read ``dsp_valid`` and ``dsp_last`` through a few gates, to stop at
a short finger's ``dsp_last`` and to end a discard. The path from ``dsp_valid`` to the
``dsp_ready`` flop is 9 cells and had more than 2.8 ns of slack at placement (the runs table,
place-04). A path from ``sm_ready`` to an ``sm_`` output would have 8.477 - 3.8 - 3.8 - 0.25 =
0.63 ns, so none exists. An AXI path from input to output would have
16.954 - 9.3 - 9.3 - 0.25 = -1.90 ns, so every AXI output is decided from registers, apart from
the ``ctrl_rst_n`` gate of the five ready and valid outputs (see Resets), and no ready waits on a
valid in the same cycle.

At placement, with ideal clocks, the slow-corner WNS was +0.87 ns (the runs table, place-04). The
worst path runs from the user table's one-hot select to an entry's expected count.


Closure after routing
=====================

The routed database is extracted with the kit's rules at the slow and fast corners, as the
sign-off reads it. If setup or hold has less than 30 ps left, an ECO stage repairs timing on the
routed database. The cells that exist are locked while new and resized cells are legalized, the
wires of every net on a changed cell are routed again, and antennas and fill are repaired after it.
The stage is part of ``make gds`` and leaves the database unchanged when no repair is needed.

The hold repair after the tree aims 0.10 ns above the uncertainty and the derates. On route-04 the
fast-corner hold slack of the 7,379 endpoints within 0.35 ns at the placement estimate was compared
with the slack on the extracted parasitics: extraction read 4 ps less at the median, 46 ps less at
the 5th percentile and 102 ps less at the 1st. The margin is that 1st percentile, and the ECO
stage repairs the endpoints that extraction still finds short.

The ECO stage of the flow reads the nominal extraction at both corners. Release 1.0.1 therefore
closes the released database with an ECO of its own, ``eco/eco1.tcl``, which ``make eco`` runs on
the released database into a build folder of its own, ``build/limpet_wdm_eco1``, while the frozen
flow still rebuilds release 1.0. It reads the extraction scaled by 1.12 and 0.88, as sign-off's
corners are, and the kit's Liberty revision, which the flow and the hand-off models read too. Its
slack was within 3.4 ps of sign-off's on every near-critical endpoint of route-05, and it repairs
to 30 ps: setup with the resizer, hold by a delay cell ahead of each short endpoint's data pin.
Cells that it does not change stay locked, and only the nets on changed cells are routed again. Its
sign-off configuration, ``signoff/limpet_wdm_eco1.toml``, lists the corners with the kit's Liberty
and holds the database to release 1.0 in a ``[frozen]`` table.


Spare cells
===========

Release 1.2 carries spare cells, so that a logic fix found late can be made by changing metal and
via layers only. They are placed into release 1.1's routed database without moving any of its
cells, and a scripted metal-only ECO maps a changed netlist onto them (`Metal-only ECO`_).

Mix and count
-------------

The mix follows what the control logic is built of. In release 1.1's database (run tree-03) the
control units (``u_axi_slave``, ``u_regs``, ``u_ingress``, ``u_distrib`` and ``u_user_table``)
hold 9,927 combinational cells and 4,140 flops.

.. list-table:: Combinational cells of the control units, release 1.1
   :header-rows: 1

   * - function
     - cells
     - share
   * - two-input NAND (``nand2``, ``nand2b``)
     - 3,050
     - 31%
   * - inverter
     - 1,170
     - 12%
   * - two-input NOR (``nor2``, ``nor2b``)
     - 1,735
     - 17%
   * - AOI (``a21oi``, ``a22oi``, ``a221oi``)
     - 1,986
     - 20%
   * - OAI (``o21ai``)
     - 593
     - 6%
   * - three- and four-input NAND and NOR
     - 959
     - 10%
   * - MUX2, XOR and XNOR, AND, OR and others
     - 434
     - 4%

Wider gates are built from two-input ones and an inverter, so a cluster holds the two-input gates
and inverters twice and every other function once. A fix of a late logic bug is rarely more than
one state bit and a few gates, so the cluster also holds one scan flop with reset of the kind the
design uses, and a strong buffer to drive a long return wire.

.. list-table:: One cluster
   :header-rows: 1

   * - cell
     - count
   * - ``sg13g2_inv_2``
     - 2
   * - ``sg13g2_nand2_2``
     - 2
   * - ``sg13g2_nor2_2``
     - 2
   * - ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``
     - 1 each
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 1 each
   * - ``sg13g2_buf_4``
     - 1
   * - ``sg13g2_sdfrbpq_1``
     - 1
   * - ``sg13g2_tielo``
     - 4
   * - ``sg13g2_tiehi``
     - 1

The inverters and two-input gates have drive 2, because a patch gate may drive a wire of twice the
distance limit below. 48 clusters of 13 spare cells give 624 spare cells, 1.66% of the 37,705 cells
of synthesis. That is enough for a few independent fixes of this size in every region, and it stays
within the usual 1 to 2% so that the free sites are hardly touched.

Every input of a spare cell is on one of its cluster's tie-low cells, except the flop's
``RESET_B``, which is on the tie-high cell. A tie-low cell takes at most 8 inputs, as the design's
shared tie cells do, so the 30 inputs of a cluster need four. Outputs are left open. The flop's clock is tied low, so it is off the
clock tree, and its scan pins are tied low, so it is in no scan chain. Spare cells and their tie
cells are named ``spare_<cluster>_<cell>_<copy>``, ``spare_tie_low_<cluster>_<number>`` and
``spare_tie_high_<cluster>``. The census reports them as a class of their own, outside the placed
cell count, the flop count and the clock gating share.

Clusters and distance
---------------------

A patch gate sits in the nearest cluster with a free cell of its function, so its input wire and
its output wire each run about the distance from the logic that it serves to the cluster. At the
slow corner a 250 um Metal3 wire (386 ohm, 51 fF with the corner's factor of 1.12) after an
``sg13g2_nand2_2`` or ``sg13g2_inv_2`` adds 0.26 ns over a local load, as the timer gives it on
the slow Liberty. A patch that runs out and back therefore costs about 0.52 ns, 6% of the core
clock period, which a control path can usually give. The largest Manhattan distance from any logic
cell (logic, flop and clock gate) to its nearest cluster is therefore at most 250 um, and 95% of
the logic cells are within 175 um.

The clusters are placed where the logic is, weighted toward the control logic. Logic cells are
gathered on 20 um bins, where a cell of a control unit or a clock gate and the driver of a clock
gate's enable weigh three and every other logic cell one. A weighted k-means with Manhattan
distance, seeded farthest-first from the weighted centre, gives the 48 centres. K-means bounds no
cell's distance, so the centre nearest a cell over 250 um is then pulled toward it until the cell
is 10 um inside, each centre by 30 um at most. On release 1.1's placement k-means alone gave a
largest distance of 243 um and a 95th percentile of 158 um at the centres, and 247 um and 158 um
at the clusters' placed cells (run spare-01). On release 1.3's placement it left 256 um, and two
pulls of up to 15.8 um gave 240 um and 161 um at the centres, and 245 um and 161 um at the placed
cells (run reset-01).

.. list-table:: Clusters along the core, run spare-01
   :header-rows: 1

   * - x (um)
     - main logic
     - logic cells
     - clusters
   * - 0 to 700
     - registers, AXI slave, banks 0 and 4
     - 6%
     - 8
   * - 700 to 1390
     - user table, banks 1 and 5
     - 16%
     - 6
   * - 1390 to 2390
     - user table, search, energy lanes, ingress
     - 55%
     - 21
   * - 2390 to 3100
     - FHT, energy lanes, banks 2 and 6
     - 20%
     - 9
   * - 3100 to 3780
     - banks 3 and 7, distribution ends
     - 3%
     - 4

The weights draw the clusters toward the user table, the registers and the clock gates' enables,
and the distance limit keeps some at both ends, where the logic is sparse.

Insertion
---------

Release 1.1's routed database has 113,662 filler cells in free sites, so the clusters go into it
without moving any cell. The stage (``eco/spare.tcl``, ``make spare``) removes the fillers, locks
every cell, puts each cluster's cells at its centre and lets the detailed placer legalize them into
the nearest free sites. The tie nets and every net on a resized cell are routed, with the fillers
back in place after that. The sign-off configuration of release 1.2 holds ports, pins, pin order,
outline, logic, clock tree and placement to release 1.1's routed database, with the spare cells and
tie cells excepted by name, since they are new.

Setup margin for the fill
-------------------------

With every fill shape taken as grounded metal, release 1.1's setup slack at the slow corner falls
from +0.020 ns to -0.006 ns (run tree-03, fill timing bound). The loss of up to 0.040 ns falls on
the user table's admission paths, whose many short nets each gain a few percent of capacitance
from fill beyond their keep-out. Before the clusters go in, the stage sizes up the cells of the
paths under a margin at the slow corner with the resizer, on sign-off's extraction of the start. A
larger cell is kept only where it fits in its own place, and the others go back to their size, so
no start cell moves. The margin is 0.06 ns, in one round of the resizer. The nets of the resized
cells are routed again, which gives part of the gain back: the worst endpoint came to +0.033 ns
after routing (run spare-01). Four rounds at 0.10 ns, in which a cell that did not fit was left
alone for the next round, sized more cells and ended at +0.005 ns after routing (run spare-02).

The loss to the fill was the same at every arrival count, because their paths share the table's
select and compare nets, and most of those nets had fill beside them. The fill keeps clear of the
nets of the paths within 0.25 ns of their setup limit, and up to release 1.1 it took only the
worst 20 paths of each endpoint, while each arrival count ends hundreds. Release 1.2's fill takes
up to 1000 paths an endpoint, which keeps 699 nets clear instead of 241, and the bound comes to
+0.016 ns (run spare-03). The fill's density drops by at most 0.23 points on any layer.

Metal-only ECO
--------------

A logic change is made in metal with the scripts in eco/ in three steps:

#. The changed RTL is synthesized with the flow's script (``flow/synth.tcl``) in a build folder of
   its own. Registers keep their names, so they match the layout's.
#. ``eco/spare_patch.py`` compares the layout's netlist with the changed one. Both are simulated
   with the same random values on the registers, macro outputs and input ports. Every register
   data and reset input, clock gate enable, macro input and output port whose values differ is a
   failing point. The script then looks for a layout net that, given the function of a net of the
   changed netlist, makes every failing point match. Where no single net does, it substitutes one
   net for each group of failing points. The gates of that function that no layout net already
   provides are the patch, which is mapped onto the spare functions. Each gate goes to the nearest
   free spare cell of its kind, and the patched layout netlist is simulated again before the plan is
   written. A register that only one netlist has stops the script.
#. ``eco/metal.tcl`` applies the plan to the routed database: spare inputs leave their tie net,
   the moved sinks leave their net, and only the nets that changed are routed. Placement, fillers
   and every other cell stay as they are. No antenna diode can be added, so an antenna violation
   stops the stage. The fill is laid again on the result.

Random simulation only screens the change. A difference that shows in one pattern in 2\ :sup:`32`
is not seen, so the sign-off's equivalence proof of the patched layout against the changed
netlist is what accepts it.

The inverters and NAND and NOR gates have drive 2, but the other spare gates have drive 1 and add
0.55 to 0.63 ns for a 250 um leg at the slow corner. A tapped net of a drive-1 cell slows its other
sinks by about 0.5 ns as well. A path needs about 1.2 ns of setup slack to take a patch at the
distance limit, so paths closer to their limit, such as the user table's admission paths, take a
patch only from a nearer cluster. Timing is repaired only with spare cells and wires, and the
sign-off of the change judges it at every corner.

A new state bit takes the cluster's spare flop, whose clock, reset and data pins the plan must join
by hand: its clock to a leaf net with fewer than 8 clock pins (through the spare ``sg13g2_buf_4``
where the nearest leaf is full), and its reset to the reset net of its domain. Its scan pins stay
tied, so such a bit is outside the scan chains. The scripts do not do this, and the trial does not
add a register.

The plan lists the spare cells that were used, and the trial's run record gives the nets routed
again and the layers that changed.


Sign-off and checks
===================

The block is signed off by the installed ``signoff`` command, configured in signoff/ with the
specification's locked limits. ``make signoff`` rebuilds the design to GDS, runs the ECO of the
release on it, builds the hand-off views and the power runs from the ECO database, then runs the
ECO's whole sign-off with the release bars and the project's own checks below side by side, and
last the ECO's timing with the platform's Liberty revision as well. Every miss stands in the pending list with its figure until it is mended. The
sign-off run also plants the fault of each own check in a copy of the built design and expects
the check to fail (``[[fault]]`` in the configuration).

.. list-table:: The project's own checks
   :header-rows: 1

   * - check
     - make target
     - bad input that it is seen to fail on
   * - floorplan and scan settings of the placed design
     - ``check-floorplan``
     - a bank rotated, a pin moved to another edge (``check-faults``)
   * - utilization (both readings), clock insertion delay and skew of each clock at each
       corner, fanout of at most 8 on every clock tree net, and the tree's skew and SRAM lead
       goals reported at the slow corner
     - ``check-final``
     - the placed database, which has no clock tree (``check-final-faults``)
   * - TopMetal2 spacing (TM2.bR: 5 um beside a line wider than 5 um over a run of 50 um)
     - ``check-tm2``
     - two 6 um lines 3 um apart (``check-final-faults``)
   * - scan shift through every chain of the final netlist
     - ``scan-shift``
     - a chain with one link broken (``check-netlist-faults``)
   * - four-state simulation in which no control output is unknown after reset
     - ``reset-x``
     - a control output left unknown after reset (``check-netlist-faults``)
   * - standard-cell power at idle, partial and full load, the two ratios, the share of flops
       behind clock gates, and the split by group, unit and class adding up to the total
     - ``power``
     - the full-load activity given as idle, a cell class that the split does not know
       (``check-power-fault``)
   * - antenna areas stated on every signal pin of the abstract
     - ``check-lef-antenna``
     - an abstract with one pin's areas taken out, a cell abstract without a gate area
   * - scan chain description traced through the final database
     - ``check-scan-description``
     - a database with one scan data input left open
   * - the hand-off folder holds exactly the listed views and reports
     - ``handoff``
     - a missing power report
   * - the hand-off constraints, written with their port delays resolved, give the project SDC's
       slacks within 20 ps in each mode at each corner
     - ``check-handoff-sdc``
     - a copy with one port's input delay moved by 0.3 ns
   * - each corner's Liberty model gives the flat block's setup, hold and late clock-to-output
       arcs within 2 ps
     - ``compare-views``
     - a model with one setup arc moved by 0.2 ns

The block is one level, so flat timing across a hierarchy does not apply. The SDC sets no slew
limit on clock paths, so no clock-path slew script is needed beyond the sign-off's own clock-pin
slew check.

The static IR drop is judged by the sign-off with feed points at the crossings of the block's
TopMetal1 straps with the chip's TopMetal2 straps, east-west every 150 um starting 75 um above the
die's south edge. ``make power-sources`` writes them from the power grid into the sign-off
configuration.
