=============
Target checks
=============

Sign-off times the layout, checks its electrical limits and runs the testbench, but
several targets of the specification are not among its figures: the clock tree's
insertion delay, skew and scheduled offsets, the hold buffer area, the SLVT share, the
utilization and the uncontended path. It also traces no scan chain and runs no
four-state reset simulation. We cover these with a few short scripts of our own, which
``make targets`` runs on the final layout. The target fails when any check misses its
limit or can't measure, for example because the layout, a section of the skew schedule or
a log line is missing, or because a query finds no object.

The block is one flat level, so no path crosses a hierarchy boundary and the flat timing
check across a hierarchy does not apply. The constraints set no ``set_max_transition
-clock_path``, so no own check of clock-path slew exists. If such a limit is added, the
slew at every pin of the clock tree must be read at each corner and mode by a new script.

Results
=======

The figures below come from ``make targets`` at the end of ``make signoff`` in run 31, on a
fresh clone, of the release 1.2 layout, ``build/nht_1_2/final/nht.def``, at 14 banks. They equal
those of release 1.1 (run 29). The clock
figures rest on sign-off's SS parasitics of that run.

=====================================  ==========================  ================  ======
Target                                 Limit (specification)       Measured          Result
=====================================  ==========================  ================  ======
core_clk insertion delay, latest sink  350 ps                      325.6 ps          met
core_clk insertion delay, mean         (reported)                  290.9 ps
cfg_clk mean against core_clk mean     80 ps                       -21.2 ps          met
skew among unshifted core_clk flops    80 ps                       54.7 ps           met
skew among cfg_clk flops               80 ps                       2.8 ps            met
credit registers, offset               +30 ps planned, 20 ps       +31.4 ps          met
credit registers, largest offset       150 ps                      35.1 ps           met
hold buffer area                       under 10% of cell area      5.18%             met
SLVT share                             25% of cells                8.60%             met
utilization at the floorplan           46%                         46.4%             met
utilization, final                     (reported)                  49.4%
uncontended path                       10 cycles                   3 cycles          met
control outputs after reset            never unknown               none unknown      met
scan shift, 8 chains                   every chain shifts          9,461 flops       met
=====================================  ==========================  ================  ======

The latest sink is a credit register, 24.4 ps inside the limit (0.4 ps at release 1.0, with
four credit registers to a delay buffer). The SRAM clock pins arrive at 280.8 to 302.3 ps.

Clock tree
==========

``checks/clock_targets.tcl`` reads the layout with the slow libraries and the functional
constraints, propagates the clocks and reads sign-off's own SS parasitics of the final layout
(``CLOCK_SPEF``, by default ``build/signoff/nht/parasitics/SS.spef``, which ``make signoff``
leaves before it runs ``make targets``). The check can't measure, and fails, when that file is
missing, older than the layout, or leaves any clock net without parasitics; its first line
names the parasitics that it read. The kit has one set of extraction rules, so sign-off's SS,
TT and FF files are the same. On the release 1.0 layout, sign-off's parasitics put the latest
sink at 347.8 ps, the check's former extraction of the DEF at 349.6 ps and the flow's
extraction at 343 ps. The latency of a sink is the late arrival of the clock's rising edge at its clock pin. We
remove the constraints' 5% derates first, because they are margins of the timing checks
and would stretch every latency and every offset by the same 5%. The sinks of a clock are
its flops and the SRAM clock pins, and a clock gate's own clock pin is not one.

* The insertion delay of core_clk is its latest sink, which must not exceed 350 ps. The
  mean is reported.
* cfg_clk matches core_clk when the two means of all sinks lie within 80 ps.
* The skew of a clock is the spread of its flops that no entry of the skew schedule names.
  The core port registers count among them.
* An entry of the skew schedule has landed when the mean of its registers, less the mean
  of the unshifted flops of its clock, lies within 20 ps of its planned offset, and no
  register of the entry is more than 150 ps from that mean.

The skew schedule is ``flow/skew_schedule.tcl``, which the clock tree and this check both
read. Each entry gives the clock, the register patterns, the planned offset, the path and
the reason. Its one entry clocks the ingress credit registers (``*u_ingress.credit_*``, 112
flops) 30 ps late. The check writes the achieved arrivals by unit to
``build/nht_1_2/checks/skew_schedule.txt``. On the final layout of run 31 they were:

