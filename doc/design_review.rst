========================
Limpet-WDM Design Review
========================

Each row is a fault in the plan of Limpet-WDM, shown by a failing case, with the fix that the
Limpet-WDM Specification now carries and the bench run or check that covers it. Rows R1 to R14 were
found before design work began, and rows C1 to C4 are later cases that held against the fixed plan.
A high fault breaks function or a target, a medium one breaks them in a corner case, and a low one is
a wrong figure or reading. Bench runs are named by their ``test`` plusarg. The table records where
each fault is covered, not the results of those runs.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 33 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A record buffer two deep stalls back-to-back final fingers. A final finger holds its entry
       for about 53 cycles, so three in a row (users with one finger, or the finals at the end of a
       symbol) enter every 26.5 to 32 cycles instead of 16.
     - Four entries. Each finger reserves one at beat 0 and a finger that is not final releases it
       at its lookup.
     - ``test=finals``, ``test=workload`` (finger cycles goal)
   * - R2
     - high
     - ``dsp_ready`` waited for a user-table lookup in the same cycle. The path from ``dsp_user`` to
       ``dsp_ready`` has 1.43 ns and needs about 4 ns.
     - ``dsp_ready`` is a register output that no ``dsp_`` data, tag or lookup path reaches, and the
       lookup runs in the cycles after beat 0. Of the inputs, its next value reads only
       ``dsp_valid`` and ``dsp_last``, through a few gates.
     - sign-off slack on the ``dsp_`` ports at the slow corner, ``test=backpressure``
   * - R3
     - medium
     - The delay-feedback FHT drained a finger only as the next finger pushed it out. A pause of 40
       cycles in the following finger delays a record to 77 cycles against 44.
     - Each delay-feedback buffer has its own write and read pointers, so a finger drains on its own.
     - ``test=latency`` at both lane counts, latency goal
   * - R4
     - high
     - Resets asserted asynchronously. A control reset 0.3 ns before a core edge clears a table
       write request inside the setup window, and user 37 takes a mix of old, new and zero bits.
     - Reset synchronizers assert and release on a clock edge, and both clocks run in reset.
       Requests and acknowledgements are captured in registers of the receiving domain.
     - ``test=resets``, sign-off crossings and recovery and removal slack
   * - R5
     - high
     - No framing signal. A core reset after beat 7 makes beat 8 count as beat 0, and every later
       finger is misframed.
     - ``dsp_last`` marks beat 15. After a core reset, ingress discards beats up to the next
       ``dsp_last``.
     - ``test=resets``, ``test=framing``
   * - R6
     - medium
     - A write taken just before the control domain saw a core reset was dropped but answered OKAY,
       and a status read could hang the bus through a long core reset.
     - A core access ends OKAY only on the core's acknowledgement and SLVERR while the core is in
       reset. Control-domain registers, ``CORE_RESET`` among them, always answer.
     - ``test=axi``, ``test=resets``
   * - R7
     - medium
     - The last finger was found by arrivals + 1 = expected. Writing expected 2 at arrivals 3 made
       the user run 29 fingers without a record.
     - The last finger is found by arrivals + 1 >= expected. A table write and an admission in one
       cycle resolve for the write.
     - ``test=table``
   * - R8
     - high
     - With 10% of about 6,900 flops ungated and a free clock trunk, idle power is about 30 to 37%
       of full load and partial load 47 to 53%, against 15% and 40%.
     - Two levels of gating with a root gate per unit near the clock entry. Only the
       synchronizers, the ingress front and the gate enables run free.
     - ``make power`` on the first routed netlist with bus ports (route-04): idle 10.8% and
       partial 33.3% of full load, 99.0% of 7,767 flops gated, so the gating structure stands.
       On the release database (route-05) idle is 12.6% and partial 34.6%.
   * - R9
     - high
     - Utilization was taken as cell area over the core beside the macros, but the floorplan and
       sign-off count cells and macros over the core. A core of 3,100 x 780 um reads 74.7%, not 53%.
     - Utilization is cells and macros over the core, 53.43% at the first floorplan, with a core of
       3759.84 x 922.32 um (the runs table, place-04). The density beside the macros is reported as
       well.
     - floorplan check in CI, sign-off placement, die area goal at RTL freeze
   * - R10
     - low
     - The cell area estimate was too low, since about 6,900 scan flops alone take 0.44 mm\ :sup:`2`.
     - Estimate 0.7 mm\ :sup:`2`, replaced by the first synthesis at 647,628 um\ :sup:`2` before
       scan replacement (the runs table, place-04).
     - sign-off size on the first synthesis
   * - R11
     - low
     - Correlations were given 15 bits wide although they fit 14, and the scale shift could be read
       as applied to each square.
     - 14-bit signed correlations, one shift with rounding on I\ :sup:`2` + Q\ :sup:`2`, and 16-bit
       unsigned saturated energies.
     - ``test=cases``
   * - R12
     - low
     - SRAM enable setup was taken as free and input hold as small. Enable setup is 0.3 to 1.0 ns,
       and address and data hold reach 1.2 to 1.4 ns with a slow clock edge.
     - Margins recounted. The early SRAM clock still leaves several ns of input setup, and hold
       repair covers the rest.
     - sign-off setup and hold slack at the SRAM pins, slow and fast corners
   * - R13
     - low
     - The latency budget left out the ingress register and counted two of the three distribution
       stages.
     - Recounted as 55 of 60 cycles at two lanes and 38 of 44 at four, as sums of unit testbench
       measurements.
     - ``test=latency`` at both lane counts
   * - R14
     - low
     - The ``ctrl_clk`` and ``clk`` trees, balanced at the slow corner, differ at the fast corner,
       where paths between the domains can fail hold.
     - Hold repair at the fast corner on the paths between the domains.
     - sign-off hold slack at the fast corner
   * - C1
     - high
     - A gain change during a call restarted the user in mid-symbol, so every later record mixed two
       Walsh symbols.
     - A write to an enabled user is held as pending and installed at the user's next first finger,
       with arrivals kept. Only a disable or an enable from 0 restarts the user.
     - ``test=table``
   * - C2
     - high
     - After a core reset, ingress discards up to the next ``dsp_last``, so the first complete
       finger is lost and its user counts one finger short in every later symbol.
     - ``dsp_parity`` marks each finger's Walsh symbol, and a parity change starts the user again.
       The finger is still lost, because no boundary is known after a reset, but the loss now costs
       one record.
     - ``test=resets``
   * - C3
     - medium
     - A finger dropped for bad framing either left a first finger's words unwritten, so the next
       finger added to stale sums, or shifted the user's finger count.
     - A malformed finger is an arrival with zero energies. A short one is padded to 16 beats, the
       extra beats of a long one are discarded, and its pass runs normally.
     - ``test=framing``
   * - C4
     - medium
     - ``ENABLE`` and ``METRIC_SHIFT`` were control-domain registers, so a control reset alone
       stopped the input and changed the metrics of the running core.
     - ``ENABLE``, ``METRIC_SHIFT``, the counters and the error capture are core registers behind
       the register handshake, reset only by ``rst_n``.
     - ``test=resets``

The bank mapping and read-modify-write spacing, the arithmetic widths at both lane counts and the
IR drop under the stated feed model were worked through as well and held.
