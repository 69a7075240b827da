Run 46: power recovery on the routed nht16, attempts and the stage taken
=======================================================================

Release 2.1 must take the logic and clock power of release 2.0 down by 10% at sign-off's
corner, from 26.72 to 24.05 mW, which puts ``power_mw`` at 141.7 mW or less (run 45). Every
attempt started from release 2.0's placement or routed database, and each was judged with
``flow/report_power.tcl`` on the flow's own extraction and the workload activity of release
2.0's sign-off. Cells keep their names in every attempt on the routed database, so that activity
covers them all. The flow's extraction reads the logic and clock of release 2.0 at 27.14 mW,
0.42 mW above sign-off's, and the figures below are all on that scale. THREADS was 4 or 8; the
stage gives the same result at both.

Flavours of the data path
-------------------------

Run 45 showed that most SLVT and LVT cells outside the clock network have far more setup slack
than they need. A cell's flavours share its outline and pins, so a slower flavour needs no
routing and no cell moves. ``flow/recover.tcl`` runs after the ECO on its database. It holds
the clock network, traced from the clock ports to the register clock pins, and takes the other
cells one flavour slower (SLVT to LVT, then LVT to RVT) in steps of setup slack at SS from 200
ps down. It then gives the flavour back to every changed cell whose paths fell under the ECO's
20 ps margin, and to drivers that break a slew limit.

The first version read a cell's slack at its outputs only. That missed a register's own setup
check, which a slower register lengthens by up to 12 ps: after the LVT step at 200 ps the worst
path, from ``req_index[4]`` to ``g_ingress[0].u_ingress.credit_two[2]``, was at +10.6 ps. The
stage now reads the slack at every pin of the cell.

With every cell of a step changed at once, the paths whose cells had all been taken fell under
the margin together, and the stage gave back nearly every cell of the lower steps (11,126 of
11,173 at 35 ps). Changing the cells of a step in eight turns of every eighth cell left most of
them in place, and a last check gives back the changed cells on the worst paths and on their
nets, since a slower load also slows its driver a little:

====================================  ==========  =========  ==========  ============  ============
Attempt                               Logic and   Change     Setup SS    Hold FF       SLVT / LVT /
                                      clock (mW)             (flow, ps)  (flow, ps)    RVT cells
====================================  ==========  =========  ==========  ============  ============
Release 2.0 after the ECO             27.141      -          +35.59      +19.81        15,318 /
                                                                                       13,152 /
                                                                                       69,790
1: steps 200 to 35 ps, one turn       24.968      -2.173     +20.09      +18.76        2,160 / 13,185
                                                                                       / 82,915
2: steps 200 to 26 ps, eight turns    24.662      -2.479     +20.00      +17.94        1,478 / 6,684
                                                                                       / 90,098
2 with a 15 ps margin                 24.631      -2.510     +15.00      +18.78        1,363 / 6,520
                                                                                       / 90,377
====================================  ==========  =========  ==========  ============  ============

Attempt 2 was built to its final layout and measured by sign-off (``--only power``): 141.94 mW,
logic and clock 24.25 mW, 9.3% under release 2.0 and 0.24 mW above the goal. A smaller margin
gave only 0.03 mW more, so the data path's flavours were near their end.

Smaller cells
-------------

On the layout of attempt 2, every buffer and inverter outside the clock tree, hold and spare
cells, with 60 ps of setup slack or more through it, was taken one size down in the timer. Only
649 cells qualified, and the power fell by 0.0006 mW, since these buffers' power is in the wires
that they drive. Not taken.

The clock network
-----------------

The clock network is the largest group, 9.7 mW, and the tree buffers cost 2.0 mW more than in
release 1.2 (run 45). Most of that is in 58 BUFx12f leaves that feed the 570 copies of clock
gates at full rate. Three changes to the tree were tried at the tree stage, on release 2.0's
placement in a scratch build:

==================================  ===========  ==================  ===================  =========
Tree stage                          Clock gates  Builder's latency   Insertion delay,     Clock wire
                                                 (ps)                mean and latest (ps)  (um)
