================================
Biberach-NHT ports and registers
================================

Biberach-NHT serves next-hop lookups for the four pipes of the switch. Each
pipe has its own request port on the west edge and its own result port on the
east edge, all on core_clk (1,190.4 MHz). A configuration master reaches the
table and the counters through an AXI4-Lite port on cfg_clk (595.2 MHz),
which is core_clk divided by two with rising edges aligned.

The block is built at three levels with the same ports and registers. Level
``nht`` (releases 1.1 to 1.3) has 14 banks and 7,168 entries. Level
``nht16`` has 16 banks and the whole table of 8,192 entries, with the
register behaviour of release 1.3. Level ``nht16_1250`` is ``nht16`` with
core_clk at 1,250 MHz and cfg_clk at 625 MHz, and its port budgets are given
in section Ports. Where the outcome depends on the bank count, this document
gives the value of each level.

Edges are rising edges of core_clk unless the text says otherwise, and the
cycle n is the clock period that starts at edge n. Packed vectors hold pipe p
in slice p, so ``req_index[13p+12:13p]`` and ``rsp_data[57p+56:57p]``
belong to pipe p. Pipe 0 is the northmost on both the west and the east edge.

Ports
=====

Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs are loaded
with 5 fF in the constraints. Minimum input and output delays are 0 ps.

.. list-table:: Lookup ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Edge
     - Clock
     - Budget
   * - ``req_valid``
     - 4
     - in
     - west
     - core_clk
     - 380 ps input delay
   * - ``req_index``
     - 52
     - in
     - west
     - core_clk
     - 380 ps input delay
   * - ``req_ready``
     - 4
     - out
     - west
     - core_clk
     - 340 ps output delay
   * - ``rsp_valid``
     - 4
     - out
     - east
     - core_clk
     - 340 ps output delay
   * - ``rsp_uncorrectable``
     - 4
     - out
     - east
     - core_clk
     - 340 ps output delay
   * - ``rsp_data``
     - 228
     - out
     - east
     - core_clk
     - 340 ps output delay

.. list-table:: Configuration port (AXI4-Lite, north edge, cfg_clk, 760 ps input and output delay)
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Note
   * - ``axi_awvalid``, ``axi_awready``
     - 1, 1
     - in, out
     -
   * - ``axi_awaddr``
     - 12
     - in
     - byte address
   * - ``axi_awprot``
     - 3
     - in
     - ignored
   * - ``axi_wvalid``, ``axi_wready``
     - 1, 1
     - in, out
     -
   * - ``axi_wdata``
     - 32
     - in
     -
   * - ``axi_wstrb``
     - 4
     - in
     - ignored
   * - ``axi_bvalid``, ``axi_bready``
     - 1, 1
     - out, in
     -
   * - ``axi_bresp``
     - 2
     - out
     - OKAY (0) or SLVERR (2)
   * - ``axi_arvalid``, ``axi_arready``
     - 1, 1
     - in, out
     -
   * - ``axi_araddr``
     - 12
     - in
     - byte address
   * - ``axi_arprot``
     - 3
     - in
     - ignored
   * - ``axi_rvalid``, ``axi_rready``
     - 1, 1
     - out, in
     -
   * - ``axi_rdata``
     - 32
     - out
     -
   * - ``axi_rresp``
     - 2
     - out
     - OKAY (0) or SLVERR (2)

.. list-table:: Clocks, resets and scan (north edge)
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Budget
   * - ``core_clk``
     - 1
     - in
     -
     - 0.840 ns period
   * - ``cfg_clk``
     - 1
     - in
     -
     - 1.680 ns period, rising edges aligned with core_clk
   * - ``scan_clk``
     - 1
     - in
     -
     - 5.0 ns period, shift mode only
   * - ``core_rst_n``, ``cfg_rst_n``
     - 1, 1
     - in
     - asynchronous
     - active low
   * - ``scan_en``, ``scan_mode``
     - 1, 1
     - in
     - static
     - both low in func mode, both high in shift mode
   * - ``scan_in``
     - 8
     - in
     - scan_clk
     - 760 ps input delay in shift mode, ignored in func mode
   * - ``scan_out``
     - 8
     - out
     - scan_clk
     - 760 ps output delay, shift mode

