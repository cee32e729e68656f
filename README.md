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

## Release 1.0.1

Release 1.0.1 is commit 7aea186: the database of release 1.0 (run route-05) with the timing
ECO of run eco-01, which closes it on the kit's own standard-cell Liberty (revision 0.1.4). Release
1.0 had been signed off with the Liberty of the OpenROAD flow scripts' platform (revision 0.1.3),
while its flow and hand-off models read the kit's, and at the kit's revision route-05 missed setup
by 0.027 ns and hold by 0.009 ns (runs/eco-01.rst). The ECO sizes up one gate of the user table's
admission cone and one buffer of the status read path, and puts one delay cell ahead of a flop of
a `ctrl_clk` to `clk` crossing. Nothing
else moved: sign-off's `[frozen]` check finds 1 cell added, 2 resized, 1 moved by one site and 11
nets rerouted against route-05.

One `make signoff` from a fresh clone with an empty build folder rebuilt route-05, ran the ECO
(`make eco`, script `eco/eco1.tcl`, build folder `build/limpet_wdm_eco1`), built the views from the
ECO database and ended with SIGNOFF PASS for `signoff/limpet_wdm_eco1.toml` with the release bars at
the kit's revision, passed sign-off's timing at the platform's revision, and passed every own check,
in 71 minutes of wall-clock time. Against release 1.0 the hand-off views also change:

- the constraints are written from the database with every port delay resolved against a named
  register, so they read in any STA tool without the sign-off tool's helper, and a check shows that
  they give the project SDC's slacks;
- the Liberty models are compared with flat timing of the routed block at each corner;
- the power reports name the run that made them.

`make eco-handoff` writes the views below into `build/limpet_wdm_eco1/views`. The timing models and
all figures of this release are timed with the kit's Liberty revision 0.1.4.

| view | files |
|---|---|
| layout | `limpet_wdm.gds` |
| abstract, with pin antenna areas | `limpet_wdm.lef` |
| netlist, fill cells left out | `limpet_wdm.v` |
| constraints of the functional and scan shift modes, port delays resolved | `limpet_wdm.func.sdc`, `limpet_wdm.shift.sdc` |
| timing models and parasitics at slow, typical and fast | `limpet_wdm_{slow,typ,fast}.lib`, `limpet_wdm_{slow,typ,fast}.spef` |
| power at idle, partial and full load | `power_idle.rpt`, `power_partial.rpt`, `power_full.rpt` |
| scan chains and shift settings | `limpet_wdm.scan.csv` |

doc/integration.rst gives what the chip must provide and the figures that it needs. The open
items that remain, among them two missed goals of the clock tree and the models' early
clock-to-output arcs, are listed under State.

## Release 1.0

Release 1.0 is commit 5b017de, the frozen RTL of commit 4505d87 and the flow that builds run
route-05. Its sign-off configuration (`signoff/limpet_wdm.toml`) and its record stay as they were.
A `make signoff` of that commit from a fresh clone ended with SIGNOFF PASS in 59 minutes
(runs/route-05.rst).

## Targets and results

