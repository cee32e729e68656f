=====================================
trial-01: a metal-only ECO on spares
=====================================

The metal-only ECO scripts (Limpet-WDM Specification, section Metal-only ECO) were tried once on
release 1.2's routed database (spare-02). The trial is not released and ``rtl/`` is unchanged.

Change
------

The change is sign-off's mutant 94, which the locked bench catches in ``test=latency``: the AXI
slave takes a read address when ``s_axi_arvalid`` is low instead of high
(``assign ar_take = ~s_axi_arvalid & s_axi_arready;`` in ``lw_axi_slave``). It is kept as
``tests/cases/trial_ar_take.patch``, which ``make trial`` applies to a copy of the RTL in
``build/limpet_wdm_trial/rtl`` before synthesizing the copy.

Patch
-----

``eco/spare_patch.py`` found two failing points among 18,359 compared points, the data input of
``u_axi_slave.ar_held`` and the enable of the clock gate ``u_axi_slave.u_ar_gate``, which both read
``u_axi_slave.ar_take``. Giving that one net the changed function makes both match. The changed
netlist builds it as one ``sg13g2_nor3_1``, which the mapping onto the spare functions turned into
two ``sg13g2_nor2_2`` and one ``sg13g2_inv_2`` of cluster 0, beside the AXI slave at the west edge::

    spare_0_nor2_2_1 sg13g2_nor2_2 at 56.6 478.2 um, 17.2 um from its pins
    spare_0_inv_2_1 sg13g2_inv_2 at 55.7 485.7 um, 47.5 um from its pins
    spare_0_nor2_2_0 sg13g2_nor2_2 at 60.5 474.4 um, 64.7 um from its pins
    failing compare points after the edits: 0 of 18359

The plan has 13 edits: three new nets, eight spare pins taken from their tie nets or joined, and
the two sinks of ``u_axi_slave.ar_take`` moved to the patch's output. Its old driver stays in place
and drives nothing.

Layout
------

``eco/metal.tcl`` applied the plan to spare-01's routed database with no cell added, moved or
resized and the fillers in place, took the wires of the 9 nets that gained or lost a pin (the three
new nets, the three nets that feed the patch, ``u_axi_slave.ar_take`` and two tie-low nets) and
routed them again on Metal2 to Metal5, with no router marker and no antenna violation::

    spare_patch: 2 failing compare points (5.5 s)
    spare_patch: verification PASS, 13 edits (8.3 s)
    metal: 9 nets routed again
    router markers after the metal eco 0, antenna violations 0

``make trial-eco-check-spares`` lists the three spare cells as used and finds the 621 free ones
still on their tie cells::

    pass  spare cells: 624 in 48 clusters (plan 624), 1.66% of 37699 logic cells, 621 free, 3 used (spare_0_nor2_2_1 spare_0_nor2_2_0 spare_0_inv_2_1)

The fill was then laid again on the result (``build/limpet_wdm_trial_fill1``). Against release
1.2's routed database the wires changed on three layers, and no other layer:

.. list-table:: Wires of the trial against spare-01 (sign-off's figures)
   :header-rows: 1

   * - layer
     - change
   * - Metal2
     - -89.0 um
   * - Metal3
     - +40.0 um
   * - Metal4
     - +98.3 um
   * - Metal5, TopMetal1
     - none
   * - vias
     - +15

Sign-off
--------

``make signoff-trial`` ran ``signoff/limpet_wdm_trial.toml`` with the groups logic, timing and
decks and the checks placement, macros, grid, routing and antenna, at 4 jobs::

    PASS  equiv        6 of 6 items passed, 109 s
    PASS  frozen       5 of 5 items passed, 216 s
    PASS  slack        39 of 39 items passed, 167 s
    PASS  drc          3 of 3 items passed, 714 s
    PASS  lvs          10 of 10 items passed, 919 s
    SIGNOFF PARTIAL limpet_wdm_trial (not signed off): 21 passed; not run: lock, design, bench, coverage, mutants, gatesim, power, ir, rebuilt, levels, goals, faults, record

The equivalence check proved all 7,767 registers' next states, clocks and resets, the 108 outputs
and the 2,496 macro inputs of the trial layout equal to the synthesized changed RTL. The RTL check
matched it to the changed copy of the RTL, with 56 of 25,928 points (the energy squarers) resting
on 20,000 random cycles, as in the release's own runs. The ``[frozen]`` table found no change of ports,
pins, pin order, outline or base layers, with 10 nets rerouted (the 9 above and the fill, which
sign-off counts as one net). Setup is +0.033 ns at the slow corner and hold +0.030 ns at the fast
corner, as in spare-01, so no timing repair was needed. DRC (the kit's main deck), LVS, routing,
antennas and the grid passed. The kit's extra rules were not run on the trial.

The bench, the coverage, the mutants, the power and the drop were left out of that run: the
trial's function is the mutant's, which the locked bench fails by design, and the power and drop
checks run the bench's workload. The bench then ran on the trial's netlists in a run of its own
(``--only gatesim``), which failed as it should::

    FAIL  gatesim      0 of 24 items passed, 471 s
            fail synth/test=latency: fails from seed1, seed2, seed3, ones: BENCH FAIL: watchdog after
            249971 cycles in test latency, after: ERROR cycle 4031 (34171000): no write response for 0x204

Every test fails on both the synthesized changed netlist and the trial's final netlist, from every
start state, ``test=latency`` among them, in which sign-off's mutant run caught mutant 94. The AXI
slave takes a read address while ``s_axi_arvalid`` is low, the spurious read holds the slave, and
the bench's first register write at cycle 4,031 gets no response. The metal change therefore
carries the changed function into the layout. ``make signoff-trial`` fails unless that run fails
in ``test=latency`` on the final netlist.

Wall-clock
----------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis of the changed copy
     - 25 s
   * - difference and patch (``eco/spare_patch.py``)
     - 14 s
   * - metal ECO stage with routing, 4 threads
     - 429 s
   * - fill laid again
     - 951 s
   * - sign-off of the trial, 4 jobs
     - 919 s (logic, timing, decks and layout checks), 471 s (bench)

Not checked
-----------

The trial adds no register, so the hand-joined spare flop was not tried. The patch reused none of
the layout's existing nets beyond its inputs, so it took three spare cells where an inverter and a
NOR2 on the existing ``s_axi_arready`` net would have served. The trial ran once, at 4 threads. Its fill kept clear of the nets of the worst 20 paths an
endpoint, as spare-01's did. ``make trial`` now lays the trial's fill as release 1.2's (spare-03,
up to 1000 paths an endpoint), which was not run.
