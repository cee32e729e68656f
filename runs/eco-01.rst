=====================================================
eco-01: route-05 closed on the kit's Liberty revision
=====================================================

eco-01 is the ECO of release 1.0.1. It starts from the final database of route-05 (release 1.0),
which ``make`` still rebuilds from the frozen RTL and flow, and changes three cells of it with
the script ``eco/eco1.tcl`` (``make eco``) in the build folder ``build/limpet_wdm_eco1``. Its
sign-off configuration is ``signoff/limpet_wdm_eco1.toml``.

The fault
---------

Sign-off's default corners read the standard-cell Liberty of the OpenROAD flow scripts' platform
(revision 0.1.3), while the flow, ``make paths`` and the hand-off models read the kit's own
(revision 0.1.4). The ECO configuration lists the three corners with ``lib`` taken from one
``[vars]`` entry, ``cell_lib``, which names the kit's folder and which ``-D
cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib`` points at the platform's. The SRAM views stay the
kit's in both.

Timed with ``--only timing`` on route-05's database, the explicit corners at the platform's
revision gave every slack, skew and slew figure of route-05's release run to the last digit
(setup +0.180718 ns, hold +0.038654 ns, clock skew 0.505185 ns, port skew 0.147852 ns). At the
kit's revision the same database read::

  FAIL  slack        36 of 39 items passed, 148 s
        fail setup/func/slow_1p08V_125C: -0.026564 ns (at least 0), u_user_table.select_low[3]$_SDFF_PP0_/Q to u_user_table.g_entry[55].entry_arrivals[0]$_DFF_PN0_/D; 3 of 16209 endpoints miss, by 0.03482 ns in all
        fail hold/func/fast_1p32V_m40C: -0.008629 ns (at least 0), u_axi_slave.req_addr[6]$_DFF_PN0_/Q to u_regs.addr_seen[6]$_DFF_PN0_/D; 1 of 16205 endpoints miss, by 0.008629 ns in all
        fail hold/shift/fast_1p32V_m40C: -0.008632 ns (at least 0), u_axi_slave.req_addr[6]$_DFF_PN0_/Q to u_regs.addr_seen[6]$_DFF_PN0_/D; 1 of 16204 endpoints miss, by 0.008632 ns in all

The flow's own ECO stage of release 1.0 read the nominal extraction at both corners, without the
1.12 and 0.88 capacitance factors that sign-off applies, and did not see these paths. That stage
is left as it is, because the flow is frozen.

Causes and fixes
----------------

**Setup, slow corner.** All near-critical endpoints but one are an ``entry_arrivals[0]`` of the
user table, at the end of the admission cone that decodes the selected entry from ``select_low``. On
that path two one-drive gates carry long nets of the table::

     1   54.5381    0.5358    0.4429    7.1714 v u_user_table._15309_/Y (sg13g2_nand2_1)
     1   50.1882    0.6927    0.7858    7.9573 ^ u_user_table._15310_/Y (sg13g2_nor2_1)

