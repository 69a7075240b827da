============
Biberach-NHT
============

Biberach-NHT is the next-hop table that the four pipes of the switch share.
Each pipe offers one lookup per cycle with a 13-bit index and gets back 57
bits of next-hop data and an uncorrectable flag exactly 18 cycles after the
accept, in request order. The table holds 7,168 entries of 64-bit SEC-DED
codewords in fourteen 256x128 SRAM banks, two entries to a row. The
specification plans sixteen banks and accepts 14 to 20 after a trial
synthesis, and the trial set fourteen (Bank count). The block runs at
1,190.4 MHz on ASAP7 and is signed off flat as one level, ``nht``. A
derivative level, ``nht16``, holds the whole table of 8,192 entries in
sixteen banks on an outline of its own (Derivative nht16).

A lookup only has to wait when its bank is busy, and we build the block as a
small input-queued switch. Each pipe keeps a separate queue for each bank,
which means that a request stuck behind a busy bank never blocks the same
pipe's requests to idle banks. This is the per-destination (virtual output)
queueing described in the paper on longest normalized queue first scheduling
for input-queued switches. Of the queue weights that paper compares, we use
oldest-first rather than its normalized queue length, because oldest-first
puts a hard bound on the wait and the fixed latency is built on that bound.
The latency is then a short uncontended path plus the wait bound, and a
reorder buffer per pipe holds each result until its fixed release cycle.

Data flow
=========

A request enters on the west edge. The ingress of its pipe registers it, maps
the index to a bank and an offset within the bank, and checks in the same
cycle that the pipe still has a free place in that bank's queue. The request
then goes to its bank channel, where each bank keeps four two-entry queues,
one per pipe. The bank's arbiter grants one read per cycle, oldest request
first, and serves all other pipes whose requests name the same entry with
that read. A request that finds its queue empty is granted in the cycle it
arrives.

The SRAM returns a 128-bit row, the bank picks the 64-bit half, and the bank
result register holds the codeword together with a 14-bit one-hot slot select
for each pipe. Fourteen 64-bit result buses run east across the block, and
each reorder buffer sees all of them. The reorder buffer of a pipe writes the
codeword into the data slot that its select names, reads the slot 16 cycles
after the accept, corrects the codeword and drives the result to the east
edge in the next cycle.

The configuration side is an AXI4-Lite slave on cfg_clk. Table writes and
entry reads cross to the core as a toggle handshake, and the table port
carries them out in a bank slot reserved every 32 cycles. The table port also
keeps the ECC and conflict counters.

Pipeline and latency
====================

We count core_clk edges from A0, the edge at which a pipe's ``req_valid`` and
``req_ready`` are both high.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Edge
     - Unit
     - What is registered
   * - A0
     - ingress (west)
     - bank, offset, slot tag, accept stamp and out-of-range flag of the
       request, the hold flag, the credit taken, and ``req_ready`` for the
       next cycle
   * - A1
     - bank channel
     - grant, combining and the pop bits for the ingresses. The SRAM
       captures row address and chip enable. An arrival that was not served
       goes into its queue. The accept flags enter the reorder buffer's shift
       register.
   * - A2
     - bank channel
     - half-selected codeword and a one-hot slot select per pipe in the bank result
       register
   * - A3
     - reorder buffer (east)
     - codeword into the data slot of each selected pipe
   * - A3+w
     - reorder buffer
     - the same for a request that waited w cycles (w at most 12, so A15 at
       the latest)
   * - A16
     - reorder buffer
     - release register loads the data slot of the accept
   * - A17
     - reorder buffer
     - output register loads the corrected data, ``rsp_valid`` and
       ``rsp_uncorrectable``
   * - A18
     - pipe
     - the pipe samples the result

For example, pipe 2 presents index 0x1A5, and it is accepted at edge 100.
With 16 banks it goes to bank 14, row 13, low half. If bank 14 is idle the
request is granted at 101, its codeword is in the bank result register at 102
and in the data slot at 103. The release register loads the slot at 116, the
output register at 117, and the pipe samples the result at 118. Had the bank
served five older requests first, the grant would move to 106 and the slot
write to 108, and nothing else would change.

The uncontended path is three cycles to the reorder buffer, well inside the
limit of 10. The latency is this path, the wait bound of 12 cycles and three
more edges for the release register, the output register and the sampling
pipe, which gives 3 + 12 + 3 = 18.

Wait bound
----------

The wait bound comes from queue capacity. Take a request R of pipe p to
bank b. Only older requests can be served before R, where older means
accepted earlier, or at the same edge by a lower-numbered pipe. When R is
accepted, bank b has at most these ahead of it:

* two unserved requests of pipe p itself, because the pipe holds two credits
  per bank and older requests hold both only when R is held at the ingress,
* three unserved requests of each other pipe, two in its queue and one held
  in its ingress register,
* one reserved table slot, because the wait is much shorter than the
  32-cycle slot period.

From the edge after the accept until R is granted, the bank serves in every
cycle a request at least as old as R, except in a reserved slot with a
command for it. This also holds while R is held, because the two older
requests of pipe p keep a head in the queue, and R arrives in the cycle after
the first of them is granted. So R waits behind at most 2 + 3 x 3 = 11 older
requests and one table slot, and w is at most 12. Combining only shortens
this.

The release register at A16 reads the slot in the cycle after the latest
write. The bound of 12 therefore uses the whole budget and leaves no spare
cycle.

Counting more carefully, the bound is 10. A grant at the accept edge itself
serves one of the older requests. A pipe that was granted at the edge before
the accept cannot bring three requests, because its third one was held and
can't have been accepted at that edge, and a reserved slot in the two cycles
before the accept leaves one older request fewer. Each case removes two
requests or one request and the table slot, so w is at most 10 and the
latest slot write is at A13. The ``conflict`` run of the testbench keeps one
bank saturated while a command takes every reserved slot, checks every
result, and fails if no wait of 10 occurs or a wait exceeds 12. In its run
with seed 1 the longest wait is 10 (708 of them). The pipeline model
(Model checking) reaches exactly its own bound at its smaller size. The RTL
asserts that every accept is released exactly 17 edges later. We keep the
schedule on the plain bound of 12, so the two cycles are margin.

The accept stamp is 5 bits, the accept cycle modulo 32, and ages compare as
the difference modulo 32. This is safe because two requests that meet at a
bank were accepted at most 13 cycles apart.

Credit loop
-----------

A credit is taken at the accept edge and comes back through the bank's pop
register, which is set at the grant edge. The ingress reads the pop bit
combinationally in the next cycle, so a credit freed by a grant at edge n
serves a request accepted at n+1. For a request granted on arrival the loop
is two cycles (accept at A0, grant and pop at A1, reuse at A2), and two
credits carry one lookup per cycle from one pipe to one bank for as long as
the pipe sends. With a register on the pop wire the loop would take three
cycles, a hot bank would get two thirds of a lookup per cycle from each pipe,
and random traffic would fall below the 3.98 lookups per cycle of the
specification. The pop wire runs up to 300 um from the east-most channel to
the ingress at the west edge and must close in one cycle at SS.

Ready is a register output. The 380 ps input delay and the 340 ps output
delay of the pipes leave 120 ps for a path from ``req_index`` to
``req_ready``, which cannot hold the index mapping and a 16-way credit
select. So the ingress accepts first and checks the credit in the same cycle.
Without a credit the request stays in the ingress register as a held
request, and ready is low from the next cycle until it goes to its bank. The
held request keeps its accept edge for the latency. Holds come only from bank
contention. Cycle-level estimates put the sustained rate under uniformly
random indexes between 3.985 and 3.997 lookups per cycle, and the
``workload`` run measures it.

Reorder buffer slots
--------------------

Each pipe has 14 data slots of 64 bits. An accept at cycle c uses slot
c mod 14, from a free-running counter that all pipes share, and a 17-stage
shift register carries each accept's valid and out-of-range flags to the
release. The slot of accept c is written at one edge from c+3 to c+15 and
read by the release register at c+16. The next accept on that slot is c+14,
whose earliest write is at c+17, and the previous one, c-14, was released at
c+2. A slot therefore holds one accept's data from its write to its release,
and 14 slots suffice.

Because one slot serves two accepts 14 cycles apart, a late write for
accept c (w of 11 or 12, at edge c+14 or c+15) lands after accept c+14 has
already taken the same slot number. A bank number stored at accept would then
select the wrong bus. Instead the slot tag travels with the request through
the bank, and the bank result register turns it into a one-hot select per
pipe. Slot s of pipe p loads the codeword of bank b when that bank's select
for (p, s) is set, and at most one bank sets it in a cycle. The return
crossbar is thus 14 buses of 64 bits into each pipe, 3,584 fourteen-to-one
bit selects in all. It is the wire-bound part of the block and holds most of
its cells.

