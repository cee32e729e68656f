=======================================
place-01 and place-02: user-table cone
=======================================

These were the first placements of the full design at LANES 4, made while the
flow was being written, on RTL from before commit 903261c. Their logs were not
kept, so only the figures below remain and no tool lines can be quoted.

place-01 missed setup by 6.7 ns. The worst path ran from the user table's
registered admission valid to an entry's expected count, 52 cells deep: a
7-bit binary user select decoded inside the update cycle, then the read mux,
the first and last logic, and the write enable of all 128 entries. The energy
squarers and the transform's drain select were near -2 ns, with no timing
repair in the flow yet.

Two changes followed. The user table now registers a one-hot select of the
admitted user one cycle ahead of the update, so the update cycle starts from
decoded selects. The flow gained repair_timing after repair_design and
timing-driven global placement.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - flow
     - WNS (ns)
   * - place-01
     - binary select in the update cycle
     - no timing repair
     - -6.7
   * - place-02
     - same RTL
     - repair_timing, timing-driven placement
     - +0.08 (-0.66 with repair alone)

Unchecked: the per-stage logs and TNS of these runs; hold was not looked at.
