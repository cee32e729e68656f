=============================
Limpet-WDM Integration Notes
=============================

``limpet_wdm`` is handed to chip integration as a hard block with its views for the slow, typical
and fast corners. The chip carries three instances, one per carrier, and each is the same layout.
These notes describe release 1.3, commit 0bf74e9, run reset-02: release 1.2's chain (the clock
distribution of release 1.1, its trim and ECO rounds, the spare cells of release 1.2 and the fill)
run again on the mended RTL, so every cell is placed and routed anew. Figures that name reset-02
were measured in its release sign-off, and those that name reset-01 on the same chain before one
buffer that the ECO rounds add for a capacitance miss (runs/reset-01.rst). Figures that name
tree-03 or spare-03 were measured on releases 1.1 and 1.2 and were not measured again, and they
stand as examples of what the same scripts give. Release 1.2's notes stand at its commit, 1536fd0. The figures are
timed with the kit's standard-cell Liberty (revision 0.1.4). Timing, power and drop of the filled
layout are those of its database before the fill, because the extraction passes over fill. The
behaviour at the ports is given in the Limpet-WDM Interface, and the clocks, resets and floorplan
in the Limpet-WDM Specification.

Hand-off views
==============

``make spare`` writes the views of the filled layout into ``build/limpet_wdm_spare1_fill1/views``,
and ``make spare-filled-handoff`` adds the three reports of ``make power`` and the clock skew report
and fails unless the folder then holds exactly these files.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``limpet_wdm.gds``
     - layout with the kit's cell and SRAM layouts merged, and fill on Activ, GatPoly, Metal1 to
       Metal5 and TopMetal1
   * - ``limpet_wdm.lef``
     - abstract, with obstructions over every layer that the block occupies and the antenna areas
       of every signal pin
   * - ``limpet_wdm.v``
     - netlist, fill cells left out
   * - ``limpet_wdm_slow_late.lib``, ``_typ_late.lib``, ``_fast_late.lib``
     - late timing models with the routed clock tree, one corner each, for setup
   * - ``limpet_wdm_slow_early.lib``, ``_typ_early.lib``, ``_fast_early.lib``
     - early timing models of the same corners, for hold
   * - ``limpet_wdm_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of each corner, without the fill
   * - ``limpet_wdm.func.sdc``, ``limpet_wdm.shift.sdc``
     - constraints of the functional and scan shift modes, with every port delay resolved
   * - ``limpet_wdm.scan.csv``
     - scan chains and shift settings
   * - ``limpet_wdm.clock_skew.rpt``
     - the skew allowed between the ``clk`` and ``ctrl_clk`` pins, with the worst slack of the
       paths between the two clocks in each mode and corner
   * - ``power_full.rpt``, ``power_idle.rpt``, ``power_partial.rpt``
     - power at the three loads

The database of the filled layout is that of the spare stage (``build/limpet_wdm_spare1``) in every
cell, wire and via, with the metal fill added as fill objects, so every view but the GDS is the
same as the spare stage's own. The pins are placed by the same script on the same outline as in
release 1.2, and their shapes were not compared with release 1.2's. The netlist, parasitics,
models, pin antenna areas, scan chain order and constraints follow the new placement.

The parasitics are extracted with the kit's OpenRCX pattern rules, as sign-off extracts them.
The slow and fast corners take the maximum and minimum capacitance by scaling that extraction in
the SPEF unit line, so a reader of the files must apply ``*C_UNIT``. Resistance is nominal at every
corner. For run tree-03 the three files equal sign-off's, apart from the date line.

.. list-table:: Signal wire capacitance (reset-02)
   :header-rows: 1

   * - corner
     - ``*C_UNIT``
     - wire capacitance (pF)
   * - slow
     - 1.12 PF
     - 590.362
   * - typical
     - 1 PF
     - 527.109
   * - fast
     - 0.88 PF
     - 463.856

Each pair of timing models is written from its own corner's SPEF and the functional constraints,
in a session that has only that corner loaded, so the fast models never carry slow delays. The models
are nominal. They hold no on-chip variation derate and no clock uncertainty, and the constraints'
driving cells are left out, so the chip times its own drivers into the block's pins and applies
its own derates to the models' arcs. Clock insertion counts from an ideal edge at ``clk`` and
``ctrl_clk``. The mean ``clk`` arrival at the registers is therefore lower in the models than the
figures under Clocks by the delay of the constraints' ``sg13g2_buf_2`` on the clock port, 0.10 ns
at slow, 0.06 ns typical and 0.04 ns fast in tree-03 (0.04, 0.02 and 0.01 ns on ``ctrl_clk``).
An output pin's capacitance in a model is
the block's own load on that net, and its delay table is indexed by the whole load, so the chip's
timer must add the pin's capacitance to the load it sees, as OpenSTA does. The models are timed
with the kit's Liberty revision 0.1.4, as is sign-off of release 1.1.

