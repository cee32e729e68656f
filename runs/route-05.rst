=====================================================
route-05: balanced clock tree, shared ties, release
=====================================================

route-05 is the frozen RTL of commit 4505d87 built with the flow of commit 5b017de at eight
threads, from a fresh clone with an empty build folder, by one ``make signoff`` that ran for 59
minutes and ended with SIGNOFF PASS under the release bars, with every own check passed. It changes the clock tree, the tie cells and the hold repair
margin against route-04, and it is the release database.

A first ``make signoff`` from a fresh clone of commit a2cbd3c (the same flow) built the same
database, views and power runs, and every own check passed on it, but its sign-off step stopped at
once::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The target had asked for ``--release`` and ``--record`` together. The record was then written by a
run of its own on that database (``make signoff-record``), and a whole run with the release bars on
the same database passed, which gave the figures below before the second ``make signoff`` ran.

Clock tree of clk
-----------------

At route-04 the register clock pins of ``clk`` spread over 0.796 ns at the slow corner after
routing (``make check-final``), 9.4% of the period, and hold repair after the tree touched 5,063
endpoints. The tree report of route-04 at the tree stage (placement parasitics, slow corner, late
arrivals) shows where the spread came from. The tree builder gives every clock gate's output a
tree of its own, so the groups of registers behind the 253 gates reached their clock pins at means
from 2.83 to 3.47 ns. Within a group the spread was mostly under 20 ps. The paths held 13 to 28
buffers, because the trunk from the north centre pin was buffered every 100 um along a
3,760 um core.

The attempts below were first judged at the tree stage, each on the placed database of route-04.

.. list-table:: Register clock pins of clk at the tree stage (slow corner, placement parasitics)
   :header-rows: 1

   * - tree
     - earliest (ns)
     - latest (ns)
     - spread (ns)
   * - route-04
     - 2.807
     - 3.468
     - 0.660
   * - 1: the builder's ``-balance_levels``
     - 2.807
     - 3.468
     - 0.660
   * - 2: trunk buffers every 250 um
     - 2.505
     - 3.241
     - 0.736
   * - 3: as 2, with each gated group delayed by a chain of ``sg13g2_buf_1`` ahead of its gate
     - 2.970
     - 3.416
     - 0.446
   * - 3, with the SRAM tap buffers beside the trunk drivers
     - 2.984
     - 3.303
     - 0.319
   * - 3, with the outer gates limited to their inner groups' need, and early leaves delayed
     - 3.023
     - 3.278
     - 0.254
   * - 5: as 3, with every clock wire over 400 um buffered (the release tree)
     - 3.270
     - 3.512
     - 0.242
   * - 6: as 3, with clock wires estimated as Metal3
     - 4.783
     - 5.187
     - 0.405

The builder's level balancing changed nothing, since each gate's tree is built alone. Longer trunk
segments took 0.30 ns off the insertion delay but left the groups as far apart. The third attempt
measures each group's mean arrival after the tree and hangs a chain of buffers ahead of every gate
whose group is early, one gate level after the other. One ``sg13g2_buf_1`` stage adds 0.115 ns.
Two details then mattered. The SRAM clock buffers had been placed at the macros, so their wires
loaded the trunk nets near the banks and made the bank groups late after balancing. They now stand
beside the trunk driver that they tap. A chain ahead of an outer gate also delays the gates inside
it, so an outer gate now gets only what its least early inner group needs. Last, a leaf whose
mean is still more than three quarters of a stage early gets a chain ahead of its driver, and
where that net also feeds tree cells its registers first move onto an ``sg13g2_buf_8`` of their
own.

Routed, the third tree did not keep its figure. These builds (tree-3 to tree-5 in the runs table)
were routed and extracted outside make, with the flow's stage scripts, and read at the slow corner
with the nominal extraction (sign-off scales its capacitance by 1.12 there):

.. list-table:: Register clock pins of clk after routing (slow corner, nominal extraction)
   :header-rows: 1

   * - tree
     - earliest (ns)
     - latest (ns)
     - spread (ns)
   * - tree-3: tree 3, clock nets on Metal2 to Metal5
     - 3.148
     - 3.825
     - 0.677
   * - tree-4: as tree-3, clock nets held to Metal4 and Metal5
     - 3.139
     - 3.834
     - 0.694
   * - tree-5: as tree-4, with every clock wire over 400 um buffered along it
     - 3.393
     - 3.910
     - 0.517

