=================
Integration notes
=================

Biberach-NHT is delivered as one hard block, ``nht_top``, with 14 SRAM banks
and 7,168 table entries. The chip sees it through the ports that Biberach-NHT
ports and registers specifies and through the views that ``make views``
writes from the final layout. Release 1.2 is the layout of release 1.1
(run 29) with a metal-only change that makes error injection one-shot and
sets the revision in ID (section Revisions). Its sign-off is run 31, and
every figure on this page comes from it unless the table names another run.
Release 1.1 added spare cells and an ECO stage to the layout of release 1.0
(run 25). This page lists what the chip top must provide and what it can
expect.

Revisions
=========

ID[7:0] holds the revision of the silicon, and every metal change steps it.
Software can tell the two revisions apart by reading ID. The ports, pins and
outline are those of release 1.1, which sign-off's frozen check holds (run
31). The views are rebuilt from the layout of release 1.2 and list the supply
pins first. The sign-off timing of the two releases agrees to 0.01 ps.

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 56

   * - Release
     - ID
     - Masks changed
     - Register behaviour
   * - 1.1
     - 0x4E48_5401
     - (all)
     - INJECT stays armed for every later row write until it is rewritten
   * - 1.2
     - 0x4E48_5402
     - M1 to M4, V1 to V3
     - INJECT is one-shot: the row write that used it clears enable A,
       enable B and both entry selects as it completes (Biberach-NHT ports
       and registers, section Table commands)

A driver that has to serve both revisions writes INJECT before each row
write that injects and clears it after, which gives the same result on both.

The derivative ``nht16`` (16 banks, 8,192 entries) reads the same ID as
release 1.2 and PARAMS 0x2000_0010, against 0x1C00_000E for ``nht``, so a
driver tells the levels apart by PARAMS. It has the same ports and pin
order on an outline of 342.360 x 215.460 um (the plan, Derivative nht16). Its
second full pass passes sign-off and every target check but global routing,
which leaves four gcell edges one track over (run 39). It has no hand-off
views yet, so these notes and the views describe release 1.2 alone.

Views
=====

.. list-table::
   :header-rows: 1

   * - View
     - Written by
     - Notes
   * - GDS
     - ``make views``
     - the final layout merged with the kit's cell layouts, with the SRAM as
       a black box (Limits of the views)
   * - LEF
     - ``make views``, committed in ``views/``
     - abstract with signal pins on M4 (west and east) and M5 (north) and
       supply pins on M8 and M9
   * - Liberty, one file per corner (SS, TT, FF)
     - ``make views``, committed in ``views/``
     - timing models of func mode, each corner written in a session of its
       own, so that the fast model does not take slow delays
   * - netlist
     - ``make views``
     - the routed netlist, with the scan chains stitched
   * - SPEF, one file per corner
     - ``make views``
     - extracted from the final layout. ASAP7 has one set of RC rules, so
       the three files are the same extraction.
   * - SDC, one file per mode
     - ``make views``
     - ``func`` and ``shift``, written flat from the block's constraints with
       the port budgets resolved on the final layout

The committed LEF and Liberty files must equal the ones that ``make views``
builds from the final layout, and sign-off compares the two.
``make views_commit`` renews the committed copies once the views have passed
their checks (Target checks, section Hand-off views).

Clocks
======

``core_clk`` runs at 1,190.4 MHz from the switch PLL. ``cfg_clk`` must be
``core_clk`` divided by two beside the PLL with its rising edges aligned to
``core_clk`` rising edges, because paths between the two are timed as
synchronous one-cycle paths and there is no synchronizer between them.
``scan_clk`` (200 MHz) is only used in shift mode. The three clocks enter on
the north edge about 9 um west of its middle.

Inside the block each functional clock passes a clock mux, which selects
``scan_clk`` when ``scan_mode`` is high, and then a tree of SLVT buffers and
clock gates. The tree balances every register and SRAM clock pin of a clock
to one arrival, apart from the credit registers of the skew schedule below.

Insertion delay
---------------