A chip timer reads the late model of a corner as the maximum library and the early model as the
minimum library of that corner, for example in OpenSTA:

.. code-block:: tcl

   read_liberty -corner slow -max limpet_wdm_slow_late.lib
   read_liberty -corner slow -min limpet_wdm_slow_early.lib

Setup then takes the late arcs and hold the early ones. The two models differ only in their
clock-to-output arcs. The late model takes each of them from the latest path to the output and the
early model from the earliest one, measured on the flat block in the same session. The setup and
hold arcs of the inputs and the clock tree paths are the same in both. Each early arc is the late
table moved by one constant for its pin, edge and related pin, measured at the constraints' 10 fF
load. At other loads the early arc carries the late path's slope and output slew. The five AXI
ready and valid outputs also have a combinational arc from ``ctrl_rst_n``, which is the same in
both models, because the constraints give that pin no hold relation.

``make compare-views`` times the two models of each corner in a wrapper, read as maximum and
minimum library as above, and the flat routed block at the same corner with the same plain
constraints and no derates. Every setup, hold, late clock-to-output and early clock-to-output arc
of the models of tree-03 agrees with the flat block within 0.5 ps, against a tolerance of 2 ps.
The planted faults, a setup arc of ``dsp_valid`` and an early arc of ``sm_valid`` each moved by
0.2 ns, fail the comparison at exactly those rows.

Release 1.0.1 handed over one model per corner, whose early clock-to-output arcs were its late
ones. A chip that timed hold on the block's outputs from those models read them too late by up to
219 ps at slow, 139 ps typical and 102 ps fast (``s_axi_arready``), and by 128, 94 and 69 ps on
``sm_valid`` (eco-01). The early models of release 1.0.2 remove that error, so a chip that timed
release 1.0.1 should time its hold paths from the block's outputs again. In tree-03 the early arcs
come up to 128 ps before the late ones at slow (``s_axi_wready``), and up to 94 ps typical and
70 ps fast (``s_axi_awready``).

Outline and pins
================

The die is 3780.00 x 945.00 um (3.5721 mm\ :sup:`2`), and the core is inset by 10.08 um in x and
11.34 um in y (tree-03). In the abstract that ``make views`` writes, the 153 signal pins of the
north and south edges are on Metal2 and the 142 of the west edge on Metal3, and VDD and VSS are on
TopMetal1. Releases 1.0.2, 1.1 and 1.2 have the same pin layers.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north
     - ``dsp_*``, ``clk``, ``rst_n``
   * - south
     - ``sm_*``
   * - west
     - ``s_axi_*``, ``ctrl_clk``, ``ctrl_rst_n``, ``scan_*``, ``test_mode``

Pin antennas
============

The abstract that OpenROAD writes states no antenna data, so a chip net into one of the block's
inputs could break the antenna rule in the chip's GDS while the block's own check passes. The
flow therefore gives every signal pin its areas after the abstract is written, summed from the
final database and the kit's cell abstract and stated on the layer that the pin is drawn on. An
input states ``ANTENNAGATEAREA`` under ``ANTENNAMODEL OXIDE1``, the gate area of the cell inputs on
its net inside the block. In tree-03, for most inputs that is the port buffer or the hold delay
cell beside the pin, as for ``dsp_valid`` with 0.1092 um\ :sup:`2` of ``sg13g2_dlygate4sd3_1``,
and for ``clk`` the root buffer ``sg13g2_buf_16`` with 1.4508 um\ :sup:`2`. The 27 unread
AXI inputs reach no cell and state 0. An output states ``ANTENNADIFFAREA``, the diffusion of its
driver, as for ``sm_valid`` with 0.7086 um\ :sup:`2` of ``sg13g2_buf_1``, together with any diode on
the net. ``test_mode`` also states the 32.2464 um\ :sup:`2` of its 16 diodes inside the block. The
block's own wire on these nets is not stated, so the chip's check weighs only the chip's metal
against the stated gate area, and the chip's antenna repair must protect its long nets into the
inputs. ``make check-lef-antenna`` checks that every signal pin of the abstract states its area.

