Run 33: derivative nht16, first full pass and sign-off
=====================================================

The derivative went through every stage: scan swap and stitching, spares, the clock tree,
global and detailed routing, the ECO stage, fill and GDS, on the outline of run 32 and the
netlist of its own top (66,328 cells; the first synthesis of run 32 had taken the bank count
from a define and gave 66,344). Global routing needed four changes to the floorplan and routing
settings before it ended without overflow. The layout then had
``signoff run signoff/nht16.toml`` with the full limits in both modes and the project's target
checks (``make signoff_level DESIGN=nht16``). Sign-off passed 28 checks and failed one, the
record, which has no row for nht16 yet. The target checks missed the insertion delay.

Global routing
--------------

The first route left 72 gcell edges over their adjusted capacity, every one horizontal, all
but a few under and beside bank 15 (x 200 to 240 um, y 0 to 20 um) and in the band between the
rows over the last pair (x 180 to 200 um, y 80 to 120 um). With an even bank count both rows
end in a pair, so every result bus of a row crosses the row's last SRAM on M6, some 960 wires
over its 84 um against 720 at most in the base, and the last channel sends its wires to the
crossbar past that SRAM's pin face and under it. Each pass below kept the changes before it.

====  =============================================================  =========  ============
Pass  Change                                                         First GR   After repair
====  =============================================================  =========  ============
1     floorplan rules of the base                                    72         55
2     band over the last pair kept free, strips at the east faces    21         18
3     south row 4 um above the core edge (1.5 um in the base)        1          3
4     strips at the pin faces of the last SRAMs, to the core edge    2          2
5     M5 to M7 keep back 5% instead of 10%                           0          0
====  =============================================================  =========  ============

After pass 4 the two edges lay over bank 15 near its east end (capacity 8, usage 9) and in the
die margin below it, so the remaining demand was the M6 crossing itself. Detailed routing had
been clean on M5 to M7 in every pass, so half of the 10% kept back there was given to global
routing. Detailed routing of pass 5 ended with 0 violations, and sign-off's routing check
passed.

Clock tree
----------

The tree builder gave latencies of 342.3 to 370.2 ps in pass 1, against 292.5 to 326.7 ps for
the base, and 347.0 to 394.7 ps from pass 4 on. The latest sinks are the data registers of the
reorder-buffer slots. Each slot gate is reached through five or six buffer levels (220 to
255 ps), and below the gate two or three more levels (75 to 130 ps) reach its 64 registers,
which spread over the crossbar because each sits by its input select. In the base two levels
sufficed below the gate. The builder balances every other branch to these.

Sink-cluster settings of the builder were tried at the clock tree stage alone, on the placement
of pass 1 (builder's latency at SS, placement parasitics):

=====  =================================================  ===================
Trial  Options                                            Latency
=====  =================================================  ===================
-      as the base                                        342.3 to 370.2 ps
A      clusters of 64 sinks, 100 um                       320.1 to 358.7 ps
B      150 um between buffers                             340.6 to 369.1 ps
C      skew limit 64 ps                                   342.3 to 370.2 ps
D      A, a BUFx24 root, 200 um between buffers           363.6 to 402.0 ps
E      clusters of 64 sinks, 160 um                       315.6 to 357.2 ps
F      E, BUFx12f driving the clusters                    306.9 to 342.5 ps
=====  =================================================  ===================

On the placement of pass 2, F gave 358.7 to 395.2 ps, and larger clusters or BUFx16f drivers
were worse still. Through the whole flow of pass 3, F ended with the same arrivals as the
base's options on the flow's extraction (318.1 ps mean and 341.8 ps latest unshifted, against
317.0 and 342.7 ps), so the options were not kept. The tree's spread between placements is
larger than any gain that these settings gave.

Sign-off
--------

::

   PASS  slack        36 of 36 items passed, 1392 s
   PASS  clocks       13 of 13 items passed, 2062 s
   PASS  ir           2 of 2 items passed, 2755 s
   PASS  routing      5 of 5 items passed, 3192 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for nht16: run once with --record, and commit it
   SIGNOFF FAIL nht16 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

===================================  ===============================
Figure                               Pass 5
===================================  ===============================
Setup, func, SS / TT / FF            +8.2 / +124.9 / +188.3 ps
Hold, func, SS / FF                  +27.1 / +15.7 ps
Setup, shift, SS                     +726.9 ps
Hold, shift, SS / FF                 +25.2 / +15.7 ps
Clock-pin slew at TT                 59.8 ps (limit 60)
Port registers from the clock mean   20.2 ps
Static IR drop                       1.19% (7.5 mV)
Power, workload                      141.5 mW, of it 117.7 mW SRAMs
Placed cells, cell area              98,933, 13,118 um2
Wire length                          1.42 m, 0 router violations
Mutants, coverage                    26 of 30 and 20 of 20, 100%
Bench                                3.998 lookups per cycle, 18
===================================  ===============================

Target checks
-------------

::

   core_clk: 9836 flops and 16 SRAM clock pins, insertion delay 342.0 ps mean, 316.0 to 376.0 ps
   FAIL core_clk insertion delay reaches 376.0 ps, over the limit of 350 ps
   cfg_clk: mean insertion delay +1.9 ps from core_clk's
   core_clk: skew 54.2 ps among 9708 unshifted flops, mean 341.7 ps
   credit: 128 registers of core_clk, offset +24.4 ps (planned +30), +7.6 to +34.3 ps
   cells: 9737 hold buffers, 799.0 um2, 6.09% of the standard-cell area
   cells: 11470 SLVT cells, 11.59% of the standard cells
   cells: utilization 50.1% (cells 13379.3 um2, macros 22471.7 um2, core 71624.9 um2)
   cells: utilization 46.4% (cells 10734.3 um2, macros 22471.7 um2, core 71624.9 um2)
   SCAN PASS: 8 chains, 10090 flops, 1682 shift edges
   XCHECK PASS: no control output unknown in 200 core cycles after resets of 8 core and 4 cfg cycles
   PATH PASS: uncontended path 3 cycles, limit 10

Every target but the insertion delay is met. The latest sink is a credit register at 376.0 ps,
34.3 ps after the mean; the latest unshifted registers, the reorder-buffer slots, also lie over
350 ps, so removing the credit offset alone would not close the target. The credit offsets
spread from +7.6 to +34.3 ps, with the group at +24.4 ps against the plan of +30 ps. Both misses
stood in the pending list with these figures.

Record. The sign-off was then run again on the same layout with ``--record`` (run 38), which
wrote the derivative's 18 figures to ``runs/signoff.csv``. That run still listed the pending
row for the missing record when it started, so it failed on the row itself (``nothing fails
under the pending row nht16:record: remove the row``), with the same 28 checks passed; the row
is gone since.

Hold at FF is +15.7 ps on sign-off's parasitics against the flow's aim of 20 ps. A first
sign-off of pass 2 was stopped when its layout was rebuilt beneath it, and none of its results
are used.
