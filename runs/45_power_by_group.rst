Run 45: power of release 2.0 by group, unit and corner
======================================================

Before any change for power we measured where the power of release 2.0 goes, with release 1.2
beside it. ``make power`` (``flow/report_power.tcl`` and ``flow/power_groups.py``) costs every
instance of the final layout in the router's timer, with sign-off's extracted parasitics and the
workload's activity that sign-off recorded on the final netlist, at SS, TT and FF. It adds the
specification's 4 mW for each SRAM, as sign-off does, and compares its SS total with sign-off's
``power_mw``.

Sign-off's ``power_mw`` is taken at SS, the corner that the specification names for power and
IR drop (``[power]`` in the limits). The SS tables below are therefore the ones that the power
figure of sign-off and its goal judge. TT is given beside them, and it reads higher than SS,
because the TT supply is higher.

Inputs
------

=============  =========================================  ===========================================
Level          Layout                                     Sign-off folder (activity, SS parasitics)
=============  =========================================  ===========================================
nht16 2.0      ``make DESIGN=nht16 release_2_0``, DEF      the whole sign-off of that layout
               f46f6036
nht 1.2        release 1.2, DEF 9bca380d                  ``signoff run signoff/nht.toml --only
                                                          power`` (1,087 s)
=============  =========================================  ===========================================

The commands were::

   make DESIGN=nht16 release_2_0
   make DESIGN=nht16 power POWER_DB=build/nht16/release_2_0/nht.odb \
       POWER_DIR=build/nht16/release_2_0/power POWER_SIGNOFF=build/signoff/nht16
   signoff run signoff/nht.toml --only power -j 4 --out build/signoff/power_nht
   make power POWER_SIGNOFF=build/signoff/power_nht

ASAP7 has one set of extraction rules, and sign-off's SS, TT and FF parasitics are the same file
content, so the SS file serves all three corners. The totals agree with sign-off::

   nht16  Sign-off power_mw 144.414, this report 144.413 at ss: -0.000%
   nht    Sign-off power_mw 123.010, this report 123.009 at ss: -0.000%

The script fails where the total is more than 1% off, and on any line that it can't read. It was
seen failing on the nht16 tables against release 1.2's sign-off report (+17.4%), on a table with
a broken line, and on a TT table given as SS.

Groups
------

A register's internal power while only its clock pin toggles is counted in the clock network,
with the tree buffers, the clock muxes and the clock gates with their copies, which is where the
tree's wires and the registers' clock pins are paid for. The clock network is traced from the
clock ports to the register clock pins. Repair and port buffers are the buffers and inverters
that the flow added, other than hold buffers and the tree. Leakage is shown per group and in
total.

Release 2.0 (nht16), mW:

=========================  ======  ========  ========  =========  ========  ========
Group                      Cells   SS        SS        SS         TT        TT
                                   dynamic   leakage   total      dynamic   total
=========================  ======  ========  ========  =========  ========  ========
SRAMs                      16      115.629   2.062     117.692    115.633   117.695
Clock network              1,520   9.711     0.129     9.840      11.874    11.893
Registers                  10,090  3.149     0.140     3.290      3.852     3.871
Combinational logic        55,575  4.608     0.696     5.305      5.236     5.334
Hold buffers               7,730   0.313     0.011     0.324      0.401     0.401
Repair and port buffers    22,410  7.344     0.615     7.960      9.112     9.214
Spares and tie cells       1,040   0.000     0.003     0.003      0.000     0.000
Total                      98,381  140.756   3.658     144.413    146.107   148.410
Logic and clock                    25.125    1.596     26.722     30.474    30.714
=========================  ======  ========  ========  =========  ========  ========

Release 1.2 (nht), mW:

=========================  ======  ========  ========  =========  ========  ========
Group                      Cells   SS        SS        SS         TT        TT
                                   dynamic   leakage   total      dynamic   total
