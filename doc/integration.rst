=================
Integration notes
=================

Biberach-NHT is delivered as one hard block, ``nht_top``, at three levels.
Release 1.3 is level ``nht`` with 14 SRAM banks and 7,168 table entries, and
it stays the signed-off product of that size. Version 2.2 is level
``nht16``, the derivative with 16 banks that hold the whole table of 8,192
entries on an outline of its own (the plan, Derivative nht16). Version 3.0
is level ``nht16_1250``, ``nht16`` at 1,250 MHz in the same place on the
chip (section Grade nht16_1250). The chip sees each level through the ports
that Biberach-NHT ports and registers specifies and through the views that
``make views`` and ``make DESIGN=<level> views`` write from the released
layouts. Apart from section Grade nht16_1250, this page covers ``nht`` and
``nht16``.

All three carry revision 3, a metal-only change that keeps ``axi_bvalid``
and ``axi_rvalid`` low in every cycle of a cfg reset (the plan, Metal
changes). It moves no cell, pin or clock wire, so the clocks, pins, outline,
grid and spares of each level are those of the layout that it changes:
release 1.2 for release 1.3, version 2.1 for version 2.2, and the grade's
layout of run 52 for version 3.0. Timing, power and IR drop of revision 3
come from its sign-offs, runs 53 and 54. Figures on this page that name an earlier
run were measured on the layout before the metal change.

Release 1.2 is the layout of release 1.1 (run 29) with a metal-only change
that makes error injection one-shot and sets the revision in ID (section
Levels and revisions). Its sign-off is run 31, and every figure of release
1.2 on this page comes from it unless the table names another run. Release
1.1 added spare cells and an ECO stage to the layout of release 1.0 (run 25).

Version 2.0 of ``nht16`` was the final layout of the derivative's second
full pass, final DEF f46f6036, signed off in run 44. Version 2.1 is that
layout with power recovered (the plan, Power recovery): 24,844 cells took a
slower threshold flavour, and 406 leaf buffers of the clock tree the LVT
one. Every wire, via, pin, cell place and fill cell is that of version 2.0,
so only the threshold-voltage layers differ. Its final DEF has the digest
f51576fc. Its whole sign-off is run 48, and its release run from a clean
checkout of commit 8439b07 is run 49, which gave the same figures and also
signed release 1.2 off again. The figures of ``nht16`` on this page are
those of version 2.1 where the recovery changes them (timing, clocks,
power, IR drop, views), and those of version 2.0's layout elsewhere (pins,
outline, grid, spares), which version 2.1 keeps. Figures that we measured
name the make target and script that made them. This page lists what the
chip top must provide and what it can expect from each level.

Levels and revisions
====================

ID[7:0] holds the revision of the silicon, and every metal change steps it.
PARAMS gives the number of entries in [31:16] and the number of banks in
[4:0]. Each version of ``nht16`` and ``nht16_1250`` has the register block of
the release of ``nht`` with the same revision and reads the same ID, so
software tells the levels apart by PARAMS and the revisions of a level by
ID. Release 1.3 and versions 2.2 and 3.0 read 0x4E48_5403.

.. list-table::
   :header-rows: 1
   :widths: 9 9 13 13 16 40

   * - Version
     - Level
     - ID
     - PARAMS
     - Masks changed
     - Register behaviour
   * - 1.1
     - ``nht``
     - 0x4E48_5401
     - 0x1C00_000E
     - (all)
     - INJECT stays armed for every later row write until it is rewritten
   * - 1.2
     - ``nht``
     - 0x4E48_5402
     - 0x1C00_000E
     - M1 to M4, V1 to V3
     - INJECT is one-shot: the row write that used it clears enable A,
       enable B and both entry selects as it completes (Biberach-NHT ports
       and registers, section Table commands)
   * - 2.0
     - ``nht16``
     - 0x4E48_5402
     - 0x2000_0010
     - (all, a layout of its own)
     - as release 1.2
   * - 2.1
     - ``nht16``
     - 0x4E48_5402
     - 0x2000_0010
     - threshold-voltage layers only
     - as release 1.2
   * - 1.3
     - ``nht``
     - 0x4E48_5403
     - 0x1C00_000E
     - M1 to M4, V1 to V3 of release 1.2
     - ``axi_bvalid`` and ``axi_rvalid`` low in every cycle of a cfg reset
       (Biberach-NHT ports and registers, section Resets); earlier
       revisions clear them at the first cfg_clk edge of the reset
   * - 2.2
     - ``nht16``
     - 0x4E48_5403
     - 0x2000_0010
     - M1 to M4, V1 to V3 of version 2.1
     - as release 1.3
   * - 3.0
     - ``nht16_1250``
     - 0x4E48_5403
     - 0x2000_0010
     - M1 to M4, V1 to V3 of the grade's layout of run 52
     - as release 1.3, at 1,250 MHz

Version 2.1 changes no logic, so software reads it exactly as version 2.0.
A driver that has to serve every version writes INJECT before each row write
that injects and clears it after, which gives the same result on all of them.
A driver that reads PARAMS 0x2000_0010 may use every 13-bit index and name
banks 0 to 15 in table commands. With 0x1C00_000E the indexes from 0x1C00 up
are out of range, and a command that names bank 14 or 15 gets SLVERR
(Biberach-NHT ports and registers, sections Out-of-range index and AXI
behaviour).

The ports, pins and outline of releases 1.2 and 1.3 are those of release
1.1, and those of versions 2.2 and 3.0 those of version 2.1 and of the
grade's layout of run 52, which sign-off's frozen check holds (runs 31 and
53). The views are rebuilt from the released layouts, whose databases are
read from their DEF after the metal change, and list the supply pins first.

Differences between the levels
------------------------------

