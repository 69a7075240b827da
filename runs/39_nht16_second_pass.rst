Run 39: derivative nht16, second full pass with copied clock gates
==================================================================

The clock tree stage now takes a setting, ``CLOCK_GATE_COPIES``, under which the clock gates
stay free of ``dont_touch`` while the tree is built, so that the tree builder may copy a gate
whose registers spread over a large area; every gate and copy is held again right after the
tree. The derivative sets it, the base does not (run 36 had tried the same on the placement of
run 33 in a scratch folder). The derivative then went through every stage again from its
frozen outline and RTL, with the global-routing changes below, and had the whole sign-off and
the project's target checks (``make signoff_level DESIGN=nht16``). ``make base_check`` found the
base's final layout unchanged after each script change (digest 46b73ee9).

Clock tree
----------

The builder made 770 gates out of the 200 of the netlist: each copy clocks a local group of a
reorder-buffer slot's 64 registers, so the branches below the gates became shallower and every
other branch was balanced to a lower latency.

=============================================  ====================  ====================  ====================
Figure                                         Run 33                Pass 7                Pass 9 (final)
=============================================  ====================  ====================  ====================
Tree builder's latency (placement wires)       347.0 to 394.7 ps     283.4 to 309.8 ps     283.4 to 309.8 ps
Timing at the tree stage, worst                -30.8 ps              -18.6 ps              0.0 ps
Insertion delay, router's extraction           346.7 ps mean,        281.5 ps mean,        286.0 ps mean,
                                               383.6 ps latest       317.8 ps latest       322.4 ps latest
Skew among unshifted flops, router's extr.     (54.2 ps sign-off)    33.9 ps               34.2 ps
Credit offset, router's extraction             +27.3 ps              +32.7 ps              +32.5 ps
                                               (+9.7 to +37.3)       (+27.9 to +36.8)      (+27.8 to +36.8)
cfg_clk against core_clk, router's extr.       -0.5 ps               -18.1 ps              -25.0 ps
=============================================  ====================  ====================  ====================

Passes 7 and 9 are described below; pass 9 adds the repair of the copies' test enables.

Global routing
--------------

The copies' clock nets, and the cells that the tree and the repair placed for them, took more
room where the last channel's wires run east to the crossbar: past the pin face of bank 15,
under it between the SRAM and the core's edge, and over it on M6. With the floorplan and
settings of run 33, global routing ended with 7 gcell edges one track over their adjusted
capacity after repair (as in run 36). Each pass below kept the changes of the passes before it
unless it says otherwise; the figures are gcell edges over their adjusted capacity, at the first
route and after the repair on global routes.

====  ==============================================================  =========  ============
Pass  Change                                                          First GR   After repair
====  ==============================================================  =========  ============
1     copied gates, floorplan and settings of run 33                  1          7
2     soft blockage under the south row's last SRAM                   4          3
3     south row 5 um above the core edge (4 um before)                9          9
4     hard blockage there instead of the soft one                     placement check failed
5     rows under that SRAM cut out (south row at 4 um again)          2          2
6     nothing kept back on M5 to M7 over the SRAMs (region setting)   1,429      1,450
7     nothing kept back on M6 (pass 5, without pass 6)                4          1
8     pass 7 with the south row at 5 um                               292        113
====  ==============================================================  =========  ============

* Pass 1 left its edges under bank 15 (y below 3 um), at its pin face and over it near its east
  face. About 100 cells stood in the 4 um strip under bank 15: result registers of other banks,
  repair buffers and, after the tree, clock buffers of the copied gates.
* Pass 3 moved every placement, and the timing at the tree stage fell to -89.2 ps in the
  ``index_to_hold`` group; it was dropped.
* Pass 4 failed the placement check, since the tap and end-cap cells of those rows lay under the
  hard blockage. Pass 5 cuts the 14 rows below bank 15, from the west edge of its pin-face strip
  to the east edge of its east-face strip (208.9 to 237.7 um), so that no cell can stand there.
* Pass 5 left two edges over banks 14 and 7, next to their pin faces, with capacity 8 and usage
  9: the ninth M6 track of a 0.57 um gcell, which 5% kept back takes away.
* Pass 6 used the router's region setting to keep nothing back on M5 to M7 over each SRAM. The
  router then gave the gcells along every SRAM face a capacity of 1 or 2 tracks, and the
  setting was dropped.
* Pass 7 keeps nothing back on M6 over the whole die. M6 carries no pin access of a cell (the
  cells' pins are on M1, the SRAMs' on M4), and detailed routing had no violation on M5 to M7 in
  any pass. One edge stays one track over: in the cut strip under bank 15, at (229.7, 5.1) to
  (230.3, 5.7) um, capacity 28 and usage 28 by the report, with free tracks left. This pass was
  kept.
* Pass 8 moved every placement again, and timing after repair on the global routes fell to
  -29.7 ps; it was dropped.

Detailed routing of pass 7 ended with 0 violations on 1.37 m of wire.

First sign-off: the copies' test enables
----------------------------------------