The budgets above are those of ``nht`` and ``nht16``. Level ``nht16_1250``
keeps each budget's share of its shorter period, rounded to the picosecond.

.. list-table:: Clocks and budgets of level ``nht16_1250``
   :header-rows: 1

   * - Ports
     - ``nht`` and ``nht16``
     - ``nht16_1250``
   * - ``core_clk`` period
     - 0.840 ns
     - 0.800 ns
   * - ``cfg_clk`` period
     - 1.680 ns
     - 1.600 ns
   * - ``req_valid``, ``req_index``, input delay
     - 380 ps
     - 362 ps
   * - ``req_ready``, ``rsp_valid``, ``rsp_uncorrectable``, ``rsp_data``,
       output delay
     - 340 ps
     - 324 ps
   * - AXI4-Lite inputs and outputs
     - 760 ps
     - 724 ps
   * - ``scan_clk``, ``scan_in``, ``scan_out`` in shift mode
     - 5.0 ns, 760 ps
     - 5.0 ns, 760 ps

Lookups
=======

A pipe presents a request with ``req_valid`` and a 13-bit index.
``req_ready`` is a register output and does not depend on ``req_valid`` in
the same cycle. The request is accepted at the edge at which both are high.
Until then the pipe may change or withdraw it, because the block keeps
nothing of a request that was not accepted.

The result of a request accepted at edge t is presented in cycle t+17 and
sampled by the pipe at edge t+18. In that cycle ``rsp_valid`` is high,
``rsp_data`` holds the 57 data bits of the entry and ``rsp_uncorrectable``
is set if the entry could not be corrected. Every accepted request gets
exactly one result, 18 cycles after its accept whatever its wait inside, so
the results of a pipe come in accept order. In all other cycles
``rsp_valid``, ``rsp_data`` and ``rsp_uncorrectable`` are zero.

For example, accepts of pipe 1 at edges 100, 101 and 103 give ``rsp_valid``
high in cycles 117, 118 and 120, sampled at 118, 119 and 121, and low in
cycle 119.

An index addresses the entry (bank, row, half) given by the index mapping of
the plan (section Index mapping), which is the XOR hash at level ``nht16``
and the 14-bank mapping at level ``nht``. The same mapping relates an index
to the bank, row and half of a table command.

Ready
-----

``req_ready`` is high outside reset and drops only when a pipe's request
finds its bank queue full. In port terms a request accepted at edge t is held
when two earlier requests of the same pipe to the same bank are still
waiting after edge t-1, that is, neither of them was granted at edge t-1 or
before. The held request is still accepted, keeps its 18-cycle latency, and
goes to its bank once the first of the two is granted. ``req_ready`` is low
from edge t and high again from the edge after that grant. Only one request
per pipe can be held.

For example, pipe 0 sends three requests to bank 3 at edges 10, 11 and 12
while bank 3 serves older requests of other pipes. If the request of edge 10
is granted at edge 15, the request of edge 12 is held, ``req_ready`` of
pipe 0 is low in cycles 12 to 15 and high from edge 16, and the result of the
held request is still sampled at edge 30.

With no table command pending, a single pipe that sends the same index every
cycle never sees ``req_ready`` low, and neither do four pipes that all send
the same index every cycle. A table command for the bank takes one cycle of
its service, so a pipe that keeps sending to that bank sees one hold, with
``req_ready`` low for one cycle.

Bank service order
------------------

The order in which a bank serves requests affects only ``req_ready`` and the
HOLD and WAIT counters. Results never depend on it, apart from the window
around a table write given under Table commands. The rules below let a model
predict ``req_ready`` to the cycle.

* A request arrives at its bank in the cycle after its accept edge, or after
  the edge at which its hold ends.
* In each cycle the candidates are the head of each pipe's queue at the
  bank and each arriving request whose queue is empty.
* The bank grants the oldest candidate. Age is the accept edge, and a tie
  goes to the lower pipe number. The grant takes effect at the end of the
  cycle.