The timing models carry the insertion delay of ``core_clk`` and ``cfg_clk``
as clock-tree arcs at their clock pins. The earliest and latest columns below
are those arcs at a clock edge with no slew. They grow with the slew at the
pin, by about 8 ps at SS for a 40 ps slew. The mean columns and all figures
of ``scan_clk`` are in no view. We measured them on the netlist and extraction
of the views in OpenSTA, one corner per session, ``scan_clk`` with
``scan_mode`` high and the clock gates open. The same sessions gave the
models' arcs back within 0.2 ps and without derates, so the arcs carry none.

.. list-table:: Clock insertion delay at an ideal edge, rising, no derates (run 29)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ps)
     - Mean of the flops (ps)
     - Latest (ps)
   * - ``core_clk``
     - SS
     - 233.6
     - 269.6
     - 313.8
   * - ``core_clk``
     - TT
     - 185.9
     - 208.0
     - 241.6
   * - ``core_clk``
     - FF
     - 158.9
     - 175.3
     - 203.7
   * - ``cfg_clk``
     - SS
     - 253.3
     - 258.5
     - 264.0
   * - ``cfg_clk``
     - TT
     - 192.6
     - 196.4
     - 201.0
   * - ``cfg_clk``
     - FF
     - 158.5
     - 161.8
     - 166.3
   * - ``scan_clk``, shift mode
     - SS
     - 262.8
     - 298.8
     - 343.7
   * - ``scan_clk``, shift mode
     - TT
     - 206.2
     - 228.0
     - 262.2
   * - ``scan_clk``, shift mode
     - FF
     - 173.9
     - 190.3
     - 219.0

The earliest figure is the early arrival at the earliest sink, and the latest
is the late arrival at the latest sink. At SS and TT the latest sink of
``core_clk`` and of ``scan_clk`` is a credit register. At FF it is a bank or
configuration register, less than 0.5 ps later than the latest credit
register. The mean takes each flop midway between its early and late arrival.

The block's port budgets are placed at that mean arrival of each clock's
registers, so the chip's tree must balance each clock pin such that this mean
lines up with the chip's own registers at the block's ports. A tree that
balances to the models' latest arc instead would clock the block's port
registers about 44 ps ahead of the chip's at SS, more than the 42 ps (5% of
the period) that the block's own sign-off allows its port registers.

The block's own reports give the same tree with the ``BUFx2_ASAP7_75t_R``
driving cell of the constraints at the clock pins, which the models leave out.
Against an ideal edge that cell adds about 10 ps at SS and 4.5 ps at FF. The
flow's clock report of the timing stage takes each register midway between
its early and late arrival with the 5% derates. The skew schedule takes the
late arrival without derates.

.. list-table:: Insertion delay in the block's reports (run 29)
   :header-rows: 1

   * - Figure
     - SS (ps)
     - FF (ps)
     - Report
   * - ``core_clk`` mean, all registers
     - 280.1
     - 180.0
     - flow's clock report
   * - ``cfg_clk`` mean, all registers
     - 267.2
     - 165.8
     - flow's clock report
   * - ``core_clk`` mean, registers and SRAM clock pins
     - 288.0
     - 184.4
     - Skew schedule
   * - ``core_clk`` latest sink
     - 324.4
     - 208.4
     - Skew schedule
   * - ``cfg_clk`` mean
     - 271.6
     - 168.1
     - Skew schedule

The specification limits the ``core_clk`` insertion delay to 350 ps at SS.
The clock check of ``make targets``, whose figure counts for that target,
reads sign-off's own SS parasitics of the final layout. On those of run 29
it measures 290.9 ps on average and 325.6 ps at the latest sink, a credit
register, and puts the ``cfg_clk`` mean 21.2 ps before the ``core_clk`` mean
against the specification's 80 ps.

Clock crossings
---------------

The paths between ``core_clk`` and ``cfg_clk`` are timed inside the block
with the two edges aligned at the clock pins. The timing models hold no arc
between the two clocks, so the chip's own timing cannot check these paths. We
timed them in the same OpenSTA sessions with the derates and the clock
uncertainty of the functional constraints:

.. list-table:: Worst crossing paths at aligned clock pins (run 29)
   :header-rows: 1

   * - From
     - To
     - Hold slack at FF (ps)
     - Setup slack at SS (ps)
   * - ``core_clk``
     - ``cfg_clk``
     - 41.6
     - 112.2
   * - ``cfg_clk``
     - ``core_clk``
     - 51.8
     - 95.1

A skew between the two clock pins moves one of the two hold slacks down by
the same amount. The chip must therefore deliver both edges to the pins with
the same insertion delay, and keep any difference between them well inside
41 ps at FF.

Skew schedule
=============

The schedule has one group. The 112 ingress credit registers
(``*u_ingress.credit_*``, 28 in each ingress) are planned 30 ps after the
other registers. They end the hash of ``req_index``, the longest input stage,
and the paths that start at them have over 300 ps to spare.

Each credit register has a delay buffer of its own on its clock pin, which
clocks no other sink. The buffer comes in three threshold flavours of one
footprint, and the ECO stage gives each buffer the flavour that lands its
register nearest the plan on the routed layout. In run 29, 55 buffers are
``BUFx2_ASAP7_75t_SL``, 55 are ``BUFx2_ASAP7_75t_R`` and 2 are
``BUFx2_ASAP7_75t_L``. The plan follows from the worst credit register. The
offset that a register needs is its achieved offset less its setup slack at
SS plus the flow's setup margin of 20 ps, and the worst one needed +27.2 ps
in run 27. The plan of +30 ps keeps that margin with 2.8 ps to spare (the
plan, Skew schedule).

.. list-table:: Credit registers from the mean of the unshifted flops (run 29)
   :header-rows: 1

   * - Source
     - Planned (ps)
     - SS mean (ps)
     - SS range (ps)
     - FF mean (ps)
     - FF range (ps)
   * - flow's clock report, as the ECO stage sets it
     - +30
     - +30.6
     - +27.0 to +34.2
     - +18.4
     - +15.3 to +22.5
   * - Skew schedule
     - +30
     - +32.8
     - +28.8 to +36.8
     - +19.4
     - +16.1 to +23.9
   * - clock check of ``make targets``, sign-off's parasitics
     - +30
     - +31.4
     - +28.0 to +35.1
     -
     -

For the chip's own paths this group matters only at the request inputs. The
credit registers end every path from ``req_valid`` and ``req_index`` and
start none that reaches an output port. Their late clock gives the chip's
paths into those inputs more setup time and less hold margin. The models'
setup and hold times at those inputs include it, so the chip needs no
exception for it. Its scan chain begins and ends on unshifted registers, so
the scan ports see no offset either.

All other registers sit on the clock mean. Sign-off holds every register on
a port path within 5% of the period of its clock's mean arrival at each
corner, which is 42 ps for ``core_clk`` and 84 ps for ``cfg_clk``. The latest
of them is a credit register at +36.4 ps at SS, and the ``cfg_clk`` port
registers lie within 2.3 ps of their mean (Skew schedule, section Port
registers). Views before run 23 clocked the bank result registers 120 ps
early and the port registers 20 ps early. Neither offset remains.

Timing model
============

The models are extracted from the routed block with its parasitics, so their
arcs include the block's clock tree. The setup and hold times at the inputs
also include the block's 5% derates. The clock-to-output and clock-tree arcs
carry no derate, so the chip must time the block with the same cell-delay
derates as its own cells (``set_timing_derate -cell_delay``, 0.95 early and
1.05 late), which the block's SDC also sets. With those derates the models
must agree with the block's own timing within 8 ps at every corner. On run 29
the largest difference was 4.9 ps, a hold time of ``req_index[23]`` at SS that
the model gives longer than the layout, and every setup time and
clock-to-output agreed within 0.9 ps (Target checks, section Hand-off views).

The models of run 29 give a minimum period of 814.9 ps for ``core_clk`` at
SS, 595.2 ps at TT and 488.5 ps at FF. At SS it comes from the bank loop,
whose worst path ends at an SRAM address pin, so it is an estimate (Limits of
the views).