============================  =========  ============  ============  ===============
Credit registers              Registers  Arrival (ps)  Offset (ps)   Range (ps)
============================  =========  ============  ============  ===============
g_ingress[0].u_ingress        28         324.9         +34.4         +33.7/+35.1
g_ingress[1].u_ingress        28         320.4         +29.8         +28.0/+31.2
g_ingress[2].u_ingress        28         320.4         +29.9         +29.3/+30.7
g_ingress[3].u_ingress        28         321.9         +31.3         +29.9/+32.2
all                           112        321.9         +31.4         +28.0/+35.1
============================  =========  ============  ============  ===============

The offsets count from 290.5 ps, the mean arrival of the 9,095 unshifted core_clk flops. Each
register has its own delay buffer, whose flavour the ECO stage chose on the flow's extraction
(+27.0 to +34.2 ps there); sign-off's parasitics put the group about 1 ps later.
The generated Skew schedule document gives the same group from the flow's
own extraction of the database, whose arrivals come out a few picoseconds earlier.

Cells and utilization
=====================

``checks/cell_targets.tcl`` counts the instances of the layout. Standard cells are all
cells but the SRAMs, fill, taps, end caps and decaps, so the clock tree, ties and repair
buffers are included.

* Hold buffers are the cells that hold repair inserted. The router names each of them
  ``hold`` followed by a number, and the check takes those names. Their area must stay
  under 10% of the standard-cell area. A layout without a single such cell can't be
  measured, since the SRAM inputs alone need hold cells, and neither can one in which such
  a cell is not a buffer or delay cell.
* The SLVT share is the number of cells of ``*_SL`` masters over all standard cells, at
  most 25%.
* Utilization is the area of all placed cells (taps and end caps included, fill not) and
  the SRAMs over the core area. The floorplan's figure must lie between 45.5% and 46.5%,
  and the final figure is reported.

Uncontended path
================

The uncontended path is measured in simulation of the RTL (``tb/uncontended_path_tb.sv``).
After the resets, each pipe sends one lookup at a time into the idle design, for indexes
0 to 15, which reach every bank. The ports can't show when a reorder-buffer slot loads, so
the testbench reads the load enables of the slot clock gates in each reorder buffer and
counts the rising edges from the accept (A0) to the slot write. All 64 lookups wrote their
slot at A3, and their results were registered at the outputs at A17. The limit is 10
cycles.

Reset
=====

``tb/reset_xcheck_tb.sv`` runs in four states on the RTL and on the synthesized netlist.
Every register and the SRAM output start unknown, all inputs are idle, and both reset pins
are held low for their minimum length of 8 core_clk and 4 cfg_clk cycles. From the
release of the pins, for 200 core_clk cycles, none of these outputs may be unknown at any
falling edge of core_clk:

==================  ========================================
Group               Outputs
==================  ========================================
lookup              req_ready, rsp_valid, rsp_uncorrectable,
                    rsp_data
AXI4-Lite           axi_awready, axi_wready, axi_bvalid,
                    axi_arready, axi_rvalid
==================  ========================================

With idle inputs no SRAM row is read, so the SRAM model's output stays unknown throughout,
and rsp_data must still be zero outside a valid result. Both runs passed.

Scan shift
==========

``checks/scan_chains.tcl`` writes the netlist of the final layout and walks each chain
from ``scan_in[i]`` to ``scan_out[i]``, through the buffers, delay cells and inverters that
repair put on the chain nets. It records the chain's length and whether its inverting
stages are odd in number, and fails where the shift data reaches no or several scan
inputs. Every scan flop drives QN, so each flop counts as one inversion. Fill, taps and
end caps are left out of the netlist, since they hold no logic.

``tb/scan_shift_tb.sv`` then holds scan_mode and scan_en high and clocks scan_clk at 5 ns
into all eight chains at once with a random pattern of the longest chain's length plus 64
bits. Every flop starts unknown, so a chain of N flops must show a known ``scan_out``
after exactly N edges and not before, and from then on repeat the pattern N edges late,
inverted where the chain inverts. The lengths of the chains must add up to the number of
scan flops in the layout, less the spare flops, which are told by their tied clock pins. On
the final layout of run 29 the chains held 1,515, 1,516, 1,516, 254, 1,516, 1,516, 1,514 and
114 flops, 9,461 in all, every one shifted correctly, and the 98 spare flops were counted
apart.

