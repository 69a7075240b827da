Run 09: where the SRAM clock buffers hang
=========================================

The SRAM clock pins leave the clock net before the tree is built and get a buffer each after
it. Three ways to feed that buffer were tried on the same netlist:

.. list-table::
   :header-rows: 1

   * - SRAM clock buffer
     - SRAM clocks against the unshifted mean (ps)
     - Skew, unshifted (ps)
     - Hold buffers
   * - beside the SRAM pin, fed from the net above the bank's pop registers, moved one level
       up while more than 15 ps late
     - not measured
     - 129
     - 10.0%
   * - beside the leaf buffer of the bank's pop registers, fed from its net
     - +26 to +161
     - 173
     - 10.9%
   * - beside the SRAM pin, fed from the net of the nearest leaf buffer of unshifted registers
     - -63 to +30
     - 34
     - 4.9%

Moving a feed up a level hung several long wires on one upper net (99 fF), which slowed every
register below it by about 100 ps::

    11   99.3   61.9   26.1  321.0 ^ clkbuf_8_6_0__011255_/Y (BUFx16f_ASAP7_75t_SL)
     9   76.5   65.1  100.3  421.2 ^ clkbuf_9_13_0__011255_/Y (BUFx16f_ASAP7_75t_SL)

The pop registers stand near the ingress more often than near their SRAM, so their leaf is no
anchor either. The flow now takes the nearest leaf of unshifted registers. The SRAM clocks then
come up to 63 ps early, which costs the grant-to-address stage a little and helps the read
stage and the hold of the SRAM inputs.

In the clock report of that run the skew first read 93 ps, because the SRAM pins were counted
as registers. They are now reported on a line of their own.
