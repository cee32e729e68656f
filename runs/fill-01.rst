=================================
fill-01: fill of the ECO's layout
=================================

fill-01 is the layout of release 1.0.2. It is the layout of eco-01, unchanged in every cell,
wire and via, with fill added by ``eco/fill.py`` to its GDS (``make filled``, build folder
``build/limpet_wdm_fill1``). ``eco/fill_db.tcl`` adds the metal fill to eco-01's database as fill
objects, so the database holds what the GDS holds but the Activ and GatPoly fill, for which the
technology LEF has no layer. Its sign-off configuration is ``signoff/limpet_wdm_fill1.toml``, which
holds the database to eco-01's with ``[frozen]``, and the kit's density rules are judged by
``signoff/limpet_wdm_fill1_density.toml``.

With the fill in the GDS alone, the database was a copy of eco-01's, and sign-off's ``frozen``
stopped with ``frozen.start is the final layout itself``. With the fill objects, ``frozen`` reads
one change on each of Metal1 to TopMetal1, ``fill (fill new at 2 2)``, and none elsewhere. The
metal layers are therefore left out of its layer comparison. Sign-off counts the fill objects as one
rerouted net (the two databases written as DEF are the same but for their fills section), so the
goal on rerouted nets allows one, and holds the wires of every real net.

The fault
---------

The GDS of eco-01 carried no fill. The block's abstract obstructs every layer that it occupies, so
the chip's fill cannot enter its outline, and the kit's density rules apply over the block as over
the rest of the die. Counted as the kit's density deck counts them (the drawing purpose and fill),
seven layers of eco-01 were under their global minimum:

.. list-table:: Global density of eco-01 (``eco/fill.py``, the kit's density deck's counting)
   :header-rows: 1

   * - layer
     - eco-01 (%)
     - rule (%)
   * - Activ
     - 34.21
     - 35 to 55 (AFil.g, AFil.g1)
   * - GatPoly
     - 22.00
     - at least 15 (GFil.g)
   * - Metal1
     - 27.63
     - 35 to 60 (M1.j, M1.k)
   * - Metal2
     - 18.79
     - 35 to 60 (Mn.j, Mn.k)
   * - Metal3
     - 22.72
     - 35 to 60
   * - Metal4
     - 19.21
     - 35 to 60
   * - Metal5
     - 18.29
     - 35 to 60
   * - TopMetal1
     - 10.33
     - 25 to 70 (TM1.c, TM1.d)

Every 800 um window, stepped by 400 um, must also hold 25 to 65% of Activ (AFil.g2, AFil.g3) and
25 to 75% of each of Metal1 to Metal5 (MFil.h, MFil.k).

The fill
--------

``eco/fill.py`` reads eco-01's GDS and writes the fill on each layer's filler purpose into the
design's top cell. Its comments give each layer's rules. Every piece lies in one tile of a grid, so
no piece is wider than the rules allow, and parts narrower than the minimum width are opened away.
Activ and GatPoly fill go only where no cell or SRAM stands, in 5 um tiles with two columns of
Activ to one of GatPoly, so that GatPoly fill keeps 1.1 um from Activ fill as from drawn Activ.
Metal fill keeps a gap from drawn metal that is wider than the rule's 0.42 um, since fill beside a
wire adds to its capacitance: 0.6 um on Metal1 to Metal3, 1.4 um on Metal4 and 2.0 um on Metal5.
Metal1 to Metal4 stay off the SRAMs, whose own layers they are. TopMetal1 fill is 7 um square at a
12 um pitch, 3 um from the supply straps. Fill stays 2 um inside the outline. The clock nets and
the nets of the paths within 0.25 ns of their setup limit at the slow corner (``eco/fill_keepout.tcl``,
129 nets and 3,562 clock nets in fill-01) get no fill within 2 um on their own layer and within
1 um on the layers just above and below, 2 um under TopMetal1.

Three layouts were judged before this one:

