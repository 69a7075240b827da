Run 17: smaller offset of the bank result registers
===================================================

The project's clock check on run 16 misses the insertion delay target of 350 ps. The mean of
all core_clk pins is 399.0 ps and the latest, an SRAM clock pin, arrives at 437.9 ps. The tree
builder makes the 120 ps offset of the bank result registers by delaying every other register,
so a smaller offset looked like a way to shorten the tree. The bank_to_slot stage had 61.5 ps
of slack in run 16 and could give some 50 ps. This run is run 16's flow with an offset of 70 ps
(``EARLY_OFFSET=70``), laid out to GDS in a separate build folder.

.. list-table::
   :header-rows: 1

   * - Figure (SS, extracted)
     - Run 16, offset 120 ps
     - Run 17, offset 70 ps
   * - Clock check: mean of core_clk pins / latest pin (ps)
     - 399.0 / 437.9
     - 394.6 / 428.9
   * - Insertion delay, unshifted mean (flow report, ps)
     - 404.8
     - 393.1
   * - Bank result registers from the unshifted mean (ps)
     - -111.8
     - -63.9
   * - bank_to_slot (ps)
     - +61.5
     - +76.3
   * - index_to_hold (ps)
     - +10.1
     - -5.1
   * - bank_loop / core_clk, other paths (ps)
     - +29.0 / +12.1
     - +5.2 / -4.9
   * - Worst hold, shift FF (ps)
     - +4.9
     - +3.5
   * - Overflow after repair (edges)
     - 1
     - 5

Taking 48 ps off the offset took 9 ps off the latest clock pin. The rest of the tree's depth does
not come from the offset. Fewer early registers also raise the clock's mean arrival towards
the unshifted registers, and ``req_index`` loses again most of what run 16 gained. The offset
stays at 120 ps. The targets check was not run on this layout against the schedule, which still
plans -120 ps, and sign-off was not run.