The kit's revision gives these small gates more delay into large loads than the platform's, so
the path went from at least +0.181 ns (release 1.0's worst) to -0.027 ns. One of the three missing
endpoints, ``u_regs.ack_rdata[3]``
(-0.008 ns), is on the status read path from ``u_regs.addr_seen[3]``, where one buffer drives the
read multiplexer's select over 271 fF and eight loads::

     8  271.4133    0.4391    0.5828    4.7497 ^ place15349/X (sg13g2_buf_4)

The ECO sizes gates and buffers in place (``repair_timing -setup``), since the logic and its
placement are sound and only the drive is short. The repair sized ``u_user_table._15310_`` from
``sg13g2_nor2_1`` to ``sg13g2_nor2_2`` and ``place15349`` from ``sg13g2_buf_4`` to
``sg13g2_buf_8``, and swapped the pins of one gate. ``ack_rdata[3]`` then read +0.211 ns, and the
worst setup path is another branch of the admission cone (``select_low[4]``, +0.052 ns).

**Hold, fast corner.** ``u_axi_slave.req_addr[6]`` on ``ctrl_clk`` drives
``u_regs.addr_seen[6]`` on ``clk`` over 8 ps of wire. At the fast corner the ``ctrl_clk`` tree
reaches the launching flop at 1.298 ns and the ``clk`` tree reaches the capturing flop at
1.581 ns, because the two trees are balanced at the slow corner and differ in wire and cells. The
ECO puts one ``sg13g2_dlygate4sd1_1`` ahead of ``addr_seen[6]/D`` alone. That delays this path
only, while the launching flop's two other loads and both trees stay as they are, and the path's
setup slack of 6.84 ns takes the added delay many times over. Moving either tree would shift
every register of its domain and the port budgets with it. ``repair_timing -hold`` was not used:
in a trial on route-05 it reported this endpoint mended with no cell added or sized (slack -0.009
to +0.038 ns), which the re-extracted database would not have kept.

Margin
------

The ECO session reads route-05's database, the kit's Liberty at the slow and fast corners, the
functional SDC with ``scan_en`` released (so the scan paths of shift are timed too), and the
parasitics that sign-off extracts, capacitance scaled by 1.12 and 0.88. Endpoint by endpoint,
against sign-off's run at the kit's revision on the same database, its slack differed as below
(endpoints under 0.3 ns at sign-off).

.. list-table:: ECO session minus sign-off, route-05, kit's revision
   :header-rows: 1

   * - check
     - endpoints
     - minimum (ps)
     - maximum (ps)
   * - setup, slow
     - 234
     - -0.2
     - 0.0
   * - hold, slow
     - 100
     - -0.1
     - 0.0
   * - hold, fast
     - 9,705
     - -3.4
     - +3.4

The largest gaps are on port paths at the fast corner, where a session with both corners loaded
picks another reference register for the port budgets than sign-off's one-corner session. The
margin of 0.03 ns for setup and hold covers that gap with room for the new wires, which the
session only estimates. At that margin eight setup endpoints and one hold endpoint were to be
repaired, so the ``[frozen]`` goals were set before the run at 20 cells added, 20 resized,
20 moved and 200 nets rerouted.

The shift mode's SDC is not read in the ECO session. The sign-off tool's SDC helper refuses a
second reading of port delays with a reference pin in one session, and OpenSTA's multi-mode
scenes, tried on route-05, lost the reference pins (port paths then counted from a clock edge
with no latency, -2.87 ns of hold). With ``scan_en`` free the session times the scan paths, and
at the kit's revision shift missed only on the crossing pair above. Both modes are judged by the
ECO's sign-off.

Routing
-------

Fillers were removed, the cells that the ECO did not touch were locked, the new and resized cells
were legalized (one site of movement), and the seven nets on them were routed again with
incremental global routing, detailed routing and antenna rounds, all cells still locked. The
router left 0 markers and changed the wires of four neighbouring nets as well (11 nets rerouted
in sign-off's count), no antenna round was needed, and the fillers went back into the same sites.
The ECO session took 5 minutes at eight threads.

Sign-off
--------

The whole run of ``signoff/limpet_wdm_eco1.toml`` with the release bars on the ECO database
(kit's revision) passed every check but ``record``, which had no rows yet: 31 passed, 9 of 9
planted faults caught, ``rebuilt`` and ``levels`` not applicable. ``make signoff-record`` then
wrote the ECO's rows of the record in a run of its own. The timing run at the platform's revision
passed ``slack``, ``electrical``, ``corners``, ``clocks``, ``constrained``, ``exceptions`` and
``sdc``.

.. list-table:: Slack before and after the ECO (ns, sign-off)
   :header-rows: 1

   * - check
     - route-05, platform
     - route-05, kit
     - eco-01, kit
     - eco-01, platform
   * - setup, func, slow
     - +0.181
     - -0.027
     - +0.052
     - +0.236
   * - setup, shift, slow
     - +6.937
     - +6.845
     - +6.844
     - +6.937
   * - hold, func, fast
     - +0.039
     - -0.009
     - +0.032
     - +0.077
   * - hold, shift, fast
     - +0.039
     - -0.009
     - +0.032
     - +0.077
   * - hold, func, slow
     - +0.225
     - +0.124
     - +0.125
     - +0.226
   * - hold, func, typical
     - +0.111
     - +0.036
     - +0.036
     - +0.112
   * - clock skew
     - 0.505
     - 0.505
     - 0.504
     - 0.504
   * - port skew
     - 0.148
     - 0.148
     - 0.148
     - 0.148
   * - clock-pin slew, typical (ps)
     - 75.9
     - 76.7
     - 76.7
     - 75.9

.. list-table:: Worst paths of the functional mode (sign-off, ns)
   :header-rows: 1

   * - run and Liberty
     - worst setup, slow (``clk`` group)
     - worst hold, fast
   * - route-05, platform
     - ``u_regs.addr_seen[3]`` to ``u_regs.ack_rdata[3]``, +0.181
     - ``u_axi_slave.req_addr[6]`` to ``u_regs.addr_seen[6]``, +0.039
   * - route-05, kit
     - ``u_user_table.select_low[3]`` to ``g_entry[55].entry_arrivals[0]``, -0.027
     - ``u_axi_slave.req_addr[6]`` to ``u_regs.addr_seen[6]``, -0.009
   * - eco-01, kit
     - ``u_user_table.select_low[4]`` to ``g_entry[55].entry_arrivals[0]``, +0.052
     - ``u_regs.wdata_seen[9]`` to ``u_user_table.write_expected_q[1]``, +0.032
   * - eco-01, platform
     - ``u_user_table.select_low[4]`` to ``g_entry[55].entry_arrivals[0]``, +0.236
     - ``u_distrib.g_end[1].valid_q`` to ``g_bank[1].u_bank.req_valid``, +0.077

.. list-table:: The change, by sign-off's ``[frozen]`` check against route-05
   :header-rows: 1

   * - figure
     - eco-01
     - goal
   * - cells added
     - 1
     - at most 20
   * - cells removed
     - 0
     -
   * - cells resized
     - 2
     - at most 20
   * - cells moved
     - 1 (``place15349``, one site, listed under ``except``)
     - at most 20
   * - nets rerouted
     - 11
     - at most 200

Ports, pins, pin order, outline, logic (sizes and buffers only) and clock tree are unchanged.

.. list-table:: Cells, area and power
   :header-rows: 1

   * - figure
     - route-05
     - eco-01
   * - placed cells
     - 52,063
     - 52,064
   * - hold delay cells
     - 2,057
     - 2,058
   * - cell area (um2)
     - 972,032
     - 972,059
   * - standard-cell power, full load, typical (mW, ``make power``)
     - 25.7605
     - 25.7604
   * - idle, share of full load
     - 12.6%
     - 12.6%
   * - 128 finger slots, share of full load
     - 34.6%
     - 34.6%
   * - power of the workload, sign-off's reading (mW)
     - 25.77 (platform)
     - 26.20 (kit)

The two sign-off power figures differ by the Liberty revision, not by the ECO. The project's power
script reads the kit's revision for both runs.

Own checks on the ECO database
------------------------------

Every own check passed on eco-01: floorplan, utilization (62.79%), skew and insertion delay at
each corner, TopMetal2 spacing, the no-tree fault, pin antenna areas and their faults, the scan
description and its fault, scan shift through all 16 chains, the four-state reset run, the netlist
faults, power and its faults, the hand-off folder, the census, and the two checks that are new in
this release below. The clock tree goals stay missed as in route-05 (skew 0.546 ns at the slow
corner against 0.42 ns, SRAM pins 0.476 to 0.677 ns ahead against 0.4 to 0.6 ns).

Hand-off views
--------------

The views are rebuilt from the ECO database. Three things change against release 1.0.

The constraints are written by ``write_sdc`` from the database in a session with all three corners
loaded, so each port delay is a number against a named reference register, the one nearest the
tree's mean arrival at every corner (``u_fht.delay_stage[0].entry[13].channel[0].value_q[8]`` for
``clk``, ``u_axi_slave.s_axi_rdata[13]`` for ``ctrl_clk``). The files source nothing.
``make check-handoff-sdc`` times the database with the project's SDC and then with the written one
in OpenSTA, in each mode at each corner, over 21,323 endpoints and ports. The largest difference
was 1.0 ps at slow, 0.2 ps typical and 4.6 ps fast, against a tolerance of 20 ps: a one-corner
session picks the register nearest that corner's mean, up to 8.4 ps from the three-corner choice
for the 136 registers of ``ctrl_clk``. A copy with one input delay moved by 0.3 ns failed the check.

The Liberty models are compared with flat timing of the routed database at each corner
(``make compare-views``, kit's revision, no derates on either side, since the models carry none).
Every setup, hold and late clock-to-output arc of 804 rows a corner agrees within 0.8 ps, against a
tolerance of 2 ps. A model with the setup arc of ``dsp_valid`` moved by 0.2 ns failed it.

.. list-table:: Flat timing against the models, eco-01 (ns)
   :header-rows: 1

   * - row
     - slow flat / model
     - typical flat / model
     - fast flat / model
   * - ``dsp_valid`` setup slack (rise)
     - 4.898 / 4.898
     - 4.964 / 4.964
     - 4.942 / 4.942
   * - ``dsp_valid`` hold slack (fall)
     - -1.918 / -1.918
     - -1.263 / -1.263
     - -0.919 / -0.919
   * - ``sm_valid`` clock to output, late (rise)
     - 4.235 / 4.235
     - 2.663 / 2.663
     - 1.789 / 1.788
   * - ``s_axi_arvalid`` setup slack (rise)
     - 8.430 / 8.430
     - 8.050 / 8.050
     - 7.858 / 7.858
   * - ``s_axi_arready`` clock to output, late (rise)
     - 4.222 / 4.222
     - 2.631 / 2.631
     - 1.777 / 1.777
   * - ``clk`` insertion, minimum and maximum over the clock pins
     - 2.593 to 3.585 / same
     - 1.646 to 2.271 / same
     - 1.132 to 1.526 / same

The comparison found one weakness, which is not judged: a model's early clock-to-output arc equals
its late one, so at chip level the models are optimistic for hold on the block's outputs, by up to
218.9 ps at slow, 139.3 ps typical and 101.7 ps fast (``s_axi_arready``, falling). The model's
minimum ``clk`` insertion is that of the SRAM clock pins. The models carry no mean register
arrival.

The power reports name their run, eco-01.

Stricter antenna deck
---------------------

The kit's antenna deck, made stricter as the sign-off tool's notes give it (a diode counts only
where it joins below the metal under test), ran once on the ECO's GDS (``make antenna-strict``,
outside CI, 10 minutes). It found one net, ``scan_in_buffered_6``, from the buffer of
``scan_in[6]`` to the scan input of ``g_bank[4].u_bank.sum_word[6]``, with 283.6 um of Metal2 and
179.0 um of Metal3: a cumulative ratio of 200.28 against 200 at both gates of that pin, reported
once for each metal from Metal2 up (12 markers). The net was not touched by the ECO, so route-05
carries it too; route-05's GDS was not run through this deck. It is listed, since the ratio is
within the 220 that the tool's notes allow to stand.

Release run
-----------

One ``make signoff`` from a fresh clone of commit 7aea186 with an empty build folder, at eight
threads, rebuilt route-05 (the same DEF as release 1.0's), ran the ECO (the same DEF as the
checkout's eco-01), the views and the power runs, and ended in 71 minutes of wall-clock time
(03:25 to 04:36)::

  SIGNOFF PASS limpet_wdm_eco1: 31 passed; not applicable: lock, rebuilt, levels
  SIGNOFF PARTIAL limpet_wdm_eco1 (not signed off): 8 passed; not run: lock, design, bench, ...
  make signoff: the sign-off command and the own checks passed

The second line is the timing run at the platform's revision, whose eight checks all passed.
``lock`` is not applicable in the clone, whose folder has no locked limits beside it, and
``signoff lock`` passes in the checkout. ``record`` passed against the rows written before, and
all 15 own checks passed. An earlier clone of commit 8e604d0 stopped at the extraction of the
filled database, whose rule passed the stamp in place of the database after the stamps of this
release were added (fixed in 7aea186).

Not done
--------

The shift SDC is not read in the ECO session (see Margin). The ECO was judged by one routing, and
no second round was needed.