Fill
====

The block carries its own fill on Activ, GatPoly, Metal1 to Metal5 and TopMetal1 inside its
outline, and every one of those layers meets the kit's global and window density rules over the
block (run spare-03). The fill stays 2 um inside the outline. The block draws nothing on TopMetal2.

.. list-table:: Density with fill (``fill.rpt`` of ``eco/fill.py``, spare-03)
   :header-rows: 1

   * - layer
     - global (%)
     - global rule (%)
     - lowest window (%)
     - highest window (%)
     - window rule (%)
   * - Activ
     - 37.15
     - 35 to 55
     - 35.75
     - 38.44
     - 25 to 65
   * - GatPoly
     - 23.08
     - at least 15
     - 21.77
     - 25.89
     - none
   * - Metal1
     - 43.50
     - 35 to 60
     - 41.65
     - 46.96
     - 25 to 75
   * - Metal2
     - 38.69
     - 35 to 60
     - 25.12
     - 51.82
     - 25 to 75
   * - Metal3
     - 40.06
     - 35 to 60
     - 26.39
     - 54.32
     - 25 to 75
   * - Metal4
     - 42.77
     - 35 to 60
     - 26.58
     - 56.75
     - 25 to 75
   * - Metal5
     - 47.82
     - 35 to 60
     - 35.93
     - 58.57
     - 25 to 75
   * - TopMetal1
     - 29.04
     - 25 to 70
     - 22.84
     - 33.23
     - none

The chip must not add fill of its own on any layer below TopMetal2 inside the block's outline,
and the abstract's obstructions keep its tools out. The chip's TopMetal2 straps and its TopMetal2
fill over the block are the chip's, and the kit's TopMetal2 density rules are met by the chip
over the die, since the block alone reads 0% there (tree-03). The chip's fill on TopMetal2
keeps clear of the TopMetal1 supply straps' vias as its own rules require, and adds to no signal
of the block, because the block routes no signal above Metal5.

The parasitics and models in the hand-off leave the fill out, as sign-off's extraction does.
Taken as grounded metal, which overstates floating fill, the fill of release 1.2 adds 0.60 fF to a
signal net on average and leaves the block's own paths at +0.016 ns of setup at the slow corner
and +0.028 ns of hold at the fast corner, against +0.033 and +0.030 ns without it (run spare-03,
``make spare-filled-timing-bound``). The fill keeps clear of the clock nets and of the nets of the
paths within 0.25 ns of their setup limit. Release 1.1's fill gave -0.006 ns of setup in the same
bound. The models' port arcs were not timed with fill.

Supplies
========

VDD and VSS are the block pins on TopMetal1 straps that run north-south over the whole core, 4 um
wide and 75.6 um apart for each net. The chip's TopMetal2 straps are expected to run east-west over
the block and to join the TopMetal1 straps where they cross. The block draws nothing on TopMetal2.
Static IR drop inside the block, fed at crossings every 150 um, is at most 0.068% (0.82 mV) at
full load (sign-off, reset-02), against 0.085% on VSS and 0.058% on VDD in tree-03. That share of the 3% limit is the block's own, and the chip's drop
adds to it.

Clocks
======

``clk`` (117.96 MHz) and ``ctrl_clk`` (58.98 MHz) must come from one source with their rising
edges aligned, ``ctrl_clk`` at half the rate. Paths between the two domains are timed as
synchronous paths with both edges at their pins at the same time, and the timing models hold no
path between the two clocks, so the chip's timing through the models does not see them. The chip
must therefore deliver the ``ctrl_clk`` edge at its pin no more than 0.036 ns before and 0.143 ns
after the ``clk`` edge at its pin, at every corner (reset-02). Both trees are balanced to each
other at the slow corner, and the SRAM clock pins are placed about 0.5 ns ahead of the ``clk``
registers.

Each limit is the smallest slack that the skew takes from, over both modes and the three corners.
An early ``ctrl_clk`` edge takes from the hold of the request, address, data and strobe paths into
``u_regs`` and from the setup of the acknowledgement, read data and core reset state paths into
``u_axi_slave``, and a late one from the other two. ``limpet_wdm.clock_skew.rpt`` in the hand-off
gives each of those slacks with its path, as ``make handoff`` measures them on the final layout.

