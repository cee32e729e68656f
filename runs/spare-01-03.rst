=================================================
spare-01 to spare-03: spare cells and fill margin
=================================================

Release 1.2 adds 624 spare cells in 48 clusters to release 1.1's routed database (tree-03, the
second eco round in ``build/limpet_wdm_tree1_eco2``), as the Limpet-WDM Specification plans them
(section Spare cells). The stage, ``eco/spare.tcl``, runs in ``build/limpet_wdm_spare1``, and the
fill of release 1.1 follows in ``build/limpet_wdm_spare1_fill1``. The stage also sizes up cells of
the user table's admission paths, because release 1.1's timing bound with the fill as grounded
metal went below zero there (runs tree-01 to tree-03, section Hand-off checks after the release).
spare-03 keeps spare-01's routed database and lays the fill again with a wider keep-out, and is
release 1.2.

Insertion
---------

The first build placed the clusters with one tie-low cell each, 30 inputs on it. The review of the
plan (Limpet-WDM Design Review, row S8) held that against the 8 loads that the design's shared tie
cells keep to, so every later build has four tie-low cells a cluster. That first build reached a
sign-off run without the release bars, whose frozen, structure, equivalence, RTL, slack,
electrical, routing, LVS, power and gate simulation checks passed before it was stopped for the
change.

In both runs the stage found the 48 centres in 30 passes of the weighted k-means, with a largest
distance of 243 um and a 95th percentile of 158 um from a logic cell to its centre. The detailed
placer put the 864 spare and tie cells into free sites with every start cell locked, and the
router took the tie nets and the nets of the resized cells with no marker and no antenna round::

    spare: 48 cluster centres, logic cell to centre largest 243 um, 95th percentile 158 um
    spare: 48 clusters, 624 spare cells, 240 tie cells
    router markers after the spare cells 0

Setup margin for the fill
-------------------------

spare-01
  One round of the resizer at a margin of 0.06 ns on the start's extraction found 6 endpoints
  under it, sized 5 cells up and swapped the pins of 5. One of them did not fit in its place and
  went back to its size, and the 4 that stayed (three ``sg13g2_buf_1`` to ``sg13g2_buf_2`` and
  ``u_user_table._11519_`` to ``sg13g2_nor2_2``) gave an estimate of +0.055 ns. After routing,
  sign-off's extraction read +0.033 ns, and the timing bound with the fill took 0.038 ns of it::

      corner check  wns before   wns fill   change tns before   tns fill
      slow   setup     +0.0329    -0.0050  -0.0379     0.0000    -0.0064

  The routes of the resized cells gave back about 0.02 ns, and the cells that did not fit were
  the ones that mattered most.

spare-02
  A margin of 0.10 ns, and up to four rounds of the resizer, in which a cell that does not fit in
  its place goes back and is left alone, so that the next round looks for another cell on its
  path. The rounds sized 9, 3, 3 and 1 cells, kept 10 (seven ``sg13g2_buf_1`` to
  ``sg13g2_buf_2`` and three user table gates) and undid 6, and the estimate read +0.065 ns.
  After routing, sign-off's extraction read +0.005 ns, and the fill bound fell further::

      corner check  wns before   wns fill   change tns before   tns fill
      slow   setup     +0.0052    -0.0565  -0.0617     0.0000    -0.2487

  Every endpoint of the cone lost 0.062 ns to the fill against spare-01's 0.038 ns, and the
  slack without fill was 0.028 ns below spare-01's. The nets of the ten resized cells were routed
  again among wires that were already in place. Which of the new routes cost the slack was not
  read before the run was set aside for lack of time. spare-02 was not taken, and the stage keeps
  spare-01's single round at 0.06 ns, which is release 1.2.

The fix of the fill bound that release 1.1's record called for is therefore not reached. The
cause stands: the cone's nets gain capacitance from fill outside their keep-out. Sizing in place
did not add enough margin in either run, because some cells on the worst paths had no room to
grow, and routing the resized cells' nets again gave part of the gain back. A wider keep-out for the nets of the paths within 0.1 ns,
on the layers above and below as well, would be the next attempt.

