Run 26: release 1.0
===================

Version 1.0 is commit ``a85b850``. On a fresh clone of it, ``make signoff THREADS=8`` built every
stage from synthesis to GDS and the hand-off views, ran the whole sign-off and the project's
target checks in 32 minutes, and ``signoff run signoff/nht.toml --release`` then judged the same
build against the release bars in 30 minutes. Both ended in SIGNOFF PASS::

    make signoff:        SIGNOFF PASS nht: 30 passed; not applicable: frozen, antenna, levels, faults
                         all targets met
    signoff --release:   SIGNOFF PASS nht: 30 passed; not applicable: frozen, antenna, levels, faults

The final DEF is byte for byte the one of run 25, and every sign-off figure equals run 25's,
so the README's table holds for the release as it stands. The record check now compares the
figures with ``runs/signoff.csv`` of run 25 and passes 20 of 20.

Check lines of the release run
------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 46 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 88 s
    PASS  bench        17 of 17 items passed, 90 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  crossings    3 of 3 items passed, 148 s
    PASS  equiv        6 of 6 items passed, 183 s
    PASS  rtl          7 of 7 items passed, 513 s
    PASS  grid         7 of 7 items passed, 668 s
    PASS  lvs          7 of 7 items passed, 734 s
    PASS  placement    4 of 4 items passed, 769 s
    PASS  gatesim      24 of 24 items passed, 823 s
    PASS  electrical   13 of 13 items passed, 1070 s
    PASS  macros       7 of 7 items passed, 1073 s
    PASS  parasitics   3 of 3 items passed, 1074 s
    PASS  slack        36 of 36 items passed, 1076 s
    PASS  corners      11 of 11 items passed, 1076 s
    PASS  power        4 of 4 items passed, 1212 s
    PASS  mutants      2 of 2 items passed, 1321 s
    PASS  drc          3 of 3 items passed, 1428 s
    PASS  ir           2 of 2 items passed, 1491 s
    PASS  clocks       13 of 13 items passed, 1529 s
    PASS  exceptions   3 of 3 items passed, 1529 s
    PASS  constrained  19 of 19 items passed, 1529 s
    PASS  sdc          22 of 22 items passed, 1530 s
    PASS  routing      5 of 5 items passed, 1793 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s

Target checks of ``make signoff``
---------------------------------

::

    core_clk: 9207 flops and 14 SRAM clock pins, insertion delay 310.5 ps mean, 284.4 to 349.6 ps
    cfg_clk: mean insertion delay -15.7 ps from core_clk's
    core_clk: skew 45.8 ps among 9095 unshifted flops, mean 310.2 ps
    credit: 112 registers of core_clk, offset +26.2 ps (planned +30), +16.5 to +39.5 ps
    PASS target_clocks
    cells: 6805 hold buffers, 551.1 um2, 4.99% of the standard-cell area (BUFx4 1887, BUFx2 4918)
    cells: 6389 SLVT cells, 8.17% of the standard cells
    cells: utilization 49.1% (cells 11252.0 um2, macros 19662.7 um2, core 62915.4 um2)
    PASS target_cells
    cells: utilization 46.3% (cells 9486.3 um2, macros 19662.7 um2, core 62915.4 um2)
    PASS target_floorplan
    SCAN PASS: 8 chains, 9461 flops, 1580 shift edges
    PASS scan_shift
    XCHECK PASS: no control output unknown in 200 core cycles after resets of 8 core and 4 cfg cycles
    PASS reset_xcheck
    PATH PASS: uncontended path 3 cycles, limit 10
    PASS uncontended_path
    all targets met

The not-applicable checks: nothing is frozen for an ECO, the kit has no antenna rules, the block
is one level with no hardened partition, and the configuration lists no planted faults of its
own (the command's general faults need no entry).