The kit has Verilog models of its RVT cells only. The make include derives the LVT and
SLVT models from them at run time by their cell names, outside the repository, and the
netlists run without specify blocks. Each flop output gets a 10 ps clock-to-output delay,
so that a flop on a deeper branch of the clock tree never takes the new value of the flop
ahead of it in a zero-delay run. In our runs the chains shifted correctly without it as
well.

Metal-only changes
==================

The metal-only changes carry checks of their own, which make runs before the layout goes on
(the plan, Metal changes). The layout that a change goes on must be the released one:
``make base_check`` compares the SHA-256 of the rebuilt final DEF of release 1.1 with
``eco/release_1_2/base_def.sha256``, ``make DESIGN=nht16 release_2_1`` that of version 2.1
with ``nht16/release_2_1.sha256``, and ``make DESIGN=nht16_1250 grade_base`` that of the
grade's layout of run 52 with ``nht16_1250/base_def.sha256``. Release 1.3 goes onto release
1.2's layout, which make rebuilds from release 1.1's. The netlist patch stops on a spare that
is absent, already used or of a cell that no spare has, and on a taken spare whose output
stays open. The splice fails when a cell, fill or tap cell, pin or supply wire differs from the
base, when a net is removed, and when a changed net has wiring outside M1 to M4 before or
after the change, and it reports the masks that change. The layout stage fails on any
violation of the router. CI proves the final netlist of release 1.1 with the patches of
releases 1.2 and 1.3 equal to the RTL of release 1.3 (``make release_equiv``). The same proof
of a derivative's patched netlist ends INCONCLUSIVE, because the equivalence checker finds no
partner for some 700 of the clock gates that the tree builder copied, so the derivatives'
patches rest on sign-off's ``equiv`` and ``rtl`` checks. Runs 30 and 53 have the results and
the failing runs.

Level constraints
=================

The gate through global placement and the writer of the flat SDC view read the level's own
constraints of each mode. Both compare the periods of ``core_clk`` and ``cfg_clk`` that they
read with the level's design file (``checks/clock_periods.tcl``) and fail on a difference, so
that a level cannot be gated or handed off on another level's clocks.

Hand-off views
==============

``make views`` writes the views for chip integration from the final layout and reads the
abstract and the timing models back before ``make views_commit`` copies them into
``views/``. These checks are not targets of the specification, but they keep the committed
views true to the layout. Each fails, like the checks above, on a missing file, a line that
it can't parse or a query that finds nothing.

The abstract check (``flow/views_check_lef.tcl``) reads the LEF into the router with the
kit's technology LEF and holds it to the rules by which the floorplan script places the
pins, taking the core and the north span from the floorplan's own settings:

* The outline equals the die of the final layout.
* Every signal pin lies inside the outline, touches exactly one edge and has all its shapes
  on that edge's layer. The requests and ``req_ready`` stand on the west edge and the
  results on the east edge, both on M4, each pin within the quarter of the core's height
  that belongs to its pipe, pipe 0 at the top. Every other signal pin stands on the north
  edge on M5, within 30 um of the core's middle.
* Every signal pin stands where the final DEF of its level has it, on the same layer, so that
  the abstract keeps the layout's order of the pins along each edge.
* VDD and VSS have shapes on M8 and M9 and on no other layer.
* Each of M1 to M7 is closed by one obstruction over the whole outline, and M8 and M9 carry
  no obstruction.

The model check (``flow/views_check_lib.tcl``) reads the SS, TT and FF models into OpenSTA
as three corners, behind a wrapper with one port for each of the block's. Their pins must
equal the ports of the netlist and the pins of the abstract. Every output must have a
clock-to-output arc, each clock pin its insertion delay, and every input a setup and a hold
check. Func mode leaves some inputs untimed, and they need no check: the AXI protection types
and write strobes, which the slave never reads, and ``scan_en``, ``scan_mode`` and
``scan_clk``. The two resets need no hold check. The arcs are then compared with the
layout's own timing at the same corner, which ``flow/views_reference.tcl`` takes in the
router, one session per corner, with that corner's libraries, the extraction of the views
and the functional constraints without port budgets. The ports switch at the clock edge with
no slew, the clocks are propagated and the uncertainty is zero, so each arc follows from the
slack of the port's worst path:

