Run 43: CI brought under 20 minutes
===================================

CI (``.ci/run``, which runs ``make ci THREADS=8``) had taken 1,285 s on a fresh clone with the
machine to itself, against an aim of 1,200 s. To see where the time went, each step of CI now
prints its start, its end with the 1-minute load average, and its seconds, and ``.ci/run``
prints the load at the start and the total at the end. The runs below were made on a fresh
clone in CI's environment, with other jobs on the machine, so the load stands beside every
figure.

Cause
-----

The levels ran side by side with two make jobs in all, so the steps of each level ran one after
another. Release 1.2 spent 404 s on sign-off's function checks before its synthesis started,
and its early sign-off, which reads only the placed DEF, waited behind the base rebuild and the
release proof because ``ci_early`` depended on the whole of ``ci_flow``. Its chain was the sum
of every step::

   ci nht function: end 07:14:37, load 22.45, 404 s
   ci nht base: end 07:23:34, load 14.67, 417 s
   ci nht early sign-off: end 07:34:04, load 8.75, 576 s
   ci: end 07:34:04,  load average: 8.75, 16.43, 15.85, 1574 s

CI used some 8,700 CPU seconds in that run, 5.5 cores on average of the 15. Little of the work
repeats between the levels: the release sources are patched once, and the two function checks,
synthesis runs, placements, proofs and early sign-offs are each of another netlist. The early
sign-off is six timing runs of a single thread each, one for every mode and corner, and is the
longest step of each level.

Fix
---

Each level runs in a make process of its own, and its steps run as soon as the steps that they
build on have passed, six at a time over both levels (``CI_JOBS``). The function checks,
synthesis and the release's synthesis start together. The early sign-off starts when its level
is placed, beside the base rebuild, the gates and the equivalence proof, and it is listed first
so that it takes a free job slot before the others. A step's make takes the files of the steps
before it as they are (``-o``), so that steps running side by side never recheck one content
stamp together. For the same reason the release sources are patched once before the levels,
which before both rechecked their stamp at the same moment. Every check of CI runs as before,
with the same settings and thread counts: the stages at 8 threads, sign-off at ``-j 8``.

Results
-------

Seconds of each step, with the load average at its end: before, after the change, and on a
fresh clone of the commit that adds this record (final). The release proof of the first run
includes the release's synthesis (18 s), which is a step of its own in the second.

.. list-table::
   :header-rows: 1

   * - Step
     - Before (s)
     - Load
     - After (s)
     - Load
     - Final (s)
     - Load
   * - sources and derivative check
     - 1
     - 6.6
     - 1
     - 4.4
     - 1
     - 3.1
   * - nht function
     - 404
     - 22.5
     - 822
     - 34.8
     - 629
     - 32.0
   * - nht16 function
     - 409
     - 21.1
     - 845
     - 31.3
     - 639
     - 29.7
   * - nht synthesis to global placement
     - 47
     - 17.2
     - 111
     - 28.8
     - 73
     - 20.4
   * - nht16 synthesis to global placement
     - 59
     - 17.1
     - 150
     - 33.6
     - 110
     - 26.5
   * - nht gates
     - 8
     - 16.8
     - 29
     - 33.1
     - 20
     - 26.3
   * - nht16 gates
     - 8
     - 16.2
     - 23
     - 35.8
     - 22
     - 29.0
   * - nht equivalence
     - 28
     - 17.1
     - 78
     - 36.1
     - 66
     - 29.7
   * - nht16 equivalence
     - 36
     - 19.4
     - 83
     - 34.8
     - 57
     - 30.1
   * - nht placement and check
     - 37
     - 18.8
     - 104
     - 34.8
     - 86
     - 29.0
   * - nht16 placement and check
     - 36
     - 15.9
     - 117
     - 33.4
     - 93
     - 29.3
   * - nht base (clock tree to final layout)
     - 417
     - 14.7
     - 763
     - 13.1
     - 578
     - 15.3
   * - nht release synthesis
     - (in the proof)
     -
     - 23
     - 9.6
     - 19
     - 6.0
   * - nht release proof
     - 54
     - 17.9
     - 28
     - 12.4
     - 19
     - 14.1
   * - nht early sign-off
     - 576
     - 8.8
     - 921
     - 7.6
     - 715
     - 6.9
   * - nht16 early sign-off
     - 712
     - 24.2
     - 921
     - 6.7
     - 722
     - 5.2
   * - total
     - 1,574
     - mean 19
     - 1,192
     - mean 30
     - 929
     - mean 26