Comparing each clock net's driver and wire delay between the global-route estimate and the
extraction of tree-4 showed a median difference of 2 ps, but up to 0.15 ns on a few nets that
cross most of the die: a leaf of the distribution unit's root gate with five gate loads over
2,825 um, and chains of the builder's delay buffers over 2,000 to 2,900 um. Three or four such
nets on one path made the distribution unit's registers 0.4 ns late. Over all clock nets the
extraction gives 0.165 fF/um, about twice the Metal5 figure that the estimate takes for clock wires.
The clock routes ran two thirds on Metal2 and Metal3, and still half with the layer range set to
Metal4 and Metal5.
Holding clock nets to Metal4 and Metal5 did not change the routed spread. Buffering the long wires
(tree-5, 25 wires, 60 buffers) took it to 0.517 ns. A sixth attempt estimated clock wires as
Metal3 throughout: at the tree stage it raised the mean insertion delay from 3.1 to 4.9 ns for a
spread of 0.405 ns and was not routed.

The release tree is tree-5, whose tree stage reads::

  420 buffers added to cut wide leaf nets
  [INFO RSZ-0048] Inserted 60 buffers in 25 nets.
  gated groups 2.649 to 3.359 ns before balancing
  one sg13g2_buf_1 stage adds 0.114 ns
  gate level 1: 30 balancing buffers
  gate level 2: 410 balancing buffers
  174 leaf nets delayed by 227 buffers

Its routed spread misses the goal of 5% of the period (0.42 ns) and is
limited by the leaves that the span cut deepens by one buffer, which the balancing cannot speed
up, and by the wires that the estimate still misses on a few long paths. What would be tried next
is a trim on the extracted database of the early leaves, as an ECO.

The release tree, read by ``make check-final`` on the final database with the sign-off's
parasitics of each corner, against route-04:

.. list-table:: Register clock pins of clk on the final database
   :header-rows: 1

   * - corner
     - route-04 insertion (ns)
     - route-04 skew (ns)
     - route-05 insertion (ns)
     - route-05 skew (ns)
   * - slow
     - 3.014 to 3.810
     - 0.796
     - 3.461 to 4.007
     - 0.547
   * - typical
     - not read
     - not read
     - 2.181 to 2.529
     - 0.349
   * - fast
     - 1.329 to 1.752
     - 0.422
     - 1.472 to 1.687
     - 0.215

::

  miss  clk: skew 0.547 ns, goal 0.424 ns
  miss  clk: sram clock pins 0.476 to 0.677 ns ahead, goal 0.4 to 0.6 ns
  pass  clock trees: 3562 nets, fanout at most 8 (limit 8)

The skew fell by 0.25 ns at the slow corner and by half at the fast one, and the mean insertion
delay rose by 0.42 ns at the slow corner (3.678 ns against 3.258 ns), mostly from the buffers on
long wires and the longer chains that they called for. The goal of 0.42 ns is missed after the
five attempts above, and the SRAM pins stand up to 0.08 ns further ahead than their goal, because
the registers' mean moved later after routing than the SRAM chains did.

Cells added after synthesis
---------------------------

``make census`` counts the cells of each class at the checkpoints (``flow/cell_classes.tcl``).
The classes follow the instance names that each step gives. The 32 buffers that the chain stage
puts at the scan ports are counted with the synthesized logic, which is why it grows by 32 after
placement.

.. list-table:: Cells of each class at each checkpoint (route-05, ``make census``)
   :header-rows: 1

   * - class
     - ``2_floorplan``
     - ``9_placed``
     - ``11_cts``
     - ``12_cts_repair``
     - ``14_antennas``
     - ``final``
   * - synthesized logic
     - 29,647
     - 29,647
     - 29,679
     - 29,679
     - 29,679
     - 29,679
   * - flops
     - 7,767
     - 7,767
     - 7,767
     - 7,767
     - 7,767
     - 7,767
   * - clock gates
     - 253
     - 253
     - 253
     - 253
     - 253
     - 253
   * - tie cells
     - 38
     - 38
     - 37
     - 1,588
     - 1,588
     - 1,588
   * - clock tree buffers and inverters (builder, SRAM and ctrl_clk chains, long-wire buffers)
     - 0
     - 0
     - 2,941
     - 2,941
     - 2,941
     - 2,941
   * - buffers of the leaf span cut
     - 0
     - 0
     - 420
     - 420
     - 420
     - 420
   * - balancing chains
     - 0
     - 0
     - 668
     - 668
     - 668
     - 668
   * - hold delay cells
     - 0
     - 0
     - 0
     - 1,872
     - 2,055
     - 2,057
   * - setup and electrical repair buffers
     - 0
     - 4,802
     - 4,802
     - 6,239
     - 6,250
     - 6,250
   * - port buffers
     - 0
     - 0
     - 0
     - 247
     - 247
     - 247
   * - antenna diodes
     - 0
     - 0
     - 0
     - 0
     - 76
     - 193
   * - placed cells, SRAMs and fill left out
     - 37,705
     - 42,507
     - 46,567
     - 51,674
     - 51,944
     - 52,063

