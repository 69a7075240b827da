Run 29: release 1.1
===================

Release 1.1 was built and judged on a fresh clone of commit ``a8d9085``, in a folder beside the
project's lock. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` built every stage from
synthesis to GDS and the hand-off views, ran the whole sign-off with its figures recorded, and
then ran the project's target checks, in 35 minutes::

    make signoff:        SIGNOFF PASS nht: 30 passed; not applicable: antenna, levels, faults, record
                         all targets met

Commit ``1fe5611`` adds the recorded figures to ``runs/signoff.csv`` and changes nothing else of
the design. ``signoff run signoff/nht.toml --release`` then judged the same build against the
release bars in 31 minutes, with the record check comparing against those figures::

    signoff --release:   SIGNOFF PASS nht: 31 passed; not applicable: antenna, levels, faults

The record check passed 20 of 20 items: every main figure equals the recorded one.

The ``frozen`` check compares the final layout with the routed database, ``route.def``. It
passed 6 of 6 items, with 197 cells added, 110 resized (the credit delay buffers), none moved
or removed. Two earlier attempts were stopped: one in a folder without the lock beside it,
where the lock check would only have been not applicable, and one whose ``frozen`` check
failed on four routed cells that the first ECO stage had moved (run 27).

Check lines of make signoff
---------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  size         2 of 2 items passed, 77 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 103 s
    PASS  design       14 of 14 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 148 s
    PASS  bench        17 of 17 items passed, 150 s
    PASS  equiv        6 of 6 items passed, 329 s
    PASS  placement    4 of 4 items passed, 362 s
    PASS  frozen       6 of 6 items passed, 409 s
    PASS  lvs          7 of 7 items passed, 623 s
    PASS  crossings    3 of 3 items passed, 637 s
    PASS  rtl          7 of 7 items passed, 728 s
    PASS  grid         7 of 7 items passed, 771 s
    PASS  gatesim      24 of 24 items passed, 866 s
    PASS  mutants      2 of 2 items passed, 956 s
    PASS  macros       7 of 7 items passed, 1028 s
    PASS  parasitics   3 of 3 items passed, 1081 s
    PASS  electrical   13 of 13 items passed, 1081 s
    PASS  slack        36 of 36 items passed, 1084 s
    PASS  corners      11 of 11 items passed, 1084 s
    PASS  power        4 of 4 items passed, 1418 s
    PASS  exceptions   3 of 3 items passed, 1620 s
    PASS  clocks       13 of 13 items passed, 1620 s
    PASS  constrained  19 of 19 items passed, 1620 s
    PASS  sdc          22 of 22 items passed, 1620 s
    PASS  drc          3 of 3 items passed, 1628 s
    PASS  ir           2 of 2 items passed, 1696 s
    PASS  routing      5 of 5 items passed, 1970 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared

Figures
-------

===========================================  =========================  =========================
Figure                                       Release 1.0 (run 25)       Release 1.1 (run 29)
===========================================  =========================  =========================
setup, func, SS / TT / FF (ps)               +11.7 / +127.2 / +187.1    +28.3 / +138.5 / +197.2
setup, shift, SS (ps)                        +739.7                     +762.7
hold, func, SS / FF (ps)                     +33.3 / +13.7              +37.2 / +17.8
hold, shift, SS / FF (ps)                    +28.8 / +13.7              +37.2 / +17.8
core_clk insertion delay, latest (ps)        349.6                      325.6
core_clk insertion delay, mean (ps)          310.5                      290.9
skew, unshifted core_clk flops (ps)          45.8                       54.7
credit registers (ps)                        +26.2 (+16.5..+39.5)       +31.4 (+28.0..+35.1)
port registers from the clock mean (ps)      21.1                       24.4
clock-pin slew at TT (ps)                    49.4                       54.1
hold buffers                                 4.99%                      5.18%
SLVT share                                   8.17%                      8.60%
placed standard cells                        78,176                     79,631
IR drop                                      1.48%                      1.56%
power at TT (mW)                             123.2                      123.0
rtl points on random cycles                  313                        314
===========================================  =========================  =========================

The clock figures of release 1.0 come from the check's own extraction of the DEF, those of
release 1.1 from sign-off's SS parasitics; on the release 1.0 layout the two differ by 1.8 ps
at the latest sink (run 28's timing run). Skew among the unshifted flops rose by 8.9 ps and
clock-pin slew at TT by 4.7 ps. Both stay inside their limits (80 ps and 60 ps), and the clock
tree of this layout came out about 18 ps shorter on the flow's extraction (run 27). The hold buffer share rose by
0.19 points with the ECO stage's 197 buffers.

Check lines of the release run
------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  size         2 of 2 items passed, 68 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 91 s
    PASS  design       14 of 14 items passed, 109 s
    PASS  coverage     3 of 3 items passed, 111 s
    PASS  bench        17 of 17 items passed, 119 s
    PASS  equiv        6 of 6 items passed, 297 s
    PASS  frozen       6 of 6 items passed, 336 s
    PASS  grid         7 of 7 items passed, 632 s
    PASS  rtl          7 of 7 items passed, 639 s
    PASS  lvs          7 of 7 items passed, 649 s
    PASS  crossings    3 of 3 items passed, 688 s
    PASS  placement    4 of 4 items passed, 756 s
    PASS  macros       7 of 7 items passed, 782 s
    PASS  gatesim      24 of 24 items passed, 812 s
    PASS  electrical   13 of 13 items passed, 962 s
    PASS  parasitics   3 of 3 items passed, 965 s
    PASS  slack        36 of 36 items passed, 968 s
    PASS  corners      11 of 11 items passed, 968 s
    PASS  mutants      2 of 2 items passed, 1083 s
    PASS  power        4 of 4 items passed, 1331 s
    PASS  exceptions   3 of 3 items passed, 1533 s
    PASS  clocks       13 of 13 items passed, 1533 s
    PASS  constrained  19 of 19 items passed, 1533 s
    PASS  sdc          22 of 22 items passed, 1534 s
    PASS  drc          3 of 3 items passed, 1569 s
    PASS  ir           2 of 2 items passed, 1660 s
    PASS  routing      5 of 5 items passed, 1830 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
