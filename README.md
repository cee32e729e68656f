# Limpet-WDM

Limpet-WDM is the reverse-link noncoherent Walsh demodulator of one carrier in a CDMA base-station
channel card. For every finger it correlates the 64 received Walsh chips against all 64 Walsh codes
in a two-lane fast Hadamard transform, squares and scales the correlations, and combines each user's
fingers in eight two-port SRAM banks. When a user's last finger of a Walsh symbol arrives, it sends
the hard decision, the peak energy and six soft metrics to the deinterleaver. An AXI4-Lite slave on
the half-rate control clock programs the 128-entry user table. The block is one level,
`limpet_wdm`, implemented flat on IHP SG13G2 at 117.96 MHz with the project's own Yosys and
OpenROAD flow.

![routed layout](doc/routed.png)

The picture is the routed layout of run route-05 (`make route-picture`), drawn on Metal2 (blue),
Metal3 (green), Metal4 (orange), Metal5 (red) and the TopMetal1 supply straps (grey). Banks 0 to 3
stand along the north edge and 4 to 7 along the south edge, with their pins toward the centre band.
The transform and energy lanes sit below the north centre gap, the search above the south centre
gap, and the user table and registers toward the west end, where the AXI pins are.

## Targets and results

Every measured figure is from run fill-01, timed with the kit's Liberty revision 0.1.4 and judged
by the whole sign-off of `signoff/limpet_wdm_fill1.toml` and the project's own checks, unless the
row names another run. The timing and power of fill-01 are those of eco-01, whose database it keeps,
since the extraction passes over fill. runs/runs.rst holds the table of runs.

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS, 31 checks passed and 9 planted faults caught (lock, rebuilt and levels not applicable in the clone, `signoff lock` passes in the checkout) | fill-01 |
| core clock, slow corner, OCV 5%, 250 ps setup uncertainty, both modes | 8.477 ns, WNS >= 0 | +0.052 ns (+0.236 ns with the platform's Liberty) | eco-01 |
| hold, slow and fast corners, 50 ps uncertainty | WNS >= 0 | +0.032 ns (fast) and +0.125 ns (slow), +0.077 and +0.226 ns with the platform's Liberty | eco-01 |
| port budgets | dsp 3.4 ns, sm 3.8 ns, AXI 9.3 ns | met in every mode and corner, port-register skew 0.148 ns (limit 0.5) | eco-01 |
| size | about 32,000 cells | 37,667 logic cells synthesized and 52,064 placed (composition in the Limpet-WDM Specification, section Lanes and banks) | eco-01 |
| outline | 4:1, 53% starting utilization, fixed at RTL freeze | die 3780.00 x 945.00 um (3.5721 mm2, a locked sign-off goal, `die_area_um2`), 53.43% at the floorplan, 62.79% at sign-off (42.96% beside the macros) | eco-01 |
| throughput | one finger per 64/LANES cycles | 32 cycles per finger at LANES 2 | bench test=workload |
| latency, last beat to soft metrics | at most 28 + 64/LANES = 60 cycles | 55 cycles | bench test=latency |
| standard-cell power at idle | at most 15% of full load | 12.6% (3.24 of 25.76 mW, typical corner) | `make power`, eco-01 |
| standard-cell power, 128 finger slots active | at most 40% of full load | 34.6% (8.93 of 25.76 mW) | `make power`, eco-01 |
| flops behind clock gates | at least 90% | 99.0% of 7,767 | `make power`, eco-01 |
| static IR drop | 3% per rail | 0.038% at most, fed at the TopMetal1 and chip TopMetal2 crossings | eco-01 |
| clock-pin slew at the typical corner | at most 150 ps | 76.7 ps | eco-01 |
| clock tree of clk (goals of this project, not of the specification) | skew at most 0.42 ns at the slow corner, SRAM pins 0.4 to 0.6 ns ahead, fanout at most 8 | skew 0.546 ns and SRAM pins 0.476 to 0.677 ns ahead, both missed (runs/route-05.rst), fanout at most 8 met | `make check-final`, eco-01 |
| change against release 1.0 (goals of the ECO) | at most 20 cells added, resized or moved, 200 nets rerouted | 1 added, 2 resized, 1 moved, 11 nets rerouted | eco-01 |
| change against release 1.0.1 (goals of the fill) | no cell added, removed, resized or moved, no net rerouted but the fill objects, which sign-off counts as one | none, and fill the only change on each metal layer | fill-01 |
| DRC (the kit's deck), LVS, routing, antennas, grid | clean | clean on the filled GDS | fill-01 |
| the kit's extra DRC rules | clean | clean, in a run of their own (`make signoff-extra-rules`) | fill-01 |
| the kit's density rules, on the layers that the block draws | global and 800 um window limits | met: Activ 37.43%, GatPoly 23.02%, Metal1 43.67%, Metal2 38.82%, Metal3 39.95%, Metal4 42.89%, Metal5 47.86%, TopMetal1 29.19%, every window within its limits (TopMetal2 is the chip's, under Open items) | `make signoff-density`, fill-01 |
| timing with the fill as grounded metal (a bound, not sign-off) | WNS >= 0 | setup +0.010 ns, hold +0.038 ns (fast) and +0.175 ns (slow) | `make filled-timing-bound`, fill-01 |
| stricter antenna deck of the sign-off tool's notes | ratio at most 200 (up to 220 may stand) | one net at 200.28 (`scan_in_buffered_6`), under Open items | `make antenna-strict`, eco-01 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no TopMetal2 drawn | `make check-tm2`, eco-01 |
| scan | full scan, shift at 20 MHz | 15 chains of 508 to 509 flops on clk and one of 134 on ctrl_clk shift through the final netlist | `make scan-shift`, eco-01 |
| no unknown control output after reset | four-state simulation | none in 601 cycles after the minimum reset | `make reset-x`, eco-01 |
| hand-off constraints against the project's | same slacks | within 4.6 ps at every mode and corner (tolerance 20 ps) | `make check-handoff-sdc`, eco-01 |
| late and early Liberty models against flat timing | same arcs | within 0.8 ps on every setup, hold, late and early clock-to-output arc (tolerance 2 ps) | `make compare-views`, fill-01 |
| coverage | 90% of lines and branches | 100% of lines, 99.1% of branches | eco-01 |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | eco-01 |
| the other lane count | LANES 4 elaborates and passes the bench | 12 runs pass, 16 cycles per finger, latency 38 of 44 | `make bench-other-lanes` |

Sign-off reads 26.20 mW for the standard cells and SRAMs together over the workload's loaded
symbol with the kit's Liberty (25.77 mW with the platform's, in release 1.0). The project's power
script reads 25.76 mW for the standard cells alone over the same window with the kit's revision,
and computes the ratios from its three runs.

