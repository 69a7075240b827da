Run 53: revision 3, BVALID and RVALID gated in a cfg reset, as a metal-only change on every level
=================================================================================================

The locked testbench now checks ``axi_bvalid`` and ``axi_rvalid`` in every cfg_clk cycle of a
cfg reset. Its runs ``cfg_reset`` and ``both_resets`` failed on the register block that release
1.2, ``nht16`` and the grade share (``make DESIGN=nht16 sim``, seed 1)::

   FAIL cfg_reset: ERROR cycle 1262: AXI response valid during the cfg reset
   FAIL both_resets: ERROR cycle 1232: AXI response valid during the cfg reset

Cause and fix
-------------

The response registers have a synchronous cfg reset and clear at the first cfg_clk edge after
the synchronized reset asserts at R, so both valids stayed high in cycles R and R+1, while the
ready outputs are gated with the synchronized resets. Revision 3 gates both valids with the
synchronized cfg reset and keeps the registers as they are, and ID steps to 0x4E48_5403
(``eco/release_1_3/rtl.patch``). With it every run of the testbench passed on the patched RTL
of each level (``make DESIGN=<level> release_sim``, 13 of 13 at seed 1).

Each level is released, so the change goes into metal on its released layout, on spare cells
(the plan, Metal changes). The layouts that the changes go on were rebuilt from a clean build
folder at THREADS=8 and matched their digests: release 1.1 ``46b73ee9`` (``make base_check``),
version 2.1 ``f51576fc`` (``make DESIGN=nht16 release_2_1``) and the grade's ``9b1dae13`` (new
``make DESIGN=nht16_1250 grade_base``, seen failing on a digest file with one digit changed).

================  ===================  =====================================  ===========  ===========
Version           Layout changed       Spares                                 Nets         Masks
================  ===================  =====================================  ===========  ===========
release 1.3       release 1.2          2 NOR2, 1 INV, and one pin moved back  11 rerouted  M1 to M4
version 2.2       version 2.1          AO22, NAND2, AOI21, INV, NAND2         12 rerouted  M1 to M4
version 3.0       grade of run 52      INV, AO22, NAND2, NOR2, INV, NAND2     13 rerouted  M1 to M4
================  ===================  =====================================  ===========  ===========

The first patch of release 1.3 moved the port buffer of ``axi_rvalid`` onto the new gate, and
the splice stopped::

   def_splice: ERROR: net net19065 draws on M5 V4, outside the ECO layers

The inverter behind the valid register drives that net, whose wiring reaches M5, and a net
that loses a pin is routed again whole. The gate now feeds that inverter instead, which then
takes ``!valid | cfg_reset``. The patches of the derivatives were checked for the same before
they ran: each net that they touch has its wiring on M1 to M4, so they take local copies of the
cfg reset and the inverted copy of the ID decode rather than the long nets. Every spare lies
within 15 um of the logic that it joins, and the splice found every cell, fill, tap, pin and
supply of the base in place.

Proofs
------

The equivalence checker proved release 1.1's final netlist with the patches of releases 1.2
and 1.3 equal to the RTL of release 1.3. On the final netlist of ``nht16`` the same proof
ended without a verdict at 240 s and at 1,500 s: it found no relation between the registers,
with 688 registers left without a partner (the messages are quoted in the tools' notes). The
grade's proof with its final patch was still running when the machine shut down; run 54 has
it. The tree builder copied the clock gates of these levels (770 where the RTL
has 200), and the checker pairs the copies with nothing. Sign-off's ``equiv`` check proved
each final netlist against the synthesis of its patched RTL, and ``gatesim`` ran the testbench
on it (below).

Constraints and comments
------------------------

The gate through global placement and the flat SDC view read ``constraints/nht_<mode>.sdc``,
so the grade's hand-off SDC carried 840 ps and the 1,190.4 MHz budgets. Both now read the
level's own SDC of each mode and fail on clock periods that differ from the design file's.
Run with ``constraints/nht_func.sdc`` on the grade, both failed::

   FAIL core_clk has a period of 840.000000 ps in constraints/nht_func.sdc, the design file gives 800 ps
   FAIL cfg_clk has a period of 1680.000000 ps in constraints/nht_func.sdc, the design file gives 1600 ps
   gate: 2 items failed

With the grade's own, the gate passes and the grade's ``nht16_1250_func.sdc`` view has
``core_clk`` at 800 ps, ``cfg_clk`` at 1,600 ps and 724 ps on the AXI inputs. Comments of the
placement, scan and tree stages and the skew schedule's text now state the late credit group
as the flow builds it.

Views
-----

The LEF views of ``nht16`` and the grade now list the supply pins first, as release 1.2's
did, because each release's database is read from its spliced DEF. The signal pins are
unchanged. The router's model writer gave version 2.2 a ``cfg_clk`` minimum period of
829.76 ps at SS against 829.31 ps of its worst register path, 0.29 ps more at TT and 0.21 ps at
FF. The gap came and went with the gate of ``axi_bvalid`` alone, wherever it stood and
whichever copy of the reset it took. The model keeps the writer's figure with a note, and a
figure below the worst register path still fails. nht and the grade agree within 0.1 ps.

Sign-off
--------

``make signoff_level SIGNOFF_FLAGS=--record`` on the working build, nht and nht16 side by side
(-j 6 each)::

   SIGNOFF PASS nht: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS nht16: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` passed 17 of 17 at each level, with 0 cells added, moved, removed or resized and 11
and 12 nets rerouted, and ``equiv``, ``rtl`` and ``gatesim`` (24 of 24 runs) passed on each
patched netlist. ``make targets`` met every target at each level, with the clock, cell and
floorplan figures of the layouts before the change. The grade's whole sign-off on the working
build was past its ``drc`` step when the machine shut down, and left no verdict; run 54 signs
all three levels off from a clean checkout.

=======================================  ===============  ===============
Figure (sign-off, SS unless noted)       Release 1.3      Version 2.2
=======================================  ===============  ===============
Setup func SS / TT / FF (ps)             +25.7 / +138.5   +12.8 / +136.5
                                         / +197.2         / +202.2
Hold func SS / FF (ps)                   +37.2 / +17.8    +29.8 / +15.0
Setup shift SS (ps)                      +762.7           +726.2
Static IR drop                           1.56%            1.41%
power_mw, leakage (mW)                   123.01, 2.643    141.64, 2.467
Cells after synthesis of the patched RTL 56,747           66,178
=======================================  ===============  ===============

Release 1.2 had +28.3 ps of setup at SS (run 49), on the same input stage from ``req_index`` to
the credit registers, whose cells and wires the change leaves alone. Sign-off's constraints
count the input budget from the clock pin that ``at_mean_arrival`` picks, and in release 1.3 it
picked ``g_bank[9].u_bank.res_select[28]`` where release 1.2 had
``g_bank[2].u_bank.res_codeword[29]``; the clock reaches the new one 2.6 ps later, which is the
whole difference. ``signoff run --only slack`` on release 1.2's layout, beside this run, gave
+28.3 ps again. The flow's own timing of both layouts gives the same figures on every path
group. Why the pick moved was not traced. Setup and hold of version 2.2 equal version 2.1's.

Not run or not checked
----------------------

* The equivalence checker gave no verdict on the derivatives' patched netlists (above).
* Release 1.1's register block, which the tree keeps as the base, still fails ``cfg_reset``
  and ``both_resets`` of the locked testbench (``make sim``), and so does the register block of
  version 2.1 in ``nht16/rtl`` (``make DESIGN=nht16 sim``).
