Run 05: clock mux and SRAM clocks
=================================

With the SRAMs on buffers of their own, hold repair took 6.1% of the cell area, but the
insertion delay grew to 426 ps and the ingress paths from ``req_index`` missed by 83 ps. Two
causes showed in the clock paths. Timing repair had sized the kit's SLVT clock mux down to RVT,
where it took 72 ps, behind a root buffer on the wire from the pin::

    1   17.6   53.0   41.9   52.3 ^ clkbuf_0_core_clk/Y (BUFx4_ASAP7_75t_SL)
    1    0.9   17.8   72.5  124.8 ^ u_core_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_R)

And the SDC had been read before the wires were estimated, so the port budgets were placed
against a mean clock arrival taken without wires.

Fixes: both clock muxes and every clock gate are ``dont_touch`` from global placement on; the
SDC is read after each estimate of the wires; an SRAM clock buffer that arrives more than 15 ps
after the unshifted registers is fed from the level above.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Run 04
     - Run 05
     - Run 06
   * - Insertion delay, unshifted, mean (ps)
     - 382
     - 426
     - 449
   * - Skew, unshifted (ps)
     - 304
     - 104
     - 135
   * - Hold buffers, share of cell area
     - 11.4%
     - 6.1%
     - 8.9%
   * - Worst hold after repair (ps)
     - -147
     - failing
     - +10.0
   * - Worst setup after repair (ps)
     - -59.8
     - -99.1
     - -13.8

Run 06 met hold at both corners and routed: global routing left 183 edges over capacity and the
router still finished with no violations in 16 s (run 06's record). Its insertion delay rose
further, which run 07 explains.