.. list-table:: Worst slack between the clocks in the functional mode (ns, reset-02)
   :header-rows: 1

   * - paths
     - check
     - slow
     - typical
     - fast
   * - ``ctrl_clk`` to ``clk`` (request into ``u_regs``)
     - setup
     - 6.041
     - 6.969
     - 7.467
   * - ``ctrl_clk`` to ``clk``
     - hold
     - 0.520
     - 0.193
     - 0.036
   * - ``clk`` to ``ctrl_clk`` (acknowledgement into ``u_axi_slave``)
     - setup
     - 5.250
     - 6.345
     - 6.924
   * - ``clk`` to ``ctrl_clk``
     - hold
     - 0.143
     - 0.171
     - 0.153

Scan shift times the same hold paths with the same slack and has no setup path from ``clk`` to
``ctrl_clk``.

``clk`` enters at its pin in the middle of the north edge and drives one ``sg13g2_buf_16`` beside
the pin, the root of the block's distribution. The root drives three ``sg13g2_buf_16`` at the centre
of the core, which drive a west spine, an east spine and a middle branch along the core's central
band. The spines feed the units' root gates, the taps of the free-running registers and the four
SRAM column taps, and the tree builder's subtrees lie only below them. The chip's tree must allow
for the insertion delay of the table below at each corner, with the ``clk`` registers spread over
0.409 ns at the slow corner, 0.339 ns typical and 0.305 ns fast (reset-02). The SRAM clock pins lead
the ``clk`` register mean by 0.349 to 0.563 ns at the slow corner, 0.129 to 0.338 ns typical and
0.003 to 0.194 ns fast. The ``ctrl_clk`` registers stand 0.065 ns after the ``clk`` mean at the
slow corner and spread over 0.154 ns at slow, 0.075 ns typical and 0.039 ns fast.

.. list-table:: Insertion delay at the registers (``make check-final``, reset-02)
   :header-rows: 1

   * - clock
     - corner
     - minimum (ns)
     - mean (ns)
     - maximum (ns)
   * - ``clk``
     - slow
     - 2.411
     - 2.554
     - 2.821
   * - ``clk``
     - typical
     - 1.527
     - 1.620
     - 1.866
   * - ``clk``
     - fast
     - 1.005
     - 1.087
     - 1.310
   * - ``ctrl_clk``
     - slow
     - 2.565
     - 2.619
     - 2.719
   * - ``ctrl_clk``
     - typical
     - 1.602
     - 1.633
     - 1.677
   * - ``ctrl_clk``
     - fast
     - 1.078
     - 1.099
     - 1.117

The insertion delays count from the clock pin, with the 5% late derate of the constraints. The port
budgets count from the mean arrival midway between early and late at a reference register, which
the sign-off of reset-02 reads as 2.395 ns for ``clk`` and 2.470 ns for ``ctrl_clk`` at the slow
corner. The chip's clock tree must allow for that latency at the block's clock pins.

Interfaces
==========

Every budget below is the time that the chip's logic may take outside the block, counted from the
mean clock arrival at the block's registers. The rest of the period belongs to the block.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input delay (ns)
     - output delay (ns)
   * - despreader
     - ``dsp_*``
     - ``clk``
     - 3.4
     - 3.4
   * - deinterleaver
     - ``sm_*``
     - ``clk``
     - 3.8
     - 3.8
   * - AXI4-Lite
     - ``s_axi_*``
     - ``ctrl_clk``
     - 9.3
     - 9.3
   * - scan chains 0 to 14, ``scan_en``, ``test_mode``
     - ``scan_in[14:0]``, ``scan_out[14:0]``, ``scan_en``, ``test_mode``
     - ``clk``
     - 20% of the period
     - 20% of the period
   * - scan chain 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``ctrl_clk``
     - 20% of the period
     - 20% of the period

``rst_n`` and ``ctrl_rst_n`` are asynchronous. ``rst_n`` reaches only the first flop of its
synchronizer. ``ctrl_rst_n`` reaches the first flop of its own and, through one AND gate each, the
five AXI ready and valid outputs. Every path from either pin is bounded by one period of its clock,
which at those five outputs includes their 9.3 ns output budget, so a control reset that the chip
asserts just after a ``ctrl_clk`` edge has them low at the AXI master by the next edge.

