# Limpet-WDM

Limpet-WDM is the reverse-link noncoherent Walsh demodulator of one carrier in a CDMA base-station
channel card. For every finger it correlates the 64 received Walsh chips against all 64 Walsh codes
in a two-lane fast Hadamard transform, squares and scales the correlations, and combines each user's
fingers in eight two-port SRAM banks. When a user's last finger of a Walsh symbol arrives, it sends
the hard decision, the peak energy and six soft metrics to the deinterleaver. An AXI4-Lite slave on
the half-rate control clock programs the 128-entry user table. The block is one level,
`limpet_wdm`, implemented flat on IHP SG13G2 at 117.96 MHz with the project's own Yosys and
OpenROAD flow.

![placed floorplan](doc/placed.png)

The picture is the placed floorplan of run place-04 (`make picture`): banks 0 to 3 along the north
edge and 4 to 7 along the south edge with their pins toward the centre band, each bank's
read-modify-write logic (blue) along its pin edge, the transform (red) and the energy lanes (orange)
below the north centre gap, the search (purple) above the south centre gap, and the user table
(teal) and register units (brown) toward the west end.

## Targets and results

Figures from runs are named by run and commit; runs/runs.rst holds the table of runs.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner, OCV 5%, 250 ps uncertainty | 8.477 ns, WNS >= 0 | +0.01 ns after placement with calibrated wires, ideal clocks | place-05, 0c151d1 |
| placement timing goal of this milestone | WNS no worse than -0.42 ns | +0.01 ns | place-05, 0c151d1 |
| size | about 32,000 cells | 37,705 synthesized, 42,507 placed, 58,958 at sign-off after the tree, repair and tie cells (LANES 2) | place-05, route-03 |
| starting utilization, cells and macros over the core | 53% | 53.43% (57.53% after placement) | place-04, e8ed46f |
| outline | 4:1 | die 3780.00 x 945.00 um, core 3759.84 x 922.32 um | place-04, e8ed46f |
| throughput | one finger per 64/LANES cycles | 32 cycles per finger at LANES 2 (`FIGURE finger_cycles`) | bench test=workload, 692cd5c |
| latency, last beat to soft metrics | at most 28 + 64/LANES = 60 cycles | 55 cycles | bench test=latency, 692cd5c |
| the other lane count | LANES 4 elaborates and passes the bench | 12 runs pass, 16 cycles per finger, latency 38 of 44 | `make bench-other-lanes`, 44b862d |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | 29 of 30 and 18 of 20 | `make function`, 6eccb1e |
| setup and hold after routing, sign-off extraction, both modes, three corners | WNS >= 0 | setup +0.042 ns (slow), hold +0.097 ns (fast) | route-03, 0c151d1 |
| standard-cell power, idle / partial / full | at most 15% / 40% of full load | not yet measured | open |
| flops behind clock gates | at least 90% | not yet measured on a netlist | open |
| static IR drop | 3% per rail | not yet analysed | open |
| routing, grid, macros | clean | pass | route-03, 0c151d1 |
| antennas | clean | 3 nets over the ratio (open) | route-03, 0c151d1 |
| clock-pin slew at the typical corner | at most 150 ps | 162.4 ps on 3 of 7,767 pins (open) | route-03, 0c151d1 |
| DRC (the kit's deck), LVS | clean | pass on the first routed database, not yet run on route-03 | route-01 |

## State

Closed in this milestone: the specification (doc/plan.rst), the interface (doc/interface.rst), the
review table (doc/design_review.rst), the bit-exact reference model with hand-worked cases, the full
RTL at LANES 2 (LANES 4 also elaborates and passes the bench), the self-checking testbench, the
constraints for the `func` and `shift` modes, and the flow from RTL through detailed placement with
a designed floorplan, macro and pin placement, scan-flop replacement and the power grid.

Known weaknesses of the bench, from the mutant runs and read from the design: the value of the
zero chips that pad a short finger is never seen at the ports, because a malformed finger's
energies are forced to 0 (survivor 3); extra reads of an idle bank only reload a read register
that nothing uses (survivor 96); and the LANES 2 half-beat flag without its reset is cleared inside
the minimum reset length (survivor 103).

`make gds` continues past placement: sixteen scan chains stitched by placement, the clock trees,
repair after the tree at the slow and fast corners, routing, antenna repair, fill and the GDS. The
first routed database went through the whole sign-off run (runs/route-01.rst): bench, coverage,
mutants, DRC, LVS, routing, antennas, grid and macros passed, and setup missed by 3.53 ns because the
flow estimated wires at half of what extraction gives. With calibrated wire figures the third
routed database (runs/route-02-03.rst) meets setup and hold at every corner in both modes. Three
antenna nets, three clock pins over the typical-corner slew limit, the checks that read the final
netlist, power and IR drop are still open, each in signoff/pending. Routed databases so far were
built from the synthesis that split port buses into bits; the committed flow keeps bus ports, and
its synthesized netlist passes gate simulation. The power figures, the RTL freeze and the outline
follow.

## Tools

The flow needs Yosys (with read_slang), OpenROAD, OpenSTA, KLayout with its Python module, Verilator,
Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. Sign-off is the `signoff` command installed on the
build machine; only its SIGNOFF PASS counts as signed off, and the project writes no checks of its
own in its place.

## Use

    make                    # RTL to the placed database in build/limpet_wdm
    make gds                # on to scan chains, clock trees, routing, fill and the GDS
    make synth-lanes        # cell counts at both lane counts
    make check-floorplan    # floorplan and settings against the targets
    make bench              # the testbench through signoff
    make model-check        # the reference model against the hand-worked cases
    make ci                 # the test command: what continuous integration runs

`build/` is a link to a folder outside the checkout. Stages rerun when the content of their inputs
changes.