The area of the models is the Liberty area of the block's cells and SRAMs
(30,502 um2 in run 29), not its outline, which the LEF gives (321.462 x
201.960 um).
The models give no leakage or power.

Resets
======

``core_rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and may be
driven from any clock or none. Each passes a two-flop synchronizer clocked by
``cfg_clk``, and both clocks must run while either reset is asserted. They
can be applied alone or together, and neither alone disturbs the other domain
beyond the rules of Biberach-NHT ports and registers (section Resets).

.. list-table:: Minimum reset length at the pin
   :header-rows: 1

   * - Reset
     - Low for at least
   * - ``core_rst_n``
     - 4 ``cfg_clk`` cycles (8 ``core_clk`` cycles)
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles

The four-state reset check of ``make targets`` holds the pins low for exactly
these lengths and found no control output unknown afterwards (run 29). After
the core reset ends at synchronizer edge E, ``req_ready`` is high in cycle E
and the first lookup can be accepted at E+1. The first AXI transfer after
either reset is accepted at the second ``cfg_clk`` edge after E.

Modes and scan
==============

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``core_clk``, ``cfg_clk``
   * - shift
     - 1
     - 1
     - ``scan_clk`` on both trees

Both pins must be static in each mode. The specification asks for these two
modes, and capture mode is not signed off. In shift mode ``scan_in`` and
``scan_out`` are timed on ``scan_clk`` with 760 ps of input and output delay.
In func mode the scan outputs follow the last flop of each chain and carry no
meaning.

Every functional flop is a scan flop, and the clock gates take ``scan_en`` on
their scan enable, so all 9,461 flops shift. The 98 spare flops have their
clock tied low and are on no chain (section Spare cells). The eight chains run from ``scan_in[k]`` to
``scan_out[k]``. Each holds the flops of one clock and one offset group,
stitched by location in vertical stripes that are walked north to south in
bands of alternating direction. The ports, west to east, take the chains in
the order of their first flop from west to east, so ``scan_in[7]`` is the
westmost. The exact order of the flops is that of the ``SI`` connections in
the netlist view.

Every SDFH scan flop drives only ``QN``, so each flop inverts the shift data,
and repair added inverters on some chain nets. A chain inverts end to end
where the count of its inverting stages is odd. The scan shift check of
``make targets`` shifted a pattern through all eight chains on the final
layout:

.. list-table:: Scan chains (run 29)
   :header-rows: 1

   * - Chain
     - Flops
     - Clock
     - Inverting stages
     - ``scan_out`` against ``scan_in``
   * - 0
     - 1,515
     - ``core_clk``
     - 1,517
     - inverted
   * - 1
     - 1,516
     - ``core_clk``
     - 1,524
     - not inverted
   * - 2
     - 1,516
     - ``core_clk``
     - 1,524
     - not inverted
   * - 3
     - 254
     - ``cfg_clk``
     - 268
     - not inverted
   * - 4
     - 1,516
     - ``core_clk``
     - 1,536
     - not inverted
   * - 5
     - 1,516
     - ``core_clk``
     - 1,528
     - not inverted
   * - 6
     - 1,514
     - ``core_clk``
     - 1,590
     - not inverted
   * - 7
     - 114
     - ``core_clk``, the 112 credit registers with one unshifted register at each end
     - 120
     - not inverted

Chain lengths and inversions follow the layout, so the tester patterns must
take them from the netlist of the release.

The table SRAMs are clocked by ``scan_clk`` in shift mode, and nothing blocks
their write enables while the flops shift, so a shift can write any row. The
table must be written again after scan, as after power-up, and both resets
must be applied before func mode.

Floorplan and pins
==================

The outline is a rectangle 1.6 times wider than tall, 321.462 x 201.960 um.
Requests and ``req_ready`` are on the west edge and results on the east edge,
each pipe within its own quarter of the core height, pipe 0 northmost on both
edges. AXI, clocks, resets and scan pins are on the north edge near its
middle. Every signal pin is a 0.024 x 0.084 um shape at the edge. The order of
the bits within a pipe's group is the pin placer's and is not sorted, so it
must be taken from the LEF.