## Release

Release 1.0.2 is commit f90dbdf, the layout of run fill-01 (runs/fill-01.rst): the database of
release 1.0.1 (run eco-01, runs/eco-01.rst) with fill on Activ, GatPoly, Metal1 to Metal5 and
TopMetal1 inside its outline, and nothing moved. Every layer that the block draws meets the kit's
density rules, the kit's extra DRC rules pass on the filled GDS, and the fill, taken as grounded
metal, leaves setup +0.010 ns and hold +0.038 ns. Each corner now has a late and an early timing
model, for setup and for hold. The RTL is frozen at commit 4505d87, and `make` still rebuilds
route-05 and `make eco` eco-01.

`signoff/limpet_wdm_fill1.toml` is the release configuration and judges every check but the kit's
density rules and its extra DRC rules. `signoff/limpet_wdm_fill1_density.toml` adds the density
rules and runs with `--only drc` inside `make signoff`, and the extra rules run once with the
release configuration without the release bars (`make signoff-extra-rules`).
`signoff/limpet_wdm.toml` and `signoff/limpet_wdm_eco1.toml` stay as the configurations of releases
1.0 and 1.0.1.

`make signoff` ended with SIGNOFF PASS under the release bars, the platform-revision timing, the
density run open on TopMetal2 alone, and all own checks passed. That pass came from a second run in
the clone of a fresh-clone run of af17e67, which had failed one planted fault and two own checks
for a scan-chain file that the filled build did not copy. After the fix only that copy was made
(runs/fill-01.rst, section Release run). A fresh clone of f90dbdf has not been run from an empty
build folder.

