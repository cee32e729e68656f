======================================================
route-02 and route-03: wire figures, margins, antennas
======================================================

route-01 showed that the flow's wire estimate was about half of extraction's
(runs/route-01.rst). These two runs used the RTL of commit 6eccb1e with the
synthesis of that time (single-bit ports), the stages of commit 0c151d1 as they
grew, and were judged by ``signoff run signoff/limpet_wdm.toml --only
timing,placement,macros,grid,routing,antenna``.

route-02: extracted wire figures
--------------------------------

::

  fail setup/func/slow_1p08V_125C: -0.11459 ns (at least 0), u_user_table.select_low[0] ... ; 3 of 16209 endpoints miss
  fail hold/func/fast_1p32V_m40C: -0.043727 ns (at least 0), ...; 4 of 16205 endpoints miss
  fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_search.g_entry[0].entry_clk/X 16 (at most 8)
  fail slew/func/typ_1p20V_25C: 165.57 ps (at most 150), u_distrib.centre_hit[5]$_DFF_PN0_/CLK; 4 of 7767 pins over
  fail port_buffers: 113 ports meet logic with no buffer or pad between

Setup and hold now miss by tens of picoseconds on a handful of endpoints,
which is the remaining gap between the global-route estimate and extraction
(0.16 ns on setup, up to 0.12 ns on hold). The repair margins were raised to
0.2 ns for setup and 0.15 ns for hold, and repair_design runs again after
global routing. The tree's wide root had not been split because insert_buffer
could not find pins whose names hold escaped brackets, so the split is now made
in the database. The clock pins over the slew limit sit on a leaf buffer with
7 loads, whose wire sets the slew, so leaf clusters are limited to 40 um. The
ports had no buffers, because placement never inserted them, and now get them
in the repair after the tree.

route-03: margins, leaf size and port buffers
---------------------------------------------

With the raised margins, the second repair after global routing, the root split in the
database, 40 um leaf clusters and port buffers, the whole timing group passed at every corner in
both modes, and two checks still fail::

  setup_slack_func_slow_1p08V_125C_ns 0.042499
  hold_slack_func_fast_1p32V_m40C_ns 0.097068
  fail nets: 3 nets break an antenna rule: net13725 on Metal3 at u_distrib.g_end[4].data_q[0]/D
       (ratio 394.97, at most 200.00), net13673 on Metal2 at u_distrib.g_end[7].addr_q[5]/D (ratio 286.60) ...
  fail slew/func/typ_1p20V_25C: 162.39 ps (at most 150), u_distrib.centre_hit[5]/CLK; 3 of 7767 pins over

The antenna nets are long distribution wires to the bank ends, which two rounds of repair and
reroute left over the ratio. The design has 58,958 placed cells at sign-off, of which 6,187 are
tie cells (one for each tied flop reset) and 187 antenna diodes; utilization reads 64.8%.

Results
-------

Timing is the flow's own, at each stage, with the SDC read after the tree and
placement or global-route parasitics. Sign-off figures are from extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - stage (route-02)
     - slow setup WNS / TNS (ns)
     - slow hold WNS (ns)
     - fast hold WNS / TNS (ns)
     - overflow or markers
     - cell area (um2)
     - run time (s)
   * - 9_placed (ideal clocks)
     - 0.00 / 0.00
     - not repaired
     - not loaded
     - not routed
     - 805,688
     - 141
   * - 10_chains (ideal clocks)
     - -0.160 / -1.27
     - -0.501
     - -0.218 / -47.7
     - not routed
     - 805,971
     - 4
   * - 11_cts
     - -0.461 / -6.87
     - -0.417
     - -0.191 / -53.4
     - not routed
     - 897,054
     - 75
   * - 12_cts_repair
     - -0.037 / -0.04
     - +0.103
     - +0.030 / 0
     - not routed
     - 964,047
     - 213
   * - 13_global_route
     - +0.051 / 0
     - +0.072
     - +0.028 / 0
     - 0 overflow
     - 966,230
     - 91
   * - 14_antennas
     - +0.044 / 0
     - +0.072
     - +0.028 / 0
     - 0 overflow
     - 966,676
     - 56
   * - 15_routed
     - not estimated
     - not estimated
     - not estimated
     - 0 markers
     - 967,346
     - 1,085
   * - sign-off, final
     - -0.115 / -0.23
     - -0.049
     - -0.044 / -0.07
     - 0 markers, 0 antennas
     - 967,350
     - 170

.. list-table::
   :header-rows: 1

   * - run
     - sign-off setup WNS (ns)
     - sign-off hold WNS (ns)
     - failing endpoints (setup, hold)
     - electrical and clock faults
   * - route-01
     - -3.533
     - -0.153
     - 3,277 and 16
     - 163 slew, 51 capacitance, 112 ports, 7 clock slew
   * - route-02
     - -0.115
     - -0.049
     - 3 and 7
     - 1 capacitance, 1 fanout, 113 ports, 4 clock slew
   * - route-03
     - +0.042
     - +0.097
     - 0 and 0
     - 3 antenna nets, 3 clock slew

Unchecked: power and IR drop, DRC and LVS on the GDS, and the function,
logic and crossing checks on the final netlist were not run. The scan chains
were traced in the database (16 chains, 7,763 flops, none of the four reset
synchronizer flops), but no shift simulation was run.
