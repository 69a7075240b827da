Run 50: the gap of the 1,250 MHz grade at 800 ps, by path class
=================================================================

Before any change for the grade ``nht16_1250`` we timed the released layouts of ``nht16`` with
the grade's constraints (``constraints/nht16_1250_func.sdc``: core_clk 800 ps, cfg_clk 1.6 ns
and the port budgets of the limits), and synthesized and placed the current RTL at 800 ps.

* Version 2.1, final DEF ``f51576fc``, with sign-off's SS parasitics of run 48.
* Version 2.0, final DEF ``f46f6036``, with sign-off's SS parasitics of its power run (run 45).
* The RTL of ``nht16`` through the grade's flow up to placement (``make DESIGN=nht16_1250
  build/nht16_1250/place/place.odb``, THREADS=8), timed on the placement estimate with ideal
  clocks and the credit offset as a latency, as the placement stage times it.

``make classes`` (``flow/report_classes.tcl``) times one layout in one mode at SS and groups
the failing setup endpoints by the units that their worst path starts and ends in. Shift mode
has the shared constraints, which the grade does not change. The same script read version 2.1
at 840 ps with +11.8 ps, against sign-off's +12.8 ps, so its figures are within about a
picosecond of sign-off's.

Worst slack at SS
-----------------

================  ============  ============  =========  ===========  ========  ==============
Layout            Setup, func,  Setup, func,  Failing    TNS at 800   Hold, SS  Setup, shift
                  840 ps        800 ps        endpoints  (ps)         (ps)      (ps)
================  ============  ============  =========  ===========  ========  ==============
Version 2.1       +11.8         -28.2         1,440      -9,455.7     +29.9     +726.2
Version 2.0       +33.4         +4.5          0          0            +33.1     +725.4
RTL placed        -             +22.1         0          0            +17.3     -
================  ============  ============  =========  ===========  ========  ==============

Version 2.0 already meets 800 ps at SS on sign-off's extraction. Its worst path at 840 ps was
an input from ``req_index``, whose budget shrinks by 18 ps with the period, so it loses only 22
ps. No path between registers had less than 44.5 ps at 840 ps.

Version 2.1 misses by 28.2 ps. The power recovery of run 46 gave slower flavours to cells until
their paths reached its 20 ps margin at 840 ps, and every such path now loses 40 ps.

Classes of version 2.1 at 800 ps
--------------------------------

==================================================  ==================================  =========  ========  =========
Class                                               Units (start to end)                Endpoints  WNS (ps)  TNS (ps)
==================================================  ==================================  =========  ========  =========
SRAM read and half-row select                       ``read_half`` to ``res_codeword``   15         -28.2     -102.9
Release to the output registers                     ``u_rob`` to ``u_rob``              180        -27.9     -1,402.9
Bank result to the reorder-buffer slots             ``u_bank`` to ``u_rob.slot``        752        -26.1     -4,153.8
Bank result to the table port's readback            ``u_bank`` to ``u_table_port``      28         -20.2     -232.0
Slot select to the slot clock gates                 ``u_bank`` to ``slot_gate``         98         -19.1     -765.3
Grant and pop to the queue clock gates              ``u_ingress`` to ``u_head_gate``    87         -17.8     -784.5
Grant to the SRAM address                           ``u_ingress`` to ``u_sram``         58         -17.5     -509.2
Table port write data to the SRAMs                  ``tp_wdata`` to ``u_sram``          25         -16.1     -157.7
Table port counters and readback select             ``u_table_port`` to itself          43         -15.8     -313.7
Queue heads to the SRAM address                     ``u_queue`` to ``u_sram``           56         -14.1     -428.4
Crossing to cfg_clk                                 ``u_table_port`` to ``u_cfg``       45         -10.2     -205.7
==================================================  ==================================  =========  ========  =========

Smaller classes (queue heads to their gates, ingress to the bank registers, the reset
synchronizer to the reorder buffers) make up the rest. No path from ``req_index`` to the
credit registers fails on version 2.1.

Classes near the limit on version 2.0 and the placed RTL
--------------------------------------------------------

On version 2.0 at 800 ps, every endpoint under +20 ps is one of four classes: the queue's
``head_valid`` to the SRAM address through the grant (14 endpoints, +4.5 ps), ``req_index`` to
the ingress ready and credit registers (11, +11.4 ps), ``req_valid`` to ``out_offset`` (1,
+15.6 ps) and the ingress stamp to the SRAM address (3, +16.8 ps). On the placed RTL only
``req_index`` to the ingress registers is under +40 ps (30 endpoints, +22.1 ps), after repair
to the placement stage's 20 ps margin. The SRAM read, the bank result to the slots and the
table port's write data all keep more than 40 ps at placement.

Decision
--------

No class calls for an RTL change. The RTL places with +22.1 ps at 800 ps, well within 5% of
the period, and the layout of version 2.0 shows that the flow of ``nht16`` closes the routed
design with margin at 800 ps before the recovery. The grade therefore takes the RTL of
``nht16`` unchanged and the flow of version 2.0 at the new period, and the recovery is left out
until the routed grade shows slack to spend. The flow must first read routed timing as
sign-off does (run 51).

Not checked here: hold at FF on the released layouts at 800 ps, which the period does not
change except on the crossings between the clocks, and TT.