=======================  ==============================  ===========================
Arc                      Ports, clock                    From the slack
=======================  ==============================  ===========================
setup time               req_index (core_clk),           period less slack
                         axi_wdata (cfg_clk)
hold time                req_index (core_clk)            negative hold slack
late clock-to-output     rsp_data (core_clk),            period less slack
                         axi_rdata (cfg_clk)
early clock-to-output    rsp_data (core_clk)             hold slack
=======================  ==============================  ===========================

The wrapper times the models in the same way, with the cell derates and the output load of
the functional constraints, because the models' clock-to-output arcs carry no derate while
their setup and hold times do. Each of the 624 arcs at each corner must agree with the
layout within 8 ps, and the latest clock-to-output of rsp_data must fall from SS to TT to
FF. A fast model written with the slow corner's values fails both.

On the final layout of run 29 both checks passed. The abstract has 431 signal pins:

=============  =====  ======  ======================
Edge           Pins   Layer   Centres (um)
=============  =====  ======  ======================
west, pipe 0   15     M4      150.540 to 151.884
west, pipe 1   15     M4      102.924 to 105.516
west, pipe 2   15     M4      99.564 to 100.908
west, pipe 3   15     M4      50.028 to 51.372
east, pipe 0   59     M4      150.540 to 156.108
east, pipe 1   59     M4      101.004 to 119.916
east, pipe 2   59     M4      80.076 to 100.908
east, pipe 3   59     M4      44.748 to 51.372
north          135    M5      130.764 to 190.668
=============  =====  ======  ======================

The worst arc of each kind, in the model and in the layout, and the largest difference
between the two for any port:

==============================  ======  ==========  ===========  ============================
Arc                             Corner  Model (ps)  Layout (ps)  Largest difference (ps)
==============================  ======  ==========  ===========  ============================
req_index setup to core_clk     SS      99.1        99.1         +0.2 (req_index[15])
req_index setup to core_clk     TT      59.0        58.9         +0.1 (req_index[15])
req_index setup to core_clk     FF      40.6        40.5         +0.1 (req_index[2])
req_index hold to core_clk      SS      205.3       205.3        +4.9 (req_index[23])
req_index hold to core_clk      TT      162.0       162.0        +2.9 (req_index[23])
req_index hold to core_clk      FF      141.4       141.4        +0.9 (req_index[23])
axi_wdata setup to cfg_clk      SS      299.6       299.6        0.0 (axi_wdata[9])
axi_wdata setup to cfg_clk      TT      184.5       184.5        0.0 (axi_wdata[9])
axi_wdata setup to cfg_clk      FF      122.1       122.1        0.0 (axi_wdata[9])
core_clk to rsp_data, late      SS      498.0       497.6        +0.4 (rsp_data[28])
core_clk to rsp_data, late      TT      357.2       356.7        +0.5 (rsp_data[63])
core_clk to rsp_data, late      FF      281.0       281.0        +0.3 (rsp_data[19])
core_clk to rsp_data, early     SS      373.3       373.3        0.0 (rsp_data[157])
core_clk to rsp_data, early     TT      275.7       275.8        -0.2 (rsp_data[196])
core_clk to rsp_data, early     FF      222.2       222.3        -0.2 (rsp_data[74])
cfg_clk to axi_rdata, late      SS      584.7       584.2        +0.9 (axi_rdata[21])
cfg_clk to axi_rdata, late      TT      408.7       408.4        +0.5 (axi_rdata[15])
cfg_clk to axi_rdata, late      FF      310.0       309.7        +0.5 (axi_rdata[1])
==============================  ======  ==========  ===========  ============================

The hold times of a few req_index bits are the arcs furthest from the layout. The models
give them longer than the layout, which is on the safe side for the chip.

Derivative nht16
================

The same checks run on the derivative's final layout with ``make targets DESIGN=nht16``, which
takes its RTL, synthesized netlist and layout from the derivative's settings and its clock
figures from sign-off's SS parasitics of ``nht16``. The figures below come from run 48, version
2.1, whose recovery stage gives the clock tree's leaves and the cells with spare slack slower
threshold flavours; release 2.0's (run 39) stand beside them. Run 33, the first pass, missed the
insertion delay at 376.0 ps.

