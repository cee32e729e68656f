====================================================
place-05: placement with extraction-calibrated wires
====================================================

After route-01 showed the flow's wire estimate at half of extraction's, the
estimate took per-layer figures calibrated to extraction (runs/route-01.rst).
This run is the CI run of commit 0c151d1 on a clean checkout, LANES 2, with
bus ports kept in the synthesized netlist. The floorplan is unchanged::

  core_um 3759.84 x 922.32     utilization_pct 53.43   density_beside_macros_pct 28.62

Placement, from the detailed placer and the slow-corner report (ideal clocks)::

  Total cells:                   42507
  worst slack max 0.01
  tns max 0.00

.. list-table::
   :header-rows: 1

   * - run
     - wire figures
     - placed cells
     - placed WNS (ns)
   * - place-04
     - technology LEF
     - 41,584
     - +0.87
   * - place-05
     - calibrated to extraction
     - 42,507
     - +0.01

The placed timing now predicts sign-off's: route-03, built with the same
figures, met setup by 0.042 ns after extraction. The worst placed path starts
at the register block's captured address. Hold (-0.59 ns with ideal clocks) is
repaired after the clock tree.