The second run met a whole sign-off of another build on the machine, with the load at 28 to 42
for its first ten minutes, so every step took about twice as long as in the first. The total
still fell by 382 s, because the chain is now the longest single path, nht16's synthesis,
placement and early sign-off (150 + 117 + 921 s), instead of the sum of a level's steps. CI
used some 8,900 CPU seconds, 7.5 cores on average, and its processes held 17 GB at most.

The final run, at a mean load of 26 (at most 37.5), took 929 s. The same chain ended it, nht16's
synthesis, placement and early sign-off (110 + 93 + 722 s), and CI used some 8,500 CPU seconds.

Both levels built the same files in all three runs: every netlist, DEF and content stamp under
``build/nht``, ``build/nht16`` and ``build/nht_1_2`` (37 files) has the same SHA-256 digest in
every clone, only the logs differ, and the base check passed::

   base: build/nht/final/nht.def equals the final layout of release 1.1 (46b73ee986a4ac08...)

Check of the derivative's sources
---------------------------------

CI now also runs ``make derivative_sources`` (``checks/derivative_sources.mk``). It compares
``nht16/rtl/nht_cfg.sv`` line for line with the patched copy of release 1.2, and
``nht16/rtl/nht_top.sv`` with the release's top, where only the ``NUM_BANKS`` default may differ
and must be 16. The release's copies are the reference because the derivative was taken from
release 1.2; its patch changes ``nht_cfg.sv`` alone, so its top still equals ``rtl/nht_top.sv``.
On the tree it passes::

   derivative sources: nht16/rtl/nht_cfg.sv equals build/nht_1_2/src/rtl/nht_cfg.sv, and nht16/rtl/nht_top.sv equals build/nht_1_2/src/rtl/nht_top.sv but for NUM_BANKS = 16

On damaged copies, one with ``SLOT_COUNT`` of the top changed from 14 to 16 and one with the
register block's revision set back to 0x01, it fails::

   $ make derivative_sources DERIVATIVE_TOP=/tmp/nht_top_damaged.sv
   derivative sources: /tmp/nht_top_damaged.sv line 50 differs from build/nht_1_2/src/rtl/nht_top.sv: localparam int SLOT_COUNT = 16;
   make: *** [checks/derivative_sources.mk:16: derivative_sources] Error 1
   $ make derivative_sources DERIVATIVE_CFG=/tmp/nht_cfg_damaged.sv
   derivative sources: /tmp/nht_cfg_damaged.sv line 72 differs from build/nht_1_2/src/rtl/nht_cfg.sv: localparam logic [31:0] ID_VALUE = 32'h4E48_5401;
   make: *** [checks/derivative_sources.mk:16: derivative_sources] Error 1

Not checked
-----------

No run had the machine to itself, so the time of the new schedule alone was not measured.
It is at least the CI's 8,900 CPU seconds over 15 cores, about 590 s, an estimate. For about ten
minutes of the second run the function checks (``-j 8`` each), the early sign-offs (six timing
runs each) and the base's stages (8 threads) ran together, which asks for more than 15 threads.

Commit ``42081af``, which holds the schedule and every change of release 2.0, passed
``.ci/run`` on a fresh clone in 1,072 s while the recorded sign-off of run 44 ran beside it
(load 3.2 at the start and up to 35 during the function checks)::

   nht16 synthesis to global placement: end 09:36:32, load 27.68, 105 s
   nht16 placement and check: end 09:37:52, load 27.98, 80 s
   nht16 function: end 09:44:47, load 31.89, 600 s
   nht base: end 09:48:21, load 15.31, 664 s
   nht16 early sign-off: end 09:52:34, load 11.73, 882 s
   ci: end 09:52:34,  load average: 11.73, 17.08, 17.39, 1072 s
