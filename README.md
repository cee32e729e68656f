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

The picture is the routed layout of release 1.2, from run spare-01, which spare-03 keeps
(`make spare-eco-spare-picture`), in
pale colours, with its 48 clusters of spare cells in magenta and each spare or tie cell as a black
dot. Banks 0 to 3 stand along the north edge and 4 to 7 along the south edge, with their pins
toward the centre band. The transform and energy lanes sit below the north centre gap, the search
above the south centre gap, and the user table and registers toward the west end, where the AXI
pins are. `doc/clock.png` (`make tree-eco-clock-picture`) shows release 1.1's clock distribution,
which release 1.2 keeps.

## Targets and results

Every measured figure is from run spare-03, the layout of release 1.2, as `make signoff` measured
it in a fresh clone of commit 1536fd0 with the kit's Liberty revision 0.1.4 (the whole sign-off of
`signoff/limpet_wdm_spare1.toml` and the project's own checks), unless the row names another run.
Sign-off's extraction passes over the fill, so the timing of spare-03 is that of its database
before the fill. runs/runs.rst holds the table of runs, runs/spare-01-03.rst the record of the
spare cells and of the fill margin, runs/trial-01.rst that of the trial metal-only ECO, and
runs/tree-01-03.rst that of release 1.1's clock distribution.

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS in a fresh clone: 31 checks passed, 10 planted faults caught, record 22 of 22, with rebuilt, levels and lock not applicable (a clone's folder has no locked limits beside it, and `signoff lock` passes in the checkout); the platform's Liberty gave setup +0.195 ns and hold +0.053 ns | spare-03 |
| core clock, slow corner, OCV 5%, 250 ps setup uncertainty, both modes | 8.477 ns, WNS >= 0 | +0.033 ns (release 1.1: +0.020 ns); with every fill shape as grounded metal +0.016 ns (release 1.1: -0.006 ns, `make spare-filled-timing-bound`) | spare-03 |
| hold, slow and fast corners, 50 ps uncertainty | WNS >= 0 | +0.030 ns (fast) and +0.059 ns (slow), as release 1.1 | spare-03 |
| port budgets | dsp 3.4 ns, sm 3.8 ns, AXI 9.3 ns | met in every mode and corner, port-register skew 0.108 ns (limit 0.5) | spare-03 |
| size | about 32,000 cells | 37,667 logic cells synthesized and 51,792 placed, with 624 spare cells and their 240 tie cells counted apart (52,656 in all) | spare-03 |
| outline | 4:1, 53% starting utilization, fixed at RTL freeze | die 3780.00 x 945.00 um (3.5721 mm2, a locked sign-off goal, `die_area_um2`), 53.43% at the floorplan, 61.79% at sign-off (41.44% beside the macros) | spare-03 |
| throughput | one finger per 64/LANES cycles | 32 cycles per finger at LANES 2 | bench test=workload |
| latency, last beat to soft metrics | at most 28 + 64/LANES = 60 cycles | 55 cycles | bench test=latency |
| standard-cell power at idle | at most 15% of full load | 7.0% (1.53 of 21.89 mW, typical corner) | `make power`, spare-03 |
| standard-cell power, 128 finger slots active | at most 40% of full load | 30.5% (6.68 of 21.89 mW) | `make power`, spare-03 |
| flops behind clock gates | at least 90% | 99.0% of 7,767, the 48 spare flops counted apart | `make power`, spare-03 |
| static IR drop | 3% per rail | 0.085% at most (VSS, 1.02 mV), fed at the TopMetal1 and chip TopMetal2 crossings | spare-03 |
| power (goals of release 1.1, kept) | idle at most 2.0 mW, 128 finger slots at most 8.0 mW, full load at most release 1.0.2's 25.76 mW | met: idle 1.53 mW, 128 finger slots 6.68 mW, full load 21.89 mW (release 1.1: 1.53, 6.67 and 21.88 mW); the 864 spare and tie cells leak 0.1 uW | `make power`, spare-03 |
| clock tree of `clk` (goals of release 1.2: no worse than release 1.1) | insertion delay, skew, SRAM lead and hold delay cells of release 1.1 at the slow corner, fanout at most 8 | skew 0.355 ns, SRAM pins 0.486 to 0.625 ns ahead and 1,089 hold delay cells, as release 1.1; mean insertion delay 2.488 ns, 0.21 ps over release 1.1's (2.48763 against 2.48742 ns, under Open items); fanout at most 8; the SRAM lead and hold cell goals of release 1.1 stay missed (under Open items) | `make check-final`, spare-03 |
| clock pin slew | within the Liberty limits at every corner and mode | no pin over its limit in either mode at any corner, the SRAM clock pins nearest (0.049 of 0.595 ns at the slow corner) | `make check-final`, spare-03 |
| change against release 1.1 (frozen) | same ports, pins, pin order, outline, logic, clock tree and placement, the spare cells excepted | kept: 864 spare and tie cells added, 4 cells resized in place, none moved or removed, 539 nets routed again | spare-03 |
| spare cells (plan of release 1.2) | 1 to 2% of the logic cells, every logic cell within 250 um of a cluster, 95% within 175 um | 624 spare cells (1.66%) in 48 clusters, largest distance 247 um, 95th percentile 158 um, inputs on tie cells of at most 8 loads | `make check-spares`, spare-03 |
| metal-only ECO, tried once | base layers of release 1.2 kept, equivalent to the changed RTL, decks and timing clean | three spare cells joined and 9 nets routed again on Metal2 to Metal4, base layers unchanged, proved equal to the changed RTL, DRC, LVS, antennas and timing passed (setup +0.033 ns, hold +0.030 ns); SIGNOFF PARTIAL without the bench, which fails on the trial netlist in `test=latency` as it did on the mutant | trial-01 |
| DRC (the kit's deck), LVS, routing, antennas, grid | clean | clean on the filled GDS (590 rules of the kit's main deck, no marker) | spare-03 |
| the kit's extra DRC rules | clean | clean: 862 rules, no marker (`make signoff-extra-rules`, 2,904 s, on the working build, whose layout equals the fresh clone's) | spare-03 |
| the stricter antenna deck | within release 1.0.2's standing (one net at 200.28 against 200, under the 220 that may stand) | no marker (`make spare-filled-antenna-strict`, 886 s, on the working build) | spare-03 |
| the kit's density rules, on the layers that the block draws | global and 800 um window limits | met: Activ 37.19%, GatPoly 23.08%, Metal1 43.53%, Metal2 38.69%, Metal3 40.06%, Metal4 42.77%, Metal5 47.82%, TopMetal1 29.04%, every window within its limits (TopMetal2 is the chip's, under Open items) | `make signoff-density`, spare-03 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no TopMetal2 drawn | `make check-tm2`, spare-03 |
| scan | full scan, shift at 20 MHz | 15 chains of 508 to 509 flops on clk and one of 134 on ctrl_clk shift through the final netlist; the 48 spare flops are on no chain | `make scan-shift`, spare-03 |
| no unknown control output after reset | four-state simulation | none after the minimum reset | `make reset-x`, spare-03 |
| hand-off constraints against the project's | same slacks | within the tolerance of 20 ps at every mode and corner (8.9 ps at most) | `make check-handoff-sdc`, spare-03 |
| late and early Liberty models against flat timing | same arcs | within the tolerance of 2 ps on every arc (0.5 ps at most) | `make compare-views`, spare-03 |
| coverage | 90% of lines and branches | 100% of lines, 99.1% of branches | spare-03 |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | spare-03 |
| the other lane count | LANES 4 elaborates and passes the bench | 12 runs pass, 16 cycles per finger, latency 38 of 44 (RTL unchanged since) | `make bench-other-lanes`, eco-01 |