The project's SDCs set each budget against the register nearest the tree's mean arrival through a
helper of the sign-off tool. The hand-off SDCs are written from the database instead, so every port
delay is a number against a named register clock pin (``-reference_pin``) and the files source
nothing. In reset-02 the register is the one nearest the mean at all three corners at once
(``u_distrib.g_side[1].data_q[17]`` for ``clk`` and ``u_axi_slave.req_addr[7]`` for ``ctrl_clk``).
``make spare-filled-check-handoff-sdc`` times the block with both in each mode and corner, and
finds the slacks of reset-02 within 5.4 ps, the gap between that choice and a one-corner
session's.

Resets
======

Both resets are active low. They can be asserted and released in either order, and both clocks
must run while either is asserted. No port accepts a transfer while the logic behind it is in reset.
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are
low for as long as the ``ctrl_rst_n`` pin is low, from its falling edge on. The core ports
``dsp_ready`` and ``sm_valid`` fall within three ``clk`` edges of ``rst_n`` falling.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_n``
     - 8 ``clk`` cycles (67.8 ns)
     - every core register, the datapath, the record buffer and the core side of the register
       handshake
   * - ``ctrl_rst_n``
     - 4 ``ctrl_clk`` cycles (67.8 ns)
     - the AXI slave and the control side of the register handshake

What a reset of one domain alone does is given in the Limpet-WDM Specification, section Resets.

Test
====

In functional use, ``scan_en`` and ``test_mode`` must be held at 0. Scan shift runs at 20 MHz on
both clocks with both inputs at 1. In ``test_mode`` the reset pins drive the resets directly. The
SRAMs' built-in self-test inputs are tied off inside the block (enables, clocks, addresses and data
at 0) and are not used, and their ``A_DLY`` and ``B_DLY`` inputs are tied to 1 as the SRAM's
datasheet asks.

Scan chains
===========

The sixteen chains go from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold ``clk`` flops
(508 or 509 each) and chain 15 the 134 ``ctrl_clk`` flops, 7,763 flops in all (tree-03). The four
flops of the reset synchronizers are on no chain. Scan data enters each flop on ``SCD`` and leaves
on ``Q``, and buffers and hold delay cells stand between some of them.

``limpet_wdm.scan.csv`` is traced through the final database from each ``scan_in`` port to its
``scan_out`` port, and its writer stops on a break, a fork or a scan flop outside the chains. Its
comment lines give the shift settings that the scan shift constraints hold, the values of
``scan_en`` and ``test_mode`` and the clock frequency. Each chain then has one row.

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``chain``
     - chain number, the bit of its scan ports
   * - ``clock``
     - clock port of its flops
   * - ``length``
     - number of flops
   * - ``scan_in``, ``scan_out``
     - its ports
   * - ``first``, ``last``
     - instance names of the flops next to ``scan_in`` and ``scan_out``
   * - ``order``
     - every flop's instance name from ``scan_in`` to ``scan_out``, separated by spaces

Spare cells
===========

Release 1.2 carries 624 spare cells in 48 clusters, so that a logic fix found after hand-off can
be made in the metal and via layers alone. A cluster holds two each of ``sg13g2_inv_2``,
``sg13g2_nand2_2`` and ``sg13g2_nor2_2``, one each of ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``,
``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1`` and ``sg13g2_buf_4``, and one scan flop
``sg13g2_sdfrbpq_1``. Every input is on one of the cluster's four tie-low cells, the flop's reset
on its tie-high cell, and every output is open. No logic cell lies more than 250 um (Manhattan)
from a cluster, and 95% lie within 175 um. The spare cells are named ``spare_<cluster>_<cell>_<copy>``
and their tie cells ``spare_tie_low_<cluster>_<number>`` and ``spare_tie_high_<cluster>``. They are
in the netlist and the GDS, have no function and are in no scan chain, and they add leakage only.

A metal-only ECO with the project's scripts starts from the routed database of release 1.2
(``build/limpet_wdm_spare1/final.odb``) and a patch to the RTL:

#. Put the RTL change as a unified diff against ``rtl/`` in ``tests/cases/``.
#. ``make trial METAL_PATCH=tests/cases/<change>.patch TRIAL=<name>`` copies the RTL into the build
   folder ``build/limpet_wdm_<name>``, applies the patch there, synthesizes the copy, maps the
   difference onto the nearest free spare cells (the plan, ``plan.tsv``, and its report,
   ``patch.rpt``), applies it to the routed database, routes only the changed nets, and lays the
   fill again in ``build/limpet_wdm_<name>_fill1``.