- The first fill had no keep-outs, kept Metal1 fill off the cells and had TopMetal1 pieces of
  9 um. The density deck read Metal1 at 32.64% against 35%, because the fill script had counted the
  cells' pin purpose as metal, which the deck does not. The kit's extra rules found pieces that
  broke the fill's minimum width and space (M2Fil.a1 846 markers, M2Fil.b 217, M3Fil.a1 254,
  M3Fil.b 39, M4Fil.a1 18, M4Fil.b 19, M5Fil.a1 1), where the opening had left two lobes of one
  piece touching at a corner. Timed with the fill as grounded metal, setup read -0.043 ns.
- With every fill shape on one layer alone as grounded metal (a grid of 4.58 um squares), TopMetal1
  took 0.059 ns off setup, Metal4 0.0005 ns and Metal3 nothing. TopMetal1 fill over the long
  Metal5 wires, and a few femtofarads on the weak drivers of the user table's admission cone,
  made the loss. The second fill put Metal1 fill between the rails of the filler cells, dropped
  every piece that still broke its layer's width or space rule, kept fill clear of the clock nets
  and the near-critical nets, and cut TopMetal1 to 7 um pieces. Setup then read +0.016 ns, but the
  keep-outs left Metal2 and Metal3 at 23.98% and 24.85% in their sparsest window.
- The third fill, this one, narrowed the gap on Metal2 and Metal3 from 0.8 to 0.6 um and took the
  near-critical nets from up to 20 paths an endpoint.

Result
------

.. list-table:: Density of fill-01 (global from the density run, windows from ``eco/fill.py``)
   :header-rows: 1

   * - layer
     - global (%)
     - lowest window (%)
     - highest window (%)
     - fill pieces
   * - Activ
     - 37.43
     - 35.79
     - 38.91
     - 6,772
   * - GatPoly
     - 23.02
     - 21.59
     - 25.89
     - 3,348
   * - Metal1
     - 43.67
     - 42.20
     - 46.97
     - 70,419
   * - Metal2
     - 38.82
     - 26.28
     - 51.54
     - 69,179
   * - Metal3
     - 39.95
     - 27.13
     - 53.60
     - 55,507
   * - Metal4
     - 42.89
     - 27.07
     - 56.81
     - 63,009
   * - Metal5
     - 47.86
     - 36.81
     - 58.72
     - 67,263
   * - TopMetal1
     - 29.19
     - 24.06
     - 33.75
     - 13,998
   * - TopMetal2
     - 0.00
     - 0.00
     - 0.00
     - none

The density run (``make signoff-density``) passed every density rule on the layers that the block
draws. It fails TopMetal2 alone, which the requirements give to the chip, and that row stands in
``signoff/pending`` as a case that the sign-off tool cannot serve for a block::

  OPEN  drc          3 of 4 items passed, 620 s
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1890.00, 472.50) in limpet_wdm [open: tool: ...]

Timing bound
------------

``make filled-timing-bound`` (``eco/fill_timing.tcl``) adds every metal fill shape to a scratch
copy of the database as grounded metal, a special wire of VSS, which the extraction counts, and
extracts and times the functional mode against the same database without it. Grounded fill is the
worst case. The real fill floats and adds less. The script's timing without fill gives sign-off's
slacks of eco-01 (+0.0521, +0.0324 and +0.1248 ns).

