Run 21: a designed top for the core_clk tree
============================================

Runs 16 to 20 missed the insertion delay target of 350 ps at SS, with the latest sink at
438.5 ps. This run first took the clock paths of run 19 apart, then tried to replace the tree
builder's top with a structure of our own. The trial stopped at the clock tree stage, and its
figures are placement estimates with the 5% late derate, as the flow's clock report gives them.

Where the time went
-------------------

The clock paths of run 19 at SS, from the extracted final layout:

.. list-table::
   :header-rows: 1

   * - Sink
     - Buffer levels above the gate
     - Gate
     - Levels below the gate
     - Arrival (ps)
   * - earliest bank result register (``g_bank[8]``, offset -120 ps)
     - 5, reached at 158 ps
     - 25 ps
     - 3, heavy loads of 51 fF, 114 ps
     - 298.8
   * - median unshifted register (a reorder-buffer slot)
     - 12, reached at 319 ps
     - 29 ps
     - 3, fan-outs of 1, 3 and 14, 87 ps
     - 434.2
   * - latest sink (a reorder-buffer slot)
     - 12, reached at 342 ps
     - 20 ps
     - 3, 86 ps
     - 449.3

The clock mux takes 23 ps. Six of the twelve levels above the gates of the unshifted registers
drive one or two loads: the builder added them to delay these registers by the scheduled 120 ps
behind the bank result registers, and the two-drive clock gates then needed three levels each for
their 64 registers.

Trial
-----

The script placed a root buffer at the middle of the sinks, reached from the clock mux over
repeaters, one branch buffer for each quarter of the core, and one tap for the clock gates and
one for the ungated registers of each unit (86 taps). Below each tap and each gate it split the
loads into clusters of at most 20 under leaf buffers of its own, and then balanced the taps by
delay buffers at their inputs to the latest tap. The bank result group got taps of its own,
planned 120 ps before the others.

.. list-table::
   :header-rows: 1

   * - Figure (SS, clock tree stage)
     - Run 19
     - Designed top, schedule of run 19
     - Designed top, no offsets
   * - Insertion delay, unshifted mean (ps)
     - 437.8
     - 585.9
     - 453.2
   * - Skew, unshifted registers (ps)
     - 25.4
     - 105.3
     - 99.4
   * - Latest tap before balancing (ps)
     - -
     - 612.6 (bank 0 result gate)
     - 441.4 (bank 0 result gate)
   * - Worst setup after repair (ps)
     - +0.7
     - -31.1
     - -69.8

The latest taps were the bank result gates. Their 64 codeword registers are not near the gate:
the placer spreads them towards the reorder buffers that they feed, over up to 130 x 195 um for
bank 0, while the gate stays in the bank channel at the north-west corner. A clock that crosses
the die to the gate and back out to its registers cannot be early, and the tap balancing then
delayed every other tap to it. Repair on the clock nets added slew buffers between the weak gates
and their leaf buffers. The trial was stopped here, and no layout of it was routed.
