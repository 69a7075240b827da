Run 22: a trunk to the quarters of the core
===========================================

This run kept the builder for everything below a short trunk of our own: a strong buffer beside
the clock mux drives one buffer at the middle of each quarter's clock pins, and the builder was
given the four quarter nets, the nets behind every clock gate and the cfg_clk root to build. It
was run on the flow of run 23 at its earlier slew aim of 75 ps, against which it is compared, and
laid out to the final stage.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Builder's own top
     - Quarter trunk
   * - Insertion delay, unshifted mean, clock tree stage (ps)
     - 330.6
     - 312.2
   * - Skew, unshifted registers, clock tree stage (ps)
     - 33.1
     - 198.7
   * - Credit registers from the unshifted mean (ps)
     - +24.7
     - -57.4
   * - Latest sink, project clock check (ps)
     - 354.3
     - 395.1
   * - Worst setup, extracted (ps)
     - +2.2
     - -76.0
   * - Hold buffers, share of cell area
     - 5.31%
     - 9.48%

Given a list of nets, the builder builds each of them on its own and no longer balances the
branches behind the clock gates against the ungated registers, so the gated registers landed up
to 200 ps after the others. The trunk saved 10 ps of mean insertion delay at best. The flow keeps
the builder's own top (run 23).