.. list-table:: Slack with the fill as grounded metal (ns, functional mode, kit's Liberty)
   :header-rows: 1

   * - check
     - eco-01
     - with fill
     - change
   * - setup, slow
     - +0.0521
     - +0.0096
     - -0.0425
   * - hold, slow
     - +0.1248
     - +0.1747
     - +0.0499
   * - hold, fast
     - +0.0324
     - +0.0383
     - +0.0058

The fill adds 0.61 fF to a signal net on average (7.5%), and at most 64.8 fF to ``net13322``. The
worst setup endpoint stays ``u_user_table.g_entry[55].entry_arrivals[0]``, which loses 0.043 ns,
mostly in the skew between the launching and capturing branches of the tree and in the nets of
its cone that lie off the keep-out's paths. Hold gains, since the data paths slow down more than
the clocks. The shift mode and the typical corner were not timed with fill.

Extra rules
-----------

A release run of a block over 10,000 cells leaves out the kit's extra DRC rules. They ran once on
the filled GDS with the sign-off command, without the release bars (``make signoff-extra-rules``,
36 minutes on four workers)::

  PASS  drc          3 of 3 items passed, 2166 s

On the first fill the same run had failed on the fill's own width and space rules (see The fill),
and on eco-01's GDS without fill it had passed in 2075 s.

Hand-off views and own checks
-----------------------------

Every view is built from the filled layout in ``build/limpet_wdm_fill1/views``. The GDS is the
filled one, the database holds the metal fill as fill objects, and the netlist, abstract,
parasitics and constraints equal eco-01's, since the extraction and the abstract writer pass over
fill. All 15 own checks passed on the filled layout. ``make check-handoff-sdc`` found the written
constraints within 4.6 ps of the project's at every mode and corner, and ``make compare-views``
found the late and early models within 0.8 ps of the flat block on all 1,048 judged rows of each
corner, with both planted faults caught at their own rows::

  pass slow: largest difference 0.8 ps at s_axi_rdata[27] clock to output min rise, tolerance 2.0 ps, 1048 rows judged
  note slow: the early clock to output arcs come up to 219.1 ps before the late ones (s_axi_arready fall)

Release run
-----------

The first ``make signoff`` from a fresh clone of commit af17e67 with an empty build folder, at
eight threads, rebuilt route-05, eco-01 (the same DEF as the checkout's) and the filled layout
(the same GDS as the checkout's, by KLayout's layout comparison, and the same fill shapes), and
ended after 100 minutes (10:11 to 11:51) with one failure of its own making. The release
configuration failed ``faults``, because its planted scan-chain fault found no
``build/limpet_wdm_fill1/scan_chains.rpt``, and the own checks ``scan-shift`` and
``check-netlist-faults`` failed for the same file, which the ECO's build makes only on demand::

  ERROR faults       8 of 9 items passed, 128 s
        error scan_chain_short: the command fails without the fault: ...
  SIGNOFF FAIL limpet_wdm_fill1 (not signed off): 30 passed; failed: faults; not applicable: lock, rebuilt, levels

Commits a8d1447 and f90dbdf make the filled layout's ``gds`` target copy the scan chains from the
flow's build. ``make signoff`` then ran again in the same clone at commit f90dbdf, with the
sign-off folder moved aside. Every stage was up to date by its content stamps, and only the copy
of the scan chains was made. It ended in 23 minutes (11:51 to 12:14)::

  SIGNOFF PASS limpet_wdm_fill1: 31 passed; not applicable: lock, rebuilt, levels
  SIGNOFF PARTIAL limpet_wdm_fill1 (not signed off): 8 passed; not run: lock, design, bench, ...
  OPEN  drc          3 of 4 items passed, 704 s
  SIGNOFF PARTIAL limpet_wdm_fill1_density (not signed off): 0 passed; open: drc; not run: ...
  make signoff: the sign-off command and the own checks passed

The second line is the timing run at the platform's Liberty revision (setup +0.236 ns, hold
+0.077 ns), the third and fourth the density run, whose one open item is TopMetal2. All 9 planted
faults were caught, ``record`` passed against the rows written by ``make signoff-record``, and all
15 own checks passed. Sign-off's slacks at the kit's revision are eco-01's: setup +0.052 ns, hold
+0.032 ns at fast and +0.125 ns at slow. ``lock`` is not applicable in the clone, whose folder has
no locked limits beside it, and ``signoff lock`` passes in the checkout. A fresh clone of
f90dbdf has not been run through ``make signoff`` from an empty build folder.

Not done
--------

The timing bound covers the functional mode at the slow and fast corners, not shift mode or the
typical corner. The hand-off parasitics and models hold no fill. The stricter antenna deck of the
sign-off tool's notes was not run on the filled GDS, whose fill is floating and joins no gate.
