Run 47: whole sign-off of the first recovered nht16 layout (failed on clock slew)
================================================================================

The first layout with the recovery stage of run 46, with all 410 leaf buffers of the clock tree
LVT (final DEF 33aa52b8), went through a whole sign-off with ``make DESIGN=nht16 signoff_level
SIGNOFF_FLAGS=--record`` at THREADS=8 on the working build (commit 1144e22 with its views)::

   FAIL  clocks       11 of 13 items passed, 3553 s
           fail slew/func/TT: 64.127 ps (at most 60), g_rob[0].u_rob.slot[13].data[13]$_DFF_P_/CLK; 3 of 10090 pins over
           fail slew/shift/TT: 64.127 ps (at most 60), g_rob[0].u_rob.slot[13].data[13]$_DFF_P_/CLK; 3 of 10090 pins over
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL nht16 (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

Every other check passed, and the goals check passed the new goals:

=====================================  ===========  ===========  ===========
Figure                                 Release 2.0  Run 47       Goal
=====================================  ===========  ===========  ===========
``power_mw``                           144.414      141.644      141.7
``leakage_power_mw``                   3.658        2.468        3.658
setup slack, worst (ps)                +31.4        +15.2        0
hold slack, worst, FF (ps)             +17.9        +15.0        0
clock skew (ps)                        54.1         59.5         -
IR drop                                1.42%        1.41%        3%
=====================================  ===========  ===========  ===========

Cause
-----

The three registers share a BUFx2 leaf behind a copy of the slot gate of reorder-buffer slot
13. Their clock pins were the slowest of the tree already: in release 2.0, on sign-off's
parasitics, 82.5 ps at SS and 57.7 ps at TT, over the tree's slew aim of 80 ps at SS and 2.3 ps
under the limit at TT. The LVT leaf drives them more weakly and took them to 64.1 ps at TT.
The stage changed a leaf's flavour without looking at the slew of its sinks.

Fix
---

A leaf whose sinks see more than the 80 ps aim at SS keeps or gets back its SLVT flavour,
checked right after the leaves are changed and again at the end of the stage (run 46). Four of
the 410 leaves stay SLVT, and the worst of the three pins reads 59.4 ps at TT on the flow's
extraction, where this layout read 66.0 ps on the flow's and 64.0 ps on sign-off's. The
corrected layout (DEF f51576fc) was signed off in run 48.

The figures of this run were written to ``runs/signoff.csv`` by ``--record`` and not kept, since
the layout was replaced.