## Release

Release 1.2 is the current release: commit 1536fd0, the layout of run spare-03
(runs/spare-01-03.rst). `make signoff` in a fresh clone of that commit, with an empty build folder,
ran from 03:56 to 06:36 on 2026-12-27 and passed: SIGNOFF PASS under the release bars, the
platform's timing, the density run (open only on TopMetal2, the chip's layer) and all 17 of the
project's own checks. Its routed database, fill and filled database equal those of the working
build, on which the kit's extra DRC rules and the stricter antenna deck then found no marker.

Release 1.2 is release 1.1's routed database with 624 spare cells in 48 clusters for metal-only
ECOs, placed into free sites and tied off, and four cells of the user table's admission paths
sized up in place (run spare-01), with the fill laid again clear of the nets of up to 1000 paths
of each endpoint (run spare-03, Limpet-WDM Specification, section Spare cells). No cell of release
1.1 moves, and its clock tree, RTL (frozen at commit 4505d87), constraints, floorplan, pins and
power grid stay. `eco/spare_patch.py` and `eco/metal.tcl` make a metal-only ECO from a patch to the
RTL, and were tried once on a change of the AXI slave (run trial-01, not released).

Release 1.1 (commit 0cd827c, run tree-03, runs/tree-01-03.rst) and release 1.0.2 stay selectable
with `make signoff RELEASE=1.1` and `make signoff RELEASE=1.0.2`. Their scripts and configurations
give the layouts that they signed off, and their fill keeps the worst 20 paths of each endpoint.
Neither was rebuilt in this round. Release 1.1's timing bound with the fill as
grounded metal stays at -0.006 ns, which release 1.2's fill lifts to +0.016 ns.

