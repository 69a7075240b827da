Run 31: release 1.2
===================

Release 1.2 was built and judged on a fresh clone of commit ``0e939ff``, in a folder beside the
project's lock. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` synthesized the RTL of release
1.1 and ran its flow to the final layout, checked that the final DEF equals the signed-off one
(``46b73ee9...9bb9f93e``), applied the metal-only change of run 30, streamed the GDS, built the
hand-off views, ran the whole sign-off with its figures recorded and then the project's target
checks, in 35 minutes::

    make signoff:        SIGNOFF PASS nht: 30 passed; not applicable: antenna, levels, faults, record
                         all targets met

Commit ``10631ba`` adds the recorded figures to ``runs/signoff.csv``. Between the two commits
only documents and the ``make release_sim`` target changed. ``signoff run signoff/nht.toml
--release`` then judged the same build, updated to commit ``10631ba``, against the release bars,
with the record check comparing against those figures::

    signoff --release:   SIGNOFF PASS nht: 31 passed; not applicable: antenna, levels, faults

The record check passed 20 of 20 items: every main figure equals the recorded one. The
release run took 26 minutes.

The ``frozen`` check compares the final layout with the final layout of release 1.1, which the
same run rebuilt from the RTL in the tree. It passed 17 of 17 items: base layers (the same cells
in the same places, fill and taps too), ports, pins, pin order, outline, and the layers V4, M5,
V5, M6, V6, M7, V7, M8, V8, M9, V9 and Pad with 0 changes each. Its figures were 0 cells added,
removed, resized or moved, and 19 nets rerouted. The ``equiv`` check proved the layout against
the synthesized RTL of release 1.2 (6 of 6 items), and ``rtl`` against that RTL, with 314 of
30,610 compare points on random cycles, all behind the SEC-DED trees, as at release 1.1.

Figures against release 1.1
---------------------------

==========================  ===================  ===================
Figure                      Run 29 (1.1)         Run 31 (1.2)
==========================  ===================  ===================
setup, func, SS / TT / FF   +28.3 / +138.5 /     +28.3 / +138.5 /
                            +197.2 ps            +197.2 ps
setup, shift, SS            +762.7 ps            +762.7 ps
hold, SS / FF (both modes)  +37.2 / +17.75 ps    +37.2 / +17.75 ps
clock slew at TT            54.1 ps              54.1 ps
port skew                   24.4 ps              24.4 ps
IR drop                     1.56% (9.8 mV)       1.56% (9.8 mV)
power                       123.0 mW             123.0 mW
placed cells                79,631               79,631
synthesized cells           56,726 (1.1 RTL)     56,497 (1.2 RTL)
wire length                 1,097,560 um         1,097,758 um
mutants, coverage           26 of 30, 100%       26 of 30, 100%
==========================  ===================  ===================

The sign-off figures of the two releases agree, since the change touches only 19 nets of the
AXI slave on cfg_clk, where every path has over 100 ps to spare. The synthesized cell count is
that of ``files.synth``, which is now the synthesis of the RTL of release 1.2 and not a netlist
of the layout. ``make targets`` gave the figures of release 1.1 again: core_clk insertion delay
290.9 ps mean and 325.6 ps latest, cfg_clk -21.2 ps from core_clk, skew 54.7 ps, credit offset
+31.4 ps (+28.0 to +35.1), hold buffers 5.18%, SLVT 8.60%, utilization 46.4% at the floorplan,
scan shift through 9,461 flops on 8 chains with the 98 spare flops apart, no control output
unknown after reset, and the uncontended path 3 cycles.

Check lines of make signoff
---------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  coverage     3 of 3 items passed, 83 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed, 111 s
    PASS  crossings    3 of 3 items passed, 155 s
    PASS  design       14 of 14 items passed, 196 s
    PASS  equiv        6 of 6 items passed, 249 s
    PASS  frozen       17 of 17 items passed, 384 s
    PASS  placement    4 of 4 items passed, 460 s
    PASS  grid         7 of 7 items passed, 468 s
    PASS  lvs          7 of 7 items passed, 561 s
    PASS  rtl          7 of 7 items passed, 657 s
    PASS  macros       7 of 7 items passed, 800 s
    PASS  gatesim      24 of 24 items passed, 868 s
    PASS  mutants      2 of 2 items passed, 1040 s
    PASS  electrical   13 of 13 items passed, 1062 s
    PASS  parasitics   3 of 3 items passed, 1064 s
    PASS  slack        36 of 36 items passed, 1066 s
    PASS  corners      11 of 11 items passed, 1067 s
    PASS  power        4 of 4 items passed, 1182 s
    PASS  drc          3 of 3 items passed, 1493 s
    PASS  ir           2 of 2 items passed, 1506 s
    PASS  exceptions   3 of 3 items passed, 1567 s
    PASS  clocks       13 of 13 items passed, 1567 s
    PASS  constrained  19 of 19 items passed, 1567 s
    PASS  sdc          22 of 22 items passed, 1568 s
    PASS  routing      5 of 5 items passed, 1878 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nht: 30 passed; not applicable: antenna, levels, faults, record
