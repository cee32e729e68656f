=====================================================
route-01: first routed database and its sign-off run
=====================================================

The stages after placement (scan chains, clock trees, repair after the tree, global routing,
antenna repair, detailed routing, fill and the GDS) ran for the first time on the RTL of commit
6eccb1e, with the stage scripts as they stood in the working tree. Global routing ended with no
overflow and the router's own checks found no antenna violation::

  Metal2          196710        104034           52.89%             0 /  0 /  0
  Metal3          367635        171421           46.63%             0 /  0 /  0
  Total          1619190        444210           27.43%             0 /  0 /  0
  [INFO ANT-0002] Found 0 net violations.

The flow's own timing after antenna repair read +0.31 ns setup at the slow corner and +0.03 ns
hold at the fast corner. The whole sign-off run on that database (``signoff run
signoff/limpet_wdm.toml -D build=build/route_r1``) disagreed by several nanoseconds::

  FAIL  slack  setup/func/slow_1p08V_125C: -3.5329 ns, u_user_table.select_low[4] to
        u_user_table.g_entry[5].entry_expected[3]; 3277 of 16209 endpoints miss
  FAIL  electrical  slew/func/slow_1p08V_125C: 163 pins over; worst place8809/A 3.589 ns (at most 2.507)
  FAIL  electrical  capacitance/func/slow_1p08V_125C: 51 pins over; worst
        u_distrib.g_side[0].data_q[23]/Q 446.2 fF (at most 300)
  FAIL  electrical  port_buffers: 112 ports meet logic with no buffer or pad between
  FAIL  parasitics  2 of 53200 loaded nets have no or partial parasitics: clock_split_0_11800, clock_split_1_11801
  FAIL  clocks  slew/func/typ_1p20V_25C: 213.54 ps (at most 150); 7 of 7767 pins over
  ERROR gatesim  the synth netlist lacks the RTL's ports dsp_chip_i, dsp_chip_q, dsp_user, ...
  ERROR rtl, structure, equiv, crossings, power, ir  Cannot add cell `\clock_split_0_11800'
        because a signal with the same name was already created

Three causes account for most of it. The flow estimated wires with the technology LEF's
resistance and capacitance, which are about half of what extraction with the kit's rules gives,
so placement and repair saw short wires where sign-off saw long ones; the user table's select
lines, each fanning out to 128 entries, suffered most. The flow's scripts now take per-layer
figures calibrated to extraction, and the next placement read -0.58 ns before repair and 0.00 after
it. Second, synthesis split the port buses into single-bit ports (``splitnets -ports``), so the
synthesized netlist's ports do not match the RTL's. Third, the tree builder's split of the SRAM
clock left two nets that share their name with a cell, which stops every check that reads the
final netlist, and which extraction did not annotate.

.. list-table::
   :header-rows: 1

   * - check
     - route-01
   * - lock, design, size, placement, grid, antenna, macros, routing, corners, lvs, exceptions,
       constrained, sdc, bench, coverage, mutants, goals
     - pass
   * - slack
     - setup -3.53 ns (slow), hold -0.153 ns (slow), -0.002 ns (fast)
   * - electrical, parasitics, clocks
     - fail, as above
   * - gatesim, rtl, structure, equiv, crossings, power, ir
     - could not run (netlist names)
   * - drc (the kit's deck, 2,583 s)
     - pass

Unchecked: power and IR drop did not run, so no power figure exists yet; the scan chains were
stitched but not simulated.
