Run 49: release of version 2.1 (nht16) beside release 1.2, from a clean checkout
================================================================================

Version 2.1 is the power-recovered layout of ``nht16`` (runs 46 and 48). Both levels were
built and judged on a fresh clone of commit ``8439b07`` in a folder beside the project's lock,
with an empty build folder, an empty home folder and the environment of CI (``PATH``,
``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` only), at ``THREADS=8``.

Build
-----

Both levels were built from the RTL side by side up to their sign-off inputs, ``make DESIGN=nht
gds views`` and ``make DESIGN=nht16 build/nht16/final/nht.gds views``, in about twenty minutes
(18:59 to 19:22, with the second call below). A first call with ``make DESIGN=nht16 gds views``
stopped after the final stage of ``nht16``: ``gds`` is release 1.2's target (``make help``),
and with ``DESIGN=nht16`` its base check compared the derivative's final DEF with release
1.1's and failed, as it should. No file of release 1.2 changed, and the second call built the
GDS and views of ``nht16`` from the finished stages.

* ``nht``: ``base: build/nht/final/nht.def equals the final layout of release 1.1
  (46b73ee986a4ac08...)``.
* ``nht16``: final DEF ``f51576fccf14b271...``, that of run 48. Its LEF and three Liberty views
  came out byte for byte as committed.

Recorded sign-off
-----------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` then found every layout up to date, ran the
whole sign-off of each level with its figures recorded, and the project's target checks
(19:11 to 21:30)::

   signoff run signoff/nht.toml -j 8 --record --out build/signoff/nht
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  bench        17 of 17 items passed, 192 s
   PASS  mutants      2 of 2 items passed, 519 s
   PASS  frozen       17 of 17 items passed, 670 s
   PASS  slack        36 of 36 items passed, 1647 s
   PASS  clocks       13 of 13 items passed, 2369 s
   PASS  routing      5 of 5 items passed, 3099 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nht: 30 passed; not applicable: antenna, levels, faults, record
   all targets met

   signoff run signoff/nht16.toml -j 8 --record --out build/signoff/nht16
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  bench        17 of 17 items passed, 131 s
   PASS  mutants      2 of 2 items passed, 1771 s
   PASS  slack        36 of 36 items passed, 2492 s
   PASS  clocks       13 of 13 items passed, 3461 s
   PASS  power        4 of 4 items passed, 4078 s
   PASS  routing      5 of 5 items passed, 5354 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nht16: 29 passed; not applicable: frozen, antenna, levels, faults, record
   all targets met

The excerpts keep the named checks; every other check of each run passed too (the full lists
are in ``build/signoff/NAME/report.json``). The lock check now counts three items (two in run 44):
its locked files, 11 of them with the testbench, the pending list against the locked one, and the
limits. Both levels wrote the figures that ``runs/signoff.csv`` already
held, to the last digit, so the committed file did not change.

Release runs
------------

``signoff run signoff/NAME.toml --release`` then judged the same build at the same commit, with
the release bars and the record check against the committed figures. Sign-off refuses
``--record`` and ``--release`` in one run, so these are runs of their own. The two ran side by
side, each with its own output folder and seven of the machine's fifteen threads (21:31 to
22:57)::

   signoff run signoff/nht16.toml --release -j 7 --out build/signoff/release_nht16
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  bench        17 of 17 items passed, 211 s
   PASS  mutants      2 of 2 items passed, 2352 s
   PASS  slack        36 of 36 items passed, 2830 s
   PASS  power        4 of 4 items passed, 3058 s
   PASS  clocks       13 of 13 items passed, 3894 s
   PASS  routing      5 of 5 items passed, 5116 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nht16: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff run signoff/nht.toml --release -j 7 --out build/signoff/release_nht
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  frozen       17 of 17 items passed, 854 s
   PASS  slack        36 of 36 items passed, 1939 s
   PASS  clocks       13 of 13 items passed, 2771 s
   PASS  routing      5 of 5 items passed, 3406 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nht: 31 passed; not applicable: antenna, levels, faults

The goals check of ``nht16`` judged, from its ``report.json``:

* ``power_mw``: 141.64 (at most 141.7);
* ``leakage_power_mw``: 2.4672 (at most 3.658);
* ``die_area_um2``: 73765 (at least 73764, at most 73765);
* ``bench_lookups_per_cycle`` 3.998 (at least 3.98), ``bench_latency_cycles`` 18 (18 to 18).

The release run of ``nht16`` took 85 minutes and that of release 1.2 57 minutes. ``nht16``
has no frozen reference, since it is a new layout.

Release 2.0
-----------

On the same clone, ``make DESIGN=nht16 release_2_0`` filled the ECO's database of this build
without the recovery, wrote its GDS and compared the DEF, in about a minute::

   release 2.0: build/nht16/release_2_0/nht.def equals the final layout of release 2.0 (f46f6036f5f6af29...)

Figures
-------

The figures of both levels equal those of runs 48 (``nht16``) and 31 (release 1.2); the table
of run 48 gives ``nht16``'s beside release 2.0's, and the README's target table gives both
levels. In short, for version 2.1: ``power_mw`` 141.637 mW, leakage 2.467 mW at SS, setup
+12.8 ps at SS, hold +15.0 ps at FF, SLVT 1.16%, hold buffers 4.62%, insertion delay 283.9 ps
mean and 324.6 ps latest, credit offset +36.7 ps (+31.0 to +41.3). For release 1.2: setup
+28.3 ps, hold +17.7 ps, insertion 290.9 ps mean and 325.6 ps latest, credit offset +31.4 ps.

CI
--

CI ran on a fresh clone of commit ``ad2de46`` (``8439b07`` with the simulator's make target
reading the level's file list) beside the recorded sign-off of ``nht16``, from 20:05 to 20:20,
and passed in 912 s with an empty home folder.

What was not run
----------------

Capture mode is not judged, as the specification allows. Global routing of ``nht16`` keeps
its four edges over capacity and the base its one M2 edge, which the pending list and the
README hold; sign-off has no check of global routing, so the release bars do not see them.
Release 2.0's whole sign-off was not run again: its layout is rebuilt and compared bit for bit
with the one that run 44 signed off.