The two levels have the same ports, clocks, modes, port budgets and targets,
and the same function apart from the table size. Everything that the chip
sees differently is listed here and detailed in the sections below.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 1.3 (``nht``)
     - Version 2.2 (``nht16``)
   * - SRAM banks, table entries
     - 14, 7,168
     - 16, 8,192
   * - Bank of index i (the plan, Index mapping)
     - 2 * ((i[12:10] + i[3:1]) mod 7) + i[0], indexes from 0x1C00 up out
       of range and counted in RANGE
     - i[3:0] ^ i[7:4] ^ i[11:8], every index in range
   * - PARAMS, ID
     - 0x1C00_000E, 0x4E48_5403
     - 0x2000_0010, 0x4E48_5403
   * - Signal ports and their order in the netlist and LEF
     - 431
     - the same
   * - Pin positions
     - section Floorplan and pins
     - other positions, and another order in most groups
   * - Outline
     - 321.462 x 201.960 um
     - 342.360 x 215.460 um
   * - Cells synthesized, placed
     - 56,747 (revision 3's RTL, runs 53 and 54), 79,631
     - 66,178 (revision 3's RTL, runs 53 and 54), 98,365
   * - Scan flops, spare flops
     - 9,461, 98
     - 10,090, 116
   * - Clock gates in the layout
     - 182, as synthesized
     - 770, copied by the tree builder from the 200 of the netlist
   * - Credit registers
     - 112
     - 128
   * - ``core_clk`` insertion delay at SS, ideal edge, mean and latest
     - 269.6 ps, 313.8 ps (run 29)
     - 267.6 ps, 317.9 ps (``make insertion``)
   * - Supply straps per net on M8, M9
     - 9, 15
     - 10, 16
   * - Static IR drop at SS, worse rail
     - 1.56% (9.8 mV)
     - 1.41% (8.9 mV) (run 48)
   * - Power in the ``workload`` run at SS, sign-off's corner
     - 123.0 mW, of it 103.0 mW the SRAMs
     - 141.6 mW, of it 117.7 mW the SRAMs (run 48)
   * - Spare cells
     - 780, of them 768 left (runs 30 and 53)
     - 935, of them 930 left (run 53)
   * - Library names of the timing models
     - ``nht_top_ss``, ``nht_top_tt``, ``nht_top_ff``
     - ``nht16_top_ss``, ``nht16_top_tt``, ``nht16_top_ff``
   * - Sign-off
     - runs 53 and 54, SIGNOFF PASS, every target met but global routing,
       which leaves one M2 gcell edge one track over (run 27)
     - runs 53 and 54, SIGNOFF PASS, every target met but global routing,
       which leaves four gcell edges under bank 15 one track over (run 39)

Views
=====

The views of release 1.3 are written to ``build/nht_1_3/views`` and those of
version 2.2 to ``build/nht16_2_2/views``. Every file name carries the level.

.. list-table::
   :header-rows: 1
   :widths: 20 24 20 36

   * - View
     - Files, ``nht`` and ``nht16``
     - Written by
     - Notes
   * - GDS
     - ``nht.gds``, ``nht16.gds``
     - ``make views``
     - the final layout merged with the kit's cell layouts, with the SRAM as
       a black box (Limits of the views)
   * - LEF
     - ``nht.lef``, ``nht16.lef``
     - ``make views``, committed in ``views/``
     - abstract with signal pins on M4 (west and east) and M5 (north) and
       supply pins on M8 and M9
   * - Liberty, one file per corner (SS, TT, FF)
     - ``nht_ss.lib`` and so on, ``nht16_ss.lib`` and so on
     - ``make views``, committed in ``views/``
     - timing models of func mode, each corner written in a session of its
       own, so that the fast model does not take slow delays
   * - netlist
     - ``nht.v``, ``nht16.v``
     - ``make views``
     - the routed netlist, with the scan chains stitched
   * - SPEF, one file per corner
     - ``nht_ss.spef`` and so on, ``nht16_ss.spef`` and so on
     - ``make views``
     - extracted from the final layout. ASAP7 has one set of RC rules, so
       the three files are the same extraction.
   * - SDC, one file per mode
     - ``nht_func.sdc``, ``nht_shift.sdc``, ``nht16_func.sdc``,
       ``nht16_shift.sdc``
     - ``make views``
     - ``func`` and ``shift``, written flat from the block's constraints with
       the port budgets resolved on the final layout

Add ``DESIGN=nht16`` to each make command for version 2.2. The views of both
levels describe one cell named ``nht_top``, so a chip reads the views of one
level only. The models of ``nht16`` mark each arc that rests on the SRAM's
typical-only timing view as an estimate, which on its layout is only the
minimum period of ``core_clk``. The models of ``nht`` were handed off
without the marks. In the models of version 2.2 the minimum period of
``cfg_clk`` is the figure of the router's model writer, which lies 0.2 to
0.45 ps above the worst path between the registers of ``cfg_clk``, and a
comment at the arc gives both. Both derivative models mark ``axi_rvalid``
with the writer's attribute ``behind_joint_inputs``, because the metal
change drives it through a spare gate with both inputs on one net.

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
the north edge, about 9 um west of its middle in release 1.2 and about 12 um
west of it in ``nht16``.

Inside the block each functional clock passes a clock mux
(``u_core_clock_mux.u_mux`` and ``u_cfg_clock_mux.u_mux``), which selects
``scan_clk`` when ``scan_mode`` is high. The mux output is the root of a tree
of SLVT buffers and clock gates. The root of ``cfg_clk`` is delayed by
buffers until its mean lies within 40 ps of that of ``core_clk`` (seven
``BUFx4_ASAP7_75t_SL`` in release 1.2, six in ``nht16``). The tree balances
every register and SRAM clock pin of a clock to one arrival, apart from the
credit registers of the skew schedule below. In ``nht16`` the tree builder copied the clock
gates whose registers spread over a large area, such as the slot gates of the
reorder buffers, so its layout holds 770 gates where the netlist has 200, and
each copy clocks a local group of its gate's registers (run 39).

Insertion delay
---------------

The timing models carry the insertion delay of ``core_clk`` and ``cfg_clk``
as clock-tree arcs at their clock pins. The earliest and latest columns below
are those arcs at a clock edge with no slew. They grow with the slew at the
pin, by about 8 ps at SS for a 40 ps slew at both levels. The mean columns
and all figures of ``scan_clk`` are in no view. ``make insertion``
(``flow/report_insertion.tcl``) measures them on the netlist and extraction
of the views in OpenSTA, one corner per session, ``scan_clk`` with
``scan_mode`` high and the clock gates open. The same sessions give the
models' arcs back within 0.25 ps and without derates, so the arcs carry
none. The figures of release 1.2 are those of run 29, which ``make
insertion`` gives again within 0.05 ps on the views of release 1.2. Those of
``nht16`` come from ``make DESIGN=nht16 insertion`` on the views of version
2.1 (DEF f51576fc). Its LVT leaf buffers put the mean of ``core_clk`` at SS 4.0
ps and the latest sink 10.4 ps later than in version 2.0 (263.6 and 307.5 ps).

.. list-table:: Clock insertion delay at an ideal edge, rising, no derates, in ps
   :header-rows: 1

   * - Clock
     - Corner
     - 1.2 earliest
     - 1.2 mean of the flops
     - 1.2 latest
     - ``nht16`` earliest
     - ``nht16`` mean of the flops
     - ``nht16`` latest
   * - ``core_clk``
     - SS
     - 233.6
     - 269.6
     - 313.8
     - 238.1
     - 267.6
     - 317.9
   * - ``core_clk``
     - TT
     - 185.9
     - 208.0
     - 241.6
     - 183.5
     - 206.5
     - 242.0
   * - ``core_clk``
     - FF
     - 158.9
     - 175.3
     - 203.7
     - 154.0
     - 174.1
     - 202.0
   * - ``cfg_clk``
     - SS
     - 253.3
     - 258.5
     - 264.0
     - 242.1
     - 250.5
     - 256.5
   * - ``cfg_clk``
     - TT
     - 192.6
     - 196.4
     - 201.0
     - 187.9
     - 194.3
     - 198.9
   * - ``cfg_clk``
     - FF
     - 158.5
     - 161.8
     - 166.3
     - 157.9
     - 163.3
     - 167.3
   * - ``scan_clk``, shift mode
     - SS
     - 262.8
     - 298.8
     - 343.7
     - 265.5
     - 294.8
     - 345.9
   * - ``scan_clk``, shift mode
     - TT
     - 206.2
     - 228.0
     - 262.2
     - 202.5
     - 225.4
     - 261.3
   * - ``scan_clk``, shift mode
     - FF
     - 173.9
     - 190.3
     - 219.0
     - 168.4
     - 188.3
     - 216.6

The earliest figure is the early arrival at the earliest sink, and the latest
is the late arrival at the latest sink. The mean takes each flop midway
between its early and late arrival, and leaves the SRAM clock pins out. In
release 1.2 the latest sink of ``core_clk`` and of ``scan_clk`` is a credit
register at SS and TT. At FF it is a bank or configuration register, less
than 0.5 ps later than the latest credit register. In ``nht16`` it is a
credit register at every corner, and the earliest ``core_clk`` sink is a
queue register of bank 8.

The block's port budgets are placed at that mean arrival of each clock's
registers, so the chip's tree must balance each clock pin such that this mean
lines up with the chip's own registers at the block's ports. A tree that
balances to the models' latest arc instead would clock the block's port
registers 44.2 ps (release 1.2) or 50.3 ps (``nht16``) ahead of the chip's at
SS, more than the 42 ps (5% of the period) that the block's own sign-off
allows its port registers.

The block's own reports give the same tree with the ``BUFx2_ASAP7_75t_R``
driving cell of the constraints at the clock pins, which the models leave out.
Against an ideal edge that cell adds about 10 ps at SS and 4.5 ps at FF. The
flow's clock report of the timing stage takes each register midway between
its early and late arrival with the 5% derates. The skew schedule takes the
late arrival without derates.

.. list-table:: Insertion delay in the block's reports of release 1.2 (run 29)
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

The timing stage's clock report has not been run on ``nht16``. The ECO
stage of ``nht16`` reports its unshifted ``core_clk`` registers at 270.7 ps
on average at SS, on the flow's extraction with the derates (run 39), and the
skew schedule gives both corners (Skew schedule, section Derivative nht16).

The specification limits the ``core_clk`` insertion delay to 350 ps at SS.
The clock check of ``make targets``, whose figure counts for that target,
reads sign-off's own SS parasitics of the final layout. On those of run 29
it measures 290.9 ps on average and 325.6 ps at the latest sink, a credit
register, and puts the ``cfg_clk`` mean 21.2 ps before the ``core_clk`` mean
against the specification's 80 ps. On those of run 39 it measures 279.7 ps
on average and 314.5 ps at the latest sink of ``nht16``, again a credit
register, with the ``cfg_clk`` mean 21.5 ps before that of ``core_clk``.

Clock crossings
---------------

The paths between ``core_clk`` and ``cfg_clk`` are timed inside the block
with the two edges aligned at the clock pins. The timing models hold no arc
between the two clocks, so the chip's own timing cannot check these paths.
``make insertion`` times them in the same OpenSTA sessions with the derates
and the clock uncertainty of the functional constraints:

.. list-table:: Worst crossing paths at aligned clock pins, in ps
   :header-rows: 1

   * - From
     - To
     - Hold slack at FF, 1.2 (run 29)
     - Setup slack at SS, 1.2 (run 29)
     - Hold slack at FF, ``nht16``
     - Setup slack at SS, ``nht16``
   * - ``core_clk``
     - ``cfg_clk``
     - 41.6
     - 112.2
     - 34.5
     - 118.2
   * - ``cfg_clk``
     - ``core_clk``
     - 51.8
     - 95.1
     - 36.7
     - 135.1

On the views of release 1.2 the same sessions give the figures of run 29
within 0.1 ps, but for the setup slack from ``core_clk`` to ``cfg_clk``, which
is 107.7 ps there. In ``nht16`` the worst hold paths end at the read data
register of the AXI slave (``u_cfg.rdata_reg``) and at
``g_bank[8].u_bank.res_table``.

A skew between the two clock pins moves one of the two hold slacks down by
the same amount. The chip must therefore deliver both edges to the pins with
the same insertion delay, and keep any difference between them well inside
41 ps at FF for release 1.2 and inside 34 ps for ``nht16``.

Port budgets
------------

Both levels take the same budgets, placed at the mean arrival of the clock of
each port. The SDC views give each budget a reference pin, the clock pin of
the register nearest that mean at every corner, so the chip's tools need no
mean of their own.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Ports
     - Clock
     - Budget outside the block
     - Reference pin of the SDC view, 1.2 and ``nht16``
   * - ``req_valid``, ``req_index``, and ``scan_in`` in func mode
     - ``core_clk``
     - input delay 380 ps, 0 ps minimum
     - ``g_bank[6].u_bank.g_queue[2].u_queue.tail_entry[4]``,
       ``g_rob[2].u_rob.release_data[33]``
   * - ``req_ready``, ``rsp_*``, and ``scan_out`` in func mode
     - ``core_clk``
     - output delay 340 ps, 0 ps minimum
     - as above
   * - AXI4-Lite inputs and outputs
     - ``cfg_clk``
     - input and output delay 760 ps, 0 ps minimum
     - ``u_cfg.cmd_data1[32]``, ``u_cfg.cmd_data0[6]``
   * - ``scan_in``, ``scan_out`` and every functional port, in shift mode
     - ``scan_clk``
     - input and output delay 760 ps, 0 ps minimum
     - ``g_bank[3].u_bank.g_queue[1].u_queue.tail_entry[16]``,
       ``g_rob[2].u_rob.release_data[37]``
   * - ``core_rst_n``, ``cfg_rst_n``
     - none
     - 840 ps from the pin to the first synchronizer stage, no hold check
     -

Sign-off holds every port register within 5% of the period of its clock's
mean arrival, apart from the credit registers, whose offset is scheduled. In
``nht16`` that mean is 271.3 ps for ``core_clk`` and 253.7 ps for ``cfg_clk``
at SS, and the port registers lie within 13.9 ps and 3.9 ps of it (run 39).
Release 1.2 has 23.8 ps for ``core_clk`` at SS, and 24.4 ps at most over
its clocks and corners, which is ``scan_clk`` at FF (run 44).

Skew schedule
=============

The schedule has one group at each level. The ingress credit registers
(``*u_ingress.credit_*``), 112 in release 1.2 (28 in each ingress) and 128
in ``nht16`` (32 in each), are planned 30 ps after the other registers. They
end the hash of ``req_index``, the longest input stage, and the paths that
start at them have over 300 ps to spare. In ``nht16`` the 16-bank hash is
longer, and the input stage does not close without the offset (the plan,
Derivative nht16).

Each credit register has a delay buffer of its own on its clock pin, which
clocks no other sink. The buffer comes in three threshold flavours of one
footprint, and the ECO stage gives each buffer the flavour that lands its
register nearest the plan on the routed layout. In run 29, 55 buffers are
``BUFx2_ASAP7_75t_SL``, 55 are ``BUFx2_ASAP7_75t_R`` and 2 are
``BUFx2_ASAP7_75t_L``. In run 39 of ``nht16``, 68 are ``BUFx2_ASAP7_75t_R``
and 60 are ``BUFx2_ASAP7_75t_L``. The plan follows from the worst credit
register. The offset that a register needs is its achieved offset less its
setup slack at SS plus the flow's setup margin of 20 ps, and the worst one
needed +27.2 ps in run 27. The plan of +30 ps keeps that margin with 2.8 ps to
spare (the plan, Skew schedule).

.. list-table:: Credit registers from the mean of the unshifted flops
   :header-rows: 1

   * - Level, source
     - Planned (ps)
     - SS mean (ps)
     - SS range (ps)
     - FF mean (ps)
     - FF range (ps)
   * - 1.2, flow's clock report, as the ECO stage sets it (run 29)
     - +30
     - +30.6
     - +27.0 to +34.2
     - +18.4
     - +15.3 to +22.5
   * - 1.2, Skew schedule (run 29)
     - +30
     - +32.8
     - +28.8 to +36.8
     - +19.4
     - +16.1 to +23.9
   * - 1.2, clock check of ``make targets``, sign-off's parasitics (run 29)
     - +30
     - +31.4
     - +28.0 to +35.1
     -
     -
   * - ``nht16``, ECO stage report (run 39)
     - +30
     - +30.1
     - +25.4 to +33.9
     -
     -
   * - ``nht16``, clock check of ``make targets``, sign-off's parasitics
       (run 39)
     - +30
     - +30.9
     - +26.0 to +35.3
     -
     -

The skew schedule gives the FF figures of ``nht16`` (Skew schedule, section
Derivative nht16).

For the chip's own paths this group matters only at the request inputs. The
credit registers end every path from ``req_valid`` and ``req_index`` and
start none that reaches an output port. Their late clock gives the chip's
paths into those inputs more setup time and less hold margin. The models'
setup and hold times at those inputs include it, so the chip needs no
exception for it. Its scan chain begins and ends on unshifted registers, so
the scan ports see no offset either.

All other registers sit on the clock mean. Sign-off holds every register on
a port path within 5% of the period of its clock's mean arrival at each
corner, which is 42 ps for ``core_clk`` and 84 ps for ``cfg_clk`` (section
Port budgets). In release 1.2 the latest of them is a credit register at
+36.4 ps at SS, and the ``cfg_clk`` port registers lie within 2.3 ps of their
mean (Skew schedule, section Port registers). Views before run 23 clocked the
bank result registers 120 ps early and the port registers 20 ps early.
Neither offset remains.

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
On the layout of ``nht16`` the largest difference is 1.2 ps, a setup time of
``req_index[6]`` at SS, and every other arc agrees within 0.9 ps (``make
DESIGN=nht16 views``, DEF f46f6036).

.. list-table:: Figures of the timing models
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 29)
     - ``nht16`` (DEF f46f6036)
   * - ``core_clk`` minimum period at SS, TT, FF
     - 814.9, 595.2, 488.5 ps
     - 804.1, 593.3, 491.3 ps
   * - Area (Liberty area of the cells and SRAMs)
     - 30,502 um2
     - 35,366 um2
   * - Outline (in the LEF)
     - 321.462 x 201.960 um
     - 342.360 x 215.460 um

At SS the minimum period comes from the bank loop, whose worst path ends at
an SRAM address pin, so it is an estimate at both levels (Limits of the
views). The area of the models is not the outline, which the LEF gives. The
models of version 2.1 carry the block's leakage at their corner as
``cell_leakage_power``: 2.402, 2.100 and 2.086 mW at SS, TT and FF, of which
2.062 mW is the SRAMs' at every corner (``make DESIGN=nht16 views``). The
router's power report gives these with every input high half the time, which
comes out below the leakage on the workload (section Power). The models of
release 1.2 give no leakage or power.

Resets
======

``core_rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and may be
driven from any clock or none. Each passes a two-flop synchronizer clocked by
``cfg_clk``, and both clocks must run while either reset is asserted. They
can be applied alone or together, and neither alone disturbs the other domain
beyond the rules of Biberach-NHT ports and registers (section Resets). The
levels do not differ here.

.. list-table:: Minimum reset length at the pin
   :header-rows: 1

   * - Reset
     - Low for at least
   * - ``core_rst_n``
     - 4 ``cfg_clk`` cycles (8 ``core_clk`` cycles)
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles

The four-state reset check of ``make targets`` holds the pins low for exactly
these lengths and found no control output unknown afterwards (run 29, and
run 39 for ``nht16``). After the core reset ends at synchronizer edge E,
``req_ready`` is high in cycle E and the first lookup can be accepted at E+1.
The first AXI transfer after either reset is accepted at the second
``cfg_clk`` edge after E.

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
their scan enable, so all flops shift, 9,461 in release 1.2 and 10,090 in
``nht16``. The spare flops (98 and 116) have their clock tied low and are on
no chain (section Spare cells). The eight chains run from ``scan_in[k]`` to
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
layout of each level:

.. list-table:: Scan chains (release 1.2 run 29, ``nht16`` run 39)
   :header-rows: 1

   * - Chain
     - Clock
     - 1.2 flops
     - 1.2 inverting stages
     - 1.2 ``scan_out`` against ``scan_in``
     - ``nht16`` flops
     - ``nht16`` inverting stages
     - ``nht16`` ``scan_out`` against ``scan_in``
   * - 0
     - ``core_clk``
     - 1,515
     - 1,517
     - inverted
     - 1,618
     - 1,620
     - not inverted
   * - 1
     - ``core_clk``
     - 1,516
     - 1,524
     - not inverted
     - 1,618
     - 1,622
     - not inverted
   * - 2
     - ``core_clk``
     - 1,516
     - 1,524
     - not inverted
     - 1,618
     - 1,652
     - not inverted
   * - 3
     - ``cfg_clk``
     - 254
     - 268
     - not inverted
     - 254
     - 256
     - not inverted
   * - 4
     - ``core_clk``
     - 1,516
     - 1,536
     - not inverted
     - 1,618
     - 1,684
     - not inverted
   * - 5
     - ``core_clk``
     - 1,516
     - 1,528
     - not inverted
     - 1,618
     - 1,636
     - not inverted
   * - 6
     - ``core_clk``
     - 1,514
     - 1,590
     - not inverted
     - 1,616
     - 1,636
     - not inverted
   * - 7
     - ``core_clk``, the credit registers with one unshifted register at
       each end
     - 114
     - 120
     - not inverted
     - 130
     - 130
     - not inverted

Chain lengths and inversions follow the layout, so the tester patterns must
take them from the netlist of the level and release.

The table SRAMs are clocked by ``scan_clk`` in shift mode, and nothing blocks
their write enables while the flops shift, so a shift can write any row. The
table must be written again after scan, as after power-up, and both resets
must be applied before func mode.

Floorplan and pins
==================

The outline of each level is a rectangle 1.6 times wider than tall,
321.462 x 201.960 um for release 1.2 and 342.360 x 215.460 um for ``nht16``.
Requests and ``req_ready`` are on the west edge and results on the east edge,
each pipe within its own quarter of the core height, pipe 0 northmost on both
edges. AXI, clocks, resets and scan pins are on the north edge near its
middle. Every signal pin is a 0.024 x 0.084 um shape at the edge.

The two levels have the same signal ports on the same edges and layers, in
the same order in the netlist and the LEF. The pin placer put them at other
positions on the larger outline of ``nht16``, and the order of the bits along
the edge differs between the levels in six of the eight pipe groups and on
the north edge. The order of the bits within a pipe's group is the pin
placer's and is not sorted, so it must be taken from the LEF of the level.
``make pins`` (``flow/report_pins.tcl``) lists the pins of a level's hand-off
layout with their order along each edge. The ``nht16`` figures below come
from it on DEF f46f6036, and on the layout of release 1.2 it gives the
figures of run 29 again.

.. list-table:: Signal pins in the LEF, from its lower left corner (release 1.2 run 29, ``nht16`` DEF f46f6036)
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span, 1.2 (um)
     - Span, ``nht16`` (um)
   * - west
     - M4
     - ``req_valid``, ``req_ready``, ``req_index`` of pipe 0
     - 15
     - y 150.540 to 151.884
     - y 160.716 to 162.060
   * - west
     - M4
     - the same of pipe 1
     - 15
     - y 102.924 to 105.516
     - y 120.492 to 125.484
   * - west
     - M4
     - the same of pipe 2
     - 15
     - y 99.564 to 100.908
     - y 106.380 to 107.724
   * - west
     - M4
     - the same of pipe 3
     - 15
     - y 50.028 to 51.372
     - y 53.388 to 54.732
   * - east
     - M4
     - ``rsp_valid``, ``rsp_uncorrectable``, ``rsp_data`` of pipe 0
     - 59
     - y 150.540 to 156.108
     - y 160.716 to 166.284
   * - east
     - M4
     - the same of pipe 1
     - 59
     - y 101.004 to 119.916
     - y 115.596 to 132.396
   * - east
     - M4
     - the same of pipe 2
     - 59
     - y 80.076 to 100.908
     - y 97.740 to 107.724
   * - east
     - M4
     - the same of pipe 3
     - 59
     - y 44.748 to 51.372
     - y 49.164 to 54.732
   * - north
     - M5
     - AXI4-Lite, clocks, resets, scan
     - 135
     - x 130.764 to 190.668
     - x 141.228 to 201.132

The spans run from the centre of the first pin to that of the last. On the
north edge of ``nht16`` the scan outputs and ``cfg_rst_n`` stand among the
AXI pins, and the AXI pins run on to the east end of the group.

.. list-table:: Control pins on the north edge, west to east within each row
   :header-rows: 1

   * - Pin
     - x, 1.2 (um)
     - x, ``nht16`` (um)
   * - ``scan_in[7]`` to ``scan_in[0]``
     - 130.764 to 131.436
     - 141.324 to 141.996
   * - ``scan_en``
     - 135.660
     - 141.228
   * - ``scan_mode``
     - 151.788
     - 158.604
   * - ``scan_clk``
     - 151.884
     - 158.700
   * - ``core_rst_n``
     - 151.980
     - 158.988
   * - ``core_clk``
     - 152.076
     - 158.892
   * - ``cfg_rst_n``
     - 152.172
     - 191.340
   * - ``cfg_clk``
     - 152.268
     - 158.796
   * - ``scan_out[7]`` to ``scan_out[0]``
     - 189.996 to 190.668
     - 190.572 to 191.244

The middle of the north edge is at x 160.731 um in release 1.2 and at
x 171.180 um in ``nht16``.

Signal routing inside the block uses M1 to M7. The LEF abstract closes M1 to
M7 and the threshold-voltage layers over the whole outline, so the chip
routes around the block on those layers. M8 and M9 carry only the supply pins
and are left open around them, so that the chip's grid can reach the pins and
its wires can cross the block between them.

Power
=====

VDD and VSS are block pins on the straps of the block's grid. The straps of
the two nets alternate, 3.2 um apart from centre to centre, and every pair
repeats at 21.6 um. ``nht16`` keeps the grid of the base on its larger
outline, which gives it one more strap pair on each layer.

.. list-table:: Supply pins (release 1.2 run 29, ``nht16`` DEF f46f6036)
   :header-rows: 1

   * - Pin
     - Layer
     - Direction
     - Straps per net, 1.2 and ``nht16``
     - Width (um)
     - Pitch (um)
     - Extent, 1.2 (um)
     - Extent, ``nht16`` (um)
   * - VDD, VSS
     - M8
     - horizontal
     - 9, 10
     - 1.6
     - 21.6
     - x 1.998 to 319.464
     - x 1.998 to 340.362
   * - VDD, VSS
     - M9
     - vertical
     - 15, 16
     - 1.6
     - 21.6
     - y 1.881 to 200.079
     - y 1.881 to 213.579

Sign-off analyses the block's own static IR drop at SS with 4 mW for each
SRAM and the logic's power from the activity of the ``workload`` run. The
specification limits static IR drop to 3% per rail, 18.9 mV at 0.63 V. The
drops of the block and the chip's grid add, so the limit is shared between
them, and the chip must keep its own drop to the block's pins below 3% minus
the block's share.

.. list-table:: Static IR drop per rail at SS, with ideal supplies at the M9 pin shapes of each net
   :header-rows: 1

   * - Level
     - Run
     - VDD
     - VSS
     - Left for the chip's grid, worse rail
   * - release 1.2
     - 29
     - 8.5 mV (1.34%)
     - 9.8 mV (1.56%)
     - 9.1 mV (1.44%)
   * - ``nht16``
     - 48
     - 8.9 mV (1.41%)
     - 8.5 mV (1.35%)
     - 10.0 mV (1.59%)

Sign-off of release 1.3 and version 2.2 in run 54 gives the same drops to the
digits shown. At both levels the block takes about half of the 3%. In ``nht16`` the sixteen
SRAMs draw 64 mW in the analysis, against 56 mW, and the die has 14% more
area with one more strap pair each way. The chip's own analysis covers its
grid up to the block's pins.

Power on the workload
---------------------

``make power`` and ``make DESIGN=nht16 power`` cost every instance of the
final layout on a sign-off run's extraction and workload activity, at SS,
TT and FF, with the specification's 4 mW for each SRAM, and their SS totals
equal sign-off's ``power_mw`` (runs 45 and 48). The chip's own power budget
should use these figures; the timing models carry leakage only.

.. list-table:: Power on the workload, mW
   :header-rows: 1

   * - Level
     - Run
     - SS total
     - of it SRAMs
     - TT total
     - Leakage SS
     - Leakage TT
     - Leakage FF
   * - release 1.2
     - 45
     - 123.0
     - 103.0
     - 126.6
     - 2.643
     - 1.924
     - 1.880
   * - ``nht16`` 2.1
     - 48
     - 141.6
     - 117.7
     - 147.1
     - 2.467
     - 2.107
     - 2.090

Sign-off of release 1.3 and version 2.2 in run 54 gives ``power_mw`` of
123.01 and 141.64 mW and leakage of 2.643 and 2.467 mW at SS, the figures of
release 1.2 and version 2.1: the spare gates that revision 3 takes switch
only around resets.

The SRAMs' leakage, 1.805 mW for fourteen and 2.062 mW for sixteen, is the
same at every corner, since the SRAM has one typical Liberty view. Leakage
here follows the workload's state of each pin, and comes out above the
models' figures, which take every input high half the time.

Spare cells
===========

Each level carries spare cells, so that a fix found after release can be
made in metal alone (the plan, Spare cells). Release 1.2 has 780 and
``nht16`` 935, about 1% of the cells that each places. Global placement adds
them right after the scan chains are stitched. Each region of the floorplan
gets spares in proportion to the cells that it holds, and within a region
they stand in clusters among the logic, never on an SRAM. A cell belongs to
the region of the register or SRAM that it serves, so the spares of a bank
channel follow the logic of its two banks wherever it was placed. ``nht16``
has no lone bank at the end of a row, so its regions are the eight channels
of bank pairs and no pin face of a single bank.

.. list-table:: Spare cells by region, release 1.2 (run 29, cells counted at global placement)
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

.. list-table:: Spare cells by region, ``nht16`` (run 39, cells counted at global placement)
   :header-rows: 1

   * - Region
     - Placed cells
     - Spares
     - Clusters
   * - return crossbar
     - 49,276
     - 545
     - 56
   * - reorder-buffer column
     - 5,019
     - 55
     - 6
   * - channel of banks 0 and 1
     - 3,449
     - 38
     - 5
   * - table port
     - 3,172
     - 35
     - 4
   * - channel of banks 10 and 11
     - 3,144
     - 35
     - 4
   * - channel of banks 4 and 5
     - 2,946
     - 32
     - 4
   * - channel of banks 8 and 9
     - 2,935
     - 32
     - 4
   * - channel of banks 12 and 13
     - 2,885
     - 32
     - 4
   * - channel of banks 6 and 7
     - 2,876
     - 32
     - 4
   * - channel of banks 2 and 3
     - 2,861
     - 32
     - 4
   * - channel of banks 14 and 15
     - 2,768
     - 31
     - 4
   * - ingress strip
     - 1,739
     - 19
     - 1
   * - AXI slave and top-level logic
     - 1,521
     - 17
     - 1
   * - total
     - 84,591
     - 935
     - 101

``make DESIGN=nht16 spares`` (``flow/report_spares.tcl``) counts the spares
again on the final layout of ``nht16`` (DEF f46f6036). All 935 and their 101
tie cells are in place, by region as above, every spare input is on its
cluster's tie net, and every spare gate keeps its do-not-touch flag.

.. list-table:: Spare cell kinds
   :header-rows: 1

   * - Cell
     - Flavour
     - 1.2 (run 29)
     - ``nht16`` (run 39)
   * - ``NAND2x1_ASAP7_75t_R``
     - RVT
     - 102
     - 121
   * - ``NOR2x1_ASAP7_75t_R``
     - RVT
     - 101
     - 119
   * - ``AOI21x1_ASAP7_75t_R``
     - RVT
     - 50
     - 59
   * - ``OAI21x1_ASAP7_75t_R``
     - RVT
     - 48
     - 59
   * - ``AOI22x1_ASAP7_75t_R``
     - RVT
     - 47
     - 57
   * - ``OAI22x1_ASAP7_75t_R``
     - RVT
     - 47
     - 57
   * - ``AO22x1_ASAP7_75t_R``
     - RVT
     - 48
     - 57
   * - ``XOR2x1_ASAP7_75t_R``
     - RVT
     - 44
     - 56
   * - ``INVx2_ASAP7_75t_L``
     - LVT
     - 100
     - 119
   * - ``BUFx2_ASAP7_75t_L``
     - LVT
     - 95
     - 115
   * - ``SDFHx1_ASAP7_75t_R``
     - RVT
     - 98
     - 116
   * - ``TIELOx1_ASAP7_75t_R``, one per cluster, not a spare
     - RVT
     - 84
     - 101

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
lose their do-not-touch flag. ``flow/report_spares.tcl`` finds the same
count on the database of release 1.2. That database is read back from its
DEF, which carries no do-not-touch flag, so none of its spare gates has one.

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

Revision 3 takes three more spares of release 1.2's layout for release 1.3:
a NOR2 of the table port and a NOR2 and an inverter at the pin face of bank
6, which leaves 768. Version 2.2 takes five spares of the table port (an
AO22, two NAND2, an AOI21 and an inverter) and version 3.0 six (an AO22, two
NAND2, a NOR2 and two inverters), which leaves 930 and 929 of 935. The
netlist patches name each spare (``eco/``).

Metal changes
=============

Releases 1.2 and 1.3 and versions 2.2 and 3.0 were made in metal alone
(the plan, Metal changes), and a later fix at any level works the same way.
Each fix has a folder under ``eco/`` with a netlist patch and a design file
for sign-off, and release 1.2 and 1.3 also with the RTL and testbench
patches, which make applies to a copy of the tree's files; the derivatives
take release 1.3's RTL patch on their own copy of the register block. The
flow rebuilds the layout that the fix goes on, checks its DEF digest against
the signed-off one, applies the netlist patch to a copy of the database and
routes the changed nets alone on the layers that the fix may change, with
every other net held as fixed wiring. The routed nets are then spliced into
the patched DEF, which keeps every cell, fill and tap cell, pin and supply
wire. A spare flop that a fix uses takes its clock from the nearest leaf
buffer of the register tree and stays off the scan chains. The fix steps
ID[7:0], and the pair of PARAMS and ID names the silicon.

.. list-table:: Metal changes and their make targets (``flow/release.mk``)
   :header-rows: 1
   :widths: 18 26 28 28

   * - Version
     - Layout that it goes on
     - Digest check
     - Build folder, layout and GDS
   * - release 1.2
     - release 1.1
     - ``make base_check``
     - ``build/nht_1_2``, ``make release_1_2``
   * - release 1.3
     - release 1.2
     - that of release 1.1, then release 1.2 rebuilt
     - ``build/nht_1_3``, ``make gds``
   * - version 2.2
     - version 2.1, f51576fc
     - ``make DESIGN=nht16 release_2_1``
     - ``build/nht16_2_2``, ``make DESIGN=nht16 gds``
   * - version 3.0
     - the grade's layout of run 52, 9b1dae13
     - ``make DESIGN=nht16_1250 grade_base``
     - ``build/nht16_1250_3_0``, ``make DESIGN=nht16_1250 gds``

The stage scripts (``flow/metal_eco.tcl``, ``flow/netlist_patch.tcl``,
``flow/def_splice.py`` and ``flow/metal_eco_final.tcl``) find the spares and
the changed nets by name and query and serve every level. Sign-off of a
changed version reads its design file under ``eco/``, which names the
patched RTL, and a ``[frozen]`` table against the layout that the change went
on.

A fix keeps its new wires on the layers of the nets that it changes, so that
the masks above them stay as they are. The spares' pins are on M1, and the
nets that release 1.2 changed lay on M1 to M4, so that fix was held to M2 to
M4 and left every mask from V4 up as it was. Revision 3 changed M1 to M4 and
V1 to V3 at every level. A net whose wiring reaches M5 cannot be changed
within those layers, so the splice stops on it; revision 3 therefore gates
copies of the cfg reset further down its buffer tree, where the wiring stays
on M1 to M3 (the plan, Metal changes, Revision 3). In ``nht16`` the AXI
slave and the table port hold 17 spares in one cluster and 35 in four.

ECO stage
=========

The flow runs an ECO stage on the routed database of each level, between
routing and fill (the plan, ECO stage). It extracts the layout with the
flow's own rules and times both modes at SS and FF in one session. It first
sets the flavour of each credit delay buffer, then repairs slew, setup and
hold, and routes again only the nets that reach a new or changed cell. A
routed cell never moves. The credit delay buffers change only their flavour,
which keeps the width, and every other routed cell is held against resizing,
because a wider cell of the same footprint would push its routed neighbours
aside. Repair therefore only adds buffers. The stage fails if a routed cell
has moved, on negative setup or hold slack in either mode, on a slew or
capacitance violation and on any router violation.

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

The stage writes its report to ``build/nht/eco/eco.txt`` and
``build/nht16/eco/eco.txt``. Routing had left hold at FF short of the margin
at both levels, and the stage added hold buffers only:

.. list-table:: ECO stage report (release 1.2 run 29, ``nht16`` run 39)
   :header-rows: 1

   * - Figure
     - 1.2 before
     - 1.2 after
     - ``nht16`` before
     - ``nht16`` after
   * - setup at SS, func
     - 25.06 ps
     - 23.88 ps
     - 35.90 ps
     - 35.65 ps
   * - hold at FF, func
     - 7.54 ps, 177 ends under 20 ps
     - 20.05 ps, none under 20 ps
     - 14.41 ps, 120 ends under 20 ps
     - 19.81 ps, 1 end under 20 ps
   * - hold at FF, shift
     - 7.54 ps, 182 ends under 20 ps
     - 20.05 ps, none under 20 ps
     - 14.41 ps, 120 ends under 20 ps
     - 19.81 ps, 1 end under 20 ps
   * - credit offsets at SS
     - +29.8 ps, +20.0 to +40.0
     - +30.6 ps, +27.0 to +34.2
     - +25.8 ps, +21.0 to +31.4
     - +30.1 ps, +25.4 to +33.9
   * - slew and capacitance violations
     - 0
     - 0
     - 0
     - 0
   * - cells added, cells changed
     -
     - 197 hold buffers, 110 credit delay buffers of another flavour
     -
     - 131 hold buffers, 68 credit delay buffers of another flavour
   * - nets routed again
     -
     - 514
     -
     - 339

Sign-off holds the stage of release 1.2 to the routed database. The
``[frozen]`` table of its configuration starts from the routed DEF and keeps
the ports, logic, placement, pins, pin order and outline, so no routed cell
may move or go. The clock tree is not held, because the credit delay buffers
belong to it. In the sign-off of run 29 the check passed on all six items.
The configuration of ``nht16`` has no such table, and its sign-off judged the
final layout without it (run 39).

A late fix from the chip team follows the same path. It is written as a
scripted ECO on the routed database, which uses the spare cells and keeps
what the ``[frozen]`` table holds, so that the design's RTL and scripts stay
as they are and ``make`` still rebuilds the database. The fix then ends with
``make final gds views`` and a sign-off run, which checks the changed layout
against the same limits and the frozen items.

Grade nht16_1250
================

Version 3.0 is level ``nht16_1250``, ``nht16`` at a core clock of 1,250 MHz
(the plan, Grade nht16_1250). It drops into the place of ``nht16`` on the
chip: the outline, the 431 signal pins, the supply straps and the SRAMs
stand where they stand in version 2.1, and ``make DESIGN=nht16_1250
targets`` compares the grade's LEF view with ``views/nht16.lef`` pin by pin.
Its function and registers are those of ``nht16``, and it reads the same ID
and PARAMS. Version 3.0 is the grade's layout of run 52 (final DEF
``9b1dae13``) with the metal change of revision 3, final DEF ``d309b610``,
signed off in the release run from a clean checkout, run 54. The figures of
this section come from run 52 unless they name run 54, since the change moves
no cell or clock wire. Its views are written to
``build/nht16_1250_3_0/views`` by ``make DESIGN=nht16_1250 views``, and its
flat SDC views carry the grade's clocks and port budgets.