#. A sign-off configuration like ``signoff/limpet_wdm_trial.toml``, with ``[frozen]`` keeping
   ports, pins, pin order, outline and base layers against release 1.2, proves the result equal to
   the changed RTL and runs the decks and timing (``make signoff-trial``).

The scripts map combinational changes only. A change that adds a register stops the script, and
the spare flop must then be joined by hand (Limpet-WDM Specification, section Metal-only ECO). A
patch at the distance limit costs about 0.5 to 1.2 ns at the slow corner, so a path needs that much
setup slack. The base layers of the result equal release 1.2's, so a chip can take the change by
replacing the metal and via masks.


Power
=====

The split and the figures of this paragraph are from run tree-03 (``make tree-filled-power``). At the typical
corner (1.20 V, 25 C), with the typical parasitics and over one Walsh symbol of the testbench's runs
on the final netlist, the standard cells draw 21.88 mW at full load, 1.53 mW at idle (7.0%, limit
15%) and 6.67 mW with 128 finger slots active (30.5%, limit 40%). 99.0% of the 7,767 flops are
behind clock gates (limit 90%). The SRAMs draw 0.41 mW at full load. The split below is in mW.
Release 1.2 (spare-03, ``make spare-filled-power``) draws 21.89 mW at full load, 1.53 mW at idle
and 6.68 mW with 128 finger slots, of which its 864 spare and tie cells leak 0.1 uW. Release 1.3
(reset-02) draws 22.09 mW at full load, 1.71 mW at idle (7.7%) and 6.86 mW with 128 finger
slots (31.1%).

.. list-table::
   :header-rows: 1

   * - group
     - full load
     - idle
     - 128 finger slots
   * - clock tree (buffers, inverters and clock gates)
     - 7.1493
     - 1.2141
     - 2.6996
   * - registers
     - 8.8405
     - 0.3042
     - 2.4934
   * - combinational logic
     - 5.8818
     - 0.0000
     - 1.4690
   * - leakage of the standard cells
     - 0.0129
     - 0.0127
     - 0.0129
   * - standard cells
     - 21.8845
     - 1.5309
     - 6.6749
   * - SRAMs
     - 0.4146
     - 0.0026
     - 0.0518

Against release 1.0.2 (run eco-01) the standard cells draw 3.88 mW less at full load, 1.71 mW less
at idle and 2.25 mW less with 128 finger slots, almost all of it in the clock tree (10.94 to 7.15 mW
at full load, 2.92 to 1.21 mW at idle), because the distribution described under Clocks replaces the
tree builder's buffered trunk and its delay buffers. The registers, the logic and the SRAMs draw
within 0.1 mW of what they drew in release 1.0.2.

At idle, 1.19 mW of the clock tree is drawn by the cells ahead of the clock gates (the root buffer,
the spines and their taps). The registers that still draw power are the 78 flops outside the gates
(``u_regs``, ``u_axi_slave``, ``u_ingress`` and the reset synchronizers). The reports name their
run, tree-03.

``make spare-filled-power`` writes one report for each load into
``build/limpet_wdm_spare1_fill1/power``: ``power_full.rpt``, ``power_idle.rpt`` and
``power_partial.rpt``. Each names its run, test, window, corner and parasitics, and gives the split
above, the power of each unit with its SRAMs apart, and the two ratios and the share of gated flops
against their limits. ``power_full.rpt`` also gives power and cell area by cell class. ``power.rpt``
holds the checks of all three loads.

What the chip provides
======================

- ``clk`` and ``ctrl_clk`` from one source with aligned rising edges, delivered with the latency
  that the block's insertion delay asks for, the ``ctrl_clk`` edge at its pin within 0.036 ns
  before and 0.143 ns after the ``clk`` edge at its pin at every corner, and both running through
  every reset.
- ``rst_n`` and ``ctrl_rst_n`` held low for at least their minimum lengths.
- ``scan_en`` and ``test_mode`` held at 0 outside test.
- Drivers and loads within the budgets above. The block's constraints assume an
  ``sg13g2_buf_2`` driving each input and 10 fF on each output.
- TopMetal2 straps for VDD and VSS over the block, east-west every 150 um, joined to the block's
  TopMetal1 straps where they cross, and the TopMetal2 spacing rule (TM2.bR) among them.
- Antenna protection of the chip's own long nets into the block's inputs, since the abstract states
  only the gate area inside the block.