* Each other candidate that names the same entry (same bank, row and half)
  is served by the same read. Arrivals that are not served join their queue.
* The reserved cycles are the cycles E + 32k after the core reset ends at
  edge E. In a reserved cycle with a table command for it, a bank grants no
  lookup. In all other cycles, and in reserved cycles without a command for
  it, a bank serves lookups.

Several pipes on one entry
--------------------------

When several pipes look up the same entry, one read serves all queue heads
and arrivals that name it. Each pipe still receives the entry in its own
result, 18 cycles after its own accept. A correctable error in a combined
read is corrected in each result, and CORRECTED counts it once for each pipe
that receives it. The two halves of one row are different entries, so
requests to them are not combined.

Result encoding
---------------

Each entry is stored as a Hsiao (64,57) codeword ``c[63:0]`` with the data
in ``c[56:0]`` and the check bits ``p[6:0]`` in ``c[63:57]``. The column of
data bit d (d = 0 to 56) is the d-th 7-bit value, in increasing order, among
the values of odd weight three or more (35 of weight three, 21 of weight five
and 0x7F). Data bit 0 therefore has column 0x07, bit 1 0x0B, bit 2 0x0D,
bit 3 0x0E, bit 4 0x13, and bit 56 has 0x7F. Check bit j is the XOR of the
data bits whose column has bit j set, and its own column is 1 << j. For
example, data 0x1 is stored as 0x0E00_0000_0000_0001. The all-zero and the
all-one codewords are both valid.

On a read the syndrome s is the stored check bits XOR the check bits
recomputed from the stored data.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Syndrome
     - ``rsp_data``
     - ``rsp_uncorrectable``
     - Counted in
   * - zero
     - stored data
     - 0
     -
   * - weight one (a check bit column)
     - stored data
     - 0
     - CORRECTED
   * - weight three, five or seven (a data column)
     - stored data with that bit flipped
     - 0
     - CORRECTED
   * - even weight, not zero
     - stored data, uncorrected
     - 1
     - UNCORRECTABLE

Every odd syndrome matches exactly one column.

Out-of-range index
------------------

At level ``nht`` the table has 7,168 entries, and an index of 0x1C00 or
above is out of range. Such a request is accepted like any other, is never
held and does not affect other requests. Its result comes at the usual time
with ``rsp_data`` zero and ``rsp_uncorrectable`` set. It is counted in RANGE
and not in UNCORRECTABLE. At level ``nht16`` every index is in range, so
index 0x1C00 returns the entry of bank 12, row 224, low half, and RANGE
stays zero.

Registers
=========

Addresses are byte offsets of 32-bit registers. Bits not listed read as zero
and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 9 19 13 16 43

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ID
     - RO
     - 0x4E48_5403
     - [31:8] block identifier 0x4E4854, [7:0] revision
   * - 0x004
     - PARAMS
     - RO
     - 0x1C00_000E (``nht``), 0x2000_0010 (``nht16``)
     - [4:0] number of banks, [31:16] number of entries
   * - 0x010
     - COMMAND
     - RW
     - 0
     - [7:0] row, [12:8] bank, [16] half (entry read only), [24] op (0 row
       write, 1 entry read). A write starts the command.
   * - 0x014
     - STATUS
     - RO
     - 0
     - [0] corrected, [1] uncorrectable, for the last entry read
   * - 0x020
     - WDATA0_LO
     - RW
     - 0
     - [31:0] entry 0 data bits 31:0
   * - 0x024
     - WDATA0_HI
     - RW
     - 0
     - [24:0] entry 0 data bits 56:32
   * - 0x028
     - WDATA1_LO
     - RW
     - 0
     - [31:0] entry 1 data bits 31:0
   * - 0x02C
     - WDATA1_HI
     - RW
     - 0
     - [24:0] entry 1 data bits 56:32
   * - 0x030
     - INJECT
     - RW
     - 0
     - [5:0] bit A, [6] enable A, [13:8] bit B, [14] enable B, [16] apply to
       entry 0, [17] apply to entry 1. [6], [14], [16] and [17] clear when a
       row write ends OKAY (Table commands).
   * - 0x040
     - RDATA_LO
     - RO
     - 0
     - [31:0] read-back data bits 31:0
   * - 0x044
     - RDATA_HI
     - RO
     - 0
     - [24:0] read-back data bits 56:32
   * - 0x050
     - CNT_CORRECTED
     - RO, write clears
     - 0
     - [15:0] count
   * - 0x054
     - CNT_UNCORRECTABLE
     - RO, write clears
     - 0
     - [15:0] count
   * - 0x058
     - CNT_HOLD
     - RO, write clears
     - 0
     - [15:0] count
   * - 0x05C
     - CNT_WAIT
     - RO, write clears
     - 0
     - [15:0] count
   * - 0x060
     - CNT_RANGE
     - RO, write clears
     - 0
     - [15:0] count