==================================  ===========  ==================  ===================  =========
Release 2.0                         770          283.4 to 309.8      291.5, 305.9         45,082
Only the reorder-buffer slot gates  425          336.1 to 367.8      347.8, 379.8         53,720
copied, the bank gates held single
Tree buffers up to BUFx8            427          317.4 to 346.6      325.6, 354.8         52,106
Builder skew limit 60 ps, not 40    770          283.4 to 309.8      291.5, 305.9         45,082
==================================  ===========  ==================  ===================  =========

The bank queue gates clock registers that spread over their bank, and without copies the tree
reaches them through more levels, which every other branch is balanced to. Both changes missed
the 350 ps limit at the tree stage already, and neither was routed. With smaller buffers the
clock network read 8.86 mW against 10.03 mW at the tree stage, on the placement's wire
estimate. The skew limit of the builder does not bind, and the tree stage wrote the same DEF as
release 2.0.

On the routed database, all tree buffers made LVT moved the unshifted registers from 270.7 to
313.3 ps on average and the latest from 289.3 to 334.6 ps on the flow's extraction, about
360 ps on sign-off's, and took setup to -16 ps. The leaves alone, the 410 SLVT buffers that
drive register and SRAM clock pins or credit delay buffers and nothing else of the tree, cost
little delay. Made LVT on attempt 2's final layout, with sign-off's parasitics and activity,
they took ``power_mw`` from 141.94 to 141.62 mW, and with the 67 leaves that drive clock gates
to 141.55 mW.

Stage taken
-----------

The stage first makes the tree's leaf buffers LVT and then runs attempt 2, so that the data
path is recovered against the clock that it will have. The leaves that drive clock gates stay
SLVT, because they would move the gated registers against the others. A leaf whose sinks see
more than the tree's slew aim of 80 ps at SS keeps SLVT, checked right after the leaves and again
at the end of the stage; this check came after the first whole sign-off of the recovered layout
failed the clock-pin slew at TT (run 47). From ``build/nht16/recover/recover.txt``::

   before  core_clk at SS: unshifted 270.7 ps mean, 254.1 to 289.3, credit offset +30.1 ps mean, latest 304.6 ps, cfg_clk 253.2 ps mean
   clock tree leaf buffers made LVT: 406, kept SLVT for the slew aim: 4
   after   core_clk at SS: unshifted 274.7 ps mean, 254.0 to 297.5, credit offset +35.6 ps mean, latest 314.1 ps, cfg_clk 257.8 ps mean
   ...
   clock tree leaf buffers given SLVT back for the slew aim after the data path: 0
   cells made slower: 24844
   after   func   setup SS   20.01 ps, hold FF   15.77 ps
   after   shift  setup SS 3424.38 ps, hold FF   15.77 ps
   after slew and capacitance violators: 0
   after   flavours SL 1138 L 7391 R 89731

The leaves do not all slow by the same amount, so the unshifted registers spread over 43.5 ps
instead of 35.2 ps and the credit offset grows by 5.5 ps. With all 410 leaves LVT, logic and
clock read 24.367 mW on the flow's extraction (-2.774 mW), 0.295 mW less than attempt 2, and
sign-off gave 141.64 mW (run 47). The stage takes about 4 minutes at 8 threads. The final DEF of
release 2.1 has the digest f51576fc; its sign-off is run 48.

The recovery leaves setup at SS thinner at sign-off than on the flow's extraction. On attempt
2's layout sign-off's parasitics gave +7.6 ps where the flow gave +19.4 ps, and on the layout of
run 47 sign-off gave +15.2 ps, on paths such as the table port's write data to the SRAMs of
banks 8 to 10, which had slack to spare before and whose long wires read more on sign-off's
extraction.

Not done: flops are in the data-path steps and may change flavour, but no flop changed size.
Hold buffers were left as they are (0.32 mW). The leaves that drive clock gates and the rest of
the tree keep SLVT.