=====================================  ==========================  ===========  ===========  ======
Target                                 Limit (specification)       2.0          2.1          Result
=====================================  ==========================  ===========  ===========  ======
core_clk insertion delay, latest sink  350 ps                      314.5 ps     324.6 ps     met
core_clk insertion delay, mean         (reported)                  279.7 ps     283.9 ps
cfg_clk mean against core_clk mean     80 ps                       -21.5 ps     -20.9 ps     met
skew among unshifted core_clk flops    80 ps                       33.3 ps      41.3 ps      met
skew among cfg_clk flops               80 ps                       6.6 ps       6.9 ps       met
credit registers, offset               +30 ps planned, 20 ps       +30.9 ps     +36.7 ps     met
credit registers, largest offset       150 ps                      35.3 ps      41.3 ps      met
hold buffer area                       under 10% of cell area      4.62%        4.62%        met
SLVT share                             25% of cells                15.57%       1.16%        met
utilization at the floorplan           46%                         46.4%        46.4%        met
utilization, final                     (reported)                  50.4%        50.4%
uncontended path                       10 cycles                   3 cycles     3 cycles     met
control outputs after reset            never unknown               none         none         met
scan shift, 8 chains                   every chain shifts          10,090       10,090       met
                                                                   flops        flops
=====================================  ==========================  ===========  ===========  ======

In version 2.1 the SRAM clock pins arrive at 279.4 to 301.1 ps (272.8 to 293.2 ps in 2.0).
Global routing of this layout ends with 4 gcell edges one track over their adjusted capacity,
which the pending list holds (run 39); the recovery changes no wire.

At 16 banks the ``saturate`` run writes the 512 rows that hold indexes 0x1C00 to 0x1FFF, looks
each of the 1,024 up on every pipe against the model and checks that CNT_RANGE stays zero. On a
copy of the RTL whose 16-bank hash answers those indexes as out of range it failed at about
cycle 66,400 with a result of data 0 and flag 1, as it should.

The derivative's bench gives the same four survivors as the base (numbered 11, 17, 21 and 24
in its draw), 26 of 30 and 20 of 20 killed, with 100% of lines and branches.

The ``counter_clear`` run clears each counter in mid-traffic. Besides the count, it checks that
events are counted in both cycles after the lost pair (h+1 and h+2), so that a clear window
shifted by one cycle would show. For the HOLD and WAIT counters three pipes keep one bank busy,
and until run 41 they drew their indexes from one pool, the 16 entries of that bank. Queue heads
that name one entry are served by one read, so now and then two heads went together while the
third pipe's request was an arrival at an empty queue, which is not a wait. Such a cycle gives
no WAIT event, and the extra reads also let the queues drain until no pipe held a request for a
cycle or two. The check then failed ("no events counted in cycle 900 or 901") on CNT_WAIT or
CNT_HOLD for 56 of the seeds 1 to 1,000 at 14 banks and 49 at 16 banks, seeds 4 and 23 among
them. The count itself always matched. The bank hash plays no part, because the pool lies in one
bank at either bank count.

Each busy pipe now draws from entries of its own (every third entry of the pool), so no two
candidates at the busy bank name one entry and the bank serves one request per cycle against
three offered. In run 41 all of the seeds 1 to 1,000 pass at both bank counts, and an
instrumented copy of the bench found no cycle of the traffic without a WAIT and a HOLD event.
Before, 2.2% of the cycles had no WAIT event and 0.4% no HOLD event. Sign-off's bench passes
at both levels after the change, and both keep 26 of 30 and 20 of 20 mutants killed, with the
same survivors and 100% of lines and branches (run 41).

Grade nht16_1250
================

``make targets DESIGN=nht16_1250`` runs the same checks on the grade's final layout, with its
clock figures on sign-off's SS parasitics of the grade, and one more: ``pin_places``
(``checks/pin_places.py``) compares the outline and every signal pin of the grade's LEF view with
the committed view of ``nht16``, layer and rectangle alike, and fails on any difference, a pin
that one view lacks or a view without a SIZE or a signal pin. The floorplan stage places the pins
from that view, so the check holds the whole chain from the stage to the hand-off view.

The figures below come from run 52 on the grade's final layout (DEF ``9b1dae13``), beside those
of ``nht16`` version 2.1 (run 48).

