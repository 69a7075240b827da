Run 52: first full pass and sign-off of the grade nht16_1250
============================================================

The grade runs the RTL and stage scripts of ``nht16`` at 800 ps (run 50), with the ECO stage
on sign-off's extraction (run 51), at THREADS=8. Its first full pass is the grade's RTL freeze.

Two passes
----------

The first pass placed the pins with the floorplan stage's automatic placer, as ``nht16`` does.
It routed with 0 violations and the ECO left +8.78 ps of setup at SS and +20.05 ps of hold at
FF. The automatic placer puts pins by the netlist, though, and on the grade's netlist it moved
297 of the 431 signal pins along their edges against ``nht16``'s LEF view, which breaks the
drop-in requirement. The floorplan stage now places each signal pin from that view
(``flow/pin_places.tcl``), and the second pass rebuilt the grade from the floorplan.

==============================================  ==============  ==============
Figure (flow)                                   Pass 1          Pass 2
==============================================  ==============  ==============
Pins at ``nht16``'s places                      134 of 431      431 of 431
Setup at placement, SS (ps)                     +22.1           +31.9
Global route, first route, edges over           2               131
Global route after repair, edges over           0               0
Detailed route violations                       0               0
Setup at SS before and after the ECO (ps)       +8.84, +8.78    +15.96, +14.26
Hold at FF before and after the ECO (ps)        +13.20, +20.05  +9.03, +19.29
Cells added by the ECO, nets rerouted           311, 659        384, 780
==============================================  ==============  ==============

The pins of ``nht16`` put the first global route's overflow into the strip between bank 15 and
the core's south edge (x 215 to 231 um, y 2.8 to 4.0 um, 99 edges on M2 and 32 on M4), where
``nht16`` has its four edges left over; the repair on global routes cleared every one of them
here. Setup came out 5.5 ps better than with the automatic pins.

The final DEF of pass 2 is ``9b1dae13``. A clean build from synthesis in another build folder
gave the same DEF, and an ECO run at THREADS=2 gave the same database as at 8. With the new
pin stage, ``make DESIGN=nht16 release_2_1 release_2_0`` and ``make base_check`` gave
``f51576fc``, ``f46f6036`` and ``46b73ee9``: the floorplan databases of ``nht16`` and the base
came out byte for byte as before, so no later stage of theirs ran again.

Sign-off
--------

``make DESIGN=nht16_1250 signoff_level`` on the working build (-j 7) passed every check but
``record``::

   PASS  slack        36 of 36 items passed, 3498 s
   PASS  clocks       13 of 13 items passed, 4371 s
   PASS  ir           2 of 2 items passed, 4586 s
   PASS  routing      5 of 5 items passed, 5446 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for nht16_1250: run once with --record, and commit it
   SIGNOFF FAIL nht16_1250 (not signed off): 29 passed; failed: record

A level's first sign-off has no recorded figures to compare with, so sign-off ran again on the
same build with ``--record`` and its own ``--out`` (-j 8, 02:10 to 03:36)::

   PASS  slack        36 of 36 items passed, 2638 s
   PASS  clocks       13 of 13 items passed, 3767 s
   PASS  routing      5 of 5 items passed, 4859 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nht16_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record

Both runs gave the same figures to the last digit. The layout was built from commit ``817f980``;
later commits of this run change checks and documents only.

===============================  ==============  ==============  ===========
Figure at sign-off               nht16 2.1       nht16 2.0       Grade
                                 (run 48)        (run 45)        (this run)
===============================  ==============  ==============  ===========
Period (ps)                      840             840             800
Setup, func, SS / TT / FF (ps)   +12.8 / +136.5  +31.4 / +146.3  +13.7 /
                                 / +200.2        / +204.9        +126.2 /
                                                                 +182.5
Hold, func, SS / FF (ps)         +29.8 / +15.0   +33.1 / +17.9   +27.4 /
                                                                 +19.3
Setup, shift, SS (ps)            +726.2          +725.4          +721.6
Port registers from the mean     11.2            20.6            28.5
(ps), limit 5% of the period
Clock-pin slew at TT (ps)        57.8            57.8            53.1
Static IR drop, worse rail       1.41%           1.42%           1.52%
Power, workload, SS (mW)         141.64          144.41          147.12
Leakage SS (mW)                  2.467           3.658           3.731
Placed cells, cell area (um2)    98,365, 13,351  98,365, 13,351  97,012,
                                                                 13,152
===============================  ==============  ==============  ===========

``make DESIGN=nht16_1250 targets`` on sign-off's SS parasitics met every target: insertion
delay 285.7 ps mean and 322.1 ps at the latest sink, ``cfg_clk`` -28.8 ps from ``core_clk``,
skew 49.4 ps among the unshifted flops, credit registers +29.5 ps (+20.3 to +36.8) against the
plan of +30, hold buffers 5.09% of the cell area, SLVT 16.23% of the cells, 46.4% utilization at
the floorplan, the uncontended path 3 cycles, no unknown control output after reset, 10,090
flops shifted on 8 chains, and the pins at ``nht16``'s places.

Flow against sign-off
---------------------

The ECO's extraction and sign-off's have the same totals on every one of the 98,257 nets. The
ECO's report read +14.26 ps of setup at SS, 0.6 ps more than sign-off's +13.65 ps. A session
with the SS libraries alone, on the ECO's SPEF, read +13.73 ps. The worst path starts at
``req_index[19]``, and its input delay of 362 ps counts from the mean arrival of ``core_clk``,
which the constraints read from the clock tree. In the ECO's session, which holds both modes and
the SS and FF libraries, that mean comes out 0.53 ps earlier (external delay at 662.79 ps
against 663.32 ps), and every cell and wire delay of the path is the same. The difference
touches only the paths from and to ports.

Power recovery, tried
---------------------

The recovery stage at a setup margin of 10 ps, in a copy of the build, took SLVT cells from
15,747 to 1,533 and left setup at SS at +10.00 ps and hold at FF at +15.33 ps. On the grade's
sign-off activity and parasitics that is 144.48 mW at SS instead of 147.12 mW, logic and clock
24.20 instead of 26.84 mW (-9.8%), and leakage 2.536 instead of 3.731 mW. It was not taken: the
grade keeps its 13.7 ps of setup margin, and there is no power goal.

Not checked in this run: the grade's release run from a clean checkout, and ``make signoff``
over all three levels together.
