Run 27: spare cells and the ECO stage
=====================================

This run built the layout of release 1.1 from synthesis to GDS at ``THREADS=8``. Three changes
went in together: the table port's padded bank results, 780 spare cells placed after global
placement, and the ECO stage between routing and fill, with one delay buffer for each credit
register. The flow is deterministic at a fixed thread count, and ``build/nht`` and a separate
build folder gave the same stage reports.

Table port
----------

The RTL change pads ``res_table`` and ``res_codeword`` to all 16 bank numbers. Synthesis went
from 56,504 cells (27,850.5 um2, the release 1.0 RTL synthesized again) to 56,740 cells
(27,894.3 um2), 0.4% more. The reference synthesis no longer reports the x index (SV-276), and
the CI proof ends EQUIVALENT with x free. A copy of the proof's netlist with one AND2 changed to
OR2 in the cone of ``rsp_data[5]`` ended NOT-EQUIVALENT (exit 1) after 53 s.

Sign-off's ``rtl`` check left 313 of 30,610 compare points to random cycles on the release 1.0
layout and 307 on this RTL (a layout of it built without the ECO stage). Every one is the next
state of a register behind a SEC-DED encoder or decoder, whose XOR trees synthesis rebuilds in
its own way:

=============================================================  ===========  ==========
Registers                                                      Release 1.0  This RTL
=============================================================  ===========  ==========
reorder buffer outputs (``rsp_data``, flags, counters), 4x60   240          240
``u_cfg.rdata_reg`` and status bits (read-back decoder)        59           52
``u_table_port.tp_wdata`` check bits (encoders)                14           14
``u_table_port.wait_counter.step[1]``                          0            1
total                                                          313          307
=============================================================  ===========  ==========

The registers behind the out-of-range read (``readback_codeword``, ``read_wait``,
``done_toggle``) were proved in both runs, so the change in the count comes from the solver's
limit on a new netlist, not from the fix. On the release 1.1 layout, with the ECO stage, the
count was 314 (run 29), again all behind the SEC-DED trees.

Spare cells
-----------

``flow/spares.tcl`` groups the placed cells by the register or SRAM that they serve into 13
regions and shares 780 spares out by cell count, in 84 clusters with a tie cell each::

    region              cells  spares  clusters
    crossbar            38531     426        39
    reorder              4780      53         7
    channel_0_1          3328      37         5
    table_port           3268      36         5
    ...
    total               70547     780        84

From every register of the design the nearest spare lies 9.0 um away at the median, 30.3 um at
the 99th percentile and 52.4 um at most. The floorplan check and the scan shift check first
failed on the 98 spare flops (``98 scan flops are on no chain``, ``the chains hold 9461 flops,
the layout 9559 scan flops``). Both now count flops whose clock pin is tied apart, and pass with
9,461 flops on 8 chains and 98 spare flops.

ECO stage
---------

The stage's report on this layout (``build/nht/eco/eco.txt``)::

    before  func   setup SS   25.06 ps (0 ends under 20), hold FF    7.54 ps (177 ends under 20)
    before  shift  setup SS 3425.56 ps (0 ends under 20), hold FF    7.54 ps (182 ends under 20)
    before  credit offsets +29.8 ps mean, +20.0 to +40.0 (plan +30), unshifted mean 279.7 ps
    credit delay buffers changed: 110
    resizes taken back for a change of width: 0
    cells added 197, resized 110, removed 0, nets rerouted 514
    after   func   setup SS   23.88 ps (0 ends under 20), hold FF   20.05 ps (0 ends under 20)
    after   shift  setup SS 3425.54 ps (0 ends under 20), hold FF   20.05 ps (0 ends under 20)
    after   credit offsets +30.6 ps mean, +27.0 to +34.2 (plan +30), unshifted mean 279.7 ps

Detailed routing of the changed nets ended with 0 violations. The 197 new cells are hold
buffers, and the 110 resized cells are the credit delay buffers, whose flavours share one
width. The first version of the stage let repair resize routed cells within their footprint.
It added 146 hold buffers and resized 51 cells, and sign-off's frozen check then failed::

    FAIL  frozen       5 of 6 items passed, 384 s
            fail placement: 4 changes: hold29636 (was 153.144 7.29 R0, is 153.036 7.29 R0), ...

All 51 resizes had gone to wider cells of the same footprint, which pushed four routed
neighbours by a site or a row. Taking the resizes back left hold at FF at +17.2 ps. The stage
now holds the routed cells against resizing while repair runs, so repair adds buffers only,
returns every routed cell to its start place before the new ones are placed, and fails if one
has moved. The first try of the stage defined its timing
scenes after reading the parasitics, so the scenes had none. Its worst hold at FF read
-59.3 ps, and hold repair added 6,145 cells. With the scenes defined first, the figures agree
with the flow's timing reports. Without ``-hold_missed_only``, hold repair also padded ends
that met the margin and added 2,200 buffers for 174 failing ends; with it, 140 to 146.

The plan of the credit offset comes from this layout. For each credit register the offset that
it needs is its achieved offset less its setup slack at SS plus the margin. The worst register
(``g_ingress[3].u_ingress.credit_two[7]``, +30.7 ps, 23.6 ps of slack) needs +27.2 ps for the
flow's 20 ps margin, so the plan of +30 ps stays.

The stage fails on what it cannot repair. A copy of the routed database was given four
``BUFx2_ASAP7_75t_R`` on the clock pin of ``u_cfg.counter_clear[1]``, routed clean, with the net
into its SI pin and that net's driver set do-not-touch. The stage then ended with exit 1::

    before  shift  setup SS 3425.56 ps (0 ends under 20), hold FF  -28.24 ps (184 ends under 20)
    after   shift  setup SS 3425.54 ps (0 ends under 20), hold FF  -28.25 ps (1 ends under 20)
    Error: eco.tcl, 270 eco: misses left after the ECO: hold in shift mode

This was run again with the final version of the stage, with the same result.

Flow figures
------------

==================================  ===============  ===============
Figure                              Run 25 (1.0)     Run 27
==================================  ===============  ===============
cells after synthesis               56,490           56,740
placed standard cells               78,176           79,580
setup, func SS (flow)               +10.0 ps         +23.0 ps
hold, func FF (flow)                +13.5 ps         +20.1 ps
hold, shift FF (flow)               +13.5 ps         +20.1 ps
global-route overflow               0                1 edge, 1 track
router violations                   0                0
==================================  ===============  ===============

One gcell edge on M2 stays one track over its adjusted capacity at global routing, before and
after repair. It lies in the strip between the core and the north edge of the die, at
x = 160.7 um, the middle of the north pin span, where 37 port and pin-access nets run
horizontally through a gcell row that the die edge cuts short. No spare lies within 10 um of it.
A trial with the M2 and M3 adjustment at 0.25 in place of 0.30 moved the edge by one gcell row
and left the same overflow, so the setting stays. Detailed routing leaves no violation there.

The clock tree came out shallower than at release 1.0. The unshifted core_clk mean on the
flow's extraction is 279.7 ps against 297.3 ps for the release 1.0 netlist with one delay
buffer per credit register, built the same day. The run did not trace which level of the tree
went.
