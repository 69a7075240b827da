Run 20: make signoff from a clean checkout
==========================================

``make signoff THREADS=8`` ran on a fresh clone of commit ``c2d6ac4`` in 37 minutes, from
synthesis to GDS and through the whole sign-off, then the project's target checks. The layout
came out the same as run 19 (the same insertion delay and figures to the last digit), and the
sign-off command's record check found every figure within 2% of ``runs/signoff.csv``.

The command's verdict::

    SIGNOFF PASS nht: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The target checks then stopped ``make signoff`` on the one miss that stands in
``signoff/pending``::

    FAIL core_clk insertion delay reaches 438.5 ps, over the limit of 350 ps
    targets missed or not measured: target_clocks

All other target checks passed (cells, floorplan, scan shift, four-state reset, uncontended
path). The design is therefore not signed off.

Check lines of the sign-off run
-------------------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 45 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  coverage     3 of 3 items passed, 90 s
    PASS  bench        17 of 17 items passed, 91 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    3 of 3 items passed, 180 s
    PASS  equiv        6 of 6 items passed, 218 s
    PASS  grid         7 of 7 items passed, 557 s
    PASS  rtl          7 of 7 items passed, 638 s
    PASS  lvs          7 of 7 items passed, 642 s
    PASS  macros       7 of 7 items passed, 710 s
    PASS  placement    4 of 4 items passed, 761 s
    PASS  gatesim      24 of 24 items passed, 955 s
    PASS  electrical   13 of 13 items passed, 1141 s
    PASS  parasitics   3 of 3 items passed, 1143 s
    PASS  slack        36 of 36 items passed, 1144 s
    PASS  corners      11 of 11 items passed, 1145 s
    PASS  mutants      2 of 2 items passed, 1212 s
    PASS  power        4 of 4 items passed, 1230 s
    PASS  drc          3 of 3 items passed, 1487 s
    PASS  ir           2 of 2 items passed, 1520 s
    PASS  exceptions   3 of 3 items passed, 1730 s
    PASS  constrained  19 of 19 items passed, 1730 s
    PASS  clocks       13 of 13 items passed, 1730 s
    PASS  sdc          22 of 22 items passed, 1730 s
    PASS  routing      5 of 5 items passed, 2032 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    FAIL core_clk insertion delay reaches 438.5 ps, over the limit of 350 ps
    FAIL target_clocks
    PASS target_cells
    PASS target_floorplan
    PASS scan_shift
    PASS reset_xcheck
    PASS uncontended_path
