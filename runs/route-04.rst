======================================================
route-04: clock leaves, antenna rounds, whole sign-off
======================================================

route-04 is the first routed database built from the synthesis that keeps bus ports (RTL of
commit 4505d87), with the stages of commit 479cfed at eight threads. It went through the whole
sign-off run (``signoff run signoff/limpet_wdm.toml -j 8 --record``), both modes at the three
corners, and every check passed. The only failures in that run were the pending rows of route-03,
which no longer fail, and two lists of findings that needed their reasons written down.

Clock-pin slew
--------------

route-03 had three register clock pins at 162.4 ps at the typical corner, against 150 ps. The
leaf net that drove them spanned from x = 743 um to x = 1,940 um::

  net clknet_2_1_0_u_distrib.g_end\[0\].u_gate.clk_in_regs loads 8
    u_distrib.centre_hit\[5\]$_DFF_PN0_ sg13g2_sdfrbpq_1 1940117 436335
    u_distrib.g_end\[4\].valid_q$_DFF_PN0_ sg13g2_sdfrbpq_1 742997 395265

The tree builder had put registers of one gated group, spread along the distribution band, on one
leaf. After the tree is built, every leaf whose loads span more than 200 um is now cut in halves
until each part fits, with a buffer at each part's centre. That added 425 buffers on 192 leaves
(``11_cts`` log: "425 buffers added to cut wide leaf nets"). The repair after the tree took
919 s instead of 213 s, because the extra level moved 5,063 hold endpoints, and ended with
-0.011 ns of setup, which global routing recovered. Sign-off read 116.6 ps as the worst clock-pin
slew at the typical corner.

Antennas
--------

Three long Metal3 nets to the bank ends of ``u_distrib`` stayed over the ratio after two rounds
of repair in route-03 (395, 287 and 602 against 200). Repair after routing may now take four
rounds of up to three diodes a pin. route-04 needed two rounds::

  [INFO ANT-0002] Found 4 net violations.
  [INFO ANT-0002] Found 0 net violations.
  antenna rounds after routing 2

ECO stage
---------

The ECO stage (``flow/eco.tcl``) repairs timing on the routed database from extracted parasitics.
Its first version extracted in the same session, and the router then refused wires at the bank
pins::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3753.12, 710.77) end=(3755.04, 691.74),
  layer Metal2 on net net21243

Extraction drops the router's patches from the database, which leaves these wires. Extraction
now runs in a session of its own (``flow/extract.tcl``), and the ECO reads its SPEF. The first
version also used the kit's magic-derived rules, which read 50% more clock latency than sign-off
(4.20 ns against 2.79 ns at route-03). The kit's ``IHP_rcx_patterns.rules``, which sign-off uses
too, read 2.89 ns. On a copy of route-04, the corrected stage found 0.002 ns of hold at the fast
corner, inserted 6 hold buffers, routed 12 nets again and ended with 0 router markers. Because
sign-off met hold without it, the stage now starts only on a miss, and route-04 is the database
without that repair.

Sign-off findings
-----------------