The release register at A16 is safe because the latest write is at A15 and
the next write to the slot comes at c+17. Putting the release register there
also separates the 14-to-1 slot read (A15 to A16) from the correction (A16 to
A17).

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Module
     - Count
     - Function
   * - ``nht_top``
     - 1
     - instances, clock muxes, reset synchronizers, the shared 5-bit cycle
       counter (accept stamp and slot phase) and the mod-14 slot counter
   * - ``nht_ingress``
     - 4
     - port register, index mapping, two credits per bank, hold register,
       ready
   * - ``nht_bank``
     - 14 or 16
     - four 2-entry queues, oldest-first arbiter with combining, reserved
       slot, SRAM, half select, bank result register
   * - ``nht_rob``
     - 4
     - accept shift register, 14 data slots fed from all bank result buses,
       release register, SEC-DED correction, output register
   * - ``nht_table_port``
     - 1
     - core side of the command handshake, commands in the reserved slot,
       check bits and error injection for row writes, read-back decode,
       counters
   * - ``nht_cfg``
     - 1
     - AXI4-Lite slave and registers on cfg_clk, one-shot clear of the
       INJECT enables
   * - ``nht_secded_enc``
     - 2
     - Hsiao (64,57) encoder, one per entry of a row write
   * - ``nht_secded_dec``
     - 5
     - decoder, one per reorder buffer and one for read-back
   * - ``nht_sram``
     - 14 or 16
     - wrapper of ``fakeram_256x128``
   * - ``nht_clock_gate``
     - per gated group
     - wrapper of ``ICGx2_ASAP7_75t_SL``
   * - ``nht_sync``
     - 2
     - two-flop synchronizer, one per reset pin
   * - ``nht_clock_mux``
     - 2
     - scan clock select at the core_clk and cfg_clk roots, built from
       ``INVx2_ASAP7_75t_SL`` and ``AO22x2_ASAP7_75t_SL``

The bank, SRAM and result-bus counts follow ``NUM_BANKS``, a parameter of
``nht_top``. Level ``nht`` has 14 banks, and level ``nht16`` has 16 in a
top of its own (Derivative nht16). Seven check bits give exactly
57 odd-weight columns of weight three or more, which is why the data width
is 57 bits.

Index mapping
=============

A 13-bit index i selects a bank, a row and a half. Entry 0 of a row is the
low half (``rd_out[63:0]``) and entry 1 the high half.

With 16 banks the mapping is an XOR hash::

   bank   = i[3:0] ^ i[7:4] ^ i[11:8]
   offset = i[12:4]          row = i[12:5]   half = i[4]

It is one to one. The offset gives back i[12:4], hence i[7:4] and i[11:8],
and the bank then gives i[3:0]. Sixteen consecutive indexes of an aligned
group go to sixteen different banks.

With 14 banks the mapping is::

   bank   = 2 * ((i[12:10] + i[3:1]) mod 7) + i[0]
   offset = i[9:1]           row = i[9:2]    half = i[1]

The sum is at most 13, and the modulo is one conditional subtraction of 7. An
index with i[12:10] = 7 (0x1C00 and above) is out of range. It goes to no
bank, takes no credit, is never held, and returns zero data with the
uncorrectable flag at its fixed slot.

Below 7,168 this mapping is one to one. The offset gives back i[9:1] and so
i[3:1]. The low bit of the bank is i[0], and its upper part is
k = (i[12:10] + i[3:1]) mod 7, so i[12:10] = (k - i[3:1]) mod 7, which is
unique in 0 to 6. The 7,168 indexes thus map to distinct pairs of bank and
offset, and since there are 14 x 512 = 7,168 such pairs, all entries are
reached. An aligned group of 16 consecutive indexes covers all 14 banks, two
of them twice.

.. list-table:: Mapping examples (bank, row, half)
   :header-rows: 1

   * - Index
     - 16 banks
     - 14 banks
   * - 0x000
     - 0, 0, 0
     - 0, 0, 0
   * - 0x011
     - 0, 0, 1
     - 1, 4, 0
   * - 0x1A5
     - 14, 13, 0
     - 5, 105, 0
   * - 0xFFF
     - 15, 127, 1
     - 7, 255, 1
   * - 0x1BFF
     - 11, 223, 1
     - 13, 255, 1
   * - 0x1C00
     - 12, 224, 0
     - out of range

The mapping sits in the path from ``req_index`` to the hold and ready
registers, ahead of the credit select. After the 380 ps input delay, the
25 ps setup uncertainty and the register setup, about 402 ps are left. The
16-bank hash with its 16-to-1 credit select is estimated at 487 ps in RVT and
291 ps in SLVT. This cone is therefore SLVT (about 60 cells a pipe) even
for the XOR hash. That estimate left about 110 ps of slack, but it counted the
hash and select alone. Placed at 16 banks, the path into the credit
registers, with the credit update behind the select, had +3.9 ps without the
credit offset (run 32). A plain ``index mod 14``
reduces the whole 13-bit index by 7, a chain of carry-propagate additions
that would replace the three-input XOR in front of the credit select and is
far deeper. Moving ``index / 14`` past the ingress register does not help
either, because the offset feeds the combining compare in the bank loop,
which has no room for it. The mapping above needs no addition at all in
the RTL: the one-hot of ``index[12:10]`` is rotated by ``index[3:1]``, and
``index[0]`` picks the bank of the pair. Each one-hot bank select then depends
on seven index bits, against twelve for the XOR hash and its decode. A first
version added the two fields and reduced the sum modulo 7, and its routed
layout missed setup on this path by 8.5 ps (runs 14 and 15). With the
rotation and the credit registers clocked about 30 ps late (Skew schedule),
the path has +8.1 ps at SS in the flow's extracted timing of run 23.

Bank count
==========

The bank count moves the size most. The specification's rule is a trial
synthesis at 16 banks, then the count within 14 to 20 that comes nearest
50,000 cells, at 512 entries per bank. Only 14 and 16 have a division-free
mapping, so ``NUM_BANKS`` supports these two values, and the rule picks
whichever of them comes nearer. Our estimate from the Liberty areas is about
70,000 cells and 8,600 um2 at 16 banks, most of it the slot selects of the
reorder buffers, and about 64,000 cells at 14 banks. The trial is therefore
likely to set 14 banks and a table of 7,168 entries.

The trial synthesis at 16 banks (run 01) gave 66,042 cells, 10,090 flops
and 9,731 um2 of standard cells, and the same RTL at 14 banks 56,166 cells
and 9,461 flops. Fourteen banks come nearer 50,000 cells, so ``NUM_BANKS``
is 14 and the table has 7,168 entries. The frozen RTL synthesizes to 56,504
cells (8,587 um2 of cells before scan), of which the four reorder buffers
take 33,755 and the fourteen banks 16,897. Sixteen banks now serve the
derivative, which gives up that size for the whole table (Derivative
nht16).

Floorplan
=========

Utilization counts standard cells plus macros over the core area, as the
sign-off placement figure does. The 14 SRAMs take 14 x 16.72 x 84 um =
19,663 um2. The floorplan script derives the outline from the synthesized
area at its scan-flop size, so that cells and macros fill 46% of the core,
in a rectangle 1.6 times wider than tall, and 46% is the starting point
because the return crossbar is wire-bound. That derivation gave the frozen
outline below, which the floorplan stage now takes as fixed settings
(``DIE_AREA`` and ``CORE_AREA``), so that no later netlist change moves it.

The outline was fixed at RTL freeze from the frozen netlist: a die of
321.462 x 201.960 um (64,922 um2) and a core of 317.466 x 198.180 um inside a
2 um margin. The width-to-height ratio is 1.59 rather than 1.60 because both
sides snap to the placement rows and the M4 track pitch. The routed layout of
run 23 ends at 49.1% utilization after scan, clock tree and repair.

The SRAMs stand in two rows of seven, banks 0 to 6 in the north row. All 267
signal pins of ``fakeram_256x128`` are on one 84 um side, on M4 at x = 0, so
east-west neighbours are mirrored to face each other across a shared channel.
North-south pairs cannot share pins this way. Each channel holds the queues,
arbiter and result register of its two banks. Each row holds three mirrored
pairs, packed back to back from a 16 um ingress strip at the west edge, and
one SRAM at its east end whose pins face east, so that its result bus crosses
no SRAM. Two rows of 84 um use 168 um of the 198 um core height, and the
channel between the rows holds the table port. The south row stands 1.5 um
above the core edge, which leaves the wires to its lowest pins room below
it, and a 4 um strip along the pin face of each lone bank is kept free of
cells where those wires meet the buses leaving the channel (run 23).

