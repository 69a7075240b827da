Run 14: SRAM clocks kept on core_clk
====================================

The project's clock check on run 13 counted two SRAM clock pins under cfg_clk::

    cfg_clk: 254 flops and 2 SRAM clock pins, insertion delay 370.9 ps mean, 365.1 to 376.9 ps

The nearest buffer to those two SRAMs belonged to the cfg_clk tree, so they would have run at
half the core rate. The runs since run 09 picked the SRAM clock buffer's feed by distance alone
and may all carry that fault; their timing does not show it, because crossings between the two
clocks are timed as synchronous paths. The flow now feeds each SRAM only from a buffer whose
registers trace back to the core_clk mux, and the clock check finds all 14 SRAMs on core_clk.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless noted)
     - Run 14
   * - WNS / TNS func SS, extracted (ps)
     - -11.6 / -99, all in ``index_to_hold``
   * - Worst hold, func and shift, SS and FF (ps)
     - +6.2
   * - Overflow, first global route after the tree (edges)
     - 0
   * - Overflow after the repair on global routes (edges)
     - 6
   * - Router violations
     - 0
   * - Insertion delay: mean of unshifted flops / latest flop (ps)
     - 392 / 425 (check: limit 350, missed)
   * - Skew among unshifted flops, project check (ps)
     - 53.3
   * - Bank result registers, project check (ps)
     - -113.5 (-135.7 to -100.1), planned -120
   * - cfg_clk against core_clk (ps)
     - -19.3
   * - SRAM clocks against the unshifted mean (ps)
     - -22.9 to +14.5
   * - Hold buffers
     - 11,607, 951.5 um2, 8.2% of the standard-cell area
   * - SLVT share
     - 8.0% of the cells
   * - Utilization, final
     - 50.0%

The six edges left after the repair, one track each, lie beside the pin edges of the south
SRAMs, four of them in the 2 um margin at the die's south edge, as in run 13. They are open. Sign-off's timing (``--only slack,electrical,clocks`` on the final DEF) passed the electrical and
clock items (clock slew 37.8 ps, port skew 22.7 ps) and every slack item but one::

    fail setup/func/SS: -0.007923 ns (at least 0), req_index[10] to g_ingress[0].u_ingress.credit_one[3]$_SDFFE_PP1P_/D; 10 of 21036 endpoints miss, by 0.03142 ns in all

Hold at worst was +9.6 ps (FF). Sign-off's mean core_clk arrival at SS was 376 ps, and its
clock_latency_ns figure, taken in shift mode on scan_clk, 404 ps.

Not checked in this run: equivalence (see the note in the flow's report), IR drop, DRC
and LVS.
