Run 54: release of revision 3 at every level, from a clean checkout
=====================================================================

Release 1.3 (``nht``), version 2.2 (``nht16``) and version 3.0 (``nht16_1250``) carry the
metal-only change of revision 3 (run 53). All three were built and judged on a fresh clone of
commit ``bfd1161`` in a folder beside the project's lock, with an empty build folder, an empty
home folder and the environment of CI (``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and
``PYTHON_EXE`` only), at ``THREADS=8`` for the flow. The run took the steps of ``make signoff
SIGNOFF_FLAGS=--record`` one level at a time, two levels side by side: each level's sign-off
inputs (``SIGNOFF_INPUTS`` of the make files), then ``signoff run signoff/LEVEL.toml -j 6
--record --out build/signoff/LEVEL``, then ``make DESIGN=LEVEL targets``. With six threads
each, two sign-offs fit the machine's fifteen cores and 47 GB.

Build
-----

From the RTL, ``nht`` and then the grade in one queue and ``nht16`` in another (13:21 to
13:37). Every layout that a change goes on came out equal to its signed-off digest:

* ``release 1.1: build/nht/final/nht.def equals the signed-off DEF (46b73ee986a4ac08...)``;
  release 1.2's final DEF was rebuilt on it as ``9bca380d``, the DEF of runs 29 to 49.
* ``release 2.1: build/nht16/final/nht.def equals the signed-off DEF (f51576fccf14b271...)``
* ``grade base: build/nht16_1250/final/nht.def equals the signed-off DEF (9b1dae130ce072ee...)``

The final DEFs of the releases are ``e2d2540c...`` (release 1.3, ``build/nht_1_3``),
``905a46e7...`` (version 2.2, ``build/nht16_2_2``) and ``d309b610...`` (version 3.0,
``build/nht16_1250_3_0``). Sign-off's ``rebuilt`` check found each level's LEF and three
Liberty views equal to the committed ones.

Recorded sign-off
-----------------

Excerpts; every other check of each run passed too::

   signoff run signoff/nht.toml -j 6 --record --out build/signoff/nht        (13:37 to 14:11)
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  bench        17 of 17 items passed, 133 s
   PASS  equiv        6 of 6 items passed, 373 s
   PASS  frozen       17 of 17 items passed, 424 s
   PASS  rtl          7 of 7 items passed, 824 s
   PASS  slack        36 of 36 items passed, 1103 s
   PASS  gatesim      24 of 24 items passed, 1154 s
   PASS  clocks       13 of 13 items passed, 1531 s
   PASS  routing      5 of 5 items passed, 1867 s
   PASS  mutants      2 of 2 items passed, 2032 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nht: 30 passed; not applicable: antenna, levels, faults, record
   all targets met

   signoff run signoff/nht16.toml -j 6 --record --out build/signoff/nht16    (13:30 to 14:19)
   PASS  frozen       17 of 17 items passed, 457 s
   PASS  rtl          7 of 7 items passed, 772 s
   PASS  mutants      2 of 2 items passed, 1290 s
   PASS  gatesim      24 of 24 items passed, 1338 s
   PASS  slack        36 of 36 items passed, 1701 s
   PASS  power        4 of 4 items passed, 1779 s
   PASS  clocks       13 of 13 items passed, 2210 s
   PASS  routing      5 of 5 items passed, 2932 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nht16: 30 passed; not applicable: antenna, levels, faults, record
   all targets met

   signoff run signoff/nht16_1250.toml -j 6 --record --out build/signoff/nht16_1250   (14:11 to 15:04)
   PASS  equiv        6 of 6 items passed, 268 s
   PASS  frozen       17 of 17 items passed, 464 s
   PASS  rtl          7 of 7 items passed, 741 s
   PASS  gatesim      24 of 24 items passed, 1481 s
   PASS  slack        36 of 36 items passed, 1915 s
   PASS  drc          3 of 3 items passed, 2322 s
   PASS  clocks       13 of 13 items passed, 2557 s
   PASS  ir           2 of 2 items passed, 2637 s
   PASS  routing      5 of 5 items passed, 3156 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nht16_1250: 30 passed; not applicable: antenna, levels, faults, record
   pin places: outline 342.36 x 215.46 um and 431 signal pins as in views/nht16.lef
   all targets met