Three changes removed cells at their cause:

- Ties. ``repair_tie_fanout`` gives every tied pin a cell beside it: 4,644 ``sg13g2_tiehi`` on
  flop resets and SRAM test inputs and 1,543 ``sg13g2_tielo``, mostly SRAM test inputs. Ties of
  one kind within a 30 um square now share one cell for up to 8 loads, which is the kit's fanout
  limit, and 1,588 remain.
- Hold margin. The hold repair after the tree aimed 0.15 ns above the 50 ps uncertainty and the
  derates. On route-04, the fast-corner hold slack of the 7,379 endpoints within 0.35 ns at the
  placement estimate was compared with the slack on the extracted parasitics. Extraction read a
  median of 4 ps less, 46 ps less at the 5th percentile and 102 ps less at the 1st, and at most
  215 ps less on a few ``u_regs`` inputs from ``clk``. The margin is now 0.10 ns, the 1st percentile,
  and the ECO stage repairs what extraction still finds.
- Tree. With the groups balanced, hold repair after the tree found 2,071 endpoints instead of
  5,063, and the hold delay cells fell from 5,308 to 2,057.

.. list-table:: Final database by class, route-04 against route-05 (area in um2, full-load power in mW at the typical corner)
   :header-rows: 1

   * - class
     - cells, route-04
     - cells, route-05
     - area, route-04
     - area, route-05
     - power, route-04
     - power, route-05
   * - synthesized logic
     - 29,679
     - 29,679
     - 259,622
     - 259,557
     - 4.029
     - 4.014
   * - flops
     - 7,767
     - 7,767
     - 493,310
     - 493,308
     - 8.823
     - 8.835
   * - clock gates
     - 253
     - 253
     - 7,804
     - 7,804
     - 0.343
     - 0.335
   * - tie cells
     - 6,187
     - 1,588
     - 44,903
     - 11,525
     - 0.000
     - 0.000
   * - clock tree buffers and inverters (builder, SRAM and ctrl_clk chains, long-wire buffers)
     - 3,104
     - 2,941
     - 92,685
     - 90,432
     - 9.261
     - 9.580
   * - buffers of the leaf span cut
     - 425
     - 420
     - 10,025
     - 9,907
     - 0.365
     - 0.375
   * - balancing chains
     - 0
     - 668
     - 0
     - 6,693
     - 0.000
     - 0.655
   * - hold delay cells
     - 5,308
     - 2,057
     - 86,676
     - 33,590
     - 0.449
     - 0.216
   * - setup and electrical repair buffers
     - 6,265
     - 6,250
     - 56,591
     - 56,364
     - 1.746
     - 1.735
   * - port buffers
     - 247
     - 247
     - 1,800
     - 1,802
     - 0.017
     - 0.015
   * - antenna diodes
     - 152
     - 193
     - 827
     - 1,051
     - 0.000
     - 0.000
   * - placed cells
     - 59,387
     - 52,063
     - 1,054,243
     - 972,032
     - 25.034
     - 25.761

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - route-04
     - route-05
   * - placed cells
     - 59,387
     - 52,063
   * - cell area (um2)
     - 1,054,243
     - 972,032
   * - utilization, cells and macros over the core
     - 65.16%
     - 62.78%
   * - cell density beside the macros
     - 46.59%
     - 42.96%
   * - standard-cell power at full load (mW, typical corner)
     - 25.03
     - 25.76
   * - at idle
     - 2.71 (10.8%)
     - 3.24 (12.6%)
   * - with 128 finger slots active
     - 8.35 (33.3%)
     - 8.93 (34.6%)

The cells fell by 7,324 and the cell area by 82,211 um2, but power rose by 0.73 mW at full load and
0.53 mW at idle. The balancing chains stand ahead of the gates, so they run while the units are
stopped (0.66 mW at full load), and the buffers on long clock wires add to the free-running tree.
Both ratios stay within their limits. Chains behind the gates would stop with them, but they would
move each gate's clock earlier against its enable, which is timed from the registers.

Worst paths
-----------

``make paths`` reports the worst path of each path group at each mode and corner from the
final database and the views' parasitics, which equal sign-off's. It reads the kit's Liberty
(revision 0.1.4), as the flow and the views do. Sign-off reads the copy in the OpenROAD flow
scripts' platform (revision 0.1.3) and reads +0.181 ns of setup (slow corner) and +0.039 ns of hold (fast
corner) on the same database. The two disagree by about 0.2 ns on the worst setup path, and the kit's revision
misses it:

