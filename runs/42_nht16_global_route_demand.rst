Run 42: derivative nht16, global-route demand under bank 15
============================================================

Run 39 left four gcell edges one track over their adjusted capacity after the repair on global
routes, in the strip between bank 15 and the core's south edge. Its passes changed the capacity
around that SRAM. This run looked at the demand instead: which nets use those edges, where they
come from, and whether they can be kept out of the strip. The passes were built in a scratch
worktree of commit 8823b51 from the synthesis of run 39 (same netlist, ``THREADS=8``), and only
the floorplan script differed. Passes 10 to 12 continue the numbering of run 39.

Nets through the four edges
---------------------------

The congestion report of the repaired global routes (``route/congestion_repaired.rpt`` of run
39) names 68 nets on the four edges. We read their pins from ``route/global_route.odb``:

=============================================  =====  ==========================================
Nets                                           Count  Pins
=============================================  =====  ==========================================
Repair buffers (``rebuffer*``, ``load_slew*``)  56     drivers at x 134 to 211 um, y 2 to 3 um,
                                                      under banks 12 to 14; loads at x 233 to
                                                      284 um, east of bank 15
Clock nets                                     6      leaf nets of the copied bank result gates
                                                      of banks 9 to 12, and one gate output
Other logic                                    6      result codeword bits and their decode
=============================================  =====  ==========================================

Most loads are the ``res_codeword`` registers of the south-row banks 8 to 13, which the placer
put beside the crossbar east of bank 15, and the repair-buffer chains run to them along the 4 um
strip under the south row, in rows that stand there under every SRAM but bank 15. At bank 15
the rows end (run 39, pass 5), and the chains cross under it as wires only. So the demand comes
from the cells that the placer and the repair put into the strip under the SRAMs west of bank
15. Excerpt of the report::

   violation type: Horizontal congestion
       srcs: net:_012290_ net:_012742_ net:_061696_ net:clknet_leaf_2__012289_ ...
       comment: capacity:25 usage:26 congestion:1
       bbox = (229.1400, 2.8500) - (229.7100, 3.4200) on Layer -

Passes
------

Each pass extends the cut rows under the south row further west, so that no cell can stand in
the strip there and the chains have to run through the channels and over the SRAMs on M6.

====  ==========================================  =========  ============  ======================
Pass  Rows cut under the south row                First GR   After repair  Worst slack after
                                                                           repair (run 39: +21.8)
====  ==========================================  =========  ============  ======================
39/9  bank 15 only, 208.9 to 237.7 um (run 39)    6          4             +21.8 ps
10    the whole row, 16.0 to 237.7 um             0          0             -144.9 ps
11    the last two pairs, 122.8 to 237.7 um       58         4             -0.6 ps
12    the last pair, 176.2 to 237.7 um            0          0             +3.2 ps
====  ==========================================  =========  ============  ======================

* Pass 10 took the cells of the south pipes' hash out from under banks 8 and 9. Timing at
  placement fell to -110.8 ps in ``index_to_hold`` and did not recover.
* Pass 11 moved the crowding west: 58 edges at the first route, four left after repair.
* Pass 12 removed the demand. Global routing had no overflow at the first route or after repair,
  and detailed routing ended with 0 violations.

Pass 12 against run 39
----------------------

Pass 12 went on to the ECO stage and the final layout, and had sign-off's ``parasitics``,
``slack``, ``clocks`` and ``electrical`` checks, which passed. Its slack is lower throughout:

===========================================  ===============  ===============
Figure                                       Run 39 (pass 9)  Pass 12
===========================================  ===============  ===============
Global-route edges over, after repair        4                0
Worst group after repair on global routes    +21.8 ps         +3.2 ps
Tree stage, router's extraction: mean        291.5 ps         301.4 ps
Tree stage: credit offset                    +26.7 ps         +22.7 ps
ECO stage, func setup SS / hold FF           35.65 / 19.81    22.16 / 19.85
Sign-off setup, func SS                      +31.4 ps         +26.4 ps
Sign-off hold, func FF / SS                  +17.9 / +33.1    +16.9 / +24.8
===========================================  ===============  ===============

The paths that lost slack lie far from the strip: the req_index hash into the credit registers
of pipe 3 on the west edge, and the address paths into the SRAMs of banks 1, 2 and 9. They lost
it to the new placement's clock tree, whose mean insertion rose by 10 ps and whose credit offset
came out 7 ps short of the plan at the tree stage. Any floorplan change places every cell anew,
and every pass that did so (passes 3, 8, 10, 11 and 12) ended with less slack than the placement
of passes 7 and 9, by 19 ps and more where it was judged. The overflow is the smaller miss, so
pass 12 was not taken. The final layout of nht16 stays that of run 39 (final DEF f46f6036), and
the four edges stay in the pending list.

What was not done
-----------------

Pass 12 had no whole sign-off and no target checks, and its layout is not kept. The passes are
single placements each, and no further pass tried to win back the slack of pass 12 on top of its
floorplan.