The east 100 um of the core are left to the return crossbar. The four
reorder buffers were first fenced in four bands stacked in pipe order, which
overflowed 54,322 edges at global routing. Left to the placer, they settle
in the east strip by themselves with pipe 0 north and 37 edges of overflow
(run 03), so the flow places them without fences, with a soft blockage over
the gap between the two lone banks. The output registers sit at the east
pins. The AXI slave, the clock muxes and the reset synchronizers are placed
at the middle of the north edge next to their pins. The SRAMs block M1 to M4,
so the result buses cross them eastward on M6. Signals route on M1 to M7.

.. list-table:: Signal pins per edge
   :header-rows: 1

   * - Edge
     - Pins
     - Ports
   * - west
     - 60
     - ``req_valid``, ``req_ready``, ``req_index``
   * - east
     - 236
     - ``rsp_valid``, ``rsp_uncorrectable``, ``rsp_data``
   * - north
     - 135
     - AXI4-Lite (112), clocks, resets, scan enable and mode, scan data

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Domain
   * - ``core_clk``
     - 0.840 ns
     - switch PLL
     - everything but the AXI slave and its registers
   * - ``cfg_clk``
     - 1.680 ns
     - core_clk divided by two beside the PLL, rising edges aligned
     - AXI slave and registers
   * - ``scan_clk``
     - 5.0 ns
     - tester
     - all flops in shift mode

The constraints define cfg_clk as a clock on its own port with the aligned
waveform. Paths between the two domains are timed as synchronous paths, which
gives each crossing one core_clk period, and there is no synchronizer
between them. The core sees each cfg_clk register value for two core
cycles, so a configuration command crosses as a toggle, on which the core
acts once. Uncertainty is 25 ps
for setup and 10 ps for hold on all clocks.

Clock tree
----------

Both clocks enter at the middle of the north edge. At each root a clock mux
selects scan_clk when ``scan_mode`` is high. The tree builder balances every
core_clk register, gated or not, and the flow then adds the one scheduled
offset below. The SRAM clock pins leave the clock net before the tree is
built, because the builder would give them a tree of their own, clocked
well before the registers that drive their inputs. Each then hangs on a
buffer of its own beside the nearest ungated leaf of the register tree.

Insertion delay must stay within 350 ps at SS at every sink, SRAM clock pins
included. The clock muxes, buffers and gates of both trees are SLVT, and
they count in the SLVT share. Three choices keep the tree short:

* No early offset. Every picosecond that a group is clocked early is a
  picosecond of delay that the builder adds in front of all the other
  registers (run 21 took the old tree apart).
* A slew aim of 80 ps at SS. Sign-off limits the clock-pin slew to 60 ps
  at TT, and on this tree the slew at TT is 0.715 times that at SS, so the
  limit is 84 ps at SS and 80 ps keeps about 5% in hand. At 55 ps the
  builder used more levels than needed. The constraints set no clock-path
  slew limit, so the SS figure itself is not a limit.
* Clock gates sized up. The RTL instantiates two-drive gates, which took 35
  to 46 ps into the tree below them; the flow swaps them for ``ICGx4``
  before the tree is built.

A designed top with its own taps and a trunk to the quarters of the core
were tried and did worse (runs 21 and 22): the bank result registers that a
gate clocks lie spread over up to 130 x 195 um, and without the builder's
balance across the gates the gated registers came up to 200 ps late. The
routed tree of run 23 reaches 310.7 ps on average and 349.6 ps at its
latest sink, a credit register. The cfg_clk tree is short and gets delay at
its root to land within 80 ps of core_clk, and the flow adds buffers there
until cfg_clk lags by no more than 40 ps. The match
matters because the crossings are timed on aligned edges, where a hold
check between the domains is a same-edge check.

Skew among flops without a scheduled offset is at most 80 ps. Registers on
port paths must also lie within 5% of the period from their clock's mean
arrival at each corner, which is 42 ps for core_clk and 84 ps for cfg_clk.

Skew schedule
-------------

A scheduled offset is at most 150 ps and must land within 20 ps of its
planned value at SS. The schedule has one group. Its achieved arrivals at SS
and FF, with the slack of the paths that gain and pay, are in the generated
Skew schedule document.

.. list-table::
   :header-rows: 1
   :widths: 20 10 30 30 10

   * - Registers
     - Offset
     - Path that gains
     - Path that pays
     - Planned at SS
   * - ingress credit registers (``*u_ingress.credit_*``, 112 at 14 banks,
       128 at 16)
     - late
     - ``req_index`` through the bank hash into the credit registers, the
       longest input stage
     - paths that start at the credit registers, which have over 300 ps to
       spare, and hold on paths that end at them
     - +30 ps

The input stage gets 380 ps of the period outside the block, its budget
counts from the late mean arrival of the clock, and its capture from the
early arrival of the credit registers. Without the offset it missed by up
to 50 ps at the clock tree stage. The flow clocks each credit register late
by a delay buffer of its own on its clock pin. The ECO stage then sets each
buffer's threshold flavour (SLVT, LVT or RVT, one footprint) so that its
register lands nearest the plan on the routed layout. In run 27 that brought
the offsets from +20.0 to +40.0 ps after routing to +27.0 to +34.2 ps.

The plan follows from the routed layout. For each credit register, the
offset that it needs is its achieved offset less its setup slack at SS plus
the margin. With the 20 ps setup margin of the flow, the worst credit
register of run 27 needs +27.2 ps, and +17.2 ps with a 10 ps margin. The plan
of +30 ps keeps the 20 ps margin with 2.8 ps to spare, and puts the latest
credit register at about 314 ps on the flow's extraction, well inside the
350 ps insertion limit. The credit registers are also port registers, so
their latest arrival must stay within the 42 ps of the mean that sign-off
allows; it is listed as a scheduled offset for that check.

The path itself could be made shorter. After the port buffer it runs through
about 200 ps of bank hash (AO33, AO332, OR3, AND2 at SS) and about 135 ps of
credit select (two AO32 and AND2 pairs, an OA331 and an inverter). The
credit state of every bank is known from registers before the index arrives,
so the select could be formed ahead for each bank and reduced to one AND-OR
of the one-hot bank after the hash. That would remove two to three gate
levels, about 60 ps at SS, and the offset with them. It is an RTL change in
the ingress that needs the function checks again, and is not made.

The first plan had two more groups, which closure removed (run 23). The 14
bank result registers were clocked 120 ps early for the stage into the
reorder-buffer slots, estimated at 940 ps. Routed without the offset, that
stage takes 674 ps and has 85 ps to spare, and the offset had pushed every
other register 120 ps later. The port registers were clocked 20 ps early
only to stay on the clock mean that the early bank result registers pulled
down, and went with them.

The SRAM clock pins get no offset. Delaying them would help no critical path
and would add hold buffers on 1,932 SRAM inputs (about 394 um2, estimate).
The SRAM inputs need 50 ps of hold at all corners, which sets most of the
hold buffer budget of 10% of standard-cell area. The scan chains keep the
credit registers together, so that shift paths into and out of the late
group need few hold buffers.

Resets
======

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each goes
through a two-flop synchronizer, and every register has a synchronous reset
or none, because ASAP7 has no scan flop with an asynchronous reset. Both
synchronizers run on cfg_clk. The core reset then changes only at an edge
that both clocks share, and the AXI slave can gate its ready outputs with it
within a full cfg_clk cycle. Synchronized on core_clk, the core reset could
change at a core edge between two cfg edges, and the path from it through
the ready gate to the AXI outputs (760 ps output delay on cfg_clk) would have
80 ps. The core domain reads its reset from the cfg-clocked synchronizer as
an ordinary one-cycle path. The path from each pin to its synchronizer is bounded by
a maximum-delay constraint. A domain is in reset while its synchronizer
output is asserted, and the rules and counts of the specification start
there, not at the pin. Both clocks must run while a reset is asserted.

Each synchronized reset is also read by the other domain as a timed path.
While either is asserted, the core loads its copy of the command toggle and
the done toggle from the cfg side and drops any pending command. A reset of
one domain alone therefore never starts a command, nor completes one that was
not carried out. The AXI slave holds its ready outputs low while either
domain is in reset, because the configuration port reaches logic in both.

A core reset alone loses the lookups in flight and clears queues, credits,
reorder-buffer flags and counters, while the table and the cfg-side registers
keep their contents. A cfg reset alone leaves the lookups running and clears
the AXI slave and its registers. The port-visible rules, the minimum lengths
and the first access after each reset are given in Biberach-NHT ports and registers
(section Resets).