.. list-table:: Worst paths of route-05 with the kit's Liberty (``make paths``)
   :header-rows: 1

   * - path
     - mode and corner
     - slack (ns)
     - what limits it
   * - ``u_user_table.select_low[3]`` to ``g_entry[55].entry_arrivals[0]``, setup
     - func, slow
     - -0.027
     - the admission cone of the user table: a one-hot select fans out to 128 entries, and two
       one-drive gates (``sg13g2_nand2_1``, ``sg13g2_nor2_1``) drive 50 to 55 fF each, 1.2 ns
       between them
   * - ``u_axi_slave.req_addr[6]`` to ``u_regs.addr_seen[6]``, hold
     - func and shift, fast
     - -0.009
     - a ``ctrl_clk`` to ``clk`` crossing register pair, whose trees are balanced at the slow
       corner and differ at the fast one
   * - ``u_regs.wdata_seen[9]`` to ``u_user_table.write_expected_q[1]``, hold
     - shift, slow
     - +0.124
     - the same crossing, from ``clk`` back to the table's write register
   * - ``dsp_valid`` to the enable of ``u_ingress.u_unit_gate``, setup
     - func, slow
     - +1.041
     - a root gate is clocked about 2 ns before the registers' mean, and its enable loses that
       time
   * - ``u_ingress.dsp_ready`` to ``dsp_ready``
     - func, slow
     - +4.238
     - the output budget of 3.4 ns, from a register beside the pin
   * - ``sm_ready`` to the enable of ``u_search.u_root_gate``, setup
     - func, slow
     - +0.326
     - as ``dsp_valid``, with the larger budget of 3.8 ns and six gates of search logic
   * - ``u_search.held[0]`` to ``sm_valid``
     - func, slow
     - +3.417
     - the output budget of 3.8 ns
   * - ``s_axi_arvalid`` to the enable of ``u_axi_slave.u_root_gate``, setup
     - func, slow
     - +4.297
     - the 9.3 ns AXI budget against the 16.954 ns period
   * - ``u_axi_slave.running`` to ``s_axi_wready``
     - func, slow
     - +6.309
     - the output budget of 9.3 ns

The ECO stage reads the nominal extraction at both corners, without the 1.12 and 0.88 that
sign-off applies to the capacitance, so it read +0.366 ns of setup at the slow corner and did not
see the first path. What would be tried next is to read the corner-scaled parasitics there and
upsize the two weak gates of the admission cone, and to repair hold at the fast corner with the
kit's Liberty to a margin of 30 ps. If the ``sm_ready`` path moved, the root gate of the search
would be placed nearer the registers that it drives, so that its clock is later.

Sign-off
--------

The whole sign-off with the release bars (``signoff run signoff/limpet_wdm.toml --release``) on
the database of the first ``make signoff`` passed with 31 checks. The second ``make signoff`` built
the same database (its DEF, netlist and abstract equal the first one's byte for byte) and ended::

  PASS  faults       9 of 9 items passed, 100 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS limpet_wdm: 30 passed; not applicable: lock, frozen, rebuilt, levels
  make signoff: the sign-off command and the own checks passed

The lock check reads not applicable there, because the clone's folder has no locked limits beside
it. ``signoff lock`` passes in the working checkout, and the whole run on the first database, made
from the working checkout, passed the lock check.

.. list-table:: Sign-off figures, route-04 against route-05
   :header-rows: 1

   * - figure
     - route-04
     - route-05
   * - setup slack, func, slow (ns)
     - +0.212
     - +0.181
   * - hold slack, fast (ns)
     - +0.073
     - +0.039
   * - hold slack, slow, shift (ns)
     - +0.024
     - +0.225
   * - clock skew read by sign-off (ns)
     - 0.813
     - 0.505
   * - port-register skew, clk, slow (ns, at most 0.5)
     - 0.420
     - 0.148
   * - worst clock-pin slew, typical (ps, at most 150)
     - 116.6
     - 75.9
   * - mean clk arrival, slow / typical / fast (ns)
     - 3.138 / 1.974 / 1.314
     - 3.450 / 2.182 / 1.465
   * - placed cells
     - 59,387
     - 52,063
   * - utilization (%)
     - 65.16
     - 62.78
   * - wire length (m)
     - 3.345
     - 3.283
   * - power of the workload, cells and SRAMs (mW)
     - 25.05
     - 25.77
   * - static IR drop, worst rail (%)
     - 0.053
     - 0.038

The ECO stage found 15 ps of hold missing at the fast corner on the extracted database and
mended it with 2 new or resized cells and 4 nets routed again, with no router marker. The kit's
extra DRC rules are left out of a release of over 10,000 cells, and the kit's density rules were
not checked, as the sign-off notes. The record (runs/signoff.csv) was written by a run of its own
with ``--record`` on the same database, because a release run compares with it and cannot write it.
