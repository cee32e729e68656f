========================
Limpet-WDM Release Notes
========================

Limpet-WDM is released as the hard block ``limpet_wdm`` on IHP SG13G2. A release is a commit of
this repository from which one ``make signoff`` in a fresh clone, with an empty build folder,
rebuilds the database of a named run and ends with SIGNOFF PASS under the release bars. The run
records under ``runs/`` give the causes, reports and figures behind each release. Releases 1.0.2 to
1.2 share the RTL frozen at commit 4505d87, and release 1.3 mends it, so ``make signoff
RELEASE=1.1`` and ``make signoff RELEASE=1.0.2`` give the earlier layouts only at their own commits.

Release 1.3
===========

Release 1.3 is commit 0bf74e9, the layout of run reset-02 (runs/reset-01.rst). It mends the AXI
slave's ready and valid outputs during a control reset and hands over the skew that the block
allows between its two clock pins. Release 1.2's chain runs again from synthesis on the mended RTL:
the flow with the clock distribution, the trim, two ECO rounds, the spare cells and the fill. The
floorplan, pins, power grid, stage scripts and sign-off bars are release 1.2's, with a change to
the spare stage and one to the ECO rounds. Every cell is placed and routed anew, so the chip takes
the whole layout and all its views again, not a metal change.

Control reset at the AXI outputs
--------------------------------

In releases 1.0 to 1.2, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready`` and a waiting
``s_axi_bvalid`` or ``s_axi_rvalid`` stayed high over the first two ``ctrl_clk`` edges that sampled
``ctrl_rst_n`` low, because the slave cleared them from its reset synchronizer's output. A master
that was not in reset could have a write taken in those cycles and then dropped by the reset
without a response. In release 1.3 each of the five outputs is ANDed with the ``ctrl_rst_n`` pin,
so they are low for as long as the pin is low (Limpet-WDM Specification, section Resets). The path
from the pin to the five outputs is bounded by one ``ctrl_clk`` period, as every path from the pin
is, and the timing models carry it as a combinational arc from ``ctrl_rst_n``. The core-side ports
keep their behaviour: ``dsp_ready`` and ``sm_valid`` fall within three ``clk`` edges of ``rst_n``
falling, as the Limpet-WDM Interface states.

Clock pin skew
--------------

The hand-off adds ``limpet_wdm.clock_skew.rpt``, the worst setup and hold slack of the paths between
``clk`` and ``ctrl_clk`` in each mode and corner of the final layout, and from them how far the
``ctrl_clk`` edge may arrive before or after the ``clk`` edge at the block's pins. The Limpet-WDM
Integration Notes, sections Clocks and What the chip provides, give the figures.

Capacitance in the ECO rounds
-----------------------------

The whole sign-off of run reset-01 failed on one pin: ``g_bank[1].u_bank.u_sram.u_macro/A_DOUT[27]``
drove 67.75 fF against its limit of 64 fF at the slow corner, on a routed wire to one load across
the block, which the flow's repair had sized with estimated wire. The ECO rounds now read the pins
over their capacitance limit on the extracted parasitics and put an ``sg13g2_buf_4`` beside each
such driver before the setup repair. In run reset-02 the first round buffered that pin and the
second found none.

Spare stage
-----------

The weighted k-means that places the spare clusters bounds no cell's distance, and on the new
placement it left a logic cell 256 um from its nearest centre, over the plan's 250 um, which stops
the stage. The stage now pulls the centre nearest such a cell toward it until the cell is 10 um
inside the limit. Two pulls of up to 15.8 um were needed, and ``make check-spares`` measures 245 um
at most and 161 um at the 95th percentile.

Sign-off
--------

``signoff/limpet_wdm_spare1.toml`` stays the release configuration, with the record of its figures
(``runs/signoff.csv``) and the clock tree goals in ``signoff/pending`` brought to the new layout.
The record was written from run reset-01, the same chain before the capacitance buffer, whose
whole sign-off failed only on that pin. ``make signoff`` in a fresh clone of 0bf74e9 rebuilt run
reset-02 and gave SIGNOFF PASS under the release bars, with 31 checks passed, 10 planted faults
caught and the record's 22 figures within their tolerance. The density run failed only TopMetal2's
global minimum, which is the chip's, and the project's 18 own checks passed. The kit's extra DRC
rules ran clean on the same layout outside the release run. The stricter antenna deck marks two
nets between 200 and 220, where release 1.2 had none (README, section Open items).