``nht`` and ``nht16`` wrote the figures that ``runs/signoff.csv`` already held from run 53,
to the last digit. The grade's record changed in two figures against run 52's layout:
``synth_cells`` 66,657 to 66,494, the synthesis of revision 3's RTL at the grade's clock, and
``wire_length_um`` 1.40898e+06 to 1.40908e+06, the rerouted nets. ``frozen`` passed 17 of 17
at each level with 0 cells added, moved, removed or resized and 11, 12 and 13 nets rerouted;
every layer from V4 up is unchanged.

Release runs
------------

``signoff run signoff/LEVEL.toml --release`` then judged the same build with the release bars
and the record check against the figures just recorded, each with its own output folder and six
threads: the grade beside ``nht16`` and then ``nht`` (14:19 to 15:58)::

   signoff run signoff/nht16_1250.toml --release -j 6 --out build/signoff/release_nht16_1250
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  frozen       17 of 17 items passed, 494 s
   PASS  slack        36 of 36 items passed, 1779 s
   PASS  mutants      2 of 2 items passed, 1818 s
   PASS  power        4 of 4 items passed, 2043 s
   PASS  clocks       13 of 13 items passed, 2600 s
   PASS  routing      5 of 5 items passed, 3222 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nht16_1250: 31 passed; not applicable: antenna, levels, faults

   signoff run signoff/nht16.toml --release -j 6 --out build/signoff/release_nht16
   PASS  frozen       17 of 17 items passed, 563 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nht16: 31 passed; not applicable: antenna, levels, faults

   signoff run signoff/nht.toml --release -j 6 --out build/signoff/release_nht
   PASS  frozen       17 of 17 items passed, 520 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nht: 31 passed; not applicable: antenna, levels, faults

The goals check of ``nht16`` judged ``power_mw`` 141.64 (at most 141.7) and
``leakage_power_mw`` 2.4672 (at most 3.658); those of the grade and ``nht`` judged the bench's
throughput and latency and the die area. The grade's recorded figures went into the committed
``runs/signoff.csv`` after the run.

Proof of the grade's patch
--------------------------

``make DESIGN=nht16_1250 release_equiv`` on the same build ended without a verdict at its
240 s budget, with 710 registers of the final netlist left without a partner, most of them
clock gates that the tree builder copied, as on ``nht16`` in run 53 (the messages are quoted
in the tools' notes). The grade's patch therefore rests, like version 2.2's, on sign-off's
``equiv`` check against the synthesis of the patched RTL, its ``rtl`` check (315 of 32,769
compare points on random cycles) and ``gatesim``.

Figures
-------

=======================================  =================  =================  =================
Figure (sign-off, SS unless noted)       Release 1.3        Version 2.2        Version 3.0
=======================================  =================  =================  =================
Setup func SS / TT / FF (ps)             +25.7 / +138.5     +12.8 / +136.5     +13.7 / +126.2
                                         / +197.2           / +202.2           / +182.5
Hold func SS / FF (ps)                   +37.2 / +17.8      +29.8 / +15.0      +27.4 / +19.3
Setup shift SS (ps)                      +762.7             +726.2             +721.6
Port registers, core_clk SS (ps)         23.8               11.2               27.9
Clock-pin slew at TT (ps)                54.1               57.8               53.1
Static IR drop, worse rail               1.56% (9.8 mV)     1.41% (8.9 mV)     1.52% (9.6 mV)
power_mw, leakage at SS (mW)             123.01, 2.643      141.64, 2.467      147.12, 3.731
Cells after synthesis, placed            56,747, 79,631     66,178, 98,365     66,494, 97,012
core_clk insertion, mean and latest      290.9, 325.6 ps    283.9, 324.6 ps    285.7, 322.1 ps
Skew without offset, credit offset       54.7, +31.4 ps     41.3, +36.7 ps     49.4, +29.5 ps
Hold buffers, SLVT cells                 5.18%, 8.60%       4.62%, 1.16%       5.09%, 16.23%
=======================================  =================  =================  =================

The clock, cell and floorplan figures of ``make targets`` are those of the layouts before the
change, which moves no cell or clock wire. The port-register row is sign-off's item for
``core_clk`` at SS, which the specification's 5% limit names. Sign-off's figure
``port_skew_ns`` takes the worst item of every mode, corner and clock: 24.4 ps at ``nht``
(``g_bank[3].u_bank.read_tag[6]`` on ``scan_clk`` at FF), 20.2 ps at ``nht16``
(``u_cfg_reset_sync.q`` on ``scan_clk`` at SS) and 28.5 ps at the grade, against limits of
250 ps for ``scan_clk``.