The layout of pass 7 (final DEF c3ced0ac) had the whole sign-off with ``--record``. It passed 27
checks, among them setup (+26.8 ps) and hold (+16.5 ps) in both modes, clocks, IR, DRC, LVS,
equiv and rtl, and failed one::

   FAIL  electrical   9 of 13 items passed, 2503 s
           fail slew/func/SS: 132 pins over; worst g_bank[11].u_bank.u_result_gate.u_icg/SE
                0.5327 ns (at most 0.32), load_slew24764/A 0.5149 ns (at most 0.32)
           fail slew/func/TT: 17 pins over; worst g_bank[11].u_bank.u_result_gate.u_icg/SE 0.384 ns
   SIGNOFF FAIL nht16 (not signed off): 27 passed; failed: electrical

Every pin over the limit lies on the scan_en tree: 105 inputs of the buffers that the tree
builder had put before the copies' gate pins, and the ICG test-enable pins and repair buffers
that share their nets. The builder drives the pins of each copied gate through buffers of its
clock list; 179 of them drive only test-enable pins, and all 179 were BUFx24. ``scan_en`` is a
constant by case analysis in both modes, so none of the flow's repairs on timing sees those nets,
and the flow's own slew count stayed at zero. A timing session of the flow without the
constraints' case analysis read the same worst pin at 0.532 ns on this layout; this is the check
that was used on the next layout before its sign-off. On sign-off's SS parasitics this layout's
tree had 276.6 ps mean and 311.9 ps at the latest sink (``make targets``, clock check only, as
the failed sign-off did not reach the target checks).

The derivative's tree hook now makes those buffers BUFx2 and repairs slew and load once with
``scan_en`` free of case analysis, right after the tree: 181 buffers were resized, and the
repair resized 186 cells and added 294 buffers on 200 nets. The setting lives in the
derivative's hook alone, so no script or setting of the base changed.

Final layout (pass 9)
---------------------

Pass 9 is pass 7 with that hook, rebuilt from the clock tree stage; the placement is the same.
Global routing ended with 6 edges over at the first route and 4 after repair, every one one
track over, in the cut strip under bank 15 (x 217.7 to 230.3 um, y 2.3 to 4.0 um, capacities
18 to 28). Detailed routing ended with 0 violations on 1.48 m of wire. The timing session without
case analysis found no test-enable pin over 0.32 ns.

::

   clock tree       builder's latency 283.4 to 309.8 ps, skew 26.4 ps; 770 gates, 181 test
                    buffers resized
   global route     after repair, worst group +21.8 ps (index_to_hold), hold +20.0 ps
   ECO, func        setup SS   35.65 ps (0 ends under 20), hold FF   19.81 ps (1 ends under 20)
   ECO, shift       setup SS 3527.13 ps (0 ends under 20), hold FF   19.81 ps (1 ends under 20)
   router's extr.   insertion 286.0 ps mean, 268.0 to 322.4 ps; skew 34.2 ps; credit +32.5 ps
                    (+27.8 to +36.8); cfg_clk -25.0 ps from core_clk

Final layout: 98,365 standard cells, 13,351.2 um2, 50.4% utilization; 7,730 hold buffers
(4.62% of the cell area, 6.09% in run 33); 15.57% SLVT (11.59%). The final DEF has digest
f46f6036.

The edges over capacity are a miss against the specification's "no overflow" and stand in the
pending list.

Sign-off of pass 9
------------------

``make signoff_level DESIGN=nht16 SIGNOFF_FLAGS=--record`` on the layout of pass 9 (commit
``6872968``)::

   PASS  electrical   13 of 13 items passed, 2712 s
   PASS  slack        36 of 36 items passed, 2716 s
   PASS  clocks       13 of 13 items passed, 3858 s
   PASS  ir           2 of 2 items passed, 3859 s
   PASS  routing      5 of 5 items passed, 4750 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nht16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   core_clk: 9836 flops and 16 SRAM clock pins, insertion delay 279.7 ps mean, 261.8 to 314.5 ps
   cfg_clk: mean insertion delay -21.5 ps from core_clk's
   core_clk: skew 33.3 ps among 9708 unshifted flops, mean 279.3 ps
   credit: 128 registers of core_clk, offset +30.9 ps (planned +30), +26.0 to +35.3 ps
   all targets met

===================================  ===============================
Figure                               Pass 9
===================================  ===============================
Setup, func, SS / TT / FF            +31.4 / +146.3 / +204.9 ps
Hold, func, SS / FF                  +33.1 / +17.9 ps
Setup, shift, SS                     +725.4 ps
Hold, shift, SS / FF                 +33.1 / +17.9 ps
Clock-pin slew at TT                 57.8 ps (limit 60)
Port registers from the clock mean   13.9 ps
Static IR drop                       1.42% (9.0 mV)
Power, workload                      144.4 mW, of it 117.7 mW SRAMs
Placed cells, cell area              98,365, 13,351 um2
Wire length                          1.48 m, 0 router violations
===================================  ===============================

The goals check judged three goals; the die area is not among the derivative's limits yet. The
sign-off took longer than run 33's because CI ran beside it for its first 20 minutes.