Every measured figure is from eco-01, timed with the kit's Liberty revision 0.1.4, judged by the
whole sign-off of `signoff/limpet_wdm_eco1.toml` and the project's own checks, unless the row names
another run. runs/runs.rst holds the table of runs.

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS: 31 checks passed, 9 planted faults caught; lock, rebuilt and levels not applicable (the fresh clone's folder has no locked limits beside it, and `signoff lock` passes in the checkout) | eco-01 |
| core clock, slow corner, OCV 5%, 250 ps setup uncertainty, both modes | 8.477 ns, WNS >= 0 | +0.052 ns (+0.236 ns with the platform's Liberty) | eco-01 |
| hold, slow and fast corners, 50 ps uncertainty | WNS >= 0 | +0.032 ns (fast), +0.125 ns (slow); +0.077 and +0.226 ns with the platform's Liberty | eco-01 |
| port budgets | dsp 3.4 ns, sm 3.8 ns, AXI 9.3 ns | met in every mode and corner; port-register skew 0.148 ns (limit 0.5) | eco-01 |
| size | about 32,000 cells | 37,667 logic cells synthesized; 52,064 placed, composition in the specification, section Lanes and banks | eco-01 |
| outline | 4:1, 53% starting utilization, fixed at RTL freeze | die 3780.00 x 945.00 um (3.5721 mm2), 53.43% at the floorplan, 62.79% at sign-off (42.96% beside the macros) | eco-01 |
| throughput | one finger per 64/LANES cycles | 32 cycles per finger at LANES 2 | bench test=workload |
| latency, last beat to soft metrics | at most 28 + 64/LANES = 60 cycles | 55 cycles | bench test=latency |
| standard-cell power at idle | at most 15% of full load | 12.6% (3.24 of 25.76 mW, typical corner) | `make power`, eco-01 |
| standard-cell power, 128 finger slots active | at most 40% of full load | 34.6% (8.93 of 25.76 mW) | `make power`, eco-01 |
| flops behind clock gates | at least 90% | 99.0% of 7,767 | `make power`, eco-01 |
| static IR drop | 3% per rail | 0.038% at most, fed at the TopMetal1 and chip TopMetal2 crossings | eco-01 |
| clock-pin slew at the typical corner | at most 150 ps | 76.7 ps | eco-01 |
| clock tree of clk (goals of this project, not of the specification) | skew at most 0.42 ns at the slow corner, SRAM pins 0.4 to 0.6 ns ahead, fanout at most 8 | missed: skew 0.546 ns, SRAM pins 0.476 to 0.677 ns ahead; fanout at most 8 met (runs/route-05.rst) | `make check-final`, eco-01 |
| change against release 1.0 (goals of the ECO) | at most 20 cells added, resized or moved, 200 nets rerouted | 1 added, 2 resized, 1 moved, 11 nets rerouted | eco-01 |
| DRC (the kit's deck), LVS, routing, antennas, grid | clean | clean; the kit's extra DRC rules and its density rules were not run | eco-01 |
| stricter antenna deck of the sign-off tool's notes | ratio at most 200 (up to 220 may stand) | one net at 200.28 (`scan_in_buffered_6`), listed under State | `make antenna-strict`, eco-01 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no TopMetal2 drawn | `make check-tm2`, eco-01 |
| scan | full scan, shift at 20 MHz | 15 chains of 508 to 509 flops on clk and one of 134 on ctrl_clk shift through the final netlist | `make scan-shift`, eco-01 |
| no unknown control output after reset | four-state simulation | none in 601 cycles after the minimum reset | `make reset-x`, eco-01 |
| hand-off constraints against the project's | same slacks | within 4.6 ps at every mode and corner (tolerance 20 ps) | `make check-handoff-sdc`, eco-01 |
| Liberty models against flat timing | same arcs | within 0.8 ps on every setup, hold and late clock-to-output arc (tolerance 2 ps) | `make compare-views`, eco-01 |
| coverage | 90% of lines and branches | 100% of lines, 99.1% of branches | eco-01 |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | eco-01 |
| the other lane count | LANES 4 elaborates and passes the bench | 12 runs pass, 16 cycles per finger, latency 38 of 44 | `make bench-other-lanes` |

Sign-off's own power reading of the workload's loaded symbol is 26.20 mW for the standard cells
and the SRAMs together at the kit's revision (25.77 mW at the platform's, in release 1.0). The
project's power script reads 25.76 mW for the standard cells alone over the same window with the
kit's revision, and computes the ratios from the three runs.

## State

The RTL is frozen at commit 4505d87. The outline is fixed at 3780.00 x 945.00 um (3.5721 mm2) and
is a locked goal of the sign-off (`die_area_um2`). The design is signed off at eco-01, the release
database of 1.0.1 (runs/eco-01.rst), which is route-05 (runs/route-05.rst) with three cells changed.

Open items and known weaknesses:

- The clock tree misses its goals, which are this project's and not the specification's: the
  `clk` registers spread over 0.546 ns at the slow corner against 0.42 ns, and the SRAM clock pins
  stand 0.476 to 0.677 ns ahead against 0.4 to 0.6 ns. Five attempts are recorded in
  runs/route-05.rst. The leaves that the span cut deepens and a few long wires that the estimate
  misses set the figure. A trim of the early leaves on the extracted database, as an ECO, would be
  tried next.
- The ECO stage of the 1.0 flow (`flow/eco.tcl`) reads the nominal extraction at both corners,
  without the 1.12 and 0.88 capacitance factors of sign-off's corners, and the flow's own timing
  reads the kit's Liberty while release 1.0 was signed off with the platform's. It is left as it
  is, because the flow of release 1.0 is frozen. The ECO script `eco/eco1.tcl` is its fix: it
  reads the corner-scaled extraction and the kit's Liberty, and its margin is set from its measured
  gap to sign-off.
- The ECO session reads the functional SDC with `scan_en` released, not the shift SDC, because the
  sign-off tool's SDC helper can't be read twice in one session. Shift is judged by sign-off.
- The timing models' early clock-to-output arcs equal their late ones (OpenROAD's
  `write_timing_model` writes one arc), so a chip timing the block from its models reads hold on
  the block's outputs too optimistically, by up to 219 ps at slow, 139 ps typical and 102 ps fast
  (`s_axi_arready`). `make compare-views` lists these rows without judging them. The netlist and
  SPEF in the hand-off give the flat early arcs.
- The stricter antenna deck finds one net over its ratio: `scan_in_buffered_6`, the scan input of
  chain 6, at 200.28 against 200, with 284 um of Metal2. It is within the 220 that the sign-off
  tool's notes allow to stand, and was left. Route-05's GDS was not run through that deck.
- The balancing chains stand ahead of the clock gates, so they run at idle: idle power is 12.6% of
  full load, within the 15% limit.
- The bench leaves three mutants alive, each argued unobservable at the ports. The value of the
  zero chips that pad a short finger is never seen, because a malformed finger's energies are
  forced to 0 (survivor 3). Extra reads of an idle bank only reload a read register that nothing
  uses (survivor 96). The LANES 2 half-beat flag without its reset is cleared inside the minimum
  reset length (survivor 103).
- With `scan_en` at 0, eight of the `scan_out` bits stay unknown after reset in the four-state
  run, because their chains end in flops without a reset. They carry no function outside scan.
- The locked limits give 64,000 cells, against about 32,000 in the requirements. No check fails
  under it.

## Tools

The flow needs Yosys (with read_slang), OpenROAD, KLayout with its Python module, Verilator, Icarus
Verilog, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. Sign-off is the `signoff` command installed
on the build machine; only its SIGNOFF PASS counts as signed off, and the project writes no checks of
its own in its place.

## Use

    make                    # RTL to the placed database in build/limpet_wdm
    make gds                # scan chains, clock trees, routing, antennas, fill, ECO and the GDS
    make eco                # release 1.0.1's ECO on that database, its GDS and views
    make views              # LEF, Liberty and SPEF for each corner, netlist, SDC, GDS, scan chains
    make handoff            # the views and the three power reports in one folder
    make signoff            # rebuild, the ECO, its release sign-off and the project's own checks
    make signoff-record     # the ECO sign-off's record of figures, after a change that moves them
    make check-handoff-sdc  # the written constraints against the project's, every mode and corner
    make compare-views      # the Liberty models against flat timing at each corner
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

The targets from `make views` on act on the release 1.0 build, and with the prefix `eco-` on the
ECO's build (`make eco-power`, `make eco-check-final`, `make eco-antenna-strict`). `build/` is a link to a folder outside the checkout. Stages rerun when the content of their inputs
changes. The physical stages run at eight threads (`THREADS`), at which they repeat exactly.