spare-03
  The same routed database as spare-01, with the fill laid again. The fill keeps 2 um clear of
  the wires of the clock nets and of the nets of the paths within 0.25 ns of their setup limit at
  the slow corner, and 1 um clear of them on the layers above and below. Up to spare-01 the
  keep-out took the worst 20 paths of each endpoint. Every user table entry's arrival count ends
  hundreds of paths within 0.25 ns, which share the table's select and compare nets, and the worst
  20 of each left most of those nets out: with up to 1000 paths an endpoint the keep-out holds
  699 path nets against 241. The loss to the fill was the same 0.038 ns at every arrival count,
  the mark of shared nets rather than of one path.

  Before a new fill was laid, spare-01's fill was thinned by script to the pieces that keep the
  same distances from the 699 nets, and the bound was computed on it. A second thinning, with
  4 um on the own layer, 2 um on the layers next to it and 1.5 um two layers away, showed what a
  wider keep-out would add::

      keep-out                                   wns before   wns fill   change
      spare-01's fill (241 path nets)               +0.0329    -0.0050  -0.0379
      thinned, 699 path nets, same distances        +0.0329    +0.0246  -0.0083
      thinned, 699 path nets, wider distances       +0.0329    +0.0311  -0.0018

  The first thinning took 0.4 to 2.1% of each layer's fill area, the wider one 1.0 to 4.6%, for
  6 ps more. Metal2's lowest window already stood within a point of its limit, so only the path
  count was changed: ``KEEPOUT_PATHS`` is 1000 in release 1.2's fill build and stays 20 for
  releases 1.0.2 and 1.1, whose layouts are unchanged. The fill laid with it on the working build
  gave::

      keep-out: 699 nets of paths under 0.25 ns at slow, 4263 clock nets, 42091 wire shapes
      corner check  wns before   wns fill   change tns before   tns fill
      slow   setup     +0.0329    +0.0160  -0.0168     0.0000     0.0000
      slow   hold      +0.0590    +0.0564  -0.0026     0.0000     0.0000
      fast   hold      +0.0300    +0.0279  -0.0021     0.0000     0.0000

  The new fill cuts its pieces to the edge of the keep-out, so it comes closer to the nets than
  the thinned fill, which dropped whole pieces, and the bound is 9 ps below the first thinning.
  The fill's density fell by at most 0.23 points on any layer, and Metal2's lowest 800 um window
  came to 25.12% against the kit's 25% (spare-01: 25.91%)::

      layer       before %   after %    global  window min %  window max %    window   pieces
      Metal1         27.30     43.50     35-60         41.65         46.96     25-75    71668
      Metal2         18.76     38.69     35-60         25.12         51.82     25-75    67645
      Metal3         22.74     40.06     35-60         26.39         54.32     25-75    55216
      Metal4         19.26     42.77     35-60         26.58         56.75     25-75    62034

  The kit's density deck (``make signoff-density``) then passed every rule but TopMetal2's, as
  before::

      OPEN  drc          3 of 4 items passed, 1103 s

Results
-------

spare-01, rebuilt from the committed stage, gave in its record run (``make signoff-record``) and
the project's checks on the working build:

.. list-table:: spare-01 against release 1.1 (tree-03)
   :header-rows: 1

   * - figure
     - tree-03
     - spare-01
   * - setup slack, slow corner, sign-off
     - +0.020 ns
     - +0.033 ns
   * - setup slack with every fill shape as grounded metal
     - -0.006 ns
     - -0.005 ns
   * - hold slack, fast and slow corners
     - +0.030 and +0.059 ns
     - +0.030 and +0.059 ns
   * - ``clk`` mean insertion delay, skew, slow corner
     - 2.487 ns, 0.355 ns
     - 2.488 ns, 0.355 ns
   * - SRAM clock pins ahead of the register mean
     - 0.486 to 0.625 ns
     - 0.486 to 0.625 ns
   * - hold delay cells
     - 1,089
     - 1,089
   * - standard-cell power, idle, 128 finger slots, full load
     - 1.53, 6.67, 21.88 mW
     - 1.53, 6.68, 21.89 mW
   * - placed cells (spare and tie cells apart)
     - 51,792
     - 51,792 and 864
   * - cell area
     - 926,291 um2
     - 937,535 um2
   * - stricter antenna deck
     - no marker
     - no marker

The ``[frozen]`` check against release 1.1's routed database passed with 864 cells added (the
spare and tie cells, excepted by name), 4 resized in place, none moved or removed, and 539 nets
routed again: the tie nets, the nets of the resized cells, and the nets that the router took up
around them. ``make check-spares`` passed::

    pass  spare cells tied: 0 faults
    pass  spare cells: 624 in 48 clusters (plan 624), 1.66% of 37699 logic cells, 624 free, 0 used
    pass  distance to the nearest cluster: largest 247 um (limit 250), 95th percentile 158 um (limit 175)

and failed, as it should, on the copy without the clusters east of 1,900 um (largest distance
1,859 um). The mean insertion delay of ``clk`` reads 1 ps over release 1.1's, against the
release's goal of no worse than release 1.1 (`Clock insertion delay`_). The stricter antenna deck
ran 764 s.

