Run 23: one balanced tree, late credit registers and a clean global route
=========================================================================

This is the closing layout. It drops the early offsets of the bank result and port registers,
lets the builder balance every register, clocks the credit registers late, and removes the last
global-route overflow. All figures are at SS from the flow's extraction of the final layout,
except where a line names the project's clock check (``make targets``), which reads the final
DEF.

The offset that bank_to_slot needs
----------------------------------

The plan gave the bank result registers 120 ps early because the stage into the reorder-buffer
slots was estimated at about 940 ps. Trials at the clock tree stage with no offset already
showed +88 to +125 ps on this stage, because repair then works on it instead of leaving it on
weak cells. Routed without any offset, its worst path is::

    g_bank[12].u_bank.res_codeword[12]   clock 325.1 ps, clock-to-output 123.5 ps
    six repeaters (BUFx2 and BUFx3, RVT)  425.4 ps, fan-outs 11, 3, 13, 10, 10, 14
    14-to-1 select (OA222, AND5, INV)     124.5 ps
    g_rob[0].u_rob.slot[12].data[12]     arrival 998.8 ps, required 1083.9 ps, slack +85.2 ps

The wire and its repeaters take 63% of the stage and the select 18%. The stage fits the period
with 85 ps to spare, so it needs no offset, and each picosecond of the old offset had been a
picosecond of insertion delay. The port registers' 20 ps early offset only kept them on the mean
that the bank result registers had pulled down, and goes with it.

Credit registers
----------------

With no offsets at all, ``index_to_hold`` (``req_index`` through the bank hash into the credit
registers) missed by 50 ps at the clock tree stage. The input budget counts from the late mean
arrival and the capture from the early arrival of the credit registers, which the builder had put
15 to 30 ps before the mean. The credit registers start only paths with over 300 ps to spare, so
they are now clocked about 30 ps late by delay buffers on their clock pins. One buffer for each
leaf net gave offsets from +22 to +87 ps, following how many credit registers a leaf held. A
buffer now clocks at most four registers that lie together (``BUFx2_ASAP7_75t_L``), which gives
+16 to +39 ps.

Tree
----

The builder now gets no pin latencies and balances every register. Its slew aim follows
sign-off's limit of 60 ps at the clock pins at TT. On this tree the worst register clock pin has
68.7 ps at SS and 49.1 ps at TT, a ratio of 0.715, so 60 ps at TT is 84 ps at SS, and the aim of
80 ps keeps 5% in hand. At 55 ps the builder used more levels than needed. The clock gates of the
RTL are two-drive cells and took 35 to 46 ps into their subtrees; sized to ``ICGx4`` before the
tree is built, they took the mean insertion delay down by 15 ps. The tree now has nine buffer
levels to an ungated register, where it had twelve above the gates before.

Global routing
--------------

Every overflow edge of the first layouts lay at an SRAM pin face. Below the south row the SRAMs
stood flush with the core edge, so the wires to their lowest pins had only the 1.9 um die margin,
and two edges overflowed there. The south row now stands 1.5 um above the core edge. The lone
banks' pin faces, which look east into the crossbar, met the buses leaving the band between the
rows at their inner corners, and a 4 um strip along each face is now kept free of cells. The last
edge lay at the pin face of bank 12, where M4 carries the SRAM's pins, and the M4 reserve for
detailed routing went from 0.25 to 0.20 (M4 is 32% used). A region-wise lower reserve along the
pin faces was tried first and made it worse, since it cuts capacity further instead of giving it
back. The global route now ends with no edge over capacity, both before and after repair.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 23
   * - Insertion delay, latest sink, clock check (ps)
     - 438.5
     - 349.6 (a credit register)
   * - Insertion delay, mean of core_clk pins, clock check (ps)
     - 400.0
     - 310.7
   * - Skew, unshifted flops, clock check (ps)
     - 53.3
     - 46.2
   * - cfg_clk mean from core_clk's, clock check (ps)
     - -6.1
     - -14.7
   * - Offsets, clock check (ps)
     - bank result -114.4, port -20
     - credit +25.8 (+16.3 to +39.2)
   * - Worst setup func SS / hold func FF / hold shift FF (ps)
     - +12.8 / +0.3 / -0.9
     - +8.1 / +5.9 / +4.8
   * - bank_to_slot setup (ps)
     - +67.9
     - +85.2
   * - Hold buffers, share of cell area
     - 7.95%
     - 4.99%
   * - SLVT cells
     - 8.60%
     - 8.18%
   * - Global-route overflow after repair (edges)
     - 3
     - 0
   * - Standard cells, final
     - 82,686
     - 78,179

The credit registers are the latest sinks, 0.4 ps inside the limit by the clock check. The
flow's own extraction of the same layout puts the latest sink at 343 ps. The check reads the DEF
with the kit's technology LEF, which gives no layer resistance, and the router then estimates the
resistance of every layer from its size, while the flow's database carries the platform's values
for M1 to M7. The check's figure is the one that counts. The credit registers are also port
registers, and at +39.2 ps the latest lies within sign-off's 42 ps of the mean. The flow's hold
margins of 4.8 to 5.9 ps are below the 20 ps that repair aims at, because extraction after
routing shortens some clock paths. Sign-off's figures are in run 24.