Modes and scan
==============

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks on the trees
   * - ``func``
     - 0
     - 0
     - core_clk and cfg_clk
   * - ``shift``
     - 1
     - 1
     - scan_clk (200 MHz) on both trees

Capture is not signed off. The design has full scan with eight chains on
``scan_in[7:0]`` and ``scan_out[7:0]``, about 1,080 flops per chain at the
estimated 8,650 flops, and about 1,260 at the 10,090 flops of 16 banks. ``scan_out`` is tied low in the RTL because the
chains are stitched in layout. The clock gates take ``scan_en`` on their scan enable,
so all flops shift in shift mode.

Stage budgets
=============

The figures in this table are estimates at SS with margins, made before the
RTL. Placed STA at SS replaces them, and the run records in runs/ name the
run for each measured figure.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Estimate
     - Plan
   * - ``req_index`` to hold and ready registers (402 ps available)
     - 487 ps RVT, 291 ps SLVT
     - index mapping and credit select in SLVT
   * - pop register to credit check and hold release (up to 300 um)
     - one cycle, not broken down
     - no register on the wire, credits and hold registers placed for it
   * - bank loop (grant, combining, pop, SRAM address)
     - about 570 ps
     - RVT
   * - SRAM read (218 ps access), half select, bank result register
     - about 356 ps
     - RVT
   * - bank result register to reorder-buffer slot
     - about 940 ps
     - one-hot slot selects from the bank; routed, the stage takes 674 ps
       and needs no offset (run 23)
   * - slot read and correction to the output register
     - about 890 ps in one stage
     - split by the release register at A16, correction in LVT with a
       shorter syndrome tree
   * - output register to ``rsp_*`` and ``req_ready`` pins (475 ps after
       the 340 ps output delay and uncertainty)
     - not estimated
     - output registers at the pins

Power grid
==========

The grid has M1 and M2 rails along the standard-cell rows, M5 and M6 straps
at a 5.4 um pitch, M7 straps at 10.8 um, and M8 and M9 straps at 21.6 um
that carry the block's supply pins. Over each SRAM the M5 straps stand at
2.16 um and reach its M4 supply stripes. The M6 straps run across the SRAMs
too, and the result buses take the M6 tracks between them.

Static IR drop is analysed at SS with 4 mW for each SRAM (56 mW for 14
banks) and the logic's power from the activity of the ``workload`` run. It
must stay within 3% of 0.63 V, 18.9 mV, on each rail. Signed off as one
level, the block is held to the whole 3%. In the chip the limit is shared
with the grid above the block, and the integration notes give the block's
own drop for that budget.

SLVT cells stay at or below 25% of all cells, clock tree included. The
planned SLVT cells are the clock muxes, buffers and gates (a few hundred) and
the ingress cones (about 240).

Spare cells
===========

The base layout carries 780 spare cells, about 1% of the 78,176 placed cells
of run 25, so that a fix found after release can be made in metal alone. The
global placement stage adds them right after the scan chains are stitched,
which keeps every spare flop off the chains. Each region of the floorplan
gets spares in proportion to the placed cells that it holds. A cell belongs
to the region of the register or SRAM that it serves, found by the same walk
as in the unit report, so a bank channel here means the logic of its two
banks, wherever the placer put it. Within a region the cells are split into
clusters by k-means, seeded from the fullest bins of a grid over the region,
and each cluster gets spares in proportion to its cells. The spares of a
cluster stand at the cell nearest its centre, so they sit among the logic
and never on an SRAM. There is one cluster for about every eight spares of
a region, but the clusters differ in size, and in run 27 a cluster holds 1
to 26 spares, 9 on average.

.. list-table:: Spare cells by region (run 27, cells counted at global placement)
   :header-rows: 1

   * - Region
     - Placed cells
     - Spares
     - Clusters
   * - ingress strip
     - 1,726
     - 19
     - 2
   * - channel of banks 0 and 1
     - 3,328
     - 37
     - 5
   * - channel of banks 2 and 3
     - 2,891
     - 32
     - 4
   * - channel of banks 4 and 5
     - 2,847
     - 31
     - 4
   * - channel of banks 7 and 8
     - 2,941
     - 33
     - 4
   * - channel of banks 9 and 10
     - 3,147
     - 35
     - 4
   * - channel of banks 11 and 12
     - 2,827
     - 31
     - 4
   * - pin face of bank 6
     - 1,403
     - 16
     - 2
   * - pin face of bank 13
     - 1,365
     - 15
     - 2
   * - table port
     - 3,268
     - 36
     - 5
   * - AXI slave and top-level logic
     - 1,493
     - 16
     - 2
   * - return crossbar
     - 38,531
     - 426
     - 39
   * - reorder-buffer column
     - 4,780
     - 53
     - 7
   * - total
     - 70,547
     - 780
     - 84

In run 27 half of the registers have a spare within 9 um (Manhattan
distance), 99% within 30 um, and the farthest one is 52 um away. The logic
of a bank pair is spread wider than its channel (after global placement half of
the cells of bank 0 lie east of x = 96 um, in the channel of banks 2 and 3), and its spares
follow it.

.. list-table:: Spare mix (run 27)
   :header-rows: 1
   :widths: 26 10 10 54

   * - Cell
     - Flavour
     - Count
     - Use
   * - ``NAND2x1``
     - RVT
     - 102
     - any function, with NOR2
   * - ``NOR2x1``
     - RVT
     - 101
     - any function, with NAND2
   * - ``AOI21x1``
     - RVT
     - 50
     - two levels in one gate
   * - ``OAI21x1``
     - RVT
     - 48
     - two levels in one gate
   * - ``AOI22x1``
     - RVT
     - 47
     - two levels in one gate
   * - ``OAI22x1``
     - RVT
     - 47
     - two levels in one gate
   * - ``AO22x1``
     - RVT
     - 48
     - 2-to-1 mux, with an inverter on the select
   * - ``XOR2x1``
     - RVT
     - 44
     - hash, ECC and compare fixes
   * - ``INVx2``
     - LVT
     - 100
     - inversion, mux select
   * - ``BUFx2``
     - LVT
     - 95
     - long or slow nets
   * - ``SDFHx1``
     - RVT
     - 98
     - a register added by a fix
   * - ``TIELOx1``
     - RVT
     - 84
     - tie of a cluster, not a spare

NAND2 and NOR2 build any function, and the AOI and OAI gates fold two levels
of logic into one. The kit has no 2-to-1 mux cell, so a mux is built from an
AO22 and an inverter on the select, as the clock muxes are. XOR2 serves fixes
in the hash, the ECC and the compares. The scan flop is the ``SDFHx1`` of the
scan swap and takes a register that a fix adds. A region takes its spares in
a fixed order of 16 cells, so any eight in a row hold a NAND2, a NOR2, an
inverter, a buffer, a scan flop and three of the other gates.

The buffers and inverters are LVT, so that a fix on a tight path keeps its
speed, and the rest is RVT like most of the logic. No spare is SLVT, so the
spares lower the SLVT share. Spares are named ``spare_<region>_<n>``, while
the hold buffers are counted by the name that hold repair gives them, so a
spare buffer never counts as a hold buffer. The spares only add to the
standard-cell area under the hold buffer share.

One ``TIELOx1`` per cluster holds every input of its spares low, and their
outputs stay open. The gates, their ties and the tie nets carry the
database's do-not-touch flag, which is saved with the database, so repair
neither sizes nor removes them. Spare flops stay free, because the tree
builder stops at a do-not-touch flop. Their clock, data, scan input and scan
enable are tied low, so neither the tree builder nor the chains take them,
and they start and end no timing path. In run 27 all spares and ties reached
the final database with their flags, and no spare flop is on a chain or a
clock net.

Metal changes
-------------

A fix found after tape-out keeps every cell where it is and changes metal and
via layers alone. The tree keeps the RTL, testbench and scripts of the
released design, so make rebuilds its final layout exactly, and a check
compares the digest of that final DEF with the one of the release. The
change itself lives in a folder under ``eco/`` with three files. The RTL and
testbench changes are patches, which make applies to a copy of the tree. The
netlist patch says which spares the fix takes, which pins move to which nets
and which nets are new, in lines such as these:

.. code-block:: text

   use spare_axi_slave_0 NAND2x1_ASAP7_75t_R
   net eco_inject_keep
   connect spare_axi_slave_0 A _032831_
   connect spare_axi_slave_0 Y eco_inject_keep

