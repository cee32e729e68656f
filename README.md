# Limpet-WDM

Limpet-WDM is the reverse-link noncoherent Walsh demodulator of one carrier in a CDMA base-station
channel card. For every finger it correlates the 64 received Walsh chips against all 64 Walsh codes
in a two-lane fast Hadamard transform, squares and scales the correlations, and combines each user's
fingers in eight two-port SRAM banks. When a user's last finger of a Walsh symbol arrives, it sends
the hard decision, the peak energy and six soft metrics to the deinterleaver. An AXI4-Lite slave on
the half-rate control clock programs the 128-entry user table. The block is one level,
`limpet_wdm`, implemented flat on IHP SG13G2 at 117.96 MHz with the project's own Yosys and
OpenROAD flow.

![routed layout with the spare cell clusters](doc/spares.png)

The picture is the routed layout of run reset-02, release 1.3 (`make spare-eco-spare-picture`), in
pale colours, with its 48 clusters of spare cells in magenta and each spare or tie cell as a black
dot. Banks 0 to 3 stand along the north edge and 4 to 7 along the south edge, with their pins
toward the centre band. The transform and energy lanes sit below the north centre gap, the search
above the south centre gap, and the user table and registers toward the west end, where the AXI
pins are. `doc/clock.png` (`make tree-eco-clock-picture`) shows the clock distribution of the same
run.

## Targets and results

Release 1.3 is signed off on commit 0bf74e9, run reset-02: release 1.2's chain on the RTL that
mends the AXI outputs during a control reset, with one buffer added by the ECO rounds for a
capacitance miss. Its `make signoff` in a fresh clone, with `build/` empty, gave SIGNOFF PASS
under the release bars and passed all 18 of the project's own checks (4 hours 12 minutes at eight
threads). This commit builds the same layout. Release 1.2 (commit 1536fd0, run spare-03) is the
one before, and its figures are given in the Limpet-WDM Release Notes.