.. list-table:: Signal pins in the LEF, from its lower left corner (run 29)
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span (um)
   * - west
     - M4
     - ``req_valid``, ``req_ready``, ``req_index`` of pipe 0
     - 15
     - y 150.540 to 151.884
   * - west
     - M4
     - the same of pipe 1
     - 15
     - y 102.924 to 105.516
   * - west
     - M4
     - the same of pipe 2
     - 15
     - y 99.564 to 100.908
   * - west
     - M4
     - the same of pipe 3
     - 15
     - y 50.028 to 51.372
   * - east
     - M4
     - ``rsp_valid``, ``rsp_uncorrectable``, ``rsp_data`` of pipe 0
     - 59
     - y 150.540 to 156.108
   * - east
     - M4
     - the same of pipe 1
     - 59
     - y 101.004 to 119.916
   * - east
     - M4
     - the same of pipe 2
     - 59
     - y 80.076 to 100.908
   * - east
     - M4
     - the same of pipe 3
     - 59
     - y 44.748 to 51.372
   * - north
     - M5
     - AXI4-Lite, clocks, resets, scan
     - 135
     - x 130.764 to 190.668

.. list-table:: Control pins on the north edge (run 29)
   :header-rows: 1

   * - Pin
     - x (um)
   * - ``scan_in[7]`` to ``scan_in[0]``, west to east
     - 130.764 to 131.436
   * - ``scan_en``
     - 135.660
   * - ``scan_mode``
     - 151.788
   * - ``scan_clk``
     - 151.884
   * - ``core_rst_n``
     - 151.980
   * - ``core_clk``
     - 152.076
   * - ``cfg_rst_n``
     - 152.172
   * - ``cfg_clk``
     - 152.268
   * - ``scan_out[7]`` to ``scan_out[0]``, west to east
     - 189.996 to 190.668

Signal routing inside the block uses M1 to M7. The LEF abstract closes M1 to
M7 and the threshold-voltage layers over the whole outline, so the chip
routes around the block on those layers. M8 and M9 carry only the supply pins
and are left open around them, so that the chip's grid can reach the pins and
its wires can cross the block between them.

Power
=====

VDD and VSS are block pins on the straps of the block's grid. The straps of
the two nets alternate, 3.2 um apart from centre to centre, and every pair
repeats at 21.6 um.

.. list-table:: Supply pins (run 29)
   :header-rows: 1

   * - Pin
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - Extent (um)
   * - VDD, VSS
     - M8
     - 9 each, horizontal
     - 1.6
     - 21.6
     - x 1.998 to 319.464
   * - VDD, VSS
     - M9
     - 15 each, vertical
     - 1.6
     - 21.6
     - y 1.881 to 200.079

Sign-off analyses the block's own static IR drop at SS with 4 mW for each
SRAM and the logic's power from the activity of the ``workload`` run. The
specification limits static IR drop to 3% per rail, 18.9 mV at 0.63 V. The
drops of the block and the chip's grid add, so the limit is shared between
them, and the chip must keep its own drop to the block's pins below 3% minus
the block's share.

.. list-table:: Static IR drop per rail at SS
   :header-rows: 1

   * - Share
     - Limit
     - Measured
   * - block, at its M8 and M9 pins
     - part of 3% (18.9 mV)
     - VDD 8.5 mV (1.34%), VSS 9.8 mV (1.56%), about half of the 3%, in the
       sign-off of run 29 with ideal supplies at the 15 M9 pin shapes of each
       net
   * - chip grid, up to the block's pins
     - 3% less the block's figure
     - chip's own analysis

Spare cells
===========

The layout carries 780 spare cells, so that a fix found after release can be
made in metal alone (the plan, Spare cells). Global placement adds them right
after the scan chains are stitched. Each region of the floorplan gets spares
in proportion to the cells that it holds, and within a region they stand in
clusters among the logic, never on an SRAM. A cell belongs to the region of
the register or SRAM that it serves, so the spares of a bank channel follow
the logic of its two banks wherever it was placed.