.. list-table:: Release 1.3 (reset-02) against release 1.2 (spare-03)
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - worst setup slack, slow corner, sign-off
     - +0.033 ns
     - +0.110 ns
   * - worst hold slack, sign-off
     - +0.030 ns
     - +0.030 ns
   * - standard-cell power at idle, 128 finger slots, full load
     - 1.53, 6.68, 21.89 mW
     - 1.71, 6.86, 22.09 mW
   * - ``clk`` mean insertion delay, skew, slow corner
     - 2.488 ns, 0.355 ns
     - 2.554 ns, 0.409 ns
   * - SRAM clock pins ahead of the register mean, slow corner
     - 0.486 to 0.625 ns
     - 0.349 to 0.563 ns
   * - hold delay cells
     - 1,089
     - 1,179
   * - spare cells, largest distance from a logic cell
     - 624 in 48 clusters, 247 um
     - 624 in 48 clusters, 245 um
   * - allowed ``ctrl_clk`` pin skew against ``clk``
     - not stated
     - 0.036 ns early, 0.143 ns late

The mean insertion delay, the SRAM lead and the hold delay cells miss goals of release 1.1 that
release 1.2 met or held at release 1.1's figures (runs/reset-01.rst, section Clock tree goals).

Release 1.2
===========

Release 1.2 is commit 1536fd0, the layout of run spare-03 (runs/spare-01-03.rst): release 1.1's
routed database with 624 spare cells for metal-only ECOs and four cells of the user table's
admission paths sized up in place (run spare-01), and the fill laid again clear of more of the
nets near their setup limit. No cell of release 1.1 moves, and the RTL, constraints, floorplan,
pins, power grid, clock tree and sign-off bars are release 1.1's. At commit 1536fd0, releases 1.1
and 1.0.2 stay buildable from the same checkout (``make signoff RELEASE=1.1`` and ``make signoff
RELEASE=1.0.2``).

Spare cells
-----------

``eco/spare.tcl`` runs on release 1.1's routed database in ``build/limpet_wdm_spare1``
(``make spare``). It places 48 clusters of 13 spare cells, each with four tie-low cells and one
tie-high cell, where the control logic sits and within 250 um of every logic cell (Limpet-WDM
Specification, section Spare cells). ``make check-spares`` judges their ties, count and distance.
The scripts for a metal-only ECO (``eco/spare_patch.py``, ``eco/metal.tcl``) were tried once on a
change of the AXI slave (run trial-01), which is not released. The Limpet-WDM Integration Notes,
section Spare cells, tell how to make such a change.

Fill margin
-----------

Release 1.1's timing bound with the fill as grounded metal is -0.006 ns at the slow corner (runs
tree-01 to tree-03, section Hand-off checks after the release). Release 1.2's stage sizes up the
cells of the paths under 0.06 ns where they fit in place before the spare cells go in, which
raises setup to +0.033 ns but left the bound at -0.005 ns (run spare-01). The loss was the same at
every arrival count of the user table, because their paths share nets that the fill's keep-out
left out: it took the worst 20 paths of each endpoint, and each arrival count ends hundreds. The
fill of release 1.2 takes up to 1000 paths an endpoint, which keeps 699 nets clear instead of
241, and the bound is +0.016 ns (run spare-03). Every layer's density fell by at most 0.23 points
and stays within the kit's rules.

Sign-off
--------

``signoff/limpet_wdm_spare1.toml`` is the release configuration. Its ``[frozen]`` table holds ports,
pins, pin order, outline, logic, clock tree and placement to release 1.1's routed database, with
the spare and tie cells excepted by name. ``signoff/limpet_wdm_spare1_density.toml`` adds the
kit's density rules. ``make signoff`` in a fresh clone of 1536fd0 ran from 03:56 to 06:36 on
2026-12-27 and passed: SIGNOFF PASS under the release bars (31 checks passed, 10 planted faults
caught, record 22 of 22), the platform's timing (setup +0.195 ns, hold +0.053 ns), the density
run with TopMetal2 open as the chip's, and all 17 own checks. Its layout equals the working
build's, on whose GDS the kit's extra DRC rules (862 rules, 2,904 s) and the stricter antenna deck
found no marker.

.. list-table:: Release 1.2 (spare-03) against release 1.1 (tree-03)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - worst setup slack, slow corner, sign-off
     - +0.020 ns
     - +0.033 ns
   * - setup slack with the fill as grounded metal
     - -0.006 ns
     - +0.016 ns
   * - worst hold slack, sign-off
     - +0.030 ns
     - +0.030 ns
   * - standard-cell power at idle, 128 finger slots, full load
     - 1.53, 6.67, 21.88 mW
     - 1.53, 6.68, 21.89 mW
   * - ``clk`` mean insertion delay, skew, slow corner
     - 2.487 ns, 0.355 ns
     - 2.488 ns (0.21 ps more), 0.355 ns
   * - hold delay cells
     - 1,089
     - 1,089
   * - spare cells
     - none
     - 624 in 48 clusters, every logic cell within 247 um