The RW registers, STATUS and RDATA are cleared by the cfg reset. The
counters live in the core and are cleared by the core reset. ID and PARAMS
are constants. The revision in ID[7:0] is 0x03 for release 1.3 and steps with
every metal change. Level ``nht16`` has the register block of release 1.3
and reads the same ID, so software tells it from ``nht`` by PARAMS. Level
``nht16_1250`` is the same logic as ``nht16`` and reads the same ID and
PARAMS, so no register tells the two grades apart. Software needs no such
difference, since both behave alike at every port; the chip that carries
the block knows its own clock.
The table itself has no reset: an entry reads back as unknown data,
possibly with either flag, until it has been written.

AXI behaviour
=============

The slave has at most one write and one read in flight, and reads and writes
are independent of each other.

* A write is accepted only when both ``axi_awvalid`` and ``axi_wvalid`` are
  high, and ``axi_awready`` and ``axi_wready`` rise together for one cycle,
  in the cfg_clk cycle after both valids are seen. A master must not wait
  for ``axi_awready`` before it raises ``axi_wvalid``.
* After a write the slave raises ``axi_bvalid`` and holds it until
  ``axi_bready``. The valids are seen only at cfg_clk edges after the B
  handshake of the previous write, so a write that waits through the B
  handshake at edge h is accepted at the second cfg_clk edge after h.
* After a read the slave raises ``axi_rvalid`` and holds it until
  ``axi_rready``. Apart from a reset and the cfg_clk cycle after it,
  ``axi_arready`` is low only from the edge that accepts a read to the edge
  of its R handshake, so a read that waits is accepted at the first cfg_clk
  edge after the R handshake.
* ``axi_wstrb`` is ignored, and an accepted write writes the whole register.
  ``axi_awprot`` and ``axi_arprot`` are ignored.
* The address is decoded on all 12 bits. An address that is not a multiple
  of four is unmapped.
* A read in the same cycle as a write to the same register may return the
  old or the new value.

The B response of a COMMAND write is held until the core reports the command
done. For a command that runs in the reserved cycle starting at edge s, the
slave raises the OKAY response at edge s+2 for a row write and at edge s+4
for an entry read. That reserved cycle starts at most 32 core_clk cycles
after the edge of the AW and W handshake, so the OKAY response comes at most
34 core_clk cycles after that edge, or 36 for an entry read. Reads are
answered at once during that time.

.. list-table:: Error responses
   :header-rows: 1

   * - Access
     - Response
     - Effect
   * - read of an unmapped address
     - SLVERR
     - ``axi_rdata`` is zero
   * - write to an unmapped address
     - SLVERR
     - none
   * - write to ID, PARAMS, STATUS, RDATA_LO or RDATA_HI
     - SLVERR
     - none
   * - write to COMMAND with a bank of 14 or more (``nht``), 16 or more
       (``nht16``)
     - SLVERR
     - no command, COMMAND keeps its value
   * - COMMAND pending when the core enters reset
     - SLVERR, unless the command finished first (then OKAY)
     - the row may or may not have been written

Writes to a counter address return OKAY and clear the counter. All other
accesses return OKAY.

Table commands
==============

A write to COMMAND starts a command on the bank and row that it names. The
core copies COMMAND, the four WDATA registers and INJECT when it sees the
command, and runs it in the first reserved cycle that starts after the edge
of the AW and W handshake of the COMMAND write. Nothing can change them
earlier, because the slave accepts no write while a command is pending.

