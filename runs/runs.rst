====
Runs
====

One row for each run that decided something. Timing is at the slow corner
(sg13g2 slow 1.08 V, 125 C) with 5% derates and 250 ps setup uncertainty,
from placement parasitics and ideal clocks until the clock tree exists. Hold
is unrepaired before the clock tree and is listed only to show its size.
Routing columns stay empty until a run reaches global routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - LANES
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - placed cells
     - record
   * - place-01
     - working tree before 903261c
     - 4
     - detailed placement
     - -6.7
     - not kept
     - not kept
     - not routed
     - not routed
     - not kept
     - not kept
     - `place-01 and place-02`_
   * - place-02
     - working tree before 903261c
     - 4
     - detailed placement
     - +0.08
     - 0
     - not kept
     - not routed
     - not routed
     - not kept
     - not kept
     - `place-01 and place-02`_
   * - place-03
     - 903261c
     - 4
     - detailed placement
     - +0.97
     - 0
     - -0.63
     - not routed
     - not routed
     - 922,180
     - 51,478
     - `place-03 and place-04`_
   * - place-04
     - e8ed46f
     - 2
     - detailed placement
     - +0.87
     - 0
     - -0.67
     - not routed
     - not routed
     - 789,865
     - 41,584
     - `place-03 and place-04`_

   * - place-05
     - 0c151d1 (CI on a clean checkout)
     - 2
     - detailed placement
     - +0.01
     - 0
     - -0.59
     - not routed
     - not routed
     - not kept
     - 42,507
     - `place-05`_
   * - route-01
     - 6eccb1e and the stage scripts in the working tree
     - 2
     - GDS, then the whole sign-off run
     - -3.53 (sign-off), +0.31 (flow)
     - see record
     - -0.153 (sign-off, slow)
     - 0
     - 0 router markers
     - not kept
     - see record
     - `route-01`_

   * - route-02
     - 6eccb1e, stages growing into 0c151d1
     - 2
     - GDS, sign-off timing and layout groups
     - -0.115 (sign-off)
     - -0.23
     - -0.049 (sign-off, fast)
     - 0
     - 0 router markers
     - 967,350
     - not kept
     - `route-02 and route-03`_
   * - route-03
     - 6eccb1e, stages of 0c151d1
     - 2
     - GDS, sign-off timing and layout groups
     - +0.042 (sign-off)
     - 0
     - +0.097 (sign-off, fast)
     - 0
     - 0 router markers, 3 antenna nets
     - 1,042,416
     - 58,958
     - `route-02 and route-03`_

   * - route-04
     - 4505d87 (RTL), stages of 479cfed
     - 2
     - GDS, then the whole sign-off run: SIGNOFF PASS on the rebuild
     - +0.212 (sign-off)
     - 0
     - +0.024 (sign-off, slow, shift mode)
     - 0
     - 0 (the kit's deck), 0 router markers, 0 antenna nets
     - 1,054,243
     - 59,387
     - `route-04`_

   * - tree-3
     - working tree before a2cbd3c, placed database of route-04
     - 2
     - extraction and the ECO stage, outside make
     - +0.325 (extracted, before the ECO)
     - 0
     - -0.112 (extracted, slow, before the ECO)
     - 0
     - 0 router markers
     - 2,175,678 with the SRAMs
     - not kept
     - `route-05`_
   * - tree-4
     - working tree before a2cbd3c, placed database of route-04
     - 2
     - extraction and the ECO stage, outside make
     - +0.366 (extracted, before the ECO)
     - 0
     - -0.169 (extracted, slow, before the ECO)
     - 0
     - 0 router markers
     - 2,171,679 with the SRAMs
     - not kept
     - `route-05`_
   * - tree-5
     - working tree before a2cbd3c, placed database of route-04
     - 2
     - extraction, outside make
     - +0.078 (global route)
     - 0
     - +0.052 (global route, fast)
     - 0
     - 0 router markers
     - 2,176,150 with the SRAMs (global route)
     - not kept
     - `route-05`_
   * - route-05
     - 4505d87 (RTL), flow of 5b017de
     - 2
     - GDS, views and the whole sign-off with the release bars: SIGNOFF PASS
     - +0.181 (sign-off)
     - 0
     - +0.039 (sign-off, fast)
     - 0
     - 0 (the kit's deck), 0 router markers, 0 antenna nets
     - 972,032
     - 52,063
     - `route-05`_
   * - eco-01
     - 7aea186, on the database of route-05
     - 2
     - ECO, GDS, views and the ECO's whole sign-off with the release bars at the kit's Liberty
       revision: SIGNOFF PASS
     - +0.052 (sign-off, kit's Liberty), +0.236 (platform's)
     - 0
     - +0.032 (sign-off, fast, kit's Liberty), +0.077 (platform's)
     - 0
     - 0 (the kit's deck), 0 router markers, 0 antenna nets
     - 972,059
     - 52,064
     - `eco-01`_
   * - fill-01
     - f90dbdf, on the layout of eco-01
     - 2
     - fill, GDS, views and the whole sign-off with the release bars: SIGNOFF PASS; density run
       open on TopMetal2 alone, extra rules clean
     - +0.052 (sign-off), +0.010 with the fill as grounded metal
     - 0
     - +0.032 (sign-off, fast), +0.038 with the fill as grounded metal
     - 0
     - 0 (the kit's deck and its extra rules), density met but on TopMetal2, which is the chip's
     - 972,059
     - 52,064
     - `fill-01`_
   * - tree-01
     - f54da65 (the distribution script before its chains behind the root gates), on the placed
       database of route-05's flow
     - 2
     - detailed routing and the flow's eco stage, power and own checks; not signed off
     - +0.311 (the flow's eco stage, nominal extraction)
     - 0
     - -0.025 (fast, before the flow's eco stage repaired it)
     - 0
     - 0 router markers
     - 933,727
     - not kept
     - `tree-01 to tree-03`_
   * - tree-02
     - 3d47c55, on the placed database of route-05's flow
     - 2
     - detailed routing and the flow's eco stage, power and own checks; not signed off
     - +0.113 (the flow's eco stage, nominal extraction)
     - 0
     - -0.042 (fast, before the flow's eco stage repaired it)
     - 0
     - 0 router markers
     - 923,316
     - not kept
     - `tree-01 to tree-03`_
   * - tree-03
     - 0cd827c, on the routed database of tree-02
     - 2
     - trim, two eco rounds, fill, GDS, views and the whole sign-off with the release bars:
       SIGNOFF PASS in a fresh clone
     - +0.020 (sign-off, kit's Liberty), +0.183 (platform's)
     - 0
     - +0.030 (sign-off, fast, kit's Liberty), +0.053 (platform's)
     - 0
     - 0 (the kit's deck), density met but on TopMetal2, which is the chip's; extra rules 0 (run after the release)
     - 926,291
     - 51,792
     - `tree-01 to tree-03`_
   * - spare-01
     - 7847418, on the routed database of tree-03
     - 2
     - sizing for the fill, 624 spare cells, fill, GDS, views; its fill replaced in spare-03
     - +0.033 (sign-off, kit's Liberty); -0.005 with the fill as grounded metal
     - 0
     - +0.030 (sign-off, fast)
     - 0
     - 0 router markers
     - 937,535
     - 52,656 (864 spare and tie cells)
     - `spare-01 to spare-03`_
   * - spare-02
     - working tree of 1b6471e
     - 2
     - four rounds of sizing at 0.10 ns, spare cells, fill; not taken
     - +0.005 (sign-off's extraction, record run); -0.057 with the fill as grounded metal
     - 0
     - +0.030
     - 0
     - 0 router markers
     - 937,557
     - not kept
     - `spare-01 to spare-03`_
   * - spare-03
     - 1536fd0, on the routed database of spare-01
     - 2
     - fill kept clear of the nets of up to 1000 paths an endpoint, GDS, views and the whole
       sign-off with the release bars: SIGNOFF PASS in a fresh clone; release 1.2
     - +0.033 (sign-off, kit's Liberty), +0.195 (platform's); +0.016 with the fill as grounded metal
     - 0
     - +0.030 (sign-off, fast, kit's Liberty), +0.053 (platform's)
     - 0
     - 0 (the kit's deck and its extra rules), density met but on TopMetal2, which is the chip's
     - as spare-01
     - as spare-01
     - `spare-01 to spare-03`_
   * - trial-01
     - 7847418, on the routed database of spare-01
     - 2
     - metal-only eco of a trial change on three spare cells, fill; not released
     - see record
     - see record
     - see record
     - 0
     - 0 router markers
     - as spare-01
     - as spare-01
     - `trial-01`_
   * - reset-01
     - 80a8258 to f872afc (RTL with the control reset at the AXI outputs)
     - 2
     - release 1.2's chain from synthesis: clock distribution, trim, two eco rounds, spare cells,
       fill, GDS, views and make signoff in a working clone: SIGNOFF FAIL on electrical alone (an
       SRAM read data pin at 67.75 fF of 64), all 18 own checks and the density run passed
     - +0.110 (sign-off, kit's Liberty), +0.275 (platform's); +0.088 with the fill as grounded metal
     - 0
     - +0.030 (sign-off, fast, kit's Liberty), +0.057 (platform's)
     - 0
     - 0 (the kit's deck), density met but on TopMetal2, which is the chip's
     - 935,869
     - 52,648 (864 spare and tie cells)
     - `reset-01 and reset-02`_
   * - reset-02
     - cbf7f50 on the trim of reset-01, then 0bf74e9 from synthesis in a fresh clone
     - 2
     - the eco rounds with a buffer for the capacitance miss, spare cells, fill, GDS, views; make
       signoff in a fresh clone: SIGNOFF PASS, all 18 own checks passed, density met but on
       TopMetal2; release 1.3
     - +0.110 (sign-off, kit's Liberty), +0.275 (platform's); +0.088 with the fill as grounded metal
     - 0
     - +0.030 (sign-off, fast, kit's Liberty), +0.057 (platform's)
     - 0
     - 0 (the kit's deck and its extra rules), density met but on TopMetal2, which is the chip's
     - 935,889
     - 52,650 (864 spare and tie cells)
     - `reset-01 and reset-02`_

Figures marked sign-off up to route-05 read the Liberty of the OpenROAD flow scripts' platform
(revision 0.1.3), as release 1.0's sign-off did. The flow's own figures, and every figure of
eco-01 unless marked, read the kit's (revision 0.1.4).

The hand-off views written from route-04, and their comparison with sign-off, are recorded in
`views of route-04`_. The release views of route-05 were not compared arc by arc again. Those of
eco-01 are compared with flat timing at each corner by ``make compare-views`` (`eco-01`_), and
the late and early models of fill-01 likewise (`fill-01`_).

.. _route-04: route-04.rst
.. _route-05: route-05.rst
.. _eco-01: eco-01.rst
.. _fill-01: fill-01.rst
.. _tree-01 to tree-03: tree-01-03.rst
.. _spare-01 to spare-03: spare-01-03.rst
.. _trial-01: trial-01.rst
.. _reset-01 and reset-02: reset-01.rst
.. _views of route-04: views-route04.rst
.. _place-01 and place-02: place-01-02.rst
.. _route-01: route-01.rst
.. _place-05: place-05.rst
.. _route-02 and route-03: route-02-03.rst
.. _place-03 and place-04: place-03-04.rst