Release 1.1
===========

Release 1.1 is commit 0cd827c, the layout of run tree-03 (runs/tree-01-03.rst). It replaces
release 1.0.2's clock tree with a distribution designed from the floorplan (Limpet-WDM
Specification, section Clock tree) and keeps everything else of release 1.0.2: the RTL (frozen at
commit 4505d87), constraints, floorplan, pins, power grid, fill method and sign-off bars. At commit
0cd827c, release 1.0.2 stays buildable from the same checkout (``make filled``, and ``make signoff
RELEASE=1.0.2``).

Clock distribution
------------------

``flow/clock_distribution.tcl`` takes the tree stage of the flow in its own build folder
(``build/limpet_wdm_tree1``, ``make tree``). It places one root buffer beside the ``clk`` pin and
three spine drivers at the centre of the core, hangs the 15 root gates on the spines, taps the free
registers and the SRAM columns, and leaves the tool's builder only the subtrees below the taps and
gates. Balancing chains stand behind a root gate as far as its enable slack allows. The placed
database is release 1.0.2's flow up to its scan chains, unchanged.

Trim and eco
------------

``eco/trim.tcl`` moves every gated group, leaf, register tap and SRAM column to the register mean on
the routed database with sign-off's extraction (``build/limpet_wdm_tree1_trim``). Release 1.0.1's
eco (``eco/eco1.tcl``) then runs twice, in ``build/limpet_wdm_tree1_eco1`` and
``build/limpet_wdm_tree1_eco2``, the second round timing the first round's repairs on a fresh
extraction. The fill of release 1.0.2 runs on that layout with its keep-out computed again from its
own timing (``build/limpet_wdm_tree1_fill1``).

Results
-------

.. list-table:: Release 1.1 (tree-03) against release 1.0.2 (eco-01)
   :header-rows: 1

   * - figure
     - release 1.0.2
     - release 1.1
   * - standard-cell power at idle, typical corner (goal at most 2.0 mW)
     - 3.24 mW (12.6%)
     - 1.53 mW (7.0%)
   * - with 128 finger slots (goal at most 8.0 mW)
     - 8.93 mW (34.6%)
     - 6.67 mW (30.5%)
   * - at full load (goal at most 25.76 mW)
     - 25.76 mW
     - 21.88 mW
   * - ``clk`` mean insertion delay at the slow corner (goal at most 2.5 ns)
     - 3.678 ns
     - 2.487 ns
   * - ``clk`` register skew at the slow corner (goal at most 0.42 ns)
     - 0.546 ns
     - 0.355 ns
   * - SRAM clock pins ahead of the register mean (goal 0.4 to 0.6 ns)
     - 0.476 to 0.677 ns
     - 0.486 to 0.625 ns, missed
   * - hold delay cells (goal fewer than 1,000)
     - 2,058
     - 1,089, missed
   * - worst setup slack, slow corner, sign-off
     - +0.052 ns
     - +0.020 ns
   * - worst hold slack, sign-off
     - +0.032 ns
     - +0.030 ns

Setup gives up 32 ps against release 1.0.2, on the admission cone of the user table, whose capture
registers the trim moved earlier. The two missed goals stand in ``signoff/pending`` with their
figures.

Sign-off
--------

``signoff/limpet_wdm_tree1.toml`` is the release configuration. Its ``[frozen]`` table holds ports,
pins, pin order, outline and logic to release 1.0.2's eco database, which ``make signoff`` rebuilds
beside release 1.1. The netlist, clock tree, placement and base layers are left out, because the
new tree changes every clock buffer and the hold repair that follows it, its cells move others
in legalization, and every net is routed again. ``signoff/limpet_wdm_tree1_density.toml`` adds the
kit's density rules. The goals of the release that its three attempts missed stand in
``signoff/pending`` with their best figures, and ``make check-final`` reports them open. The
release run is recorded in runs/tree-01-03.rst (section Release run).

Hand-off checks after the release
---------------------------------

Three checks ran on release 1.1's filled layout after it was declared (runs tree-01 to tree-03,
section Hand-off checks after the release). The kit's extra DRC rules found nothing (862 rules),
and the stricter antenna deck found no marker. The timing bound with every fill shape as grounded
metal is -0.006 ns of setup at the slow corner, on a user table entry's arrival count, against
+0.020 ns without the fill. That is an open item of release 1.1. Sign-off's extraction passes over
the fill, and floating fill couples less than grounded fill, so the real figure lies between the
two. Release 1.2 gives those paths more margin.