.. list-table:: Spare cells by region (run 29, cells counted at global placement)
   :header-rows: 1

   * - Region
     - Placed cells
     - Spares
     - Clusters
   * - return crossbar
     - 38,531
     - 426
     - 39
   * - reorder-buffer column
     - 4,780
     - 53
     - 7
   * - channel of banks 0 and 1
     - 3,328
     - 37
     - 5
   * - table port
     - 3,268
     - 36
     - 5
   * - channel of banks 9 and 10
     - 3,147
     - 35
     - 4
   * - channel of banks 7 and 8
     - 2,941
     - 33
     - 4
   * - channel of banks 2 and 3
     - 2,891
     - 32
     - 4
   * - channel of banks 4 and 5
     - 2,847
     - 31
     - 4
   * - channel of banks 11 and 12
     - 2,827
     - 31
     - 4
   * - ingress strip
     - 1,726
     - 19
     - 2
   * - AXI slave and top-level logic
     - 1,493
     - 16
     - 2
   * - pin face of bank 6
     - 1,403
     - 16
     - 2
   * - pin face of bank 13
     - 1,365
     - 15
     - 2
   * - total
     - 70,547
     - 780
     - 84

.. list-table:: Spare cell kinds (run 29)
   :header-rows: 1

   * - Cell
     - Flavour
     - Count
   * - ``NAND2x1_ASAP7_75t_R``
     - RVT
     - 102
   * - ``NOR2x1_ASAP7_75t_R``
     - RVT
     - 101
   * - ``AOI21x1_ASAP7_75t_R``
     - RVT
     - 50
   * - ``OAI21x1_ASAP7_75t_R``
     - RVT
     - 48
   * - ``AOI22x1_ASAP7_75t_R``
     - RVT
     - 47
   * - ``OAI22x1_ASAP7_75t_R``
     - RVT
     - 47
   * - ``AO22x1_ASAP7_75t_R``
     - RVT
     - 48
   * - ``XOR2x1_ASAP7_75t_R``
     - RVT
     - 44
   * - ``INVx2_ASAP7_75t_L``
     - LVT
     - 100
   * - ``BUFx2_ASAP7_75t_L``
     - LVT
     - 95
   * - ``SDFHx1_ASAP7_75t_R``
     - RVT
     - 98
   * - ``TIELOx1_ASAP7_75t_R``
     - RVT
     - 84, one per cluster, not a spare

The spares are named ``spare_<region>_<n>`` and their ties
``spare_tie_<region>_<n>``. One ``TIELOx1`` in each cluster holds every input
of its spares low, and their outputs are left open. The spare gates, the ties
and the tie nets carry the database's do-not-touch flag, so the flow's repairs
neither size nor remove them. The spare flops carry no flag, because the
clock tree builder stops at a do-not-touch flop. Their clock, data, scan
input and scan enable are tied low instead, so they are on no clock tree and
no scan chain, and they start and end no timing path. No spare is SLVT.

Release 1.2 takes nine of the spares and one tie (the plan, Metal changes).
The spares left by region are listed below. The spare gates that a fix takes
lose their do-not-touch flag.

.. list-table:: Spares left after release 1.2 (run 30)
   :header-rows: 1

   * - Region
     - Spares
     - Taken by release 1.2
     - Left
   * - AXI slave and top-level logic
     - 16
     - 6 (two NAND2, NOR2, two inverters, AO22)
     - 10
   * - table port
     - 36
     - 3 (NAND2, inverter, AO22)
     - 33
   * - every other region
     - 728
     - 0
     - 728
   * - total
     - 780
     - 9
     - 771

A later fix works as release 1.2 did. It adds a folder under ``eco/`` with
the RTL and testbench patches and a netlist patch, and the flow rebuilds the
base, checks its digest, applies the patch and routes the changed nets alone
on the layers that the fix may change. A spare flop that a fix uses takes
its clock from the nearest leaf buffer of the register tree and stays off the
scan chains.

