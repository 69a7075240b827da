Run 34: derivative nht16, outline fixed at RTL freeze
====================================================

The derivative's RTL is frozen with the first full pass (run 33): the shared units of release
1.1, release 1.2's register block and the 16-bank top, synthesized to 66,328 cells. Its outline
is the one that the floorplan stage drew around that netlist at 46% utilization:

=================  ====================================
Die                342.360 x 215.460 um, 73,764.9 um2
Core               338.364 x 211.680 um, 71,624.9 um2
Core origin        1.998, 1.890 um (2 um margin on whole rows and sites)
Core aspect        1.598 (1.6 before snapping to 784 rows and 6,266 sites)
Floorplan          46.4% utilization, cells at scan-flop size 10,734.3 um2, SRAMs 22,471.7 um2
Routed             50.1% utilization, 13,379.3 um2 of cells
=================  ====================================

The settings of the derivative now fix the outline (``DIE_AREA`` and ``CORE_AREA``), as those of
the base do, so that later netlist changes cannot move it. The floorplan stage, run again with
the fixed outline, gave the same database, and the final DEF stayed the same bit for bit::

   floorplan: die 342.360 x 215.460 um, core 338.364 x 211.680 um, utilization 46.0%
   ef11ee5dfc7e242e6b142db373c8ea0f2552e7e9f3e14701ede1f77ca865d81c  build/nht16/final/nht.def

The floorplan stage reports 46.0% on the LEF areas, and the floorplan check 46.4% on the areas
that it reads from the database after the scan swap.

Sign-off's figures agree: ``die_area_um2 = 73764.8856`` and ``core_area_um2 = 71624.89152``
(run 33). The die-area goal of the specification's limits for nht16 is to follow from these
figures; until it stands there, the fixed settings and the floorplan check hold the outline.
From now on, an RTL change of the derivative needs a reason from a report, a review or a
failing test.