`make filled-handoff` writes the hand-off views into `build/limpet_wdm_fill1/views` (listed in the
Limpet-WDM Integration Notes, section Hand-off views), and those notes give what the chip must
provide. Each release, what it signed off and what changed against the one before are given in the
Limpet-WDM Release Notes.

## Open items

- The clock tree misses the project's goals, which are not the specification's. The `clk` registers
  spread over 0.546 ns at the slow corner against 0.42 ns, and the SRAM clock pins stand 0.476 to
  0.677 ns ahead against 0.4 to 0.6 ns. Five attempts and the causes are in runs/route-05.rst, and
  a trim of the early leaves on the extracted database, as an ECO, would be tried next.
- The ECO stage of the release 1.0 flow (`flow/eco.tcl`) reads the nominal extraction without the
  1.12 and 0.88 capacitance factors of sign-off's corners. It stays, because that flow is frozen,
  and `eco/eco1.tcl` replaces it (Limpet-WDM Release Notes, section Liberty revisions).
- The ECO session reads the functional SDC with `scan_en` released and not the shift SDC, because
  the sign-off tool's SDC helper can't be read twice in one session. Shift is judged by sign-off.
- The kit's density deck also holds TopMetal2 to 25%, which the block leaves to the chip and
  does not draw (0.00%). The density configuration fails that rule alone, and it stands in
  `signoff/pending` as a case that the sign-off tool cannot serve for a block.
- Sign-off's extraction passes over the fill, so sign-off times fill-01 as eco-01. The timing
  bound takes every fill shape as grounded metal, which overstates floating fill, and covers the
  functional mode at slow and fast only. The hand-off SPEF holds no fill either.
- The fill keeps clear of the nets that eco-01's own timing finds near their limit. A later change
  of the database must run the fill again from its keep-out.
- The stricter antenna deck finds `scan_in_buffered_6`, the scan input of chain 6 with 284 um of
  Metal2, at a ratio of 200.28 against 200. It is within the 220 that may stand and was left.
  Route-05's GDS was not run through that deck (runs/eco-01.rst).
- The balancing chains stand ahead of the clock gates and run at idle, which puts idle power at
  12.6% of full load, within the 15% limit.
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
    make views              # LEF, Liberty and SPEF for each corner, netlist, SDC, GDS, scan chains
    make handoff            # the views and the three power reports in one folder
    make signoff            # rebuild, the ECO, its release sign-off and the project's own checks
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
    make census             # cells and area of each class at each stage
    make paths              # worst paths of each mode and corner
    make route-picture      # the routed layout picture in doc/
    make check-floorplan    # floorplan and settings against the targets
    make bench              # the testbench through signoff
    make model-check        # the reference model against the hand-worked cases
    make ci                 # the test command: what continuous integration runs

The targets from `make views` on act on the release 1.0 build, with the prefix `eco-` on the
ECO's build (`make eco-power`, `make eco-antenna-strict`) and with the prefix `filled-` on the
filled layout's (`make filled-handoff`, `make filled-timing-bound`). `build/` is a
link to a folder outside the checkout. Stages rerun when the content of their inputs changes. The
physical stages run at eight threads (`THREADS`), at which they repeat exactly.
