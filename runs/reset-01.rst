=========================================================
reset-01 and reset-02: control reset at the AXI outputs
=========================================================

Release 1.3 mends the AXI slave's outputs during a control reset and states the skew that the
block allows between its two clock pins. Release 1.2's chain (the flow with the clock
distribution, the trim, two ECO rounds, the spare cells and the fill) runs again from synthesis on
the mended RTL and constraints, in the build folders of releases 1.1 and 1.2 (``make spare``).
reset-01 is that chain with the mends that it needed on the way, and reset-02 the same chain from
reset-01's trim on, with a buffer for a capacitance miss in the ECO rounds. reset-02 is the layout
that ``make signoff`` now builds, under the run label reset-02.

Fault
-----

With both resets released and the slave idle, a write to ``CONTROL`` with ``s_axi_bready`` low
leaves ``s_axi_bvalid`` waiting. ``ctrl_rst_n`` then driven low at any phase left
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready`` and ``s_axi_bvalid`` at 1 over the first two
``ctrl_clk`` edges that sampled it low, because the slave cleared them only from the output of its
two-flop reset synchronizer. The Limpet-WDM Interface, section AXI4-Lite, holds every ready and
valid output low while ``ctrl_rst_n`` is asserted. The locked testbench checks the five outputs
at every falling ``clk`` edge of a control reset after power-up, where the pin never changes.
On the RTL of release 1.2 its ``test=resets`` failed::

    fail run/test=resets: BENCH FAIL: 92 errors, first: AXI ready or response high while the
         control reset is asserted, after: ERROR cycle 3424 (29029000)

Fix
---

Each of the five outputs is now the internal signal ANDed with the ``ctrl_rst_n`` pin. The slave's
takes, responses and clock gates keep reading the internal readies and valids behind the
synchronized reset, so the pin reaches no flop or clock gate. The functional constraints bound the
path from the pin to the five outputs by one ``ctrl_clk`` period with the outputs' 9.3 ns budget,
and sign-off's crossing check still finds the pin on the first synchronizer flop alone among the
flops. Synthesis gives 37,713 cells against 37,705, and every cell outside ``u_axi_slave`` is the
same as before. On the mended RTL all 16 bench runs pass at ``LANES`` 2 and at ``LANES`` 4, line
coverage is 100% and branch coverage 99.1%, and the mutants are caught as before (29 of 30, 18 of
20), the three survivors being the same mutants under new numbers (3, 95 and 101).

The run
-------

The chain was started at commit 80a8258 in a clone of its own and stopped three times on the
way, each stop mended in the tree before the chain went on from its last checkpoint.

Timing models. The bound on ``ctrl_rst_n`` puts its paths to the five outputs in a path group
of their own, so ``find_timing_paths`` returned two path ends for one output and
``flow/views.tcl`` stopped on the second ECO round's views::

    [ERROR STA-2201] get_property -object_type must be specified with object name argument.

The early shifts are now taken for each output, edge and start, and ``flow/early_model.py`` moves
each arc by the shift of its related pin. An input with no hold relation (``ctrl_rst_n``) has no
early path, and its arc keeps the late delay. ``make compare-views`` then found the models of the
second ECO round within 0.5 ps of the flat block at the slow corner (1048 rows).

Spare clusters. On the new placement the weighted k-means left a logic cell 256 um from its
nearest centre, over the plan's 250 um, and the spare stage stopped::

    spare: 48 cluster centres, logic cell to centre largest 256 um, 95th percentile 161 um
    [ERROR FLW-1301] a logic cell lies 255.7846039603952 um from the nearest cluster centre, over 250.0 um

The stage now pulls the centre nearest such a cell toward it until the cell is 10 um inside the
limit, each centre by 30 um at most::

    spare: 2 pulls toward the farthest cells, centres moved up to 15.8 um
    spare: 48 cluster centres, logic cell to centre largest 240 um, 95th percentile 161 um