The same patch goes into a proof and into the layout. CI applies it to the
final netlist of the release and proves the result equal to the changed RTL.
The layout stage applies it to the final database, destroys the wires of
every net whose pins changed, and routes those nets again. The router moves
neighbouring wires when it sees fit, so every other net is turned into fixed
special wiring for that session, and the router routes the changed nets alone
on the layers that the change may use. Their wires are then spliced into the
patched DEF. The stage fails on a spare that is absent, taken or of a cell
that no spare has, on a router violation, on a cell, fill cell, tap, pin or
supply wire that differs from the base, and on a changed net with wiring
outside the change's layers. Sign-off holds the base layers and every other
layer against the final layout of the release, and proves the new netlist
against the resynthesized RTL.

Each spare stays tied until the patch connects a pin, so a gate with more
inputs than the fix needs keeps the rest on its tie (an AO22 with its second
pair tied serves as an AND2). A tie net can also take a pin of the logic that
must go low. A spare flop that a fix uses takes its clock from the nearest
leaf buffer of the register tree and stays off the scan chains.

Release 1.2 is the first such change. It makes error injection one-shot and
sets the revision in ID to 0x02 (Biberach-NHT ports and registers, section Registers). It takes nine
spares of the AXI slave and table port clusters, 3.5 to 18 um from the logic
that they join, and moves two pins of the read-data logic.

.. list-table:: Netlist patch of release 1.2
   :header-rows: 1
   :widths: 30 70

   * - Function
     - Spares and connections
   * - keep = not (row write done)
     - NAND2 of ``command_done`` and the inverted read-back load enable
       (``command_done & cmd_read | cfg_reset``); under cfg_reset the
       registers load zero anyway
   * - enables A and B
     - one AO22 each, as an AND2 of the old D and keep
   * - entry selects 0 and 1
     - one NAND2 and one inverter each, as an AND2 of the old D and keep
   * - ID bit 0 to 0
     - the ID decode's pin on the bit's read-data OR moves to the tie net
   * - ID bit 1 to 1
     - NOR2 and inverter add the ID decode behind the bit's read-data OR

The nets that change lie on M1 to M4 in the base, and the spares' pins on
M1, so the new wires are held to M2 to M4. Release 1.2 changes the masks M1,
V1, M2, V2, M3, V3 and M4, and keeps V4 to M9. Run 30 has the spares, the
nets and the slack of the changed paths.

Revision 3
----------

The response registers of the AXI slave clear at the first cfg_clk edge
after a cfg reset asserts, so in releases 1.1 and 1.2 and versions 2.0 and
2.1 ``axi_bvalid`` and ``axi_rvalid`` can stay high in the first two core
cycles of the reset, against the AXI rule that a slave drives them low
during reset. Revision 3 gates both outputs with the synchronized cfg reset,
as the ready outputs already are, and leaves the registers as they were.
ID[7:0] steps to 0x03. The RTL patch ``eco/release_1_3/rtl.patch`` applies
to the register block of release 1.2, and make applies it to ``nht16``'s
copy of that block too, since both are the same file. The testbench patch
expects revision 0x03.

Every level takes the change in metal on the layout that it was released
with, each with a netlist patch of its own:

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Version
     - Layout that it changes
     - Netlist patch
   * - release 1.3, ``nht``
     - release 1.2
     - ``eco/release_1_3``: three spares, and the ID decode moved back onto
       bit 0's read-data OR, where release 1.1 had it
   * - version 2.2, ``nht16``
     - version 2.1 (f51576fc)
     - ``eco/version_2_2``: five spares, the ID decode added to bit 0 by an
       inverter and a NAND2
   * - version 3.0, ``nht16_1250``
     - the grade's layout of run 52 (9b1dae13)
     - ``eco/version_3_0``: six spares, as version 2.2

A change held to M1 to M4 cannot touch a net whose wiring reaches M5, since
rerouting the net would change the upper masks too, and the splice stops on
it. The long nets of the block (the synchronized cfg reset near its root,
the ID decode, some outputs of the valid registers) are such nets. The
gates therefore take local copies further down the reset's buffer tree and
the inverted copy of the ID decode, whose wiring stays on M1 to M3. Where
the valid register's inverter drives an upper-layer net to the port buffer,
the gate goes in front of that inverter instead: the inverter then takes
``!valid | cfg_reset``, and the register's own hold term on the same net
reads the gated value, which the synchronous reset clears anyway. The
proof shows that this leaves the function as the RTL's.

CI proves release 1.1's final netlist with the patches of releases 1.2 and
1.3 against the RTL of release 1.3. The final netlists of ``nht16`` and the
grade hold 770 and 791 clock gates that the tree builder copied from the 200
of the RTL, and the equivalence checker of the flow pairs most copies with
nothing, so ``make DESIGN=nht16 release_equiv`` ends without a verdict. Their patches rest on sign-off's ``equiv`` check, which
compares the final netlist with the synthesis of the patched RTL, and on its
``rtl`` check against the RTL.

ECO stage
=========

The ECO stage runs on the routed database, before fill, and saves its own
database and report like every other stage. It extracts the layout with the
flow's own rules and times both modes at SS and FF in one session. It first
sets the flavour of each credit delay buffer, then repairs slew, setup and
hold, and routes again only what changed. Routed cells stay where they are.
The kit's footprints span several cell widths, and a wider cell would push
its routed neighbours aside, so the routed cells are held against resizing
while repair runs, and repair adds buffers only. The routed cells are then
locked at their start places while the new cells are placed, and the stage
fails if one has moved. Every net that reaches a new or changed cell loses
its wires and is routed again with incremental global routing and detailed
routing.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Setting
     - Value
     - Reason
   * - setup margin at SS
     - 20 ps
     - the margin of the repairs at placement and on the global routes
   * - slew margin
     - 10%
     - the margin of the repair on the global routes
   * - hold margin at FF, both modes
     - 20 ps
     - the margin of the repair after the clock tree; routing shortens
       clock paths and took the flow's hold at FF to 7.5 ps in run 27

The stage reports what misses the margins before and after, and fails on
any end that still misses setup or hold, on a slew or capacitance violation
and on any router violation. A miss that belongs to an earlier stage is
repaired there: the ECO adds only what the routed wires took away. The
sign-off configuration holds the stage to its start database: ports, logic,
placement, pins, pin order and outline must be unchanged, so no routed cell
may move or go. The clock tree is not held, because the credit delay
buffers belong to it, and neither are the base layers, since the stage adds
cells.

Derivative nht16
================

Level ``nht16`` is a derivative of the block with sixteen 256x128 SRAM banks,
which hold the whole table of 8,192 entries. It has an outline of its own
and the clocks, modes, ports, port budgets and targets of level ``nht``. Its
function is that of release 1.2, with one-shot error injection and the
revision in ID[7:0], at ``NUM_BANKS`` = 16. Release 1.2 stays the signed-off
product with 14 banks, and its layout does not change.

Why sixteen banks
-----------------

The pipes send a 13-bit index, which addresses 8,192 entries. Release 1.2
has 7,168, and it answers the 1,024 indexes from 0x1C00 up as out of range
(Index mapping). Sixteen banks are the count that the specification plans,
and with them every index has an entry. After the trial synthesis the
release took 14 banks, because they come nearer 50,000 cells (Bank count).
The derivative gives up that size for the whole table.

The first synthesis of the derivative's RTL gave 66,344 cells and 10,090
registers, with 9,737.7 um2 of standard cells before scan and 31,752.8 um2
with the sixteen SRAMs (1,375.9 um2 each in the Liberty view, 22,015.1 um2
in all). The trial synthesis of run 01 gave 66,042 cells and the same
10,090 flops at 16 banks. The difference comes from the register block of
release 1.2 and the synthesis as it now stands. Against the 56,497 cells of
release 1.2 the two banks add about 9,850 cells, most of them in the
reorder buffers, whose slot selects become sixteen-to-one.

Sources and settings
--------------------

Two designs share the tree, and the base must not move. The units in
``rtl/`` are the sources of release 1.1, because make rebuilds the base
layout of release 1.1 from them and a check compares the SHA-256 digest of
its final DEF with the signed-off one. Release 1.2 is a metal-only change on
that base, and its RTL and testbench changes are patches that make applies
to a copy (Metal changes). A derivative on a new outline is a new layout,
not a patch, so its RTL is listed whole instead.

The design file ``nht16/design.json`` names the shared units of ``rtl/`` and
two files of its own in ``nht16/rtl/``. ``nht_cfg.sv`` is the register block
of release 1.2 as a source file, with the same content as the patched copy
that make builds for the release. ``nht_top.sv`` is the top of the base with
16 as the default of ``NUM_BANKS``, which sign-off needs because it
elaborates the top without parameters. Synthesis passes the bank count as a
parameter as well. The file list of the design file is therefore exactly the
derivative's RTL, and the RTL in ``rtl/`` stays byte for byte that of
release 1.1. A build from the derivative's file list always has 16 banks, so
a testbench that reads PARAMS cannot quietly run a 14-bank design under the
derivative's name. Should a later change of the derivative touch a shared
unit, that unit is copied into ``nht16/rtl/`` in the same way and the design
file names the copy.