=====================================  ==========================  ===========  ===========  ======
Target                                 Limit (specification)       2.1          Grade        Result
=====================================  ==========================  ===========  ===========  ======
core_clk insertion delay, latest sink  350 ps                      324.6 ps     322.1 ps     met
core_clk insertion delay, mean         (reported)                  283.9 ps     285.7 ps
cfg_clk mean against core_clk mean     80 ps                       -20.9 ps     -28.8 ps     met
skew among unshifted core_clk flops    80 ps                       41.3 ps      49.4 ps      met
skew among cfg_clk flops               80 ps                       6.9 ps       9.6 ps       met
credit registers, offset               +30 ps planned, 20 ps       +36.7 ps     +29.5 ps     met
credit registers, largest offset       150 ps                      41.3 ps      36.8 ps      met
hold buffer area                       under 10% of cell area      4.62%        5.09%        met
SLVT share                             25% of cells                1.16%        16.23%       met
utilization at the floorplan           46%                         46.4%        46.4%        met
utilization, final                     (reported)                  50.4%        50.1%
uncontended path                       10 cycles                   3 cycles     3 cycles     met
control outputs after reset            never unknown               none         none         met
scan shift, 8 chains                   every chain shifts          10,090       10,090       met
                                                                   flops        flops
outline and signal pins                as ``nht16``'s LEF view     -            431 of 431   met
=====================================  ==========================  ===========  ===========  ======

The grade has no power recovery, so its SLVT share is that of a layout straight from the ECO,
as version 2.0's was (15.57%).

Two checks of the grade's sources and of the released layouts run outside ``make targets``.
``make grade_sources`` (``checks/grade_sources.py``, in CI) holds the grade's RTL file list to
that of ``nht16``: the same files in the same order, each either shared or replaced by a file of
the same name in ``nht16_1250/rtl/``, and every file present. It also holds the grade's
functional constraints to the shared ones line for line, with the grade's periods, half periods
and port budgets put in place of ``nht16``'s, so that a later change to the shared constraints
must reach the grade's as well. ``make DESIGN=nht16
release_2_1`` compares the final DEF of ``nht16`` with the digest of version 2.1 in
``nht16/release_2_1.sha256``, as ``release_2_0`` does for version 2.0.

Surviving mutants
=================

Sign-off's mutation run kills 26 of 30 mutants over all modules and 20 of 20 in control logic
(run 25), above its bars. The function checks of release 1.1 gave the same figures, with the
same four survivors. At release 1.0 each survivor was run against all 12 testbench runs at
seeds 1 to 3 on a changed copy of the RTL, and none failed. Working each through the RTL shows why no
test at the ports can see them. This is reasoning, not a proof.

=====  ==========================================  ================================================
Run    Mutation                                    Why no port shows it
=====  ==========================================  ================================================
6, 24  a reorder buffer's corrected or             The pulse register can keep a value only at the
       uncorrectable count pulse loses its reset   first reset edge, and the counter's own step
                                                   register is cleared one edge later. Every reset
                                                   lasts at least two core cycles, because it
                                                   changes only at cfg_clk edges.
11     the table port's read wait is set in        Leaving the wait also needs the bank's table
       every cycle                                 read result, which comes only after the port's
                                                   own entry read of the same bank.
17     a bank's result register is loaded in       The register is read only in the cycle after a
       every cycle                                 real read, when both versions hold the same
                                                   data; only the clock gate's power changes.
=====  ==========================================  ================================================

A one-cycle reset, possible only in scan mode, or a probe inside the design could tell them
apart. Neither is a check that the specification allows.

Seen to fail
============

Each check was run once on a bad input and failed as shown. These runs used the final layout
of an earlier run (SHA-256 ``620d825c69e7d53e...``), so their figures differ from the
results above.