=========================  ======  ========  ========  =========  ========  ========
SRAMs                      14      101.194   1.805     102.998    101.197   103.002
Clock network              1,000   6.838     0.184     7.021      8.332     8.360
Registers                  9,461   2.770     0.093     2.864      3.415     3.427
Combinational logic        46,527  3.651     0.297     3.948      4.344     4.382
Hold buffers               7,290   0.283     0.010     0.293      0.362     0.363
Repair and port buffers    14,489  5.631     0.251     5.882      7.042     7.082
Spares and tie cells       864     0.000     0.003     0.003      0.000     0.000
Total                      79,645  120.367   2.643     123.009    124.693   126.616
Logic and clock                    19.173    0.838     20.011     23.496    23.615
=========================  ======  ========  ========  =========  ========  ========

The clock network at SS, mW:

=======================  ===========  ===========  ===========  ===========
Part                     2.0 cells    2.0 dynamic  1.2 cells    1.2 dynamic
=======================  ===========  ===========  ===========  ===========
Tree buffers and muxes   750          5.417        818          3.398
Clock gates              770          0.750        182          0.245
Register clock pins      10,090       3.545        9,461        3.195
=======================  ===========  ===========  ===========  ===========

Leakage by corner and threshold flavour, mW:

=======  ======  ======  ======  ======  ======  ======
Flavour  2.0 SS  2.0 TT  2.0 FF  1.2 SS  1.2 TT  1.2 FF
=======  ======  ======  ======  ======  ======  ======
SLVT     1.267   0.209   0.135   0.594   0.098   0.063
LVT      0.192   0.020   0.011   0.115   0.012   0.007
RVT      0.136   0.010   0.007   0.129   0.009   0.006
SRAMs    2.062   2.062   2.062   1.805   1.805   1.805
Total    3.658   2.302   2.215   2.643   1.924   1.880
=======  ======  ======  ======  ======  ======  ======

SLVT cells are 15.57% of 98,381 in release 2.0 and 8.60% of 79,645 in release 1.2. The SRAM has
one typical Liberty view, so its leakage is the same at every corner.

Units
-----

Registers carry their unit in their names. A cell that synthesis or the flow named without one
is counted in the unit of the cells that it drives, so the repair buffers on the bank result
buses count in the reorder buffers, whose result registers they reach. At SS, mW:

=========================  ======  ========  =========  ======  ========  =========
Unit                       2.0     2.0       2.0        1.2     1.2       1.2
                           cells   dynamic   total      cells   dynamic   total
=========================  ======  ========  =========  ======  ========  =========
Banks, with the SRAMs      28,025  122.387   124.871    23,132  107.002   109.030
Clock network              1,520   9.711     9.840      1,000   6.838     7.021
Reorder buffers            57,887  7.192     8.003      45,753  5.204     5.481
Ingress pipes              2,255   0.670     0.756      2,184   0.698     0.787
Table port                 4,263   0.327     0.404      4,067   0.329     0.363
Top-level ports            546     0.235     0.237      549     0.236     0.238
Top-level registers        1,222   0.204     0.260      533     0.030     0.042
Configuration registers    1,612   0.029     0.038      1,551   0.029     0.043
=========================  ======  ========  =========  ======  ========  =========

What a layout change can reach
------------------------------

Of the 26.72 mW of logic and clock at SS, the largest shares are the clock network (9.84 mW, of
which 5.42 in the tree buffers), the repair and port buffers (7.96 mW), the combinational logic
(5.31 mW) and the registers (3.29 mW). Leakage is 1.60 mW, 1.27 of it in SLVT cells. Hold
buffers take 0.32 mW.

Against release 1.2 the tree buffers cost 2.0 mW more with fewer buffers: 126 BUFx12f drive the
copied clock gates and the SRAM clock buffers across the wider die, at 2.55 mW against 0.98 for
release 1.2's 87. SLVT leakage doubled, and most SLVT cells have slack to spare. Timed on
sign-off's SS parasitics in func mode, 13,110 of the 14,628 timed SLVT cells outside the clock
network have 80 ps of setup slack or more through them, and so have 12,182 of the 12,428 LVT
cells. A slower threshold flavour on those cells changes neither their outline nor their pins,
so it needs no new routing.

Two bounds, on the same parasitics and activity with no regard to timing: every SLVT cell
outside the clock network made LVT, and then every LVT cell RVT, gives 141.50 mW (-2.91 mW), and
the tree buffers made LVT give 143.78 mW (-0.64 mW). The goal of release 2.1, 10% of logic and
clock, is 2.67 mW, so threshold flavours alone can reach it only if nearly every cell takes a
slower one.