A row write (op 0) replaces both entries of the row. Entry 0 is the codeword
of WDATA0 and entry 1 that of WDATA1, each XORed with the injection mask if
INJECT selects that entry. The mask has bit A set when enable A is set and
bit B set when enable B is set, so two enabled bits at the same position
cancel. Bit positions 57 to 63 hit check bits. The half bit is ignored. To
change one entry, read the other one back first and write both.

Injection is one-shot. The enables of INJECT ([6], [14], [16] and [17]) clear
at the cfg_clk edge at which the slave raises the OKAY response of the row
write that used them. Bit A and bit B keep their values, so the next row
write stores clean codewords unless INJECT is written again.

.. list-table:: Effect of a COMMAND on INJECT
   :header-rows: 1

   * - COMMAND
     - INJECT enables
   * - row write, B response OKAY
     - cleared as the response is raised
   * - entry read
     - kept
   * - any COMMAND that ends in SLVERR
     - kept
   * - COMMAND dropped by the cfg reset
     - cleared by the reset, as every RW register

A row write cut by the core reset may or may not have written the row, and
a retry injects again as INJECT asks. A read of INJECT while a command is
pending returns the enables still set, and a read in the same cycle as the
clear may return the old or the new value. Release 1.1 (revision 0x01) keeps
INJECT armed for every later row write until it is rewritten, so software
that runs on every revision should write INJECT before every row write.

An entry read (op 1) reads the entry (bank, row, half) and decodes it like a
lookup. RDATA takes the corrected data (the stored data if uncorrectable) and
STATUS the two flags at the cfg_clk edge at which the slave raises the OKAY
response of the entry read. A read accepted at that edge may return the old
or the new value, as for INJECT. Entry reads do not change the table and are
not counted.

Ordering against lookups
------------------------

A lookup reads the row as it is at the lookup's grant. A row write takes
effect at one edge, and each lookup returns either the whole old entry or
the whole new one.

.. list-table::
   :header-rows: 1

   * - Lookup
     - Returns
   * - result sampled before the edge of the AW and W handshake of the
       COMMAND write
     - old entry
   * - accepted after the edge of the B handshake of the COMMAND write
     - new entry
   * - all other lookups
     - old or new, free

Within one pipe the change is monotonic. Once a lookup of a pipe returns the
new entry, all later lookups of that pipe to that entry do too, because
requests of one pipe to one bank are served in accept order. Between pipes
no order is promised inside the window.

An entry read started after the B response of a row write returns the new
entry. Two commands never overlap, since the second COMMAND write is only
accepted after the B handshake of the first. Commands therefore run one at a
time in the order written, each in its own reserved cycle.

Counters
========

The counters are 16 bits wide and count in the core. When several events
fall in one cycle the counter adds them all at once, and the sum clamps at
0xFFFF (a counter at 0xFFFE that gets four events reads 0xFFFF).

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Counter
     - Adds, in each core cycle
     - Most per cycle
   * - CORRECTED
     - the pipes whose released result was corrected
     - 4
   * - UNCORRECTABLE
     - the pipes whose released result is uncorrectable, out-of-range
       results excluded
     - 4
   * - HOLD
     - the pipes holding a request (outside reset, the cycles in which
       ``req_ready`` is low)
     - 4
   * - WAIT
     - the banks in which a queue head (not an arrival) was not served
     - 14 (``nht``), 16 (``nht16``)
   * - RANGE
     - the pipes that accepted an out-of-range index
     - 4

Each event is counted in a fixed core cycle after it happens, because the
event flags are registered where they arise and their sum is registered
again in front of the adder. The counter includes an event from the end of
its counting cycle on.

.. list-table::
   :header-rows: 1

   * - Counter
     - Event
     - Counting cycle
   * - CORRECTED, UNCORRECTABLE
     - result presented at the ports in cycle k
     - k+1
   * - HOLD
     - pipe holding a request in cycle k
     - k+1
   * - WAIT
     - queue head not served in cycle k
     - k+2
   * - RANGE
     - out-of-range request accepted at edge a
     - the cycle that starts at edge a+1

