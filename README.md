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

The picture is the routed layout of run route-04 (`make route-picture`), drawn on Metal2 (blue),
Metal3 (green), Metal4 (orange), Metal5 (red) and the TopMetal1 supply straps (grey). Banks 0 to 3
stand along the north edge and 4 to 7 along the south edge, with their pins toward the centre band.
The transform and energy lanes sit below the north centre gap, the search above the south centre
gap, and the user table and registers toward the west end, where the AXI pins are.

## Targets and results

Measured figures are from route-04: the RTL of commit 4505d87 and the stages of commit 479cfed,
judged by the whole sign-off run (`signoff run signoff/limpet_wdm.toml`). The flow of commit f80ea3e
rebuilt the same database from an empty build folder (the same netlist and DEF, and a GDS equal
shape for shape), and the project's own checks and a second whole sign-off run judged that rebuild.
runs/runs.rst holds the table of runs.

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 30 checks passed, 4 not applicable (frozen, rebuilt, levels, faults) | route-04, rebuilt by f80ea3e |
| core clock, slow corner, OCV 5%, 250 ps setup uncertainty, both modes | 8.477 ns, WNS >= 0 | +0.212 ns | route-04 |
| hold, slow and fast corners, 50 ps uncertainty | WNS >= 0 | +0.024 ns (slow, shift mode), +0.073 ns (fast) | route-04 |
| port budgets | dsp 3.4 ns, sm 3.8 ns, AXI 9.3 ns | met in every mode and corner | route-04 |
| size | about 32,000 cells | 37,667 logic cells synthesized; 59,387 placed after scan, tree, repair and 6,187 tie cells | route-04 |
| outline | 4:1, 53% starting utilization, fixed at RTL freeze | die 3780.00 x 945.00 um (3.5721 mm2), 53.43% at the floorplan, 65.16% at sign-off (46.59% beside the macros) | route-04 |
| throughput | one finger per 64/LANES cycles | 32 cycles per finger at LANES 2 | bench test=workload |
| latency, last beat to soft metrics | at most 28 + 64/LANES = 60 cycles | 55 cycles | bench test=latency |
| standard-cell power at idle | at most 15% of full load | 10.8% (2.71 of 25.03 mW, typical corner) | `make power`, route-04 |
| standard-cell power, 128 finger slots active | at most 40% of full load | 33.3% (8.35 of 25.03 mW) | `make power`, route-04 |
| flops behind clock gates | at least 90% | 99.0% of 7,767 | `make power`, route-04 |
| static IR drop | 3% per rail | 0.053% VSS, 0.040% VDD, fed at the TopMetal1 and chip TopMetal2 crossings | route-04 |
| clock-pin slew at the typical corner | at most 150 ps | 116.6 ps | route-04 |
| DRC (the kit's deck), LVS, routing, antennas, grid | clean | clean | route-04 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no TopMetal2 drawn | `make check-tm2`, route-04 |
| scan | sixteen chains, shift at 20 MHz | 16 chains of 508 to 509 flops on clk and one of 134 on ctrl_clk shift through the final netlist | `make scan-shift`, route-04 |
| no unknown control output after reset | four-state simulation | none in 601 cycles after the minimum reset | `make reset-x`, route-04 |
| coverage | 90% of lines and branches | 100% of lines, 99.1% of branches | route-04 |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | route-04 |
| the other lane count | LANES 4 elaborates and passes the bench | 12 runs pass, 16 cycles per finger, latency 38 of 44 | `make bench-other-lanes` |

Sign-off's own power reading of the workload's loaded symbol is 25.05 mW for the standard cells
and the SRAMs together (0.42 mW of it in the SRAMs). The project's power script reads 25.03 mW for
the standard cells alone over the same window, and computes the ratios from the three runs.

## State

The RTL is frozen at commit 4505d87. Any later RTL change needs a reason from a report, a review or
a failing test, recorded in runs/. The outline is fixed at 3780.00 x 945.00 um (3.5721 mm2) and is
set in the flow's settings.

The design is signed off: the second whole sign-off run on route-04, rebuilt by the flow of
commit f80ea3e, ended with SIGNOFF PASS, and the project's own checks passed on the same
database. The first whole run on route-04 had failed only on pending rows from route-03 that no
longer failed, and had left two lists of structure and crossing findings open. Those findings are
now listed with their reasons in the sign-off configuration, and the pending list is empty
(runs/route-04.rst). `make signoff` chains the same steps, which so far ran one by one.

Open items and known weaknesses:

- The bench leaves three mutants alive, each argued unobservable at the ports. The value of the
  zero chips that pad a short finger is never seen, because a malformed finger's energies are
  forced to 0 (survivor 3). Extra reads of an idle bank only reload a read register that nothing
  uses (survivor 96). The LANES 2 half-beat flag without its reset is cleared inside the minimum
  reset length (survivor 103).
- The ECO stage repairs only on a miss, and route-04 needed none. The repair path was run once, on
  a copy of route-04 (6 hold buffers, 12 nets routed again, 0 router markers), and its result was
  not signed off.
- With `scan_en` at 0, eight of the `scan_out` bits stay unknown after reset in the four-state
  run, because their chains end in flops without a reset. They carry no function outside scan.
- The stricter antenna deck that the sign-off tool's notes give for hardened blocks was not run.
  The kit's SRAM abstract states the gate area of each pin, so the router's antenna check covers the
  nets into the banks.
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
    make views              # hand-off views: LEF, Liberty and SPEF for each corner, netlist, SDC, GDS
    make signoff            # rebuild to GDS, the whole sign-off and the project's own checks
    make power              # power reports at idle, partial and full load, and the ratios
    make scan-shift         # shift through every scan chain of the final netlist
    make reset-x            # four-state run: no control output unknown after reset
    make check-final        # utilization, clock insertion delay and skew of the final design
    make check-tm2          # TopMetal2 spacing in the GDS
    make route-picture      # the routed layout picture in doc/
    make check-floorplan    # floorplan and settings against the targets
    make bench              # the testbench through signoff
    make model-check        # the reference model against the hand-worked cases
    make ci                 # the test command: what continuous integration runs

`build/` is a link to a folder outside the checkout. Stages rerun when the content of their inputs
changes. The physical stages run at eight threads (`THREADS`), at which they repeat exactly.
