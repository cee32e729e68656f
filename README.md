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

## Release 1.0

Release 1.0 is commit 5b017de: the RTL frozen at commit 4505d87 and the flow that built run
route-05. One `make signoff` from a fresh clone with an empty build folder rebuilt it to GDS and the
hand-off views in 59 minutes of wall-clock time and ended with SIGNOFF PASS (`signoff run
signoff/limpet_wdm.toml --release`),
and every own check passed (runs/route-05.rst). `make handoff` writes the views below into
`build/limpet_wdm/views`.

| view | files |
|---|---|
| layout | `limpet_wdm.gds` |
| abstract, with pin antenna areas | `limpet_wdm.lef` |
| netlist, fill cells left out | `limpet_wdm.v` |
| constraints of the functional and scan shift modes | `limpet_wdm.func.sdc`, `limpet_wdm.shift.sdc` |
| timing models and parasitics at slow, typical and fast | `limpet_wdm_{slow,typ,fast}.lib`, `limpet_wdm_{slow,typ,fast}.spef` |
| power at idle, partial and full load | `power_idle.rpt`, `power_partial.rpt`, `power_full.rpt` |
| scan chains and shift settings | `limpet_wdm.scan.csv` |

doc/integration.rst gives what the chip must provide and the figures that it needs. The open
items that remain, among them two missed goals of the clock tree, are listed under State.

## Targets and results