=======================  ===============================================  =====================================================
Check                    Bad input                                        Result
=======================  ===============================================  =====================================================
clock tree               the final layout itself                          insertion delay 413.4 ps over 350 ps
clock tree               ``SKEW_LIMIT=50 OFFSET_TOLERANCE=2``             skew 57.6 ps over 50 ps, offset 4.5 ps from plan
clock tree               the placed database                              no routed clock net to extract
clock tree               a skew schedule naming ``*u_bank*result_*``      the entry matches no flop of core_clk
clock tree               a layout path that does not exist                no layout
clock tree               ``CLOCK_SPEF`` of a file that does not exist     no readable SPEF (release 1.0 layout)
clock tree               sign-off's SPEF cut before ``*D_NET *50000``     690 of 876 clock nets have no parasitics
clock tree               an empty SPEF dated before the layout            the SPEF is older than the DEF
cells                    ``HOLD_AREA_LIMIT=4 SLVT_LIMIT=5``               4.66% and 6.68% over the limits
cells                    the floorplan database as final layout           no cell named like a hold buffer
floorplan                ``FLOORPLAN_UTILIZATION="45.5 46.0"``            46.3% outside the range
uncontended path         ``UNCONTENDED_LIMIT=2``                          3 cycles over 2
reset, RTL and netlist   ``RESET_CORE_CYCLES=2 RESET_CFG_CYCLES=1``       rsp_valid, rsp_uncorrectable, rsp_data, axi_bvalid
                                                                          and axi_rvalid unknown in the first cycle
scan shift               netlist copy in which the SI of                  chain 5 known after 1,500 edges instead of 1,501,
                         ``cycle_count[0]`` bypasses ``cycle_count[1]``   31 of 67 bits wrong
ECO stage                routed database with four buffers on the clock   hold -28.3 ps left in shift mode, the stage stops
                         pin of ``u_cfg.counter_clear[1]`` and its SI     with exit 1 (run 27)
                         net do-not-touch
floorplan, scan shift    the layout with 98 spare flops, before the       98 scan flops on no chain; the chains hold 9,461
                         checks knew spares                               flops, the layout 9,559
equivalence proof        netlist copy after global placement of the       difference found at rsp_data[5] of pipe 0 after 53 s,
                         function checks of release 1.1, with the AND2    the proof fails with exit code 1
                         cell ``_072645_`` made an OR2
base of release 1.2      a digest file with a wrong first field           the rebuilt final DEF does not equal release 1.1,
                                                                          make stops (run 30)
netlist patch            a spare that does not exist, a spare taken       the patch stops at the line, naming the spare or
                         twice, an AO21 (which no spare is)               the cell (run 30)
splice                   ECO layers M1 to M3 only                         net ``_014864_`` draws on M4 and V3, outside the
                                                                          ECO layers
splice                   patched DEF with one spare moved by 54 nm        COMPONENTS differ from the base layout
patched netlist proof    ID bit 1's gate fed from the PARAMS decode       NOT-EQUIVALENT (exit 1) at axi_rdata[1]
patched netlist proof    entry 1's gate fed from entry 0's register       INCONCLUSIVE (exit 2), which fails the rule too
                         input
pin places               the grade's LEF view with ``rsp_data[0]`` moved  pin rsp_data[0] is on M4 at 342.276 161.76 342.36
                         from y = 160.716 to 161.772 um                   161.784, not as in views/nht16.lef; exit 1
pin places               release 1.2's LEF view as the grade's            432 differences: the outline 321.462 x 201.960 um
                                                                          and 431 pins
grade sources            a design file that lists a copy of the bank      file 10 is rtl/nht_bank_arbiter_copy.sv, not
                         arbiter in place of ``rtl/nht_bank_arbiter.sv``  rtl/nht_bank_arbiter.sv, and the copy is missing
grade sources            the grade's constraints with ``scan_en`` held    line 13 is 'set_case_analysis 1 ...', not
                         at 1 in func mode                                'set_case_analysis 0 ...'; exit 1
grade sources            the grade's constraints with 380 ps on           line 31 is '... -max 380 ...', not '... -max 362
                         ``req_*``                                        ...'; exit 1
release 2.1              ``RELEASE_2_1_DEF`` a copy of the final DEF      the copy is adbd2224..., release 2.1 is f51576fc...,
                         with one cell moved 54 nm                        make stops
grade base               a digest file with the first digit changed       the DEF is 9b1dae13..., the signed-off DEF is
                                                                          0b1dae13..., make stops (run 53)
splice                   release 1.3's first patch, which moved the port  net net19065 draws on M5 V4, outside the ECO
                         buffer of axi_rvalid off its inverter's net      layers (run 53)
gate, clock periods      the grade's placed design with                   core_clk 840 ps against the design file's 800 ps,
                         ``constraints/nht_func.sdc``                     cfg_clk 1,680 against 1,600; 2 items failed (run 53)
