=================
Integration notes
=================

Biberach-NHT is delivered as one hard block, ``nht_top``, with 14 SRAM banks
and 7,168 table entries. The chip sees it through the ports of
the interface specification (``interface.rst``) and the views that ``make views`` writes from the final
layout. This page lists what the chip top must provide and what it can
expect.

Views
=====

.. list-table::
   :header-rows: 1

   * - View
     - Written by
     - Notes
   * - GDS
     - ``make views``
     - merged with the kit's cells and the SRAM layout
   * - LEF
     - ``make views``, committed in ``views/``
     - abstract with signal pins on M4 (west and east) and M5 (north) and
       supply pins on M8 and M9
   * - Liberty, one file per corner (SS, TT, FF)
     - ``make views``, committed in ``views/``
     - each corner written in a session of its own, so that the fast view
       does not take the slow clock-to-output. They cover func mode only,
       with ``scan_en`` and ``scan_mode`` held low. The SRAM has one timing
       view, used at every corner.
   * - netlist
     - ``make views``
     - the routed netlist, with scan stitched
   * - SPEF, one file per corner
     - ``make views``
     - extracted from the final layout. ASAP7 has one set of RC rules, so
       the three files are the same extraction.
   * - SDC, one file per mode
     - ``make views``
     - ``func`` and ``shift``, written flat from ``constraints/`` with the
       port budgets resolved on the final layout

The committed LEF and Liberty files must equal the ones that ``make views``
builds from the final layout, and sign-off compares the two.
``make views_commit`` renews the committed copies once the views have passed
their checks (Target checks, Hand-off views).

Timing model
============

The models are extracted from the routed block with its parasitics, so their
arcs include the block's clock tree. The setup and hold times at the inputs
also include the block's 5% derates. The clock-to-output arcs carry no
derate, so the chip must time the block with the same cell-delay derates as
its own cells (``set_timing_derate -cell_delay``, 0.95 early and 1.05 late),
which the block's SDC also sets. With those derates, the models agree with the
block's own timing within 8 ps at every corner. On the final layout of run 19
the largest difference was 4.9 ps, a hold time of ``req_index`` that the
model gives longer than the layout, and every setup time and clock-to-output
agreed within 1.2 ps.

The clock pins carry the block's insertion delay as clock-tree arcs. For the
final layout of run 19, at an ideal clock edge, they are:

=======  ===================  ===================
Corner   core_clk (ps)        cfg_clk (ps)
=======  ===================  ===================
SS       265.2 to 419.0       371.5 to 385.6
TT       205.2 to 328.4       285.2 to 296.4
FF       171.2 to 281.8       237.4 to 247.3
=======  ===================  ===================

The area of the models is the Liberty area of the block's cells and SRAMs
(30,713 um2), not its outline, which the LEF gives. The models give no
leakage.

Clocks
======

``core_clk`` runs at 1,190.4 MHz from the switch PLL. ``cfg_clk`` must be
``core_clk`` divided by two beside the PLL with its rising edges aligned to
``core_clk`` rising edges, because paths between the two are timed as
synchronous one-cycle paths and there is no synchronizer between them.
``scan_clk`` is only used in shift mode. The three clocks enter on the north
edge near its middle.

Inside the block both functional clocks pass a clock mux (``scan_mode``
selects ``scan_clk``) and a tree of SLVT buffers. The insertion delay of
``core_clk`` is given in the README with the run that measured it, and the
chip's clock tree must balance the block's clock pins to it. The bank result
registers are clocked about 120 ps before the other registers, as the skew
schedule in ``flow/skew_schedule.tcl`` lists, so paths from them are not
balanced with the rest.

Resets
======

``core_rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and may be
driven from any clock or none. Each must be held low for at least four
``cfg_clk`` cycles with both clocks running. They can be applied alone or
together, and neither alone disturbs the other domain beyond the rules of
the interface specification (``interface.rst``). The first AXI transfer after a reset is accepted at the
second ``cfg_clk`` edge after the synchronized reset ends.

Modes
=====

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

Both pins must be static in each mode. Capture mode is not signed off. The
eight scan chains run from ``scan_in[k]`` to ``scan_out[k]``. The chains are
stitched by location and invert at each SDFH flop, so the tester pattern
must take the parity from the netlist.

Floorplan and pins
==================

The outline is a rectangle 1.6 times wider than tall. Requests and
``req_ready`` are on the west edge and results on the east edge, pipe 0
northmost on both. AXI, clocks, resets and scan pins are on the north edge
around its middle. Signal routing inside the block uses M1 to M7, and the
supply straps take M8 and M9. The LEF abstract closes M1 to M7 over the
whole block, so the chip routes around it on those layers. M8 and M9 carry
only the supply pins and are left open around them, so that the chip's grid
can reach the pins and its wires can cross the block between them.

Power
=====

VDD and VSS are block pins on the M8 and M9 straps. The block's own static
IR drop at SS, with 4 mW for each SRAM, is judged by sign-off against the
3% limit of the specification. That limit is shared with the chip's grid,
because the drops of the two levels add, so the chip must leave its own
share below 3% minus the block's figure in the README.
