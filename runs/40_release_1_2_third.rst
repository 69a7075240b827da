Run 40: release 1.2 signed off again after the derivative's second pass
=======================================================================

The derivative's second pass (run 39) changed inputs of release 1.2's build: the clock tree
stage (the ``CLOCK_GATE_COPIES`` setting, off for the base), the floorplan stage (the rows cut
under the last south SRAM, in the branch for an even bank count only) and the shared make
settings. So ``make signoff_level DESIGN=nht SIGNOFF_FLAGS=--record`` was run on a fresh clone
of commit ``1034ae3`` with an empty build folder, an empty home folder and the environment of
CI.

The base rebuilt to the signed-off final layout of release 1.1, the metal-only change was
applied to it, and the views were rebuilt::

   base: build/nht/final/nht.def equals the final layout of release 1.1 (46b73ee986a4ac08...)
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  bench        17 of 17 items passed, 209 s
   PASS  frozen       17 of 17 items passed, 680 s
   PASS  slack        36 of 36 items passed, 1814 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nht: 29 passed; not applicable: lock, antenna, levels, faults, record
   all targets met

The clone did not stand beside the lock, so its lock check had nothing to compare (N/A). The
lock check of the same commit's files in the working tree, which stands beside it, passed
(``signoff run signoff/nht.toml --only lock``: 2 of 2 items). Every other check is the same as in
run 37.

The recorded figures are the same as those of runs 31 and 37 to the last digit, so the
committed ``runs/signoff.csv`` did not change: setup +28.3 ps and hold +17.7 ps, 56,497 cells
after synthesis, 123.01 mW, and the target checks' 290.9 ps mean and 325.6 ps latest insertion
delay, -21.2 ps cfg_clk against core_clk, 54.7 ps skew, +31.4 ps credit offset, 5.18% hold
buffers and 8.60% SLVT. Sign-off took 3,213 s of checks, and the clone's build folder held
8.4 GB at the end.
