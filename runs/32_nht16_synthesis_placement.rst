Run 32: derivative nht16, first synthesis and placement
======================================================

The derivative's RTL (the shared units, release 1.2's register block and the 16-bank top) was
synthesized at the slow corner and placed on the outline that the floorplan stage draws at 46%
utilization. This run counts the cells against the trial synthesis of run 01, and re-derives the
credit offset of the skew schedule for the 16-bank hash.

Synthesis
---------

The synthesis report gives 66,344 cells, 10,090 of them registers, against 66,042 and 10,090 in
run 01. The difference of 302 cells is release 1.2's register block (one-shot injection and
the revision field) and the synthesis as it now stands; the register count is the same.

::

   cells 66344
   registers 10090
   area 31752.791
   worst slack -174.1804

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Cells
     - Registers
     - Standard cells (um2)
     - With SRAMs (um2)
   * - 01
     - 16 banks, release 1.0 RTL
     - 66,042
     - 10,090
     - 9,731
     - 31,747
   * - 32
     - nht16
     - 66,344
     - 10,090
     - 9,738
     - 31,753

Outline
-------

With the cells at their scan-flop size (10,473.3 um2) and the sixteen SRAMs (22,471.7 um2 in the
LEF), the floorplan stage drew the core at 46.0%::

   floorplan: cells with scan 10473.3 um2, 16 macros 22471.7 um2
   floorplan: die 342.360 x 215.460 um, core 338.364 x 211.680 um, utilization 46.0%

Placement and the credit offset
-------------------------------

The 16-bank hash is a three-input XOR per bank bit ahead of the one-hot decode and the credit
update, shallower than the rotation of the 14-bank mapping. The first placement was therefore
made without the scheduled offset of the credit registers. Placed timing at SS, with ideal
clocks, the scan flops and clock gates in place, 5% OCV and the 25 ps setup uncertainty:

=================  ================  ==================
Group              Without offset    With 30 ps offset
=================  ================  ==================
index_to_hold      +3.9 ps           +29.6 ps
bank_loop          +56.8 ps          +45.9 ps
bank_to_slot       +66.6 ps          +60.5 ps
release_to_output  +64.3 ps          +87.4 ps
core_clk (rest)    +17.5 ps          +27.6 ps
cfg_clk            +182.9 ps         +173.6 ps
=================  ================  ==================

Without the offset the worst path runs from ``req_index[5]`` through two XOR2 and the credit
update (NOR2, AND2, AO32, AND3, OA21, AO21, OA331, all SLVT) into
``g_ingress[0].u_ingress.credit_two[10]``, with 3.9 ps to spare. The same group of the base fell
from +29.3 ps at placement to +2.4 ps after the clock tree and ended at +11.2 ps on the global
routes after repair, a loss of about 18 ps, so without the offset the derivative's input stage
would end some 14 ps short. The input stage does not close without the offset at 16 banks, and
the offset stays at 30 ps. With it the placed design meets setup at SS in every group, within
the aim of 5% of the period (-42 ps) with 27.6 ps to spare.

Not checked here: hold, which the clock tree stage repairs, and the placement's congestion,
which run 33 takes up.