The stage scripts are shared, and a few of them changed for the derivative.
The floorplan stage again derives the outline from the utilization when no
outline is set, and it keeps cells off the east end of the band between the
rows when the rows end in a pair (Outline and floorplan). The routing and
ECO stages remove an old congestion report before they route, because the
router writes one only where it finds overflow, and the ECO stage can report
a design without a credit offset. Every change to a
shared script must leave the base in place, and ``make base_check`` is the
test: the final DEF of release 1.1 rebuilt with the changed scripts must
equal the signed-off one bit for bit (digest 46b73ee9, run 31).

The testbench of the derivative is that of release 1.2, which reads the bank
count from PARAMS. The layout runs through the same stage scripts with its
own settings in ``nht16/flow.mk`` and its own build folder, ``build/nht16``
(``make DESIGN=nht16 floorplan``, for example). Sign-off has its own
configuration for the level, ``signoff/nht16.toml``, with the locked limits
in ``signoff/nht16.limits.toml``.

Bank map and registers
----------------------

The derivative uses the 16-bank XOR hash of section Index mapping::

   bank   = i[3:0] ^ i[7:4] ^ i[11:8]
   offset = i[12:4]          row = i[12:5]   half = i[4]

It is one to one over all 8,192 indexes, so no index is out of range and
the RANGE counter never counts. Index 0x1C00, for example, which release
1.2 answers as out of range, reads bank 12, row 224, low half. Table
commands may name banks 0 to 15, and bank numbers from 16 up get SLVERR as
before. ID reads as in release 1.2, and PARAMS gives 8,192 entries and 16
banks. Software tells the two levels apart by PARAMS (Biberach-NHT ports
and registers, sections Out-of-range index and Registers).

Outline and floorplan
---------------------

The floorplan stage derived the outline from the synthesized netlist, as it
did for the base before its freeze, and the outline was fixed at the
derivative's RTL freeze (run 34). Cells at scan-flop size take
10,473.3 um2 and the sixteen SRAMs 22,471.7 um2 in the LEF (16.72 x 84 um
each), 32,945.0 um2 in all. At 46% the core needs 71,620 um2, which at 1.6
times wider than tall is 211.57 um high. On whole rows and sites the core is
338.364 x 211.680 um (784 rows, 6,266 sites), and with the 2 um margin the
die is 342.360 x 215.460 um (73,765 um2). Both sides are about 6.5% longer
than those of the base (321.462 x 201.960 um).

The SRAMs stand in two rows of eight, banks 0 to 7 in the north row from
west to east and banks 8 to 15 in the south row. Every row is four mirrored
pairs (MY, then R0), each facing a shared 20 um channel that holds the
queues, arbiter and result register of both banks. No bank stands alone at
a row's end, so the soft blockage at the mouth between the lone banks of the
base does not occur, and the end of each row needs care of its own instead. The 16 um ingress
strip lies at the west edge, and the banks span x from about 18 to 232 um.
The east 107 um of the core are left to the return crossbar and the four
reorder buffers, whose output registers sit at the east pins. The two rows
use 168 um of the 211.7 um core height, which leaves about 42 um between
them for the table port (29 um in the base).

Sixteen result buses of 64 bits run east, against fourteen in the base, and
cross the SRAMs on M6. Run 02 placed 16 banks with the pairs spread over a
core of this size, and the reorder buffers settled between the rows, which
overflowed 1,175 edges, most of them on M6. Packing the banks west and
leaving the east strip to the crossbar cured that at 14 banks (run 03), and
the first global route of the derivative shows whether it holds for sixteen
buses. It did not: with both rows ending in a pair, every bus of a row
crosses the row's last SRAM on M6, some 960 wires over its 84 um against 720
at most in the base (design review N2), and the last channel reaches the
crossbar past the pin face of that SRAM and under it. The first global route
left 72 gcell edges over capacity there. The floorplan therefore keeps cells
off the band over the last pair and one channel beyond it, and off strips
along the pin face and the east face of each row's last SRAM, and the south
row stands 4 um above the core edge instead of 1.5 um. Global routing keeps
back 5% of M5 to M7 instead of 10%, since detailed routing had room there.
With these the global routes have no overflow (run 33). The copied clock
gates of the second pass (Clock tree on the larger die) brought back a few
edges there; the rows under the south row's last SRAM are now cut out and
nothing is kept back on M6, which leaves four edges one track over (run 39).

The longer die also stretches the one-cycle wires. The pop wire
reaches about 320 um (estimate). The stage from the bank result registers
to the reorder-buffer slots, whose wire and repeaters took 425 ps of 674 ps
in run 23, gains an estimated 25 to 30 ps against the 85 ps that it had to
spare.

The pins keep the sides, order and counts of the base (table in section
Floorplan). Requests enter on the west edge in pipe order with pipe 0 north,
results leave on the east edge in the same order, and AXI, clocks, resets
and scan stand on the north edge within 60 um around its middle. Signals
route on M1 to M7.

Clock tree on the larger die
----------------------------

The clock structure is that of the base (Clock tree, Skew schedule). The
tree builder uses SLVT buffers on M5 wiring, the SRAM clock pins leave the
macro tree and hang on the register tree by one buffer each, and the flow
delays the cfg_clk root until cfg_clk is within 40 ps of core_clk. The
targets are the same: insertion delay at most 350 ps, cfg_clk within 80 ps
of core_clk and skew at most 80 ps, all at SS.

On sign-off's parasitics the base tree reaches 290.9 ps on average and
325.6 ps at its latest sink, a credit register about 31 ps late (run 31).
Without that offset the latest sink would be an unshifted register about
25 ps above the mean (Skew schedule document), near 316 ps. Only the wires
from the root at the north edge to the far corners, with their buffers, grow
with the die. The clock muxes, gates and leaf buffers don't, and the 7% more
flops should add leaf buffers rather than a level. If we let the whole delay
grow by 6.5%, which overstates it, the mean comes to about 310 ps and the
latest unshifted sink to about 336 ps. The first full pass must therefore
show the latest core_clk sink at SS, on sign-off's parasitics, no later than
about 336 ps. A later sink means that the tree grew faster than the die,
and we look into the tree before the credit offset is decided. Skew grows
in proportion, from 54.7 ps to about 58 ps, and the cfg_clk root takes more
delay buffers to follow core_clk.

The credit offset was derived again for the 16-bank hash, which puts a
three-input XOR per bank bit in front of the 16-to-1 credit select. Placed
without the offset, the path group from ``req_index`` to the hold and credit
registers had +3.9 ps at SS with ideal clocks (run 32). In the base the
same group fell from +29.3 ps at placement to +2.4 ps after the clock tree
and ended at +11.2 ps on the global routes after repair, a loss of about
18 ps, which would leave the derivative's input stage some 14 ps short. The
input stage does not close without the offset, so it stays at 30 ps, as in
the base, and the placement with it has +29.6 ps in that group (run 32).
The credit registers then land about 30 ps after the mean, near 340 ps by
the estimate above, which leaves little of the 350 ps limit. The first full
pass shows whether the tree stays inside it.

It did not (run 33). On sign-off's parasitics the mean is 342.0 ps and the
latest sink, a credit register, 376.0 ps. The tree grew much faster than the
die because of the reorder-buffer slot gates. Each slot's 64 data registers
sit by their input selects, spread over the crossbar, and the tree builder
needs two or three levels below each gate to reach them, against two in
the base. Every other branch is balanced to these, so even the latest
unshifted registers lie over 350 ps, and dropping the credit offset would
not close the target. Sink-cluster settings of the builder moved the
latency by less than it moved between placements and were not kept. The
fix has to shorten the gated branches themselves. The tree builder may copy
a clock gate where it can prove the copy, but the clock tree stage holds
every gate with ``dont_touch`` while the tree is built, so no gate was ever
copied. A trial that left the gates free during the tree made 720 gates out
of 200 and brought the latest sink to 344.9 ps on the router's extraction
(run 36). The second full pass takes that change under a setting,
``CLOCK_GATE_COPIES``, that the derivative sets and the base does not: the
gates stay free while the tree is built, and every gate and copy is held
again right after it. The builder made 770 gates out of 200, and on the
router's extraction the tree ends at 281.5 ps on average and 317.8 ps at its
latest sink, with 33.9 ps of skew among the unshifted registers (run 39).

