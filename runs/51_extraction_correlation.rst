Run 51: routed timing of the flow against sign-off's, and the flow's extraction
===============================================================================

On version 2.1 of ``nht16`` the recovery stage read setup at SS at +20.0 ps on its last
extraction, and sign-off read +12.8 ps on the same layout (runs 46 to 48). At 800 ps a gap of
that size costs a routing pass each time, so we looked for its cause before routing the grade.

Both readings were repeated in one timer, on the final layout of version 2.1 (DEF ``f51576fc``)
at 840 ps, once with the recovery stage's extraction and once with sign-off's SS parasitics of
run 48 (``flow/report_classes.tcl`` with ``ENDPOINT_SLACKS``, every endpoint under +60 ps): +20.0
ps and +11.8 ps. The whole difference is in the parasitics.

Cause
-----

The ECO and recovery stages used the router's own extractor. Sign-off writes the layout to DEF
and extracts it with OpenRCX, the kit's rules (``rcx_patterns.rules``) and the kit's via
resistances, which the technology LEF lacks. The two extractions differ net by net:

====================================  ====================  ====================
Figure (99,610 nets)                  Router's extraction   OpenRCX (sign-off)
====================================  ====================  ====================
Total capacitance                     273.7 pF              256.5 pF
Coupling share, nets over 1 kohm      38 to 41%             54 to 56%
Total resistance, relative             0.986                 1.000
====================================  ====================  ====================

On most nets the router's extraction has more capacitance, and over the 3,564 endpoints under
+60 ps in both readings it reads setup 10.0 ps worse on average. It is not a uniform offset.
The recovery had brought 668 endpoints to within 4 ps of its 20 ps margin on the router's
figures, and on those the difference scatters with a standard deviation of 5.9 ps. Twenty of
them read 0.7 to 9.3 ps better on the router's extraction than on sign-off's, and the worst of
them set sign-off's figure. The largest differences lie on long repeated wires. On the worst
path, from ``g_bank[9].u_bank.read_half`` to ``res_codeword[50]``, the wire into
``rebuffer23228`` takes 10.6 ps against 17.3 ps, and the last wire into the register 22.0 ps
against 28.0 ps. On the table port's write data to the SRAMs of banks 8 to 10 (``wd_in[124]``)
the router reads 14.0 to 14.4 ps better, with 8 to 10% less capacitance on the long nets between
the table port and the south row. A fixed margin would have to cover 14 ps at such endpoints
while the mean error runs 10 ps the other way, so it would hold back about 24 ps on most paths.
We did not trace the geometry of those nets against the SRAM obstructions.

Fix
---

The flow can now extract its routed database as sign-off does. At ``ROUTED_EXTRACTION = rcx``
the ECO and recovery stages write the database to DEF and extract it in an OpenROAD session
with OpenRCX, the kit's rules and its via resistances (``flow/extract_rcx.tcl``, settings in
``flow/flow.mk``), and read that SPEF back. On the final DEF of version 2.1 the SPEF came out
identical to sign-off's SS parasitics of run 48 except for the date line. An extraction takes
1 min 45 s, two in each stage. The released levels keep the router's extraction, and their
final DEFs came out unchanged with the new stage scripts: ``make DESIGN=nht16 release_2_1
release_2_0`` gave ``f51576fc`` and ``f46f6036``.

The grade ``nht16_1250`` uses the new extraction. Its ECO stage read setup at SS +8.84 ps before
and +8.78 ps after the ECO, at 800 ps. Sign-off's figure on that layout is in run 52.