`signoff/limpet_wdm_spare1.toml` is release 1.2's configuration, whose `[frozen]` table holds
ports, pins, pin order, outline, logic, clock tree and placement to release 1.1's routed database
with the spare cells excepted, and `signoff/limpet_wdm_spare1_density.toml` adds the kit's density
rules. `make signoff` rebuilds release 1.1's chain to its routed database, the spare cells and the
fill, and signs off release 1.2. The extra rules and the stricter antenna deck run outside it
(`make signoff-extra-rules`, `make spare-filled-antenna-strict`).

`make spare-filled-handoff` writes release 1.2's hand-off views into
`build/limpet_wdm_spare1_fill1/views` and `make tree-filled-handoff` release 1.1's (listed in the
Limpet-WDM Integration Notes, section Hand-off views), and those notes give what the chip must
provide and how to make a metal-only ECO. Each release, what it signed off and what changed
against the one before are given in the Limpet-WDM Release Notes.

## Open items

- Two goals of release 1.1 stay missed after three attempts (runs/tree-01-03.rst), each in
  `signoff/pending` with its best figure, which `make check-final` reports open. The SRAM clock
  pins stand 0.486 to 0.625 ns ahead of the register mean against 0.4 to 0.6 ns, because the trim moves a column
  by whole stages of `sg13g2_buf_4` and its own edits change the spine's load. The block holds
  1,089 hold delay cells against fewer than 1,000, about 430 of them at the SRAM inputs,
  whose hold of 0.34 to 0.37 ns at the fast corner a lead of 0.5 ns at the slow corner does not
  cover, and about 300 on scan shift hops. A wider SRAM lead, or a second trim with finer stages,
  would be tried next.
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
  metal, which overstates floating fill, the fill leaves +0.016 ns of setup, so the real loss lies
  between zero and 0.017 ns.
- Release 1.2's mean `clk` insertion delay at the slow corner is 2.48763 ns against release 1.1's
  2.48742 ns (printed 2.488 and 2.487), 0.21 ps over its goal of no worse than release 1.1. The
  spare stage routed 299 of release 1.1's nets again, and some now run beside clock wires: the 25
  registers of user table entry 16 clock 12 ps later, others up to 3.6 ps earlier. Blocking the
  clock nets' neighbouring tracks in the stage's routing would avoid it.
- The metal-only ECO scripts handle combinational changes. A change that adds a register stops
  `eco/spare_patch.py`, and the spare flop must then be joined by hand, which was not tried. The
  patch is found by random simulation and proved only by sign-off's equivalence check of the
  result.
- `eco/spare.tcl` repeats the routing tail of `eco/eco1.tcl` and `eco/trim.tcl`, which stay as
  their releases were signed off.
- The largest distance from a logic cell to its nearest spare cluster is 247 um, 3 um under the
  plan's limit of 250 um.
- The bench leaves three mutants alive, each argued unobservable at the ports. The zero chips that
  pad a short finger are never seen, because a malformed finger's energies are forced to 0
  (survivor 3). Extra reads of an idle bank only reload a read register that nothing uses
  (survivor 96). The LANES 2 half-beat flag without its reset is cleared within the minimum reset
  length (survivor 103).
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
    make spare              # release 1.2: release 1.1's chain to its routed database, spare cells, fill
    make spare-eco-spare-picture   # the routed layout with the spare clusters, in doc/
    make trial              # the trial metal-only ECO on release 1.2 (not released)
    make signoff-trial      # its sign-off without the bench, then the bench on its netlist
    make tree-flow-clock-estimate  # the tree stage judged with the extracted clock wire capacitance
    make tree-eco-clock-picture    # the routed layout with the clock distribution, in doc/
    make views              # LEF, Liberty and SPEF for each corner, netlist, SDC, GDS, scan chains
    make handoff            # the views and the three power reports in one folder
    make signoff            # rebuild release 1.2 and sign it off with the project's own checks
    make signoff-record     # the release sign-off's record of figures, after a change that moves them
    make signoff-density    # the kit's density rules on the filled GDS
    make signoff-extra-rules  # the kit's extra DRC rules on the filled GDS (outside CI, 40 minutes)
    make check-handoff-sdc  # the written constraints against the project's, every mode and corner
    make compare-views      # the late and early Liberty models against flat timing at each corner
    make antenna-strict     # the stricter antenna deck on the GDS (outside CI, 10 minutes)
    make power              # power reports at idle, partial and full load, and the ratios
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
(`make tree-filled-power`), release 1.2's `spare-eco-` and `spare-filled-`
(`make spare-filled-timing-bound`), and the trial's `trial-eco-` and `trial-filled-`. `build/` is a
link to a folder outside the checkout. Stages rerun when the content of their inputs changes. The
physical stages run at eight threads (`THREADS`), at which they repeat exactly.