Capacitance. The whole sign-off of that layout in the same clone passed 30 checks and failed
one::

    FAIL  electrical   17 of 19 items passed, 824 s
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_bank[1].u_bank.u_sram.u_macro/A_DOUT[27] 67.75 fF (at most 64)

The SRAM read data pin drives one load across the block, and the flow's repair had sized that
net with estimated wire. The ECO rounds (``eco/eco1.tcl``) now read the capacitance violators on
the extracted parasitics and put an ``sg13g2_buf_4`` beside each such driver before the setup
repair. The first round found that one pin and buffered it::

    capacitance g_bank[1].u_bank.u_sram.u_macro/A_DOUT[27]: 1 loads moved behind a buffer
    eco: 1 buffers for capacitance
    eco: 109 delay cells for hold

From the ECO rounds on, the chain ran again from the unchanged trim in a second clone at the
commit with that change, and the record of figures was written from it.

Clock tree goals
----------------

The clock distribution, trim and ECO scripts ran unchanged, and three goals of release 1.1 that
release 1.2 held at release 1.1's figures came out worse on the new placement. They stand in
``signoff/pending`` with reset-01's figures and are reported open by ``make check-final``.

.. list-table:: Clock tree goals at the slow corner
   :header-rows: 1

   * - goal of release 1.1
     - release 1.2 (spare-03)
     - reset-01
   * - ``clk`` register skew at most 0.42 ns
     - 0.355 ns
     - 0.409 ns
   * - mean ``clk`` register insertion delay at most 2.5 ns
     - 2.488 ns
     - 2.554 ns, missed
   * - SRAM clock pins 0.4 to 0.6 ns ahead of the register mean
     - 0.486 to 0.625 ns, missed
     - 0.349 to 0.563 ns, missed
   * - fewer than 1,000 hold delay cells
     - 1,089, missed
     - 1,179, missed

The trim moved 219 cells and routed 448 nets again, from a spread of 2.246 to 2.862 ns (mean 2.530
ns) before it. It brings each gated group to the register mean but does not move the mean, and it
moves an SRAM column by whole stages of ``sg13g2_buf_4`` (0.150 ns). No fourth attempt at these
goals was made in this run.

Clock pin skew
--------------

``flow/clock_skew.tcl`` takes the worst setup and hold slack of the paths between ``clk`` and
``ctrl_clk`` at each mode and corner from the final layout and the views' parasitics, one mode and
corner a session, and writes the allowed skew into ``limpet_wdm.clock_skew.rpt``. An early
``ctrl_clk`` edge is bounded by the hold of the paths into ``clk`` and the setup of those into
``ctrl_clk``, a late one by the other two. Scan shift has no setup path from ``clk`` to
``ctrl_clk``, and the script writes that direction as none there. ``make check-clock-skew`` sees
the script stop on constraints with a false path between the clocks::

    ctrl_clk early by at most 0.032 ns
    ctrl_clk late by at most 0.140 ns
    func  fast ctrl_clk -> clk      hold   +0.032  u_axi_slave.req_wdata[2]$_DFF_PN0_/Q -> u_regs.wdata_seen[2]$_DFF_PN0_/D
    func  slow clk      -> ctrl_clk hold   +0.140  u_regs.ack_rdata[27]$_DFF_PN0_/Q -> u_axi_slave.ack_data_seen[27]$_DFF_PN0_/D
    no_crossing: caught
    [ERROR FLW-1204] no setup path from ctrl_clk to clk in func at slow

Those are reset-01's figures. The ECO rounds repair hold up to a margin of 30 ps, and the request
data paths into ``u_regs`` stand at 32 ps at the fast corner, so the early side is the narrow one.

Sign-off
--------

A clone of cef33e7 was started at 16:54 and stopped when reset-01's sign-off found the capacitance
miss, and a clone of cbf7f50 was started at 17:11 and stopped, because the chain and sign-off take
about four hours on this machine and its record of figures would have been reset-01's.