Release 1.0.2
=============

Release 1.0.2 is commit f90dbdf, the layout of run fill-01 (runs/fill-01.rst). It is the layout of
release 1.0.1 (run eco-01) with fill, and no cell, wire or via of eco-01 moved. The RTL is frozen at
commit 4505d87, the flow of release 1.0 still rebuilds route-05, and ``eco/eco1.tcl`` still rebuilds
eco-01 on it.

Fill
----

``make filled`` runs ``eco/fill.py`` on eco-01's GDS in the build folder
``build/limpet_wdm_fill1``. It adds fill on Activ, GatPoly, Metal1 to Metal5 and TopMetal1 in the
design's top cell, designed from the kit's fill and density rules, clear of the SRAMs' own layers,
the cells' device layers, the supply straps and, by a wider gap, the clock nets and the nets of the
paths nearest their setup limit. ``eco/fill_db.tcl`` adds the metal fill to eco-01's database as
fill objects. Every layer that the block draws then meets the kit's density rules, globally and in
every 800 um window (``make signoff-density``). The kit's density deck also judges TopMetal2, which
the block leaves to the chip, and that one rule stands in ``signoff/pending``.

The fill, taken as grounded metal, leaves setup at +0.010 ns and hold at +0.038 ns
(``make filled-timing-bound``). Sign-off times the database without it, since its extraction passes
over fill, and reads eco-01's slacks.

Extra rules
-----------

A release run of a block of this size leaves out the kit's extra DRC rules. They ran once on the
filled GDS with the sign-off command (``make signoff-extra-rules``, outside ``make signoff``).

Timing models
-------------

Each corner has a late model (``limpet_wdm_<corner>_late.lib``) and an early model
(``limpet_wdm_<corner>_early.lib``), which differ in their clock-to-output arcs. The early arcs take
the flat block's earliest path to each output. Release 1.0.1's single model per corner had the
late arcs in their place, so a chip that timed hold from it read the block's outputs up to 219 ps
late at slow, 139 ps typical and 102 ps fast. ``make compare-views`` judges every arc of both
models, the early clock-to-output arcs included.

Sign-off
--------

``signoff/limpet_wdm_fill1.toml`` is the release configuration. It shares its corners, modes,
crossings, allowances and planted faults with the ECO's configuration through
``signoff/limpet_wdm.common.toml``, and its ``[frozen]`` table holds the database to eco-01's: ports,
netlist, pins, outline, logic, clock tree, placement, base layers and every via layer, with goals of
no cell added, removed, resized or moved and no net rerouted but the fill objects, which sign-off
counts as one net. ``make signoff`` rebuilds route-05,
eco-01 and the filled layout, builds every view from it, and runs that configuration with
``--release``, the timing run at the platform's Liberty revision, the density run and the
project's own checks. At commit f90dbdf it ended with SIGNOFF PASS (31 checks passed, 9 planted
faults caught), the platform's revision passed its timing (setup +0.236 ns, hold +0.077 ns), the
density run was open on TopMetal2 alone, and all 15 own checks passed. That run was the second in
the clone of a fresh-clone run of commit af17e67, which failed for a scan-chain file that the
filled build did not copy. Only that copy was made in the second run (runs/fill-01.rst, section
Release run).

Release 1.0.1
=============

Release 1.0.1 is commit 7aea186. Its database is run eco-01 (runs/eco-01.rst), the database of
release 1.0 (run route-05) with a timing ECO of three cells, which closes it on the kit's own
standard-cell Liberty (revision 0.1.4). The RTL is unchanged, frozen at commit 4505d87, and the
frozen flow of release 1.0 still rebuilds route-05 before the ECO runs on it. Every figure of this
release, the timing models included, is timed with revision 0.1.4.

Liberty revisions
-----------------

Release 1.0 was signed off with sign-off's default corners, which read the standard-cell Liberty
of the OpenROAD flow scripts' platform (revision 0.1.3). The flow, ``make paths`` and the hand-off
models read the kit's (revision 0.1.4). At the kit's revision route-05 missed setup at the slow
corner by 0.027 ns and hold at the fast corner by 0.009 ns (runs/eco-01.rst, section The fault).