The copies' clock nets needed more room where the last channel's wires run
east to the crossbar. The rows under the south row's last SRAM, between it
and the core's edge, are cut out, so that no cell takes the tracks there,
and nothing is kept back on M6, which holds no pin of a cell or an SRAM.
Four gcell edges under that SRAM stay one track over their adjusted
capacity at global routing, with free tracks left and no violation in
detailed routing (run 39); they stay in the pending list. The builder
drives each copy's test-enable pin through a buffer of its clock list, and
since ``scan_en`` is a constant in both modes, no repair on timing sizes
those buffers; the derivative's tree hook makes them small and repairs the
``scan_en`` tree once without case analysis. On sign-off's parasitics the
tree then ends at 279.7 ps on average and 314.5 ps at its latest sink, and
sign-off passes (run 39).

Grid and IR drop
----------------

The derivative keeps the power grid of the base with the same pitches
(Power grid), so the straps per unit area are the same. IR analysis takes
4 mW for each SRAM, 64 mW for sixteen. The die has 14% more area, the SRAMs
14% more power and the netlist 17% more cells, so the power per unit area
changes little. We expect a drop near the base's 1.56% (9.8 mV, run 31)
against the 3% limit, an estimate until the first analysis.

Spare regions
-------------

The derivative carries 935 spare cells, about 1% of the cells that it will
place. The base placed 1.41 cells for each synthesized one, and 66,344 x
1.41 is about 93,500. The spares are shared out by region as in the base
(Spare cells). With no lone bank the regions are the eight bank channels,
the ingress strip, the return crossbar, the reorder-buffer column, the table
port and the AXI slave with the top-level logic.

Outline limit
-------------

The outline was fixed at the derivative's RTL freeze from the first full
pass (run 34): a die of 342.360 x 215.460 um (73,765 um2) and a core of
338.364 x 211.680 um inside a 2 um margin, at 46% utilization of the frozen
netlist. The floorplan stage takes it as fixed settings, as for the base, and
rebuilt the same final layout with them. The die area joins the
specification's limits of ``nht16`` as a goal, and until it stands there the
fixed settings and the floorplan check hold the outline.

Power recovery
--------------

Release 2.0 drew 144.4 mW at SS on the workload, 117.7 mW of it in the
SRAMs (run 45). Of the 26.7 mW of logic and clock, the clock network took
9.8 mW, the repair and port buffers 8.0 mW, the combinational logic 5.3 mW
and the registers 3.3 mW. Leakage was 3.7 mW, of which 1.3 mW in SLVT cells,
and SLVT cells were 15.6% of the total against 8.6% in release 1.2. Most of
those SLVT cells had setup slack to spare: synthesis, repair and the ECO
pick the fastest flavour where they size for delay or slew, and nothing gave
it back once the paths closed.

Release 2.1 adds a recovery stage between the ECO and the fill. It works on
the routed database with the flow's own extraction, and changes only the
threshold flavours of cells. The flavours of a cell share its outline and
pins, so no wire changes and no cell moves.

The clock network is held as built, from the clock ports to the register
clock pins, except for its leaves. The tree builder uses SLVT buffers for
the insertion delay, and the buffers at the leaves, which drive register
and SRAM clock pins or credit delay buffers and nothing else of the tree,
carry a good part of its internal power. They take the LVT flavour first,
which puts their sinks about 4 ps later at SS on average. A leaf whose
sinks then see more than the tree's slew aim of 80 ps at SS keeps SLVT,
because the aim is what keeps sign-off's clock-pin limit of 60 ps at TT
(section Clock tree). Leaves that drive clock gates stay SLVT, since they
would move the gated registers against the others.

Every other cell with spare setup slack then takes the next slower flavour
(SLVT to LVT, then LVT to RVT). The cells are taken in steps from the most
slack down, and in turns within a step, every eighth cell at a time, so
that a path seldom has all its cells changed at once. After each turn the
changed cells whose paths fell under the ECO's setup margin (20 ps at SS,
both modes) get their flavour back, and so do changed cells that load a
driver on a path under the margin. A changed driver that breaks a slew or
capacitance limit gets its flavour back too. A slower flavour only adds
delay to the data paths, so hold can only gain there. The stage reports the
clock arrivals and the margins before and after, and fails on a setup miss
of its margin, a hold miss or a slew violation.

The clock network's structure was tried as well. Fewer gate copies (only
the reorder-buffer slot gates copied) and smaller tree buffers each took the
insertion delay past its 350 ps limit at the tree stage, all tree buffers
LVT took it past the limit on the routed layout, and smaller repair buffers
gave nothing measurable (run 46).

Grade nht16_1250
================

Level ``nht16_1250`` is a speed grade of ``nht16``. It has the function,
the sixteen banks, the outline and the pin places of ``nht16``, and runs
``core_clk`` at 1,250 MHz (800 ps), 5% faster than at 840 ps. ``cfg_clk`` stays
at half the core clock and ``scan_clk`` at 200 MHz. The grade is released as
version 3.0. Version 2.1 of ``nht16``, version 2.0 and release 1.2 stay as
they were released, and make rebuilds each of them bit for bit: ``make
DESIGN=nht16 release_2_1`` and ``release_2_0`` compare the final DEFs of
``nht16`` with those of versions 2.1 and 2.0, and ``make base_check`` that of
the base with release 1.1's.

The grade is a sign-off level of its own, with the configuration
``signoff/nht16_1250.toml`` over the locked limits
``signoff/nht16_1250.limits.toml``, the settings ``nht16_1250/flow.mk`` and
the build folder ``build/nht16_1250`` (``make DESIGN=nht16_1250 <stage>``).
Its hand-off views are ``nht16_1250.lef`` and ``nht16_1250_ss.lib``,
``_tt.lib`` and ``_ff.lib``, whose library names carry the level.

Periods and port budgets
------------------------

The port budgets keep their share of the period, rounded to the
picosecond. The rest of the functional constraints is that of ``nht16``
(``constraints/nht_func.sdc``): 25 ps of setup and 10 ps of hold
uncertainty, 5% derates on cells and wires and 10% on the SRAM's
typical-only view, the budgets of the pipes on the scan ports in functional
mode, and a bound of one ``core_clk`` period from the reset ports to their
synchronizers, which becomes 800 ps. Shift mode and its constraints do not
change.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item
     - ``nht16``
     - ``nht16_1250``
     - Share
   * - ``core_clk`` period
     - 840 ps
     - 800 ps
     -
   * - ``cfg_clk`` period
     - 1,680 ps
     - 1,600 ps
     -
   * - ``req_*`` input delay, func
     - 380 ps
     - 362 ps
     - 380/840
   * - ``req_ready`` and ``rsp_*`` output delay, func
     - 340 ps
     - 324 ps
     - 340/840
   * - ``axi_*`` input and output delay, func
     - 760 ps
     - 724 ps
     - 760/1680
   * - ``scan_in`` and ``scan_out`` in func, on ``core_clk``
     - 380 ps, 340 ps
     - 362 ps, 324 ps
     - the pipes' budgets
   * - ports in shift, on ``scan_clk``
     - 760 ps
     - 760 ps
     - unchanged

The grade's functional constraints are ``constraints/nht16_1250_func.sdc``.
Sign-off holds the registers on port paths within 5% of the period of the
mean clock arrival (Clocks), which is 40 ps for ``core_clk`` and 80 ps for
``cfg_clk`` at this grade. The credit registers are port registers and carry
the scheduled offset, and must stay inside that window as well.

Stages at 800 ps
----------------

