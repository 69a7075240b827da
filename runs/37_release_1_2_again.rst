Run 37: release 1.2 signed off again with the derivative in the tree
====================================================================

The derivative changed inputs of release 1.2's build: the shared stage scripts (the floorplan,
ECO and routing stages), the make files, and the testbench, which gained the check of the top
indexes at 16 banks. So ``make signoff_level DESIGN=nht SIGNOFF_FLAGS=--record`` was run on a
fresh clone of commit ``20f628a``, beside the lock, with an empty build folder.

The base rebuilt to the signed-off final layout of release 1.1, the metal-only change was
applied to it, and the views were rebuilt::

   base: build/nht/final/nht.def equals the final layout of release 1.1 (46b73ee986a4ac08...)
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  frozen       17 of 17 items passed, 427 s
   PASS  bench        17 of 17 items passed, 132 s
   PASS  slack        36 of 36 items passed, 1186 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nht: 30 passed; not applicable: antenna, levels, faults, record
   all targets met

The recorded figures are the same as those of run 31 to the last digit, so the committed
``runs/signoff.csv`` did not change: setup +28.3 ps and hold +17.7 ps, 56,497 cells after
synthesis, 123.01 mW, and the target checks' 290.9 ps mean and 325.6 ps latest insertion delay,
+31.4 ps credit offset, 5.18% hold buffers and 8.60% SLVT. The rtl check again rests 314 of
30,610 compare points on random cycles. The later commits up to the final one change documents,
the derivative's settings and records only, and no input of release 1.2's build.
