Run 19: SRAM clocks from ungated buffers
========================================

The first whole sign-off of run 16 failed gate-level simulation of the routed netlist in
every run, with results of zero data, and its equivalence checks found seven SRAM clock pins
different from the RTL::

    fail macros: 7 of 1946 macro inputs differ from the synthesised netlist:
        g_bank[8].u_bank.u_sram.u_macro/clk, g_bank[7].u_bank.u_sram.u_macro/clk, ...
    fail final/test=workload: ... data 0 flag 0, expected 1235b1cad6dbd55 flag 0

The clock tree stage hangs each SRAM clock pin on a sibling of the nearest buffer that clocks
unshifted registers. For seven SRAMs that buffer sat below a clock gate, so the SRAM was only
clocked while that gate was open and most reads never happened. The stage now accepts only
buffers whose path to the clock mux passes no clock gate. The same sign-off had also stopped
on a buffer and a net that shared the name ``sram_clock_N``; the buffers are now
``sram_clock_buffer_N``.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless noted)
     - Run 16
     - Run 19
   * - Sign-off gatesim, routed netlist
     - 11 of 12 runs fail
     - see the README
   * - Sign-off equiv, macros
     - 7 clock pins differ
     - pass
   * - Flow's extracted WNS func SS / worst hold func FF / shift FF (ps)
     - +10.1 / +6.2 / +4.9
     - +12.8 / +0.3 / -0.9
   * - Insertion delay mean / latest (ps)
     - 399.0 / 437.9
     - 400.0 / 438.5
   * - Hold buffers, share of cell area
     - 7.72%
     - 7.95%
   * - Global-route overflow after repair (edges)
     - 1
     - 3
   * - Router violations
     - 0
     - 0

The final stage ran again but the GDS was not rewritten, because its rule followed the DEF's
date only; sign-off's DRC and LVS then compared the old GDS with the new database. The GDS now
depends on the final database too, and DRC and LVS were rerun on the new GDS alone.
