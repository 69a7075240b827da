Run 01: trial synthesis at 16 banks
===================================

The first synthesis of the full RTL at the planned 16 banks gave 66,042 cells, 10,090 of them
registers, and 31,747 um2 with the sixteen SRAMs. The planned size is 50,000 cells and the bank
count may move between 14 and 20 to come nearest it. Each bank removed takes about 5,000 cells
with it (its queues, arbiter and result register, and one bus of the return crossbar), so 14
banks is the nearest setting.

The same synthesis at 14 banks gave 56,166 cells and 9,461 registers, and the flow now builds
that count (``NUM_BANKS`` in ``flow/flow.mk``).

.. list-table::
   :header-rows: 1

   * - Banks
     - Cells
     - Registers
     - Area with SRAMs (um2)
     - Worst slack, synthesis estimate (ps)
   * - 16
     - 66,042
     - 10,090
     - 31,747
     - -174.7
   * - 14
     - 56,166
     - 9,461
     - 27,848
     - -272.4

The slacks are synthesis's own, by ideal clocks and wires by fan-out before any repair, and
say little about the layout. The 16-bank figures come from that run's synthesis log, the
14-bank figures from the synthesis log of the flow as it stands.

Not checked here: equivalence of the 14-bank netlist (the flow's CI target proves it after
global placement).