ECO stage
=========

The flow runs an ECO stage on the routed database, between routing and fill
(the plan, ECO stage). It extracts the layout with the flow's own rules and
times both modes at SS and FF in one session. It first sets the flavour of
each credit delay buffer, then repairs slew, setup and hold, and routes again
only the nets that reach a new or changed cell. A routed cell never moves.
The credit delay buffers change only their flavour, which keeps the width,
and every other routed cell is held against resizing, because a wider cell of
the same footprint would push its routed neighbours aside. Repair therefore
only adds buffers. The stage fails if a routed cell has moved, on any end
that still misses its margin, on a slew or capacitance violation and on any
router violation.

.. list-table:: Margins of the ECO stage
   :header-rows: 1

   * - Check
     - Margin
   * - setup at SS, both modes
     - 20 ps
   * - slew
     - 10%
   * - hold at FF, both modes
     - 20 ps

The stage writes its report to ``build/nht/eco/eco.txt``. Routing had left
hold at FF short of the margin, and the stage added hold buffers only:

.. list-table:: ECO stage report (run 29)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup at SS, func
     - 25.06 ps
     - 23.88 ps
   * - hold at FF, func
     - 7.54 ps, 177 ends under 20 ps
     - 20.05 ps, none under 20 ps
   * - hold at FF, shift
     - 7.54 ps, 182 ends under 20 ps
     - 20.05 ps, none under 20 ps
   * - credit offsets at SS
     - +29.8 ps, +20.0 to +40.0
     - +30.6 ps, +27.0 to +34.2
   * - slew and capacitance violations
     - 0
     - 0
   * - cells added, cells changed
     -
     - 197 hold buffers, 110 credit delay buffers of another flavour
   * - nets routed again
     -
     - 514

Sign-off holds the stage to the routed database. The ``[frozen]`` table of
its configuration starts from the routed DEF and keeps the ports, logic,
placement, pins, pin order and outline, so no routed cell may move or go. The
clock tree is not held, because the credit delay buffers belong to it. In
the sign-off of run 29 the check passed on all six items.

A late fix from the chip team follows the same path. It is written as a
scripted ECO on the routed database, which uses the spare cells and keeps
what the ``[frozen]`` table holds, so that the design's RTL and scripts stay
as they are and ``make`` still rebuilds the database. The fix then ends with
``make final gds views`` and a sign-off run, which checks the changed layout
against the same limits and the frozen items.

Limits of the views
===================

The SRAM (``fakeram_256x128``) has one timing view, typical at 0.70 V and
25 C, and every corner of the block uses it. Sign-off derates it by 10%
instead. Every figure of a path through an SRAM is therefore an estimate,
such as the models' minimum period and the block's internal setup and hold
at the SRAM pins. The port arcs of the models do not pass through an SRAM,
but the clock tree in them also drives the 14 SRAM clock pins, whose load
comes from the same view.

The timing models cover func mode only, with ``scan_en`` and ``scan_mode``
held low. They hold no shift or capture mode, and ``scan_clk``, ``scan_en``
and ``scan_mode`` have no arcs. The arcs at ``scan_in`` and ``scan_out`` are
on ``core_clk``, as func mode times them. Shift mode must be timed on the
netlist and SPEF views with the flat ``shift`` SDC. That SDC holds
``scan_en`` at 1, and with the enable held high OpenSTA 3.1 passes only the
falling edge through the ``ICGx4`` clock gates, so 6,496 of the 9,461 flops
get no rising clock and go untimed. Sign-off and the router time them. A
chip that times shift mode in OpenSTA should leave ``scan_en`` free, as the
figures of ``scan_clk`` above do.

The kit has no layout of the SRAM. The GDS holds each SRAM as an empty cell,
``fakeram_256x128``, at its place, and the merge of run 29 reported it as
the only cell without layout. The chip must insert the SRAM layout there, or
keep the SRAMs as black boxes in its own DRC and LVS, as the block's
LVS does.