The structure check listed the low bit of both AXI responses as constant outputs, because the
block answers only OKAY and SLVERR. It also listed 27 unread inputs: ``awaddr[1:0]``,
``araddr[1:0]``, and the write-data bits that no field uses. The crossing check listed the two
reset inputs into their synchronizers. Each is now an ``[[allow]]`` or ``[[crossing]]`` entry with
its reason, and a run of ``--only structure,crossings`` passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-03 (sign-off)
     - route-04 (sign-off)
   * - setup WNS, slow corner
     - +0.042 ns
     - +0.212 ns
   * - hold WNS, worst corner
     - +0.097 ns (fast)
     - +0.024 ns (slow, shift mode), +0.073 ns (fast)
   * - clock-pin slew at the typical corner
     - 162.4 ps, 3 pins over
     - 116.6 ps
   * - port-register skew, clk at the slow corner
     - not kept
     - 0.420 ns (limit 0.5)
   * - antenna nets
     - 3
     - 0
   * - DRC (the kit's deck) and LVS
     - not run
     - clean
   * - static IR drop
     - not run
     - 0.053% (VSS), 0.040% (VDD)
   * - power at full load, typical corner
     - not run
     - 25.05 mW (standard cells and SRAMs)
   * - coverage, lines and branches
     - not run
     - 100%, 99.1%
   * - placed cells, utilization
     - 58,958, 64.8%
     - 59,387, 65.2%
   * - cell area
     - 1,042,416 um\ :sup:`2`
     - 1,054,243 um\ :sup:`2`
   * - wire length, vias
     - not kept
     - 3,344,844 um, 386,863
   * - router markers, global-route overflow
     - 0, 0
     - 0, 0

The flow's own figures at each stage were:

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS (ns)
     - fast hold WNS (ns)
     - run time (s)
   * - 12_cts_repair
     - -0.011
     - +0.140
     - 919
   * - 13_global_route
     - +0.204
     - +0.146
     - 170
   * - 14_antennas
     - -0.084
     - +0.145
     - 47
   * - 15_routed
     - not estimated
     - not estimated
     - 1,133

Global routing used 53.7% of Metal2, 47.5% of Metal3 and 16 to 17% of Metal4 and Metal5. The
setup miss of 0.084 ns after antenna repair, from the global-route estimate, became +0.212 ns at
sign-off.

The project's own checks
------------------------

The database was rebuilt by the flow of commit f80ea3e in an empty build folder, with the outline
taken from the settings. The ECO stage of commit bcde80b stopped at a ``return`` outside a
procedure, and its repair moved into a file of its own in f80ea3e. Its netlist and DEF were identical to route-04's, and its GDS equal shape for
shape (only the file's date differs). The project's own checks ran on that rebuild
(``make check-final check-tm2 check-final-faults scan-shift reset-x check-netlist-faults power
check-power-fault``), and all passed::

  utilization 65.16% (cells and macros over the core), 46.59% (cells over the core beside the macros)
  clk       slow:  7631 register clock pins, insertion min 3.014 mean 3.258 max 3.810 ns, skew 0.796 ns
  clk       slow:    16 sram clock pins, insertion min 2.465 max 2.688 ns, 0.569 to 0.792 ns ahead of the register mean
  ctrl_clk  slow:   136 register clock pins, insertion min 3.024 mean 3.075 max 3.123 ns, skew 0.099 ns
  clk       fast:  7631 register clock pins, insertion min 1.329 mean 1.443 max 1.752 ns, skew 0.422 ns
  pass: TopMetal2 spacing (TM2.bR)
  scan shift PASS
  reset x PASS
  idle      share of full load                 10.8 %    <= 15.0 %  PASS
  partial   share of full load                 33.3 %    <= 40.0 %  PASS
  design    gated flops                99.0 % of 7767      >= 90 %  PASS

Each fault target caught its planted fault: a database without a clock tree, two TopMetal2 lines
too close, a chain with one flop bypassed, a flop behind ``dsp_ready`` with its reset left open,
and the full-load activity given as the idle run's. The clock figures of ``check-final`` include
the SDC's 5% late derate, so its slow-corner mean reads about 4% above sign-off's 3.138 ns.

A first power reading, with parasitics from the kit's magic-derived rules, gave 31.70 mW at full
load and ratios of 12.0% and 34.2%. With the rules that sign-off uses, full load reads 25.03 mW for
the standard cells, close to sign-off's 25.05 mW for cells and SRAMs together.

Second whole sign-off run
-------------------------

With the findings listed and the pending list empty, a second whole run judged the rebuild
(``signoff run signoff/limpet_wdm.toml -D build=build/rebuild -j 8``)::

  SIGNOFF PASS limpet_wdm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures of runs/signoff.csv, written by the first run with ``--record``, held within 2% in
the second.

Not checked: the stricter antenna deck that the closing notes of the sign-off tool give for
hardened blocks was not run. The kit's SRAM LEF states the gate area of each input pin, so the
router's antenna check covers the nets into the banks.