Clocks and budgets
------------------

``core_clk`` runs at 800 ps and ``cfg_clk`` at 1.6 ns, still ``core_clk``
divided by two with aligned rising edges. ``scan_clk`` and shift mode are
unchanged. The port budgets keep their share of the period (Biberach-NHT
ports and registers, section Ports): 362 ps on ``req_valid`` and
``req_index``, 324 ps on ``req_ready`` and the result ports, 724 ps on the
AXI4-Lite ports. The chip must give the grade these budgets or better.

The clock structure is that of ``nht16``. ``make DESIGN=nht16_1250
insertion`` measures the latencies on the grade's views, as for the other
levels; the earliest and latest figures are the models' clock-tree arcs.

.. list-table:: Clock insertion delay of the grade at an ideal edge, rising, no derates, in ps
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest
     - Mean of the flops
     - Latest
   * - ``core_clk``
     - SS / TT / FF
     - 239.0 / 182.4 / 150.5
     - 266.4 / 204.4 / 171.0
     - 313.2 / 235.6 / 197.4
   * - ``cfg_clk``
     - SS / TT / FF
     - 238.6 / 180.1 / 147.4
     - 247.1 / 186.7 / 153.4
     - 254.9 / 192.3 / 157.7
   * - ``scan_clk``, shift
     - SS / TT / FF
     - 266.6 / 199.6 / 162.3
     - 294.3 / 223.5 / 185.4
     - 341.8 / 255.4 / 212.3

