=============================
Limpet-WDM Integration Notes
=============================

``limpet_wdm`` is handed to chip integration as a hard block with its views for the slow, typical
and fast corners. The figures below are from run route-04, the database that passed the whole
sign-off. The behaviour at the ports is given in the Limpet-WDM Interface, and the clocks, resets
and floorplan in the Limpet-WDM Specification.

Views
=====

``make views`` writes the views into ``build/limpet_wdm/views`` from the final database.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``limpet_wdm.gds``
     - layout with the kit's cell and SRAM layouts merged
   * - ``limpet_wdm.lef``
     - abstract, with obstructions over every layer that the block occupies
   * - ``limpet_wdm.v``
     - netlist, fill cells left out
   * - ``limpet_wdm_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models with the routed clock tree, one corner each
   * - ``limpet_wdm_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics extracted with the kit's rules
   * - ``limpet_wdm.func.sdc``, ``limpet_wdm.shift.sdc``
     - constraints of the functional and scan shift modes

Each timing model is written in a session that has only its own corner loaded, so the fast model
never carries slow delays. The clock ports get no driving cell while a model is written.

Outline and pins
================

The die is 3780.00 x 945.00 um (3.5721 mm\ :sup:`2`), and the core is inset by 10.08 um in x and
11.34 um in y. Signal pins are on Metal2 to Metal5.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north
     - ``dsp_*``, ``clk``, ``rst_n``
   * - south
     - ``sm_*``
   * - west
     - ``s_axi_*``, ``ctrl_clk``, ``ctrl_rst_n``, ``scan_*``, ``test_mode``

Supplies
========

VDD and VSS are the block pins on TopMetal1 straps that run north-south over the whole core, 4 um
wide and 75.6 um apart for each net. The chip's TopMetal2 straps are expected to run east-west over
the block and to join the TopMetal1 straps where they cross. The block draws nothing on TopMetal2.
Static IR drop inside the block, fed at crossings every 150 um, is 0.053% on VSS and 0.040% on VDD
at full load. That share of the 3% limit is the block's own, and the chip's drop adds to it.

Clocks
======

``clk`` and ``ctrl_clk`` must come from one source with their rising edges aligned, ``ctrl_clk`` at
half the rate. Both trees are balanced to each other at the slow corner.

.. list-table:: Mean insertion delay at the registers (sign-off, route-04)
   :header-rows: 1

   * - clock
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk``
     - 3.138
     - 1.974
     - 1.314
   * - ``ctrl_clk``
     - 2.914
     - 1.832
     - 1.242

The port budgets count from these mean arrivals, so the chip's clock tree must allow for them at
the block's clock pins. The timing models carry them in every arc.

Test and reset
==============

In functional use, ``scan_en`` and ``test_mode`` must be held at 0. Scan shift runs at 20 MHz on
both clocks with both inputs at 1. The sixteen chains go from ``scan_in[i]`` to ``scan_out[i]``:
chains 0 to 14 on ``clk`` (508 or 509 flops each) and chain 15 on ``ctrl_clk`` (134 flops). The
reset inputs are asynchronous and must be held for the minimum lengths that the Limpet-WDM
Specification gives in section Resets.

Power
=====

At the typical corner (1.20 V, 25 C), with the typical parasitics and over one Walsh symbol of
the testbench's runs on the final netlist, the standard cells draw 25.03 mW at full load, 2.71 mW
at idle and 8.35 mW with 128 finger slots active. The SRAMs draw 0.41 mW at full load. The split
below is from run route-04 (``make power``), in mW.

.. list-table::
   :header-rows: 1

   * - group
     - full load
     - idle
     - 128 finger slots
   * - clock tree (buffers, inverters and clock gates)
     - 9.9658
     - 2.3916
     - 4.2868
   * - registers
     - 8.8180
     - 0.3043
     - 2.4878
   * - combinational logic
     - 6.2340
     - 0.0000
     - 1.5569
   * - leakage of the standard cells
     - 0.0159
     - 0.0158
     - 0.0160
   * - standard cells
     - 25.0338
     - 2.7117
     - 8.3475
   * - SRAMs
     - 0.4146
     - 0.0026
     - 0.0518

At idle, 2.36 mW of the clock tree is drawn by the 142 clock buffers ahead of the clock gates.
The registers that still draw power are the 78 flops outside the gates (``u_regs``,
``u_axi_slave``, ``u_ingress`` and the reset synchronizers).

``make power`` writes one report for each load into ``build/limpet_wdm/power``:
``power_full.rpt``, ``power_idle.rpt`` and ``power_partial.rpt``. Each names its run, test, window,
corner and parasitics, and gives the split above, the power of each unit with its SRAMs apart, and
the two ratios and the share of gated flops against their limits. ``power_full.rpt`` also gives
power and cell area by cell class. ``power.rpt`` holds the checks of all three loads.