The first run of the power check on spare-01 failed its own sums: the spare class had no group in
the split (0.2 uW missing) and the 48 spare flops were counted in the clock gating share (98.4% of
7,815). The check now keeps them apart, as the specification says, and passed.

The kit's extra DRC rules on the filled GDS (``make signoff-extra-rules``) passed::

    PASS  drc          3 of 3 items passed, 2384 s

with 862 KLayout rules and no marker.

Sign-off
--------

The whole sign-off of the working build with the release bars (``signoff/limpet_wdm_spare1.toml``,
``--release``) ended::

    PASS  frozen       8 of 8 items passed, 1149 s
    PASS  slack        39 of 39 items passed, 1532 s
    PASS  faults       10 of 10 items passed, 142 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS limpet_wdm_spare1: 32 passed; not applicable: rebuilt, levels

Setup +0.033 ns and hold +0.030 ns, as the record run of the first build of spare-01 read them to
the picosecond, so the stage rebuilt the same database. Port skew 0.108 ns, IR drop 0.085%, lines
100% and branches 99.1% covered, 29 of 30 mutants caught. The density run
(``make signoff-density``) was open on TopMetal2's global minimum alone, the rule that the block
leaves to the chip, which was tried again here and still fails with no TopMetal2 drawn.

The 17 own checks of ``make signoff`` passed on the working build, each run on its own. Fresh
clones of 7847418 and d7173a7 were stopped before their end, the first when the power check
failed on the spare class, the second for lack of time, and one of 19f547a (spare-01's fill) was
stopped after an hour when the fill's keep-out was changed.

Release run
-----------

``make signoff`` in a fresh clone of 1536fd0 (spare-03), with an empty build folder, ran from
03:56 to 06:36 on 2026-12-27, beside other runs on the same machine::

    PASS  frozen       8 of 8 items passed, 251 s
    PASS  slack        39 of 39 items passed, 563 s
    PASS  faults       10 of 10 items passed, 133 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS limpet_wdm_spare1: 31 passed; not applicable: lock, rebuilt, levels
    OPEN  drc          3 of 4 items passed, 814 s          (density, TopMetal2 alone)
    make signoff: the sign-off command and the own checks passed

``lock`` is not applicable in a clone's folder, which has no locked limits beside it, and
``signoff lock`` passes in the checkout. The platform's Liberty gave setup +0.195 ns and hold
+0.053 ns. Setup +0.033 ns, hold +0.030 ns, power 1.53, 6.68 and 21.89 mW, the clock figures and
the spare cell figures are the working build's to the last printed digit. The clone's routed
database, spare stage netlist, keep-out, fill shapes and filled database are equal to the working
build's, dates aside, and KLayout's layout comparison finds the two filled GDS files equal, so the
kit's extra DRC rules and the stricter antenna deck ran on the working build's GDS::

    PASS  drc          3 of 3 items passed, 2904 s      (862 KLayout rules, no marker)
    strict antenna deck: 0 markers                    (886 s)

Clock insertion delay
---------------------

The clock arrival at every register clock pin of ``clk`` was read at the slow corner, with the
views' parasitics, on release 1.1's filled layout and on spare-01's. The mean is 2.48742 ns in
release 1.1 and 2.48763 ns in spare-01, 0.21 ps more, which ``make check-final`` prints as 2.487
and 2.488 ns. 2,028 of the 7,631 pins moved by more than 0.1 ps, from -3.6 to +12.4 ps, nearly all
of them in the user table's entries and in bank 3, and the skew stayed 0.355 ns.

The stage changed no clock cell and no clock net's pins, but the router took up 299 of release
1.1's nets around the new cells, 26 clock nets among them, and signal wires now run beside clock
wires where none ran before. The largest single case is entry 16 of the user table, whose 25
registers clock 12 ps later::

    clock_balance_102_2_15905/X   load 8.1 fF (release 1.1)   9.5 fF (spare-01)   +6.2 ps

because ``u_user_table.arrivals[587]`` was routed on the Metal4 track next to the balance net's
Metal4 segment for 21 um, 0.28 um apart, and the net's extracted capacitance rose from 5.46 to
6.76 fF. The next buffer's slew adds 4.5 ps more. Routing the stage's nets with the clock nets'
neighbouring tracks blocked would keep the tree as release 1.1 had it. The 0.21 ps stay a miss of
the goal. spare-03 changed only the fill, which the extraction passes over, so its tree reads the
same.

Not checked
-----------

The spare flop was not joined to a
clock in any run. The clusters are judged by their distance to logic cells, not by a trial fix in
each region.