The paths between the two functional clocks keep 120.9 ps of setup from
``core_clk`` to ``cfg_clk`` and 54.6 ps from ``cfg_clk`` to ``core_clk`` at
SS, with aligned clock pins, as the chip's tree must deliver them.

Power and IR drop
-----------------

``make DESIGN=nht16_1250 power`` on the activity and extraction of run 52
gives 147.1 mW at SS, of it 120.3 mW in the SRAMs, and 151.1 mW at TT. The
workload is the same number of cycles as at the other levels, so the grade
draws more per unit time. Leakage is 3.731, 2.319 and 2.227 mW at SS, TT and
FF, with SLVT cells 16.23% of the cells, since the grade has no power
recovery. The timing models carry 3.345, 2.259 and 2.189 mW.

Static IR drop at SS is 8.5 mV (1.35%) on VDD and 9.6 mV (1.52%) on VSS,
which leaves 9.3 mV (1.48%) of the 3% to the chip's grid on the worse rail.
Sign-off of version 3.0 in run 54 gives the same drops, ``power_mw`` of
147.12 mW and leakage of 3.731 mW at SS.

Differences from nht16
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``nht16``, version 2.2
     - ``nht16_1250``, version 3.0
   * - ``core_clk``, ``cfg_clk``
     - 840 ps, 1,680 ps
     - 800 ps, 1,600 ps
   * - Input and output budgets, pipes; AXI4-Lite
     - 380 and 340 ps; 760 ps
     - 362 and 324 ps; 724 ps
   * - Outline, pins, supply straps, SRAM places
     - 342.360 x 215.460 um
     - the same, pin for pin
   * - ID, PARAMS
     - 0x4E48_5403, 0x2000_0010
     - the same
   * - Cells synthesized (revision 3's RTL), placed
     - 66,178, 98,365
     - 66,494, 97,012
   * - Clock gates in the layout
     - 770
     - 791
   * - ``core_clk`` insertion delay at SS, views, mean and latest
     - 267.6 ps, 317.9 ps
     - 266.4 ps, 313.2 ps
   * - Setup at SS, sign-off
     - +12.8 ps
     - +13.7 ps
   * - Power at SS, of it the SRAMs
     - 141.6 mW, 117.7 mW
     - 147.1 mW, 120.3 mW
   * - Leakage at SS, TT, FF
     - 2.467, 2.107, 2.090 mW
     - 3.731, 2.319, 2.227 mW
   * - Static IR drop at SS, worse rail
     - 1.41% (8.9 mV)
     - 1.52% (9.6 mV)
   * - Spare cells
     - 935, of them 930 left
     - 935, of them 929 left
   * - Library names of the timing models
     - ``nht16_top_ss``, ``_tt``, ``_ff``
     - ``nht16_1250_top_ss``, ``_tt``, ``_ff``
   * - Sign-off
     - version 2.2, runs 53 and 54
     - version 3.0, run 54

Limits of the views
===================

The SRAM (``fakeram_256x128``) has one timing view, typical at 0.70 V and
25 C, and every corner of the block uses it. Sign-off derates it by 10%
instead. Every figure of a path through an SRAM is therefore an estimate,
such as the models' minimum period and the block's internal setup and hold
at the SRAM pins. The port arcs of the models do not pass through an SRAM,
but the clock tree in them also drives the SRAM clock pins (14 in release
1.2, 16 in ``nht16``), whose load comes from the same view.

The timing models cover func mode only, with ``scan_en`` and ``scan_mode``
held low. They hold no shift or capture mode, and ``scan_clk``, ``scan_en``
and ``scan_mode`` have no arcs. The arcs at ``scan_in`` and ``scan_out`` are
on ``core_clk``, as func mode times them. Shift mode must be timed on the
netlist and SPEF views with the flat ``shift`` SDC. That SDC holds
``scan_en`` at 1, and with the enable held high OpenSTA 3.1 passes only the
falling edge through the clock gates. Then 6,496 of the 9,461 flops of
release 1.2 and 6,912 of the 10,090 flops of ``nht16`` get no rising clock
and go untimed (``make insertion``). Sign-off and the router time them. A
chip that times shift mode in OpenSTA should leave ``scan_en`` free, as the
figures of ``scan_clk`` above do.

The kit has no layout of the SRAM. The GDS holds each SRAM as an empty cell,
``fakeram_256x128``, at its place, and the merges of run 29 and run 39
reported it as the only cell without layout. The chip must insert the SRAM
layout there, or keep the SRAMs as black boxes in its own DRC and LVS, as the
block's LVS does.
