Run 18: bank result registers on a branch of their own
======================================================

Run 17 showed that the tree's depth does not come from the size of the offset. This run tried
to give the bank result registers their offset from the tree's structure instead. Before the
tree was built, each bank's ungated result registers were put under one buffer of their own,
next to the bank's result gate, which already feeds the 64 codeword registers. The tree was
built without the bank result offset. Then each of the 28 gate and buffer clock pins was fed
from the buffer on its own path to the root whose arrival, plus the delay measured beneath the
pin, came nearest to the planned offset. The trial stopped at the clock tree stage, and its
figures are placement estimates.

Without the offset the tree came out balanced and about 46 ps shorter than run 16's at this
stage. After the move the whole tree was later::

    insertion delay, unshifted        490.5 ps mean, 456.2 to 516.1
    bank result registers            -150.2 ps from the unshifted mean, -224.7 to -61.4 (1694)

.. list-table::
   :header-rows: 1

   * - Figure (SS, clock tree stage, placement estimate)
     - Run 16
     - Balanced, before the move
     - Run 18, after the move
   * - Insertion delay, unshifted mean (ps)
     - 437.6
     - 391.7
     - 490.5
   * - Skew among unshifted registers (ps)
     - 18.0
     - 20.5
     - 60.0
   * - Bank result registers from the unshifted mean (ps)
     - -118.8
     - -0.2
     - -150.2 (-224.7 to -61.4)
   * - Worst setup (ps)
     - -3.9
     - -25.9
     - -17.1
   * - Worst hold after repair (ps)
     - +20.0
     - +8.7
     - -138.5

The pins that moved were fed from the first three levels below the clock mux, near the middle
of the die, over wires of up to half the die's width. Those 28 loads slowed the top of the
tree, so every register came about 50 ps later. The levels lie 25 to 40 ps apart and the long
wires were not in the estimate, so the groups beneath landed over a range of 160 ps. Hold repair
could not cover that. The trial did not converge and was stopped at the clock tree. The flow
keeps run 16's tree.

A branch that can work would drive each bank's long wire from a buffer of its own beside the
tap, so that the top of the tree does not see it, and would choose the tap with that wire
estimated. Neither was tried. The "balanced" column comes from a first attempt whose estimate
of the delay beneath was wrong, so it moved each pin to a net of about the arrival it had. Routing,
extraction and sign-off were not run on this trial.