flat SDC view            the grade's release with                         ERROR core_clk has a period of 840 ps ..., no view
                         ``constraints/nht_func.sdc``                     written (run 53)
=======================  ===============================================  =====================================================

The equivalence proof reads every unknown value of the RTL as free, so the netlist must match
the RTL whatever value it takes. Up to release 1.0 the table port read its result arrays past
their ends for bank numbers 14 and 15, and the proof let the netlist give any value there. The
arrays now have an entry for every 4-bit bank number, and the proof was run again on a bad
netlist under the stricter setting, as the table shows.

The checks of the hand-off views were run on bad inputs on the final layout of run 19, with
``make views_check_copy`` and a damaged copy of a view in ``CHECKED_LEF`` or
``CHECKED_LIBS``, or with a damaged file of the layout's timing under ``make views``.

=======================  ===============================================  =====================================================
Check                    Bad input                                        Result
=======================  ===============================================  =====================================================
abstract                 LEF copy with rsp_data[0] moved to the west      rsp_data[0] touches the west edge, the floorplan
                         edge (x from 0 to 0.084 um)                      places it on the east edge
abstract                 LEF copy with req_valid[0] moved down to         req_valid[0] at 10.020 um, the floorplan places it
                         y = 10.02 um on the west edge                    between 150.525 and 200.070 um
abstract                 LEF copy without the M5 obstruction              M5 is not closed over the outline
abstract                 LEF copy with VDD's M8 shapes on M7              VDD is on M7 and M9, the grid puts it on M8 and M9
abstract                 a LEF path that does not exist                   the router stops, the file does not exist
models                   SS model copy with the setup tables of           req_index[37] setup at SS: model 49.0 ps, layout
                         req_index[37] raised by 40 ps                    8.8 ps
models                   FF model copy in which the hold check of         the FF model has no hold arc at req_valid[0]
                         req_valid[0] reads as a second setup check
models                   FF model written with the SS libraries           613 arcs off, rsp_data late 657.7 ps against
                                                                          383.8 ps, FF clock-to-output not below TT
models                   TT layout timing with one value read ``n/a``     unparsed line, the check stops
models                   an FF model path that does not exist             OpenSTA cannot read the file
abstract, ``nht16``      LEF copy with rsp_data[0] and rsp_data[1]        rsp_data[0] at 342.318, 161.772 um on M4, the layout
                         swapped                                          has it at 342.318, 160.716 um on M4
models, ``nht16``        TT model copy with one pin renamed               nht16_top_tt/nht_top has no Reg Clk to Q arc at
                                                                          rsp_valid[2]
leakage, ``nht16``       SS, TT and FF models without their leakage       FAIL nht16_top_<corner>/nht_top has no leakage power,
                                                                          for each of the three
leakage, ``nht16``       TT model with leakage 0, FF model without the    TT and FF fail, SS passes
                         line
=======================  ===============================================  =====================================================

The ``nht16`` rows were run on the views of its final layout of version 2.0 (DEF f46f6036,
run 39) with ``make DESIGN=nht16 views_check_copy``. The leakage check
(``flow/views_check_leakage.tcl``) reads each ``nht16`` model back in an OpenSTA session of its
own and fails where the model's leakage is missing or not positive. It runs only where the
models carry leakage, which release 1.2's do not. The views of both levels pass the same checks, each
against its own final DEF.

Running the checks
==================

``make targets`` runs every check and lists each as passed or failed. The layout is
``TARGETS_LAYOUT``, by default the final DEF, and a database of the router works as well.
``CLOCK_PARASITICS=extracted`` extracts the DEF with the kit's rules and
``CLOCK_PARASITICS=placement`` estimates the wires of a layout before routing. Both are for
trying the checks before sign-off has run, and the check's first line then says so. Logs, the scan netlist and the schedule's
arrivals go to ``build/nht_1_2/checks``. The whole run took about 20 s.

``make views`` builds the hand-off views and runs their two checks, whose log is
``build/nht_1_2/views/run/check.log``. The checks alone took about 2 s, and all views from the
final layout, with the layout's timing at three corners, about 55 s. ``make views_check_copy`` runs the same checks
on other files given in ``CHECKED_LEF`` and ``CHECKED_LIBS``.