reset-02 first ran in a second working clone from reset-01's trim, whose database equals what
cbf7f50 builds (its stamps found nothing to redo). There, sign-off's slack, electrical, frozen,
placement and size checks, ``make check-final``, ``make check-spares`` and ``make clock-skew``
passed or ran on its spare stage's database::

    PASS  frozen       8 of 8 items passed, 141 s
    PASS  electrical   19 of 19 items passed, 252 s
    PASS  slack        39 of 39 items passed, 253 s
    clock skew: ctrl_clk early by at most 0.036 ns, late by at most 0.143 ns

The release run was ``make signoff`` in a fresh clone of 0bf74e9 with ``build/`` linked to an
empty folder, at eight threads, from 18:48 to 23:00. The flow's database equals the working
clone's (the same DEF of the tree flow and of the spare stage), so the chain repeats exactly. It
ended::

    PASS  electrical   19 of 19 items passed, 564 s
    PASS  slack        39 of 39 items passed, 620 s
    PASS  faults       10 of 10 items passed, 167 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS limpet_wdm_spare1: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PARTIAL limpet_wdm_spare1_density (not signed off): 0 passed; open: drc; ...
    make signoff: the sign-off command and the own checks passed

The density run's open item is TopMetal2's global minimum, which stands in ``signoff/pending``
with the reason that the sign-off tool cannot serve it for a block. The record of figures
(``runs/signoff.csv``) is reset-01's, and the release run's figures lie within its tolerance.

.. list-table:: reset-01 and reset-02
   :header-rows: 1

   * - figure
     - reset-01
     - reset-02 (release run)
   * - worst setup slack, slow corner
     - +0.1096 ns
     - +0.1096 ns
   * - worst hold slack, fast corner
     - +0.0305 ns
     - +0.0302 ns
   * - capacitance over the limit
     - 1 pin (67.75 fF of 64)
     - none
   * - placed cells
     - 52,648
     - 52,650
   * - nets routed again by the spare stage (frozen check)
     - 538
     - 537
   * - allowed ``ctrl_clk`` skew, early and late
     - 0.032 and 0.140 ns
     - 0.036 and 0.143 ns
   * - ``clk`` mean insertion, skew, SRAM lead, hold delay cells
     - 2.554 ns, 0.409 ns, 0.349 to 0.563 ns, 1,179
     - the same
   * - standard-cell power at idle, 128 finger slots, full load
     - 1.71, 6.86, 22.09 mW
     - 1.71, 6.86, 22.09 mW
   * - hand-off constraints against the project's, largest difference
     - 11.3 ps
     - 5.4 ps
   * - setup with the fill as grounded metal
     - +0.088 ns
     - +0.088 ns

Extra rules and the stricter antenna deck
-----------------------------------------

Both ran outside the release run, on reset-02's filled layout in the working clone. The kit's
extra DRC rules (``make signoff-extra-rules``) ran 862 rules with no marker in 91 minutes. The
stricter antenna deck (``make spare-filled-antenna-strict``) gave 18 markers on two nets, each
marked at its two gate shapes and on every layer from the one over the limit upward::

    Ant.b_Metal3  (1363.63,220.6;1363.76,221.585)  sum_m1_m3 211.94  m3_ratio 194.41  has_diode 0
    Ant.b_Metal4  (644.33,650.88;644.46,651.88)    sum_m1_m4 200.27  m4_ratio 195.02  has_diode 0

The first gate lies inside bank 5's SRAM, under its ``B_DIN[30]`` pin. Its net, ``net14362``, runs
from a repair buffer (``place14362``) over about 198 um of Metal3. The second is the data input of
``u_distrib.g_end[1].data_q[1]``, on ``net13670``, which a repair buffer (``place13670``) drives to
three ends of the distribution over about 560 um of Metal4. The kit's antenna deck and sign-off
pass both, because they count the driver's diffusion that only the upper metal joins. Both ratios
stand under the 220 that may stand, but over release 1.0.2's one net at 200.28, and release 1.2
had none. No diode was added, since that is a change to the released layout.
