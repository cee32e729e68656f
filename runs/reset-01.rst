===========================================
reset-01: control reset at the AXI outputs
===========================================

Release 1.3 mends the AXI slave's outputs during a control reset and states the skew that the
block allows between its two clock pins. Release 1.2's chain (the flow with the clock
distribution, the trim, two ECO rounds, the spare cells and the fill) runs again from synthesis on
the mended RTL and constraints, with every stage script unchanged, in the build folders of
releases 1.1 and 1.2 (``make spare``). The run label is reset-01.

Fault
-----

With both resets released and the slave idle, a write to ``CONTROL`` with ``s_axi_bready`` low
leaves ``s_axi_bvalid`` waiting. ``ctrl_rst_n`` then driven low at any phase left
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready`` and ``s_axi_bvalid`` at 1 over the first two
``ctrl_clk`` edges that sampled it low, because the slave cleared them only from the output of its
two-flop reset synchronizer. The Limpet-WDM Interface, section AXI4-Lite, holds every ready and
valid output low while ``ctrl_rst_n`` is asserted. The locked testbench checks the five outputs
at every falling ``clk`` edge of a control reset after power-up, where the pin never changes.
On the RTL of release 1.2 its ``test=resets`` failed::

    fail run/test=resets: BENCH FAIL: 92 errors, first: AXI ready or response high while the
         control reset is asserted, after: ERROR cycle 3424 (29029000)

Fix
---

Each of the five outputs is now the internal signal ANDed with the ``ctrl_rst_n`` pin. The slave's
takes, responses and clock gates keep reading the internal readies and valids behind the
synchronized reset, so the pin reaches no flop or clock gate. The functional constraints bound the
path from the pin to the five outputs by one ``ctrl_clk`` period with the outputs' 9.3 ns budget,
and sign-off's crossing check still finds the pin on the first synchronizer flop alone among the
flops. Synthesis gives 37,713 cells against 37,705, and every cell outside ``u_axi_slave`` is the
same as before. On the mended RTL all 16 bench runs pass at ``LANES`` 2 and at ``LANES`` 4, line
coverage is 100% and branch coverage 99.1%, and the mutants are caught as before (29 of 30, 18 of
20), the three survivors being the same mutants under new numbers (3, 95 and 101).