The ECO stage of the release 1.0 flow (``flow/eco.tcl``) had not seen these paths. It reads the
nominal extraction at both corners, without the capacitance factors of 1.12 and 0.88 that
sign-off's corners apply, and its timing reads the kit's Liberty. It is left as it is, because the
flow of release 1.0 is frozen. The ECO script of this release (``eco/eco1.tcl``) replaces it. It
reads the corner-scaled extraction and the kit's Liberty, and its margin of 0.03 ns is set from its
measured gap to sign-off (runs/eco-01.rst, section Margin). The ECO's sign-off configuration
(``signoff/limpet_wdm_eco1.toml``) lists the three corners with the kit's Liberty, and the timing
run at the platform's revision is kept beside it.

ECO
---

``make eco`` runs ``eco/eco1.tcl`` on the final database of route-05 in the build folder
``build/limpet_wdm_eco1``. It sizes up one gate of the user table's admission cone
(``u_user_table._15310_``, ``sg13g2_nor2_1`` to ``sg13g2_nor2_2``) and one buffer of the status
read path (``place15349``, ``sg13g2_buf_4`` to ``sg13g2_buf_8``), and places one
``sg13g2_dlygate4sd1_1`` ahead of ``u_regs.addr_seen[6]``, the capturing flop of a ``ctrl_clk`` to
``clk`` crossing. Nothing else moved. Sign-off's ``[frozen]`` check against route-05 finds 1 cell
added, 2 resized, 1 moved by one site and 11 nets rerouted, against goals of at most 20 cells of
each kind and 200 nets. The causes, the repair and the routing are given in runs/eco-01.rst.

Sign-off
--------

One ``make signoff`` from a fresh clone of commit 7aea186 with an empty build folder rebuilt
route-05, ran the ECO, built the views and the power runs from the ECO database, and finished in
71 minutes of wall-clock time. The run of ``signoff/limpet_wdm_eco1.toml`` with the release bars at
the kit's revision ended with SIGNOFF PASS (31 checks passed, 9 planted faults caught), the timing
run at the platform's revision passed, and every own check passed. ``lock``, ``rebuilt`` and
``levels`` are not applicable in the clone, whose folder has no locked limits beside it, and
``signoff lock`` passes in the checkout.

.. list-table:: Sign-off slack of release 1.0.1 (ns)
   :header-rows: 1

   * - check
     - kit's Liberty (0.1.4)
     - platform's Liberty (0.1.3)
   * - setup, slow corner
     - +0.052
     - +0.236
   * - hold, fast corner
     - +0.032
     - +0.077

Hand-off views
--------------

``make eco-handoff`` writes the views of the ECO database into ``build/limpet_wdm_eco1/views``.
Against release 1.0 three things change:

- The constraints are written from the database with every port delay resolved against a named
  register, so they read in any STA tool without the sign-off tool's helper.
  ``make check-handoff-sdc`` shows that they give the slacks of the project's SDCs.
- The Liberty models are compared with flat timing of the routed block at each corner
  (``make compare-views``).
- The power reports name the run that made them.

.. list-table:: Views of release 1.0.1
   :header-rows: 1

   * - view
     - files
   * - layout
     - ``limpet_wdm.gds``
   * - abstract, with pin antenna areas
     - ``limpet_wdm.lef``
   * - netlist, fill cells left out
     - ``limpet_wdm.v``
   * - constraints of the functional and scan shift modes, port delays resolved
     - ``limpet_wdm.func.sdc``, ``limpet_wdm.shift.sdc``
   * - timing models and parasitics at slow, typical and fast
     - ``limpet_wdm_{slow,typ,fast}.lib``, ``limpet_wdm_{slow,typ,fast}.spef``
   * - power at idle, partial and full load
     - ``power_idle.rpt``, ``power_partial.rpt``, ``power_full.rpt``
   * - scan chains and shift settings
     - ``limpet_wdm.scan.csv``

What the chip must provide, and the figures that it needs, are given in the Limpet-WDM
Integration Notes.

Release 1.0
===========

Release 1.0 is commit 5b017de, the RTL frozen at commit 4505d87 and the flow that builds run
route-05 (runs/route-05.rst). Against route-04 it changes the clock tree, the tie cells and the
hold repair margin. A ``make signoff`` of that commit from a fresh clone ended with SIGNOFF PASS
under the release bars in 59 minutes.

Its sign-off configuration (``signoff/limpet_wdm.toml``) and its record stay as they were. Sign-off
read the platform's Liberty (revision 0.1.3) and gave +0.181 ns of setup at the slow corner and
+0.039 ns of hold at the fast corner. At that commit ``make handoff`` collected the views of
route-05 in ``build/limpet_wdm/views``, with copies of the project's SDCs as the constraints, which
set the port budgets through the sign-off tool's helper. Its models were not compared arc by arc
again after those of route-04 (runs/views-route04.rst).