Every measured figure is from route-05 (commit 5b017de), judged by its whole sign-off run and the
project's own checks, unless the row names another run. runs/runs.rst holds the table of runs.

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS: 30 checks passed, 9 planted faults caught; lock, frozen, rebuilt and levels not applicable (the fresh clone's folder has no locked limits beside it, and `signoff lock` passes in the checkout) | route-05 |
| core clock, slow corner, OCV 5%, 250 ps setup uncertainty, both modes | 8.477 ns, WNS >= 0 | +0.181 ns | route-05 |
| hold, slow and fast corners, 50 ps uncertainty | WNS >= 0 | +0.039 ns (fast), +0.225 ns (slow) | route-05 |
| port budgets | dsp 3.4 ns, sm 3.8 ns, AXI 9.3 ns | met in every mode and corner; port-register skew 0.148 ns (limit 0.5) | route-05 |
| size | about 32,000 cells | 37,667 logic cells synthesized; 52,063 placed, composition in the specification, section Lanes and banks | route-05 |
| outline | 4:1, 53% starting utilization, fixed at RTL freeze | die 3780.00 x 945.00 um (3.5721 mm2), 53.43% at the floorplan, 62.78% at sign-off (42.96% beside the macros) | route-05 |
| throughput | one finger per 64/LANES cycles | 32 cycles per finger at LANES 2 | bench test=workload |
| latency, last beat to soft metrics | at most 28 + 64/LANES = 60 cycles | 55 cycles | bench test=latency |
| standard-cell power at idle | at most 15% of full load | 12.6% (3.24 of 25.76 mW, typical corner) | `make power`, route-05 |
| standard-cell power, 128 finger slots active | at most 40% of full load | 34.6% (8.93 of 25.76 mW) | `make power`, route-05 |
| flops behind clock gates | at least 90% | 99.0% of 7,767 | `make power`, route-05 |
| static IR drop | 3% per rail | 0.037% VSS, 0.038% VDD, fed at the TopMetal1 and chip TopMetal2 crossings | route-05 |
| clock-pin slew at the typical corner | at most 150 ps | 75.9 ps | route-05 |
| clock tree of clk (goals of this project, not of the specification) | skew at most 0.42 ns at the slow corner, SRAM pins 0.4 to 0.6 ns ahead, fanout at most 8 | missed: skew 0.547 ns, SRAM pins 0.48 to 0.68 ns ahead; fanout at most 8 met (runs/route-05.rst) | `make check-final`, route-05 |
| DRC (the kit's deck), LVS, routing, antennas, grid | clean | clean; the kit's extra DRC rules and its density rules were not run | route-05 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no TopMetal2 drawn | `make check-tm2`, route-05 |
| scan | full scan, shift at 20 MHz | 15 chains of 508 to 509 flops on clk and one of 134 on ctrl_clk shift through the final netlist | `make scan-shift`, route-05 |
| no unknown control output after reset | four-state simulation | none in 601 cycles after the minimum reset | `make reset-x`, route-05 |
| coverage | 90% of lines and branches | 100% of lines, 99.1% of branches | route-05 |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | route-05 |
| the other lane count | LANES 4 elaborates and passes the bench | 12 runs pass, 16 cycles per finger, latency 38 of 44 | `make bench-other-lanes` |

Sign-off's own power reading of the workload's loaded symbol is 25.77 mW for the standard cells
and the SRAMs together (0.42 mW of it in the SRAMs). The project's power script reads 25.76 mW for
the standard cells alone over the same window, and computes the ratios from the three runs.

## State

The RTL is frozen at commit 4505d87. The outline is fixed at 3780.00 x 945.00 um (3.5721 mm2) and
is a locked goal of the sign-off (`die_area_um2`).

The design is signed off at route-05, the release database (runs/route-05.rst). Against route-04
it has a clock tree whose gated groups are balanced by buffer chains and whose long wires
are buffered, tie cells shared by up to 8 loads, and a hold repair margin of 0.10 ns set from the
measured gap between the placement estimate and extraction. That removed 7,324 cells and
82,211 um2 of cell area, and cost 0.73 mW at full load and 0.53 mW at idle.

Open items and known weaknesses:

- The clock tree misses its goals, which are this project's and not the specification's: the
  `clk` registers spread over 0.547 ns at the slow corner against 0.42 ns, and the SRAM clock pins
  stand 0.48 to 0.68 ns ahead against 0.4 to 0.6 ns. Five attempts are recorded in
  runs/route-05.rst. The leaves that the span cut deepens and a few long wires that the estimate
  misses set the figure. A trim of the early leaves on the extracted database, as an ECO, would be
  tried next.
- Sign-off reads the standard-cell Liberty of the OpenROAD flow scripts' platform (revision
  0.1.3); the flow and the hand-off models read the kit's (revision 0.1.4). With the kit's revision
  the release database reads -0.027 ns of setup at the slow corner (the user table's admission
  cone) and -0.009 ns of hold at the fast corner (a `ctrl_clk` to `clk` crossing), where sign-off
  reads +0.181 and +0.039 ns (`make paths`). The ECO stage reads the nominal extraction at both
  corners and did not see them.
- The balancing chains stand ahead of the clock gates, so they run at idle: idle power rose from
  10.8% to 12.6% of full load, within the 15% limit.
- The hand-off SDCs source the sign-off tool's helper for their port budgets; a chip flow without
  it takes the port timing from the Liberty models. The models of route-05 were not compared arc by
  arc with sign-off again (route-04's were, runs/views-route04.rst).
- The bench leaves three mutants alive, each argued unobservable at the ports. The value of the
  zero chips that pad a short finger is never seen, because a malformed finger's energies are
  forced to 0 (survivor 3). Extra reads of an idle bank only reload a read register that nothing
  uses (survivor 96). The LANES 2 half-beat flag without its reset is cleared inside the minimum
  reset length (survivor 103).
- With `scan_en` at 0, eight of the `scan_out` bits stay unknown after reset in the four-state
  run, because their chains end in flops without a reset. They carry no function outside scan.
- The stricter antenna deck that the sign-off tool's notes give for hardened blocks was not run.
  The kit's SRAM abstract states the gate area of each pin, so the router's antenna check covers the
  nets into the banks, and the block's own pins state their areas in the abstract.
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
    make views              # LEF, Liberty and SPEF for each corner, netlist, SDC, GDS, scan chains
    make handoff            # the views and the three power reports in one folder
    make signoff            # rebuild to GDS, the release sign-off and the project's own checks
    make signoff-record     # the sign-off's record of figures, after a change that moves them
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

`build/` is a link to a folder outside the checkout. Stages rerun when the content of their inputs
changes. The physical stages run at eight threads (`THREADS`), at which they repeat exactly.
