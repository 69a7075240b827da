Run 44: release 2.0 (nht16) and release 1.2, from a clean checkout
===================================================================

Version 2.0 is the derivative ``nht16``, released beside release 1.2. Both levels were built and
judged on a fresh clone of commit ``e42eb5d`` in a folder beside the project's lock, with an
empty build folder, an empty home folder and the environment of CI, at ``THREADS=8``.

Build and recorded sign-off
---------------------------

The two levels were first built side by side up to their sign-off inputs (``make DESIGN=nht
gds views ...`` and ``make DESIGN=nht16 build/nht16/final/nht.gds views ...``, about ten minutes
on commit ``a935f83``; the clone was then brought to ``e42eb5d``, which changes documents and
CI only, and no stage ran again). ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` then found
every layout up to date, ran the whole sign-off of each level with its figures recorded, and
the project's target checks::

   base: build/nht/final/nht.def equals the final layout of release 1.1 (46b73ee986a4ac08...)
   PASS abstract
   PASS timing models

   signoff run signoff/nht.toml -j 8 --record --out build/signoff/nht
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  bench        17 of 17 items passed, 194 s
   PASS  frozen       17 of 17 items passed, 712 s
   PASS  slack        36 of 36 items passed, 1669 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nht: 30 passed; not applicable: antenna, levels, faults, record

   signoff run signoff/nht16.toml -j 8 --record --out build/signoff/nht16
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  bench        17 of 17 items passed, 448 s
   PASS  mutants      2 of 2 items passed, 2140 s
   PASS  slack        36 of 36 items passed, 3209 s
   PASS  routing      5 of 5 items passed, 5067 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nht16: 29 passed; not applicable: frozen, antenna, levels, faults, record

   credit: 128 registers of core_clk, offset +30.9 ps (planned +30), +26.0 to +35.3 ps
   cells: 7730 hold buffers, 616.3 um2, 4.62% of the standard-cell area (BUFx4 1809, BUFx2 5921)
   PASS uncontended_path

The goals check of ``nht16`` now includes the die area of the specification's limits
(73,764.9 um2 within 73,764 to 73,765), and its rebuilt check compares the committed LEF and
Liberty of ``nht16`` with the views just built from the rebuilt layout. The recorded sign-off
of release 1.2 took 55 minutes of checks and that of ``nht16`` 84 minutes. CI ran beside them
from 09:34 to 09:52, over the end of the first and the start of the second.

Both levels wrote the figures that ``runs/signoff.csv`` already held, to the last digit, so the
committed file did not change. The final DEF of ``nht16`` has digest ``f46f6036``, that of run
39, and the layout of release 1.2 is that of runs 31 and 40.

Release runs
------------

``signoff run signoff/NAME.toml --release`` then judged the same build at the same commit, with
the release bars and the record check against those figures. Sign-off refuses ``--record`` and
``--release`` in one run, so these are runs of their own::

   signoff run signoff/nht16.toml --release -j 8 --out build/signoff/release_nht16
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  slack        36 of 36 items passed, 2741 s
   PASS  routing      5 of 5 items passed, 4618 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nht16: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff run signoff/nht.toml --release -j 8 --out build/signoff/release_nht
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  frozen       17 of 17 items passed, 471 s
   PASS  slack        36 of 36 items passed, 1325 s
   PASS  clocks       13 of 13 items passed, 2153 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nht: 31 passed; not applicable: antenna, levels, faults

``nht16`` has no frozen reference, since it is a new layout, so its ``frozen`` check has nothing
to judge. The release run of ``nht16`` took 77 minutes, that of release 1.2 46 minutes.

Figures
-------

The figures of both levels equal those of runs 39 (``nht16``) and 31 (release 1.2).

=====================================  =========================  =========================
Figure                                 Release 1.2                nht16
=====================================  =========================  =========================
Setup, func, SS                        +28.3 ps                   +31.4 ps
Hold, worst of both modes              +17.7 ps                   +17.9 ps
Cells after synthesis                  56,497                     66,328
Standard-cell area                     11,238.5 um2               13,351.2 um2
Die area                               64,922.5 um2               73,764.9 um2
Power, workload at TT                  123.0 mW                   144.4 mW
Wire length                            1.10 m                     1.48 m
Insertion delay, mean and latest       290.9 ps, 325.6 ps         279.7 ps, 314.5 ps
cfg_clk against core_clk               -21.2 ps                   -21.5 ps
Skew among unshifted flops             54.7 ps                    33.3 ps
Credit offset (plan +30 ps)            +31.4 ps                   +30.9 ps
Hold buffers, SLVT                     5.18%, 8.60%               4.62%, 15.57%
=====================================  =========================  =========================

What was not run
----------------

The release runs of the two levels ran one after the other on the same build and not on a
second clone. Capture mode is not judged, as the specification allows. Global routing of
``nht16`` keeps its four edges over capacity, which the pending list holds (run 42); sign-off
has no check of global routing, so the release bars do not see it.
