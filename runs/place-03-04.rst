==================================
place-03 and place-04: lane count
==================================

The full design was synthesized and placed at both lane counts with the same
flow, to set LANES by the cell count that comes nearest the planned 32,000.
place-03 ran at LANES 4 on the RTL of commit 903261c (the search unit of a
slightly earlier edit), place-04 at LANES 2 on commit e8ed46f.

Synthesis (``make synth-lanes``), cells without the buffers that ABC leaves::

  LANES 4: cells 47307 area_um2 765531 flops 8513 clock_gates 237
  LANES 2: cells 37705 area_um2 647581 flops 7767 clock_gates 253

Floorplan (``build/limpet_wdm/floorplan.rpt``), LANES 4 then LANES 2::

  core_um 3880.80 x 952.56     utilization_pct 53.31   density_beside_macros_pct 30.72
  core_um 3759.84 x 922.32     utilization_pct 53.43   density_beside_macros_pct 28.62

Placement, from the detailed placer and the slow-corner report::

  LANES 4: Total cells: 51478    worst slack max 0.97   tns max 0.00
  LANES 2: Total cells: 41584    worst slack max 0.87   tns max 0.00

.. list-table::
   :header-rows: 1

   * - LANES
     - synthesized cells
     - placed cells
     - placed WNS (ns)
     - worst path
   * - 4
     - 47,307
     - 51,478
     - +0.97
     - SRAM read data to the bank's read register
   * - 2
     - 37,705
     - 41,584
     - +0.87
     - user table one-hot select to an entry's expected count (23 cells)

LANES 2 is 9,584 cells above the planned 32,000 and LANES 4 is 19,478 above,
so LANES is set to 2. At two lanes a finger takes 32 cycles, full load fills
16,384 of the 24,576 cycles of a Walsh symbol, and the latency bound is 60
cycles. Most of the excess over the plan is the user table (3,253 flops, about
8,300 cells for 128 entries with the pending values) and the transform's
delay buffers.

Unchecked: clocks are ideal, hold is not repaired (-0.67 ns at LANES 2), and
only the slow corner is loaded. Nothing is routed.