A read returns the value that the counter held in the core_clk cycle before
the edge of its AR handshake.

A write to a counter clears it at both core edges of the cfg_clk cycle after
the write handshake edge h, that is at edges h+1 and h+2. An event whose
counting cycle is h or h+1 is lost, and events counted from cycle h+2 on are
kept.

Resets
======

Both resets are asynchronous and active low at the pins. Each passes a
two-flop synchronizer, and the rules here count from the synchronizer
output, not from the pin. Both synchronizers are clocked by cfg_clk, whose
edges are core_clk edges too, so either domain enters and leaves reset only
at a cfg_clk edge. This lets the AXI slave gate its ready outputs with the
core reset inside one cfg_clk cycle. In simulation the output asserts at the
second cfg_clk edge after the pin falls and deasserts at the second cfg_clk
edge after the pin rises. In silicon it can take one edge more. We call R the
edge at which the synchronized reset asserts and E the edge at which it
deasserts, so the domain is in reset in cycles R to E-1. Both clocks must
run while a reset is asserted. No port accepts a transfer while the logic
behind it is in reset. The lookup ports depend on the core domain and the AXI
port on both.

.. list-table:: Minimum reset length
   :header-rows: 1

   * - Reset
     - At the synchronizer output
     - At the pin
   * - ``core_rst_n``
     - 3 cfg_clk cycles (6 core_clk cycles)
     - 4 cfg_clk cycles (8 core_clk cycles)
   * - ``cfg_rst_n``
     - 3 cfg_clk cycles
     - 4 cfg_clk cycles

One edge clears all registers that have a reset. The length is set by the
command handshake, which needs each reset for at least two cfg_clk cycles at
the synchronizer output (shown by the handshake model), and we keep one
cycle of margin.

.. list-table:: What each reset alone does
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Core reset alone
     - Cfg reset alone
   * - lookups accepted up to R-17
     - results delivered normally
     - unaffected
   * - lookups accepted from R-16 to R
     - lost, no result
     - unaffected
   * - ``req_ready``
     - low in cycles R to E-1
     - unaffected
   * - ``rsp_*``
     - zero from cycle R+1 until the first result after the reset
     - unaffected
   * - table contents
     - kept
     - kept
   * - AXI ready outputs
     - low throughout the core reset
     - low in cycles R to E-1
   * - ``axi_bvalid``, ``axi_rvalid``
     - not forced low, responses as in the rows below
     - low in cycles R to E-1
   * - pending COMMAND
     - SLVERR, raised at the first cfg_clk edge after R. A command that
       finished first gets OKAY, raised at R or before. A COMMAND write
       accepted at R itself gets SLVERR and is not run.
     - dropped without a response, and not run if the core had not yet
       run it
   * - B or R response in flight, other than a pending COMMAND
     - completes normally
     - dropped
   * - COMMAND, WDATA, INJECT
     - kept
     - cleared
   * - RDATA, STATUS
     - kept
     - cleared
   * - counters
     - cleared
     - kept

Neither reset alone starts a command or repeats one, and a command cut off by
a reset either ran completely or not at all. After a cut row write the master
can read the entries back to see which. With both resets together the
effects add up, and a pending COMMAND gets no response.

The AXI master must be reset with ``cfg_rst_n``. A cfg reset alone drops the
transfers in flight, and the AXI specification has one reset (ARESETn) for
master and slave. Revisions 0x01 and 0x02 clear ``axi_bvalid`` and
``axi_rvalid`` only at the first cfg_clk edge after R, so a response can
stay visible in cycles R and R+1, and a master that is reset with
``cfg_rst_n`` ignores it there.

After the core reset ends at edge E, ``req_ready`` is high in cycle E, so
the first lookup can be accepted at E+1 and its result is sampled at E+19.

After either reset ends at cfg_clk edge E, ARREADY is high from the cfg_clk
cycle that starts at the next cfg_clk edge, so the first read is accepted at
the second cfg_clk edge after E. A write offered when the reset ends is also
accepted at the second cfg_clk edge after E.