A ``core_clk`` stage between registers without an offset has 775 ps after
the setup uncertainty, less the capture register's setup time and the
derates. A stage into the credit registers has 30 ps more, and ``cfg_clk``
stages have 1,575 ps. The input stage loses 22 ps inside the block against
``nht16``, since its budget outside shrinks by 18 ps of the 40. The table
gives the tight stages of ``nht16``, what fills them and the worst setup
slack at SS on the grade's final layout with the extraction that sign-off
uses (run 52).

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Stage
     - Contents
     - Worst slack at SS
   * - ``req_index`` to the ingress registers
     - 362 ps outside the block, port buffer, bank hash, credit select
       into the credit registers (clocked 30 ps late), ready and hold
       registers
     - +13.7 ps at ``ready_reg``, +16.3 ps at the credit registers
   * - bank loop: queue heads, grant and combine to the SRAM address
     - oldest-first compare of four heads, read address select
     - +24.3 ps
   * - SRAM read to the bank result register
     - 218 ps access (240 ps with the SRAM's derate), half-row select,
       slot select
     - +153.4 ps, +120.8 ps from the half select register
   * - bank result register to the reorder-buffer slots
     - result bus across the block, slot write enable
     - +86.2 ps
   * - table port write data to the SRAMs
     - write data register to the write data pins, banks 8 to 10 the
       farthest
     - +161.2 ps
   * - ``cfg_clk`` command toggle into ``core_clk``, and back
     - the core edge 800 ps after the launching ``cfg_clk`` edge, and the
       ``cfg_clk`` edge 800 ps after a core edge
     - +61.6 ps, +121.2 ps
   * - release register to the output registers
     - SEC-DED correction of the released codeword
     - +117.2 ps

The input stage and the bank loop are the tight ones, as they were at
840 ps. The table port's write data and the SRAM read have the most room.
The result-bus stage is shorter than its estimate before layout (Stage
budgets): synthesis and repair at 800 ps took about 40 ps out of it against
``nht16``.

What changes
------------

The RTL does not change. Timed at 800 ps, the final layout of version 2.0
keeps +4.5 ps of setup at SS on sign-off's parasitics, and the RTL of
``nht16`` places with +22.1 ps (run 50). Version 2.1 misses by 28.2 ps,
because its power recovery spent the slack down to 20 ps at 840 ps. The
grade's design file lists the RTL files of ``nht16``. A unit that a later
change of the grade touches is copied into ``nht16_1250/rtl/`` under the same
file and module name, and the design file names the copy in its place. CI
holds the list to that of ``nht16`` with exactly that freedom, and the
grade's functional constraints to the shared ones with the grade's numbers
in place (``make grade_sources``). The grade's RTL freeze is its first
routed full pass, run 52.

The clock structure does not change: the same tree builder settings, clock
gate copies, SRAM clock buffers and the credit offset of +30 ps.

Three things change in the flow, each by a setting of the grade alone
(``nht16_1250/flow.mk``), so that the released levels rebuild unchanged.

* Constraints: the grade's functional SDC, so that synthesis, every repair
  and the views see 800 ps.
* Pins: the floorplan stage places each signal pin where the committed LEF
  view of ``nht16`` has it (``flow/pin_places.tcl``). The automatic pin
  placer puts them by the netlist, and on the grade's netlist it moved 297 of
  the 431 pins along their edges. The SRAMs stand in the places of
  ``nht16``, which the floorplan stage derives from the same outline.
* Extraction: the ECO stage extracts the routed layout with OpenRCX in a
  session of its own, with the kit's rules and via resistances, as sign-off
  does. The router's own extraction read the worst setup of version 2.1
  7 ps better than sign-off (run 51), which at 800 ps would cost a routing
  pass each time. The ECO's repairs are those of ``nht16``.

The outline was drawn for 46% utilization of ``nht16``'s netlist. The
grade's synthesis gives 66,673 cells and 31,779 um2 against 66,328 cells and
31,753 um2, and its floorplan reads 46.0%, so the floorplan check holds it to
the same range of 45.5 to 46.5%.

The ECO repairs setup towards its margin of 20 ps and left the input stage
at +13.7 ps at sign-off (run 52). A larger credit offset would not help: the
worst endpoints are the ready and hold registers (+13.7 and +17.6 ps), which
have no offset, while the credit registers have +16.3 ps. The margin also
covered the difference between the flow's extraction and sign-off's, which
the grade no longer has, so the grade is signed off with the stage as it is.
The credit registers landed at +20.3 to +36.8 ps, inside the 40 ps window.
The ECO's own report reads 0.5 ps more setup than sign-off on the input
stage, because in its session with both corners the mean clock arrival
that the port budgets count from comes out 0.53 ps earlier (run 52).

The grade has no power recovery. The recovery stage slows cells with spare
slack and gives back those whose paths fall under its margin, the ECO's 20 ps,
and it fails when a path is under that margin at its end. The grade's input
stage starts under it, so the stage would stop. At a margin of 10 ps it would
save 2.6 mW of the grade's 147.1 mW at SS and 1.2 mW of leakage, and take
3.7 ps from the input stage (run 52); the grade keeps the slack instead. The
spare cells (935) are those of ``nht16``.

Verification
============

The specification and a reference model come before the RTL. The
self-checking testbench ``nht_tb`` is written from this document and
the ports and registers by an engineer other than the RTL's author. Its reference model
holds the table as written through the AXI port, applies the index mapping
and the SEC-DED code, and expects each result 18 cycles after its accept.
Where the ports and registers leave the order free, it accepts either outcome.

.. list-table:: Testbench runs (each takes ``+test=NAME`` and ``+seed=N``)
   :header-rows: 1
   :widths: 16 42 42

   * - Run
     - Traffic
     - Checks
   * - ``workload``
     - all four pipes valid every cycle, uniformly random indexes
     - all results, ``FIGURE lookups_per_cycle`` and
       ``FIGURE latency_cycles``, activity for power
   * - ``repeat_one``
     - one pipe, then all four, repeating one index for 1,000 cycles
     - ready stays high while no table command is pending
   * - ``conflict``
     - all pipes on one bank with distinct entries, with a table command
     - long waits, data slot reuse, all results
   * - ``table``
     - row writes and entry reads during lookups
     - old, new and either windows, read-back
   * - ``ecc``
     - single and double errors through INJECT
     - correction, flags, STATUS, counters
   * - ``inject_once``, and at the end of ``ecc``
     - armed row writes, entry reads and core resets against INJECT
     - enables clear only after an OKAY row write, clean codewords without
       a new INJECT, read-back while pending
   * - ``core_reset``
     - core reset alone at the minimum length, in mid-traffic and during a
       command, from a random start state
     - lost lookups, SLVERR for a cut command, access in the first cycle
       after
   * - ``cfg_reset``
     - cfg reset alone, in each cycle of a command handshake
     - lookups undisturbed, no command started or repeated
   * - ``both_resets``
     - both resets together and overlapping
     - as the two runs above
   * - ``saturate``
     - counters driven to their limit
     - the sum clamps at 0xFFFF, clear on write
   * - ``axi_errors``
     - unmapped and read-only addresses, bank out of range
     - SLVERR and no effect
   * - ``hazards``
     - several pipes on one entry, lookups on the row of a pending write,
       commands back to back
     - combined results, ordering rules

The ``workload`` run prints ``FIGURE lookups_per_cycle X`` and
``FIGURE latency_cycles N``, the longest accept-to-result time seen. The
testbench reads the bank count from PARAMS and sets its reference model to
it. The derivative runs the testbench of release 1.2, and the random indexes
span all 13 bits, which gives out-of-range indexes at 14 banks and none at
16.

The RTL asserts that no queue overflows, that at most one bank writes a given
data slot in a cycle, that no data slot is written twice before its release,
that a hold happens only when the addressed queue holds two entries counting
an arrival of that cycle, and that every accept is released 17 edges later.

The queue and reorder pipeline and the command handshake between the clock
domains, with each reset alone, are model-checked with small Murphi models
before their RTL. Model checking describes the models, what they leave out
and what they found.

The project's own scripts add a scan shift simulation through each chain, a
short four-state simulation in which no control output is unknown after
reset, and checks of the targets that the sign-off command does not measure:
insertion delay, cfg_clk match, skew, scheduled offsets, hold buffer area,
SLVT share, utilization and the uncontended path.

Sign-off
========

The block is signed off flat as one level, ``nht``, in the modes ``func``
and ``shift``, at SS (0.63 V, 100 C) and for hold also at FF (0.77 V, 0 C).
With one level no timing path crosses a hierarchy boundary. The flat
timing check across a hierarchy does not apply, and the IR-drop limit is not
shared between levels. The sign-off configuration for ``nht`` includes the
specification's limits, which hold throughput to at least 3.98 lookups per
cycle and each latency to 18 cycles.
The derivative has a sign-off level of its own, ``nht16``, with the same
modes, corners and limits apart from its outline (Derivative nht16).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
   * - setup and hold, both modes
     - met at SS, hold also at FF
     - sign-off
   * - core_clk insertion delay
     - 350 ps
     - project script
   * - cfg_clk against core_clk
     - 80 ps
     - project script
   * - skew without an offset
     - 80 ps
     - project script
   * - scheduled offsets
     - 150 ps each, within 20 ps of plan
     - project script
   * - hold buffers
     - below 10% of standard-cell area
     - project script
   * - SLVT share
     - 25% of cells
     - project script
   * - static IR drop
     - 3% per rail
     - sign-off
   * - latency
     - 18 cycles, uncontended path at most 10
     - sign-off (testbench figure), project script
   * - throughput
     - 3.98 lookups per cycle
     - sign-off (testbench figure)
   * - floorplan
     - 46% utilization, pin sides, macro orientation, scan chains, signals
       on M1 to M7
     - floorplan check in CI