Rows that name reset-02 come from that run. The kit's extra DRC rules and the stricter antenna
deck ran outside it, on reset-02's layout in a working clone, whose database equals the release
run's. Sign-off's extraction passes over the fill, so the timing is that of the database before
the fill. runs/runs.rst holds the table of runs, runs/reset-01.rst the record of release 1.3's
runs, runs/spare-01-03.rst that of the spare cells and of the fill margin, runs/trial-01.rst that
of the trial metal-only ECO, and runs/tree-01-03.rst that of the clock distribution.

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS in a fresh clone of 0bf74e9: 31 checks passed, 10 planted faults caught, record 22 of 22; the platform's Liberty gave setup +0.275 ns and hold +0.057 ns | `make signoff`, reset-02 |
| core clock, slow corner, OCV 5%, 250 ps setup uncertainty, both modes | 8.477 ns, WNS >= 0 | +0.110 ns (release 1.2: +0.033 ns); with every fill shape as grounded metal +0.088 ns (`make spare-filled-timing-bound`; release 1.2: +0.016 ns) | reset-02 |
| hold, slow and fast corners, 50 ps uncertainty | WNS >= 0 | +0.030 ns (fast) and +0.076 ns (slow) | reset-02 |
| port budgets | dsp 3.4 ns, sm 3.8 ns, AXI 9.3 ns | met in every mode and corner, port-register skew 0.177 ns (limit 0.5) | reset-02 |
| AXI ready and valid outputs during a control reset | low while `ctrl_rst_n` is asserted (Limpet-WDM Interface, section AXI4-Lite) | low from the pin's falling edge, through an AND gate each; `test=resets` of the locked testbench passes on the RTL and on the synthesized and final netlists, and failed on release 1.2's RTL (92 errors) | reset-02 |
| skew between the `clk` and `ctrl_clk` pins | stated for the chip (Limpet-WDM Integration Notes, section Clocks) | `ctrl_clk` at most 0.036 ns early and 0.143 ns late, in `limpet_wdm.clock_skew.rpt` of the hand-off | reset-02 |
| size | about 32,000 cells | 37,675 logic cells synthesized and 51,786 placed, with 624 spare cells and their 240 tie cells counted apart (52,650 in all) | reset-02 |
| outline | 4:1, 53% starting utilization, fixed at RTL freeze | die 3780.00 x 945.00 um (3.5721 mm2, a locked sign-off goal, `die_area_um2`), 53.43% at the floorplan, 61.74% at sign-off (41.36% beside the macros) | reset-02 |
| throughput | one finger per 64/LANES cycles | 32 cycles per finger at LANES 2 | bench test=workload |
| latency, last beat to soft metrics | at most 28 + 64/LANES = 60 cycles | 55 cycles | bench test=latency |
| standard-cell power at idle | at most 15% of full load | 7.7% (1.71 of 22.09 mW, typical corner) | `make power`, reset-02 |
| standard-cell power, 128 finger slots active | at most 40% of full load | 31.1% (6.86 of 22.09 mW) | `make power`, reset-02 |
| flops behind clock gates | at least 90% | 99.0% of 7,767, the 48 spare flops counted apart | `make power`, reset-02 |
| static IR drop | 3% per rail | 0.068% at most (0.82 mV), fed at the TopMetal1 and chip TopMetal2 crossings | reset-02 |
| power (goals of release 1.1, kept) | idle at most 2.0 mW, 128 finger slots at most 8.0 mW, full load at most release 1.0.2's 25.76 mW | met: idle 1.71 mW, 128 finger slots 6.86 mW, full load 22.09 mW (release 1.2: 1.53, 6.68 and 21.89 mW) | `make power`, reset-02 |
| clock tree of `clk` (goals of release 1.1: skew at most 0.42 ns, mean insertion delay at most 2.5 ns, SRAM lead 0.4 to 0.6 ns, fewer than 1,000 hold delay cells, fanout at most 8) | release 1.2 held release 1.1's figures: skew 0.355 ns, mean 2.488 ns, SRAM lead 0.486 to 0.625 ns, 1,089 hold delay cells | skew 0.409 ns and fanout at most 8 met; mean insertion delay 2.554 ns, SRAM pins 0.349 to 0.563 ns ahead and 1,179 hold delay cells missed (under Open items) | `make check-final`, reset-02 |
| clock pin slew | within the Liberty limits at every corner and mode | no pin over its limit in either mode at any corner, the SRAM clock pins nearest (0.049 of 0.595 ns at the slow corner) | `make check-final`, reset-02 |
| change against the routed database of release 1.1's chain (frozen) | same ports, pins, pin order, outline, logic, clock tree and placement, the spare cells excepted | kept: 864 spare and tie cells added, none moved, resized or removed, 537 nets routed again | reset-02 |
| spare cells (plan of release 1.2) | 1 to 2% of the logic cells, every logic cell within 250 um of a cluster, 95% within 175 um | 624 spare cells (1.65%) in 48 clusters, largest distance 245 um, 95th percentile 161 um, inputs on tie cells of at most 8 loads | `make check-spares`, reset-02 |
| DRC (the kit's deck), LVS, routing, antennas, grid | clean | clean on the filled GDS (590 rules of the kit's main deck, no marker) | reset-02 |
| the kit's extra DRC rules | clean | clean on reset-02's filled GDS: 862 rules, no marker (in a working clone) | `make signoff-extra-rules`, reset-02 |
| the stricter antenna deck | within release 1.0.2's standing (one net at 200.28 against 200, under the 220 that may stand) | missed: two nets over 200 and under 220, the write data of bank 5's `B_DIN[30]` at 211.94 and a distribution register's data input at 200.27 (release 1.2: no marker; under Open items) | `make spare-filled-antenna-strict`, reset-02 |
| the kit's density rules, on the layers that the block draws | global and 800 um window limits | met: Activ 37.13%, GatPoly 23.08%, Metal1 43.56%, Metal2 38.83%, Metal3 40.10%, Metal4 42.70%, Metal5 48.39%, TopMetal1 29.24%, every window within its limits, Metal2's lowest 800 um window at 26.41% (TopMetal2 is the chip's, under Open items) | `make signoff-density`, reset-02 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no TopMetal2 drawn | `make check-tm2`, reset-02 |
| scan | full scan, shift at 20 MHz | 15 chains of 508 to 509 flops on clk and one of 134 on ctrl_clk shift through the final netlist; the 48 spare flops are on no chain | `make scan-shift`, reset-02 |
| no unknown control output after reset | four-state simulation | none after the minimum reset | `make reset-x`, reset-02 |
| hand-off constraints against the project's | same slacks | within the tolerance of 20 ps at every mode and corner (5.4 ps at most) | `make check-handoff-sdc`, reset-02 |
| late and early Liberty models against flat timing | same arcs | within the tolerance of 2 ps on every arc (0.5 ps at most), the reset pin's combinational arcs included | `make compare-views`, reset-02 |
| coverage | 90% of lines and branches | 100% of lines, 99.1% of branches | reset-02 |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | reset-02 |
| the other lane count | LANES 4 elaborates and passes the bench | 16 runs pass, 16 cycles per finger, latency 38 of 44 | `make bench-other-lanes`, release 1.3's RTL |

## Release

Release 1.3 is signed off on commit 0bf74e9, run reset-02 (runs/reset-01.rst). Release 1.2
(commit 1536fd0, run spare-03) is the one before.

Release 1.3 mends the AXI slave, whose ready and valid outputs now fall with the `ctrl_rst_n` pin
instead of two `ctrl_clk` edges later, and hands over the skew that the block allows between its
`clk` and `ctrl_clk` pins (Limpet-WDM Release Notes, section Release 1.3). Release 1.2's chain runs
again from synthesis on the mended RTL: the flow with the clock distribution designed from the
floorplan, the trim of its clock groups, two ECO rounds, the spare cells and the fill, each in its
own build folder. Its floorplan, pins, power grid and stage scripts are release 1.2's, with two
changes: the spare stage pulls cluster centres toward cells that k-means leaves over its distance
limit, and the ECO rounds buffer a net that loads its driver over the capacitance limit. The
layout is new, so the chip takes all of it again.

`signoff/limpet_wdm_spare1.toml` is the configuration of releases 1.2 and 1.3. Its `[frozen]`
table holds ports, pins, pin order, outline, logic, clock tree and placement of the spare stage to
the routed database of release 1.1's chain with the spare cells excepted, and
`signoff/limpet_wdm_spare1_density.toml` adds the kit's density rules. `make signoff` rebuilds
the chain and signs off release 1.3's layout. The extra rules and the stricter antenna deck run
outside it (`make signoff-extra-rules`, `make spare-filled-antenna-strict`).

Releases 1.2 (commit 1536fd0, run spare-03), 1.1 (commit 0cd827c, run tree-03) and 1.0.2 (commit
f90dbdf, run fill-01) were built from the RTL of commit 4505d87, so each is rebuilt at its own
commit: `make signoff` there, and `make signoff RELEASE=1.1` or `RELEASE=1.0.2` at 1536fd0. The
trial metal-only ECO (`make trial`, run trial-01) patches release 1.2's RTL and runs at 1536fd0 too.
`eco/spare_patch.py` and `eco/metal.tcl`, which make a metal-only ECO from a patch to the RTL,
stay in the tree for a later change to release 1.3.

`make spare-filled-handoff` writes the hand-off views of release 1.3's layout into
`build/limpet_wdm_spare1_fill1/views` (listed in the Limpet-WDM Integration Notes, section Hand-off
views), and those notes give what the chip must provide and how to make a metal-only ECO. Each
release, what it signed off and what changed against the one before are given in the Limpet-WDM
Release Notes.

## Open items

- Release 1.3 misses three goals of the clock tree that release 1.1 set, each in `signoff/pending`
  with its figure, which `make check-final` reports open. The mean `clk` register insertion delay
  is 2.554 ns against at most 2.5 ns (release 1.2: 2.488 ns), the SRAM clock pins stand 0.349 to
  0.563 ns ahead of the register mean against 0.4 to 0.6 ns (release 1.2: 0.486 to 0.625 ns), and
  the block holds 1,179 hold delay cells against fewer than 1,000 (release 1.2: 1,089). The clock
  distribution, trim and ECO scripts were tuned on release 1.1's placement and run unchanged on the
  new one. The trim brings each group to the register mean but does not move the mean, and it
  moves an SRAM column by whole stages of `sg13g2_buf_4` (0.152 ns). Release 1.2's goal of no
  worse than release 1.1 on these figures is missed with them.
- The stricter antenna deck marks two nets of release 1.3's layout, which the kit's antenna deck
  and sign-off pass. `net14362`, from a repair buffer to bank 5's `B_DIN[30]`, reaches 211.94 on
  about 198 um of Metal3 against the SRAM's input gate, and `net13670`, which feeds the data input
  of `u_distrib.g_end[1].data_q[1]` and two other ends over about 560 um of Metal4, reaches 200.27.
  Both stand under the ratio of 220 that may stand, but over release 1.0.2's one net at 200.28,
  and release 1.2 had none. A diode beside each gate, joined below the long metal, would clear
  them in a metal change, which was not made.
- The allowed early arrival of `ctrl_clk` at its pin is 0.036 ns, set by the hold of the
  request data paths into `u_regs` at the fast corner. A wider allowance would need hold margin
  on those paths beyond the 50 ps uncertainty, which the constraints do not ask for.
- The five AXI ready and valid outputs fall with the `ctrl_rst_n` pin, but the slave behind them
  sees the reset up to two `ctrl_clk` edges later and may take a beat or raise a request in those
  edges that the outputs no longer show. A request raised at the second edge is cleared by the
  synchronized reset before the next `clk` edge, so the core never sees it (Limpet-WDM
  Specification, section Resets). That is reasoned from the timing of the reset paths and
  exercised by the bench's control resets in each cycle of a transfer, not proved.
- The integration notes keep some figures of releases 1.1 and 1.2 (pin antenna examples, the
  power split, the density table, scan chain counts), each named by its run, which were not
  measured again on release 1.3's layout.
- The estimate at the tree stage takes one capacitance for every clock wire (0.165 fF/um), so the
  routed groups stand up to 0.2 ns from where the tree stage put them, and the trim after routing
  brings them back. Its moves cost the admission cone of the user table 32 ps of setup against
  release 1.0.2.
- The balancing code of release 1.1's tree stage repeats that of release 1.0.2's, which stays as
  it was signed off.
- The ECO stage of the release 1.0 flow (`flow/eco.tcl`) reads the nominal extraction without the
  1.12 and 0.88 capacitance factors of sign-off's corners. It stays, because that flow is frozen,
  and `eco/eco1.tcl` replaces it (Limpet-WDM Release Notes, section Liberty revisions).
- The ECO session reads the functional SDC with `scan_en` released and not the shift SDC, because
  the sign-off tool's SDC helper can't be read twice in one session. Shift is judged by sign-off.
- The kit's density deck also holds TopMetal2 to 25%, which the block leaves to the chip and
  does not draw (0.00%). The density configuration fails that rule alone, and it stands in
  `signoff/pending` as a case that the sign-off tool cannot serve for a block.
- Sign-off's extraction passes over the fill, and the hand-off SPEF holds none. Taken as grounded
  metal, which overstates floating fill, the fill leaves +0.088 ns of setup on reset-02, so the
  real loss lies between zero and 0.022 ns.
- The metal-only ECO scripts handle combinational changes. A change that adds a register stops
  `eco/spare_patch.py`, and the spare flop must then be joined by hand, which was not tried. The
  patch is found by random simulation and proved only by sign-off's equivalence check of the
  result.
- `eco/spare.tcl` repeats the routing tail of `eco/eco1.tcl` and `eco/trim.tcl`, which stay as
  their releases were signed off.
- The largest distance from a logic cell to its nearest spare cluster is 245 um, 5 um under the
  plan's limit of 250 um, after the spare stage pulled two cluster centres toward the farthest
  cells, which k-means alone left at 256 um.
- The bench leaves three mutants alive, each argued unobservable at the ports. The zero chips that
  pad a short finger are never seen, because a malformed finger's energies are forced to 0
  (survivor 3). Extra reads of an idle bank only reload a read register that nothing uses
  (survivor 95). The LANES 2 half-beat flag without its reset is cleared within the minimum reset
  length (survivor 101).
- With `scan_en` at 0, eight `scan_out` bits stay unknown after reset in the four-state run,
  because their chains end in flops without a reset. They carry no function outside scan.
- The locked limits allow 64,000 cells against about 32,000 in the requirements. No check fails
  under it.

## Tools

The flow needs Yosys (with read_slang), OpenROAD, KLayout with its Python module, Verilator, Icarus
Verilog, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. Sign-off is the `signoff` command installed
on the build machine. Only its SIGNOFF PASS counts as signed off, and the project writes no checks
in its place.

## Use

    make                    # RTL to the placed database in build/limpet_wdm
    make gds                # scan chains, clock trees, routing, antennas, fill, ECO and the GDS
    make eco                # release 1.0.1's ECO on that database, its GDS and views
    make filled             # release 1.0.2: fill on the ECO's layout, its GDS, database and views
    make tree               # release 1.1: flow with the clock distribution, trim, eco rounds, fill
    make spare              # release 1.3: release 1.1's chain to its routed database, spare cells, fill
    make spare-eco-spare-picture   # the routed layout with the spare clusters, in doc/
    make trial              # the trial metal-only ECO on release 1.2, at commit 1536fd0 (not released)
    make signoff-trial      # its sign-off without the bench, then the bench on its netlist
    make tree-flow-clock-estimate  # the tree stage judged with the extracted clock wire capacitance
    make tree-eco-clock-picture    # the routed layout with the clock distribution, in doc/
    make views              # LEF, Liberty and SPEF for each corner, netlist, SDC, GDS, scan chains
    make handoff            # the views and the three power reports in one folder
    make signoff            # rebuild release 1.3's layout and sign it off with the project's own checks
    make signoff-record     # the release sign-off's record of figures, after a change that moves them
    make signoff-density    # the kit's density rules on the filled GDS
    make signoff-extra-rules  # the kit's extra DRC rules on the filled GDS (outside CI, 40 to 90 minutes)
    make check-handoff-sdc  # the written constraints against the project's, every mode and corner
    make compare-views      # the late and early Liberty models against flat timing at each corner
    make antenna-strict     # the stricter antenna deck on the GDS (outside CI, 20 minutes)
    make power              # power reports at idle, partial and full load, and the ratios
    make clock-skew         # the allowed skew between the clk and ctrl_clk pins, for the hand-off
    make scan-shift         # shift through every scan chain of the final netlist
    make reset-x            # four-state run: no control output unknown after reset
    make check-final        # utilization, clock insertion delay, skew and tree fanout
    make check-tm2          # TopMetal2 spacing in the GDS
    make check-spares       # spare cells: ties, count and distance from the logic
    make census             # cells and area of each class at each stage
    make paths              # worst paths of each mode and corner
    make route-picture      # the routed layout picture in doc/
    make check-floorplan    # floorplan and settings against the targets
    make bench              # the testbench through signoff
    make model-check        # the reference model against the hand-worked cases
    make ci                 # the test command: what continuous integration runs

The targets from `make views` on act on the release 1.0 build, with the prefix `eco-` on the
ECO's build (`make eco-power`, `make eco-antenna-strict`) and with the prefix `filled-` on the
filled layout's (`make filled-handoff`, `make filled-timing-bound`). Release 1.1's builds take the
prefixes `tree-flow-`, `tree-trim-`, `tree-repair-`, `tree-eco-` and `tree-filled-`
(`make tree-filled-power`), releases 1.2 and 1.3 `spare-eco-` and `spare-filled-`
(`make spare-filled-timing-bound`), and the trial's `trial-eco-` and `trial-filled-`. `build/` is a
link to a folder outside the checkout. Stages rerun when the content of their inputs changes. The
physical stages run at eight threads (`THREADS`), at which they repeat exactly.
