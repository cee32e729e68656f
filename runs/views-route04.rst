==========================================================================
views of route-04: corner parasitics, timing models, pin antennas and scan
==========================================================================

The hand-off views of run route-04 were written again by ``make views`` from its final database,
the one that the whole sign-off run judged (the same content hash). Before this change every
corner's SPEF was the nominal extraction, so the slow and fast files and the timing models built
on them carried typical wire capacitance. The abstract stated no antenna data, and no file
described the scan chains.

Parasitics
----------

Sign-off extracts route-04 once with the kit's ``IHP_rcx_patterns.rules`` and derives its three
SPEF files from that extraction. They differ only in the unit line, ``*C_UNIT 1.12 PF`` at slow,
``1 PF`` at typical and ``0.88 PF`` at fast, and resistance stays nominal. The views now do the
same, with the factors of the flow's kit settings. Each of the three files equals sign-off's
except for the date line, and the totals match sign-off's wire capacitance figures::

  slow spef: 59138 nets, 606.784 pF of wire (unit 1.12 pF)
  typ  spef: 59138 nets, 541.772 pF of wire (unit 1 pF)
  fast spef: 59138 nets, 476.759 pF of wire (unit 0.88 pF)

With these files, ``make check-final`` reads a mean ``clk`` insertion of 3.342 ns at slow
(3.258 ns from the nominal file) and 1.406 ns at fast (1.443 ns), and it still passes.

Timing models
-------------

The comparison below found two faults in the model sessions. The flow set an input transition
of 0 on the clock ports to keep the constraints' driving cell out of the models, but OpenSTA keeps
a driving cell once one is set, so every arc still carried the ``sg13g2_buf_2`` on ``clk``. At the
typical corner it moved one register's clock arrival from 1.881 ns to 2.108 ns. The constraints'
``set_driving_cell`` is now skipped while the models are written, for every input. The second
fault was in the output arcs. The constraints' clock arrivals make the timer reduce every net with
its 10 fF output load, and ``write_timing_model`` takes the load off without reducing the nets
again, so each output arc counted the load twice (30 ps at typical on the ``clk`` to output
arcs). The parasitics are now read again before the model is written.

Each model was compared with sign-off's worst path of four kinds at each corner, taken from the
slacks of sign-off's timing step on route-04 in the functional mode. An input's figure is its
setup before the clock pin's edge. For sign-off that is the period less the 0.25 ns uncertainty,
the port budget, the reference register's late clock arrival and the slack. An output's figure is
the arrival at the pin after the clock edge with 10 fF, read from the model's table at 10 fF plus
the pin's own capacitance, which OpenSTA adds to the load. The last column splits the difference
into what sign-off adds on top of the model: the constraints' driving cells, the 5% derates, and
the Liberty copy that sign-off reads. All figures are in ns.

.. list-table::
   :header-rows: 1

   * - corner
     - arc
     - Liberty before
     - Liberty now
     - sign-off
     - now less sign-off
     - sign-off adds: drivers / derates / library
   * - slow
     - ``dsp_valid`` setup to ``clk``
     - 0.126
     - 0.423
     - 0.351
     - +0.072
     - -0.333 / +0.313 / -0.052
   * - slow
     - ``clk`` to ``sm_soft[22]``
     - 4.239
     - 3.909
     - 4.448
     - -0.539
     - +0.375 / +0.214 / -0.051
   * - slow
     - ``s_axi_arvalid`` setup to ``ctrl_clk``
     - -0.150
     - -0.092
     - 0.009
     - -0.101
     - -0.023 / +0.161 / -0.038
   * - slow
     - ``ctrl_clk`` to ``s_axi_wready``
     - 4.040
     - 4.006
     - 4.222
     - -0.215
     - +0.046 / +0.203 / -0.034
   * - slow
     - ``clk`` insertion, latest register
     - 3.629
     - 3.360
     - 3.698
     - -0.338
     - +0.334 / +0.002 / +0.002
   * - typ
     - ``dsp_valid`` setup to ``clk``
     - 0.047
     - 0.239
     - 0.206
     - +0.033
     - -0.192 / +0.196 / -0.037
   * - typ
     - ``clk`` to ``sm_soft[22]``
     - 2.714
     - 2.472
     - 2.786
     - -0.314
     - +0.216 / +0.135 / -0.038
   * - typ
     - ``s_axi_arvalid`` setup to ``ctrl_clk``
     - -0.101
     - -0.088
     - -0.027
     - -0.061
     - -0.013 / +0.099 / -0.025
   * - typ
     - ``ctrl_clk`` to ``s_axi_wready``
     - 2.540
     - 2.482
     - 2.611
     - -0.129
     - +0.027 / +0.125 / -0.024
   * - typ
     - ``clk`` insertion, latest register
     - 2.374
     - 2.157
     - 2.346
     - -0.189
     - +0.188 / +0.001 / +0.000
   * - fast
     - ``dsp_valid`` setup to ``clk``
     - -0.012
     - 0.112
     - 0.108
     - +0.004
     - -0.109 / +0.132 / -0.027
   * - fast
     - ``clk`` to ``sm_soft[22]``
     - 1.845
     - 1.666
     - 1.852
     - -0.186
     - +0.125 / +0.090 / -0.029
   * - fast
     - ``s_axi_arvalid`` setup to ``ctrl_clk``
     - -0.099
     - -0.105
     - -0.064
     - -0.041
     - -0.007 / +0.066 / -0.017
   * - fast
     - ``ctrl_clk`` to ``s_axi_wready``
     - 1.721
     - 1.662
     - 1.744
     - -0.082
     - +0.017 / +0.084 / -0.018
   * - fast
     - ``clk`` insertion, latest register
     - 1.668
     - 1.494
     - 1.597
     - -0.102
     - +0.100 / +0.001 / +0.002

