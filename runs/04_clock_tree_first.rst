Run 04: first clock tree
========================

The first clock tree stage built core_clk and cfg_clk with SLVT buffers, the clock wires priced
on M5, the bank result registers set 120 ps early and the core port registers 20 ps early as
clock latencies, which the tree builder turns into skew. The SRAM clock pins were taken off the
net before the tree and then joined to the leaf net of their bank's pop registers.

Hold repair could not close and used 11.4% of the cell area. The SRAM pins were the cause:
two SRAMs 40 um apart had landed on one small leaf buffer, with 116 fF and a 424 ps slew on the
net, so the SRAMs were clocked some 300 ps after the registers that drive their inputs::

    14  116.4  424.5  126.6  488.4 ^ clkbuf_leaf_147__011255_/Y (BUFx3_ASAP7_75t_SL)
               503.2  181.0  669.4 ^ g_bank[1].u_bank.u_sram.u_macro/clk (fakeram_256x128)
        0 |  0 |   0 | 0 | +0.0% | -205.477 | -118714.325 | g_bank\[3\].u_bank.u_sram.u_macro/wd_in[34]

The tree builder had also copied the clock mux six times, one copy an LVT AO22x1, with root
buffers ahead of the copies.

Fixes for the next run: each SRAM gets a clock buffer of its own beside its pin, fed from the
net above its bank's leaf buffer; the tree builder may not copy gates; the skew schedule is
also set as ideal latencies during placement, so that the placer and setup repair already see
the bank result registers early.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Run 04
   * - Insertion delay, unshifted registers, mean (ps)
     - 382
   * - Skew, unshifted registers (ps)
     - 304
   * - Bank result registers against the unshifted mean (ps)
     - -118
   * - Hold buffers
     - 15,487, 11.4% of cell area
   * - Worst setup slack after repair (ps)
     - -59.8
   * - SLVT share
     - 5.9%

Not reached: routing. The hold figure is over both corners, slow and fast.