The paths are ``dsp_valid`` into ``u_ingress.dsp_ready``, ``sm_soft[22]`` from
``u_search.g_entry[0].data_q[22]``, ``s_axi_arvalid`` into the enable of the AXI slave's root
clock gate, and ``s_axi_wready`` from ``u_axi_slave.running``, the worst of each kind at every
corner. The split was measured in scratch OpenROAD sessions on the views' own SPEF files, which
added one difference at a time. Without driving cells and derates they gave the models' figures
to within 1 ps, and with sign-off's Liberty copy they gave sign-off's slacks exactly (1.1808,
3.2741, 4.3237 and 6.2537 ns at slow). Sign-off reads the standard cells from the flow platform's
copy of the kit's Liberty (revision 0.1.3), while the flow and the views read the kit's own
(revision 0.1.4), which gives pin capacitance as ranges. Once the chip's drivers and derates
are added, what remains between the new models and sign-off is that revision, at most 0.052 ns.
The models before this change carried the clock port's driving cell, and the slow and fast ones
typical wire capacitance. Their setup figures were 0.06 to 0.30 ns below the new ones, which is
optimistic once the chip times its own clock driver into the pin.

Pin antennas
------------

The abstract written by OpenROAD stated no antenna data. After it is written, a flow step now
gives every signal pin its areas from the final database and the kit's cell abstract, on the
layer that the pin is drawn on::

  pin antennas: 295 signal pins, written to build/build_route04/views/limpet_wdm.lef
  pass  295 signal pins state their antenna areas: 171 inputs (27 reach no gate and state 0), 124 outputs

.. list-table::
   :header-rows: 1

   * - pin
     - layer
     - gate (um2)
     - diffusion (um2)
     - cells on the net inside the block
   * - ``dsp_valid``
     - Metal2
     - 0.1092
     - not stated
     - ``sg13g2_dlygate4sd3_1/A``
   * - ``clk``
     - Metal2
     - 2.9016
     - not stated
     - 2 x ``sg13g2_buf_16/A``
   * - ``test_mode``
     - Metal3
     - 1.4508
     - 32.2464
     - 16 x ``sg13g2_antennanp/A``, 2 x ``sg13g2_inv_2/A``, 2 x ``sg13g2_nand2_1/B``
   * - ``s_axi_araddr[0]``
     - Metal3
     - 0
     - not stated
     - none (unread)
   * - ``sm_valid``
     - Metal2
     - not stated
     - 0.7086
     - ``sg13g2_buf_1/X``
   * - ``s_axi_bresp[0]``
     - Metal3
     - not stated
     - 0.2992
     - ``sg13g2_tielo/L_LO``

Hold repair put a ``sg13g2_dlygate4sd3_1`` between 137 input ports and their port buffers, so that
cell is the gate that the chip's net meets. OpenROAD read the annotated abstract back with these values
on its pins. ``make check-lef-antenna`` passed on the abstract and caught both planted faults::

  lef_antenna: caught
  fail  dsp_valid: input without ANTENNAGATEAREA
  cells_no_gate: caught
  [ERROR FLW-0714] dsp_chip_i[0]: no antenna area for sg13g2_dlygate4sd3_1/A in ...

Scan description
----------------

The chains were traced through the final database from each ``scan_in`` port to its ``scan_out``
port. The trace found 7,763 flops on 16 chains, chains 0 to 14 on ``clk`` with 508 or 509 flops
and chain 15 on ``ctrl_clk`` with 134, and four synchronizer flops on none. Lengths and end flops
agree with the report of the chain stage. With one flop's scan data input left open in a copy of
the database, the trace stopped::

  scan_break: caught
  [ERROR FLW-0808] chain 1 breaks after u_user_table.g_entry[122].entry_expected[2]$_DFF_PN0_: no scan input or scan_out follows

What was run, and what was not
------------------------------

``make views``, ``make check-lef-antenna``, ``make check-scan-description`` and ``make
check-final`` ran on ``build/build_route04`` at four threads (about two minutes for the views).
The final database and GDS of that folder are older than the checkout's flow files, so make was
told not to remake them (``-o build/build_route04/final.odb -o build/build_route04/final.gds``).
Without that, the date of the extraction script would have started the ECO stage again.
``make handoff`` ran with ``-o power`` and stopped as it must, because this branch's power step
writes no per-load reports yet::

  handoff: build/build_route04/power/power_idle.rpt is missing

Not checked: the power step itself was not run for the hand-off. Hold arcs and the shift mode
were not compared with sign-off, and the models are written in the functional mode only. No
chip-level antenna check was run with the annotated abstract, which states no metal area of the
block's own wire on the pin nets. The Liberty revision that sign-off reads differs from the kit's,
which is left as it is. The two constraint files are copied as they are, and they source the
sign-off tool's helper for the mean clock arrival, so they read only where that tool is
installed.
