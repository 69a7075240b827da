Model checking
==============

Two parts of the block carry most of the correctness risk: the lookup pipeline from
ingress to release, whose fixed latency rests on a wait bound, and the table command
handshake between cfg_clk and core_clk, which must survive a reset of either domain
alone. We wrote a small Murphi model of each and check them exhaustively with Rumur.
``make model`` runs both outside CI and fails on any error, on a cover point that is
never reached, and on a run longer than five minutes.

The models are ``model/lookup_pipeline.m`` and ``model/cmd_handshake.m``. The make
include ``model/model.mk`` needs the Debian package ``rumur``, compiles the generated
C with ``-O2 -mcx16`` on two threads and writes everything to ``build/model``.

Lookup pipeline
---------------

The model follows the pipeline cycle by cycle at the smallest size at which requests
collide. Every cycle each pipe offers nothing or one index, chosen freely, and the
table port may take the reserved slot of either bank. The model holds the ingress
register with its hold flag and registered ready, the credit counters, the pop
registers read by the credit check in the next cycle, the 2-entry queue of every pipe
at every bank, and the oldest-first arbiter with grant on arrival, ties to the lower
pipe and read combining.

=============================  ==============  =======
Quantity                       Design          Model
=============================  ==============  =======
Pipes                          4               2
Banks                          14 or 16        2
Entries per bank               512             2 in bank 0, 1 in bank 1
Queue entries per pipe, bank   2               2
Credits per pipe, bank         2               2
Reserved table slot every      32 cycles       8 cycles
Wait bound                     12              6
Release edge                   A16             A10
Data slots per pipe            14              8
=============================  ==============  =======

We derive the bound for the model the same way as the specification does (Pipeline and
latency). A request can find two older requests of its own pipe and three of each other
pipe ahead of it, each of which costs one grant cycle at most, so with two pipes five
cycles go to older requests. Each reserved slot of its bank adds one more. A request that
is passed over for w cycles meets at most ceil(w / N) reserved slots when the period is
N cycles, so the bound is the smallest w with w >= 5 + ceil(w / N). For N = 8 this is 6,
which is the same single table cycle as in the design, while N = 4 would give 7. The
release edge is then A(6 + 4) = A10 and the data slot count is 10 - 2 = 8, the
counterparts of A16 and 14.

Properties
~~~~~~~~~~

======================================================  =================================
Property                                                Where it is checked
======================================================  =================================
Every accepted request is granted within 6 cycles       every edge, for every request
Queue never overflows                                   every enqueue
A hold only with two entries in the addressed queue,    every edge at which a request is
counting an arrival of that cycle                       held or stays held
Credits plus requests in flight equal 2                 invariant, every pipe and bank
At most one bank writes a data slot of a pipe per edge  every grant
The read lands in its slot no later than A9             every grant
The release at A10 reads the slot named by the tag      every grant
Every state can drain to empty queues and ready high    liveness
======================================================  =================================

A granted read always carries the entry its request named, because combining serves
only requests whose offset equals the winner's. Each read lands between A3 and A9 of
its own accept and the next accept with the same slot comes 8 cycles later, so its
earliest write is at A11 of the first. No data slot is therefore written twice before
its release, and since every result leaves at exactly A10 with the data of its own
slot, results leave in accept order.

Decisions made in the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The queue count for the hold check is taken in the cycle before the edge. A queue
  head granted at that same edge still counts, because its credit only comes back
  through the pop register one cycle later.
* An arrival whose own queue is not empty is neither a candidate nor combined. It goes
  to the tail of its queue.
* A table command takes the reserved slot of its bank whether or not a lookup waits.
  Without a command the lookups use the slot.
* Each request carries its age instead of the 5-bit accept stamp. Oldest-first on
  ages picks the same winner as the stamp compare modulo 32 as long as ages differ by
  less than 16, which the bound of the design guarantees. The model asserts this limit
  for its own bound at reset.
* The table phase and the data slot come from one modulo-8 counter, because at the
  reduced size both periods are 8. In the design they are separate counters.

What it leaves out
~~~~~~~~~~~~~~~~~~

The third and fourth pipes, the other banks and most entries are left out. With two
entries in both banks the run passed 1.2 million states after five minutes without
finishing, so bank 1 keeps one entry. Combining and its absence both occur in bank 0,
and every pair of requests to bank 1 can combine.

The SRAM address and bank result registers, the data arrays of the reorder buffer and
its 17-deep accept shift register are not modelled as state. The model checks at the
grant edge where the read will land and which slot its release will read. When we
followed one chosen request through those registers to its release, the state count
grew more than 25-fold and the run exceeded ten minutes.

Data values and SEC-DED, out-of-range indexes at 14 banks, the contents of table
commands, the counters and core reset of the pipeline are not part of this model.

Command handshake
-----------------

The second model holds the messages between the two domains. The cfg side has
``cmd_toggle``, its pending flag and the B channel. The core side has ``cmd_seen``, the
pending command and ``done_toggle``. One step is one core_clk edge, and every second
step is also a cfg_clk edge. At a shared edge both domains use the values the other
domain held before it. Each synchronized reset can assert at any edge of its own clock,
alone or with the other, and stays asserted for at least 7 core_clk or 3 cfg_clk
cycles. The run starts with both resets asserted and every register at any value.

A message is a change of a toggle. A message that a state does not expect is an
error: the core must see ``cmd_toggle`` change only while it has no command, and the
cfg side must find ``done_toggle`` equal to ``cmd_toggle`` whenever it has no command
pending and the core is not in reset.

The cfg side also holds the enables of INJECT, which a row write uses once. The master
may write INJECT, armed or not, whenever the slave takes a write, and each COMMAND is a
row write or an entry read. The core copies INJECT with the command.

Properties
~~~~~~~~~~

================================================================  ===================
Property                                                          Check
================================================================  ===================
The core copies only the command the AXI side has open            assertion at copy
A command is executed at most once, and only while still open     assertion at execution
OKAY only for a command that was executed                         assertion at B
SLVERR only after a core reset while the command was open         assertion at B
No B response without a command                                   assertion at B
No COMMAND write accepted while either domain is in reset         assertion at accept
No unexpected toggle change on either side                        assertion each edge
The core is idle once the AXI side has closed the command         invariant
Every command ends, with B or by cfg reset                        liveness
OKAY, SLVERR before and SLVERR after execution all occur          cover
The core runs a command with INJECT as it was at the accept       assertion at execution
INJECT does not change while a command is pending                 invariant
INJECT is disarmed while the OKAY of a row write is on B          invariant
INJECT is as at the accept after an entry read or a SLVERR        invariant
Armed row writes end OKAY and SLVERR, armed entry reads OKAY      cover
================================================================  ===================

Decisions made in the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The reserved slot and the read-back latency are left free. The core may execute a
  copied command at any later core edge and report done at any edge after that, which
  covers every slot position and every latency.
* A new COMMAND write is accepted from the edge after the B handshake, never at the
  same edge.
* When the cfg side sees core reset and ``done_toggle == cmd_toggle`` at the same cfg
  edge, it answers SLVERR. The model showed that answering OKAY there is wrong (see the
  counterexamples below).
* A command executed at the edge at which cfg reset rises still counts as issued. The
  core drops it from the next edge on.
* Reads, read-back data, the payload contents and AR/R are not modelled. The payload is
  represented by the number of the command that wrote it.
* The four enables of INJECT are one flag, since they are written together and clear
  together. Bit A and bit B are not modelled.

Results
-------

The final runs were made with ``make model`` on two threads.

==================  =========  ===========  ==========================  ======
Model               States     Rules fired  Time                        Result
==================  =========  ===========  ==========================  ======
lookup_pipeline     155,817    2,739,856    63 s (about 22 s search,    pass
                                            the rest liveness)
cmd_handshake       3,317      128,976      under 1 s                   pass
==================  =========  ===========  ==========================  ======

The bound of 6 cycles holds with margin. The longest wait reached at this size is
4 cycles, which the cover point shows, so the count of older requests behind the
bound is conservative. All three endings of a command are reached in the handshake
model, and an armed row write ends both OKAY and SLVERR.

Counterexamples
---------------

Each case below was a failing run on a deliberately changed model and is written so
that it can be repeated as a testbench test. Only the correct models are kept.

Three-cycle credit loop
~~~~~~~~~~~~~~~~~~~~~~~

A register on the pop return is a real timing fallback, so the model keeps it as the
constant ``POP_STAGES`` and ``make model MODEL_POP_STAGES=2`` selects it. The run fails
after 66 states on the hold check.

=====  ==========================================================================
Cycle  Event
=====  ==========================================================================
0      pipe 0 offers bank 0 entry 0 and is accepted, credits 2 to 1
1      pipe 0 offers the same entry and is accepted, credits 1 to 0. The first
       request is granted on arrival at this edge
2      pipe 0 offers it again. The pop of the first request sits in the extra
       register, so the third request is held while the queue holds only the
       second one
=====  ==========================================================================

With the design's two-cycle loop the third request finds the pop bit and goes
through. Test: one pipe repeats one index every cycle for 1,000 cycles with no table
command pending, and ready must stay high.

Core ignores cfg reset
~~~~~~~~~~~~~~~~~~~~~~

We removed the rule that the core loads ``cmd_seen`` and ``done_toggle`` from
``cmd_toggle`` while cfg reset is asserted. This variant is not kept. The run fails
after 133 states on "command started that was never issued". After both resets end,
a COMMAND write is accepted at the same cfg edge at which cfg reset rises. The cfg
reset drops the command and clears the staging registers, but the core sees the
toggle change at the next core edge and starts it with the cleared payload.
Test: accept a COMMAND write in the cfg cycle in which the synchronized cfg reset
rises, then check that no B response arrives and that the addressed row is unchanged.

OKAY for a command that never ran
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pending command ends OKAY if done arrives before the core reset is seen.
We let the cfg side test for done before core reset. The run fails after 164 states.

==========  =================================================================
Edge        Event
==========  =================================================================
cfg edge E  a COMMAND write is accepted, ``cmd_toggle`` goes to 1, and the
            synchronized core reset rises
core E+1    the core is in reset and loads ``cmd_seen`` and ``done_toggle``
            with 1, as the reset rule requires
cfg E+2     the cfg side sees core reset and ``done_toggle == cmd_toggle``
            together and answers OKAY, but the command never ran
==========  =================================================================

The done seen here is the one forced by the reset rule. The cfg side must therefore
give core reset priority at the same edge and answer SLVERR, and the RTL of the cfg
side must test core reset before done. Test: let the synchronized core reset rise at
the cfg edge that accepts a COMMAND row write, expect BRESP SLVERR, and read back the
row unchanged.

INJECT cleared by SLVERR
~~~~~~~~~~~~~~~~~~~~~~~~

We let the cfg side clear the INJECT enables whenever a row write ends, SLVERR
included. The run fails after 562 states on "INJECT unchanged by a command that ended
SLVERR".

==========  =================================================================
Edge        Event
==========  =================================================================
cfg edge C  a row write is accepted with INJECT armed
core C+1    the core copies the command and INJECT, and the synchronized core
            reset rises
cfg C+2     the cfg side sees the core reset and answers SLVERR, and clears
            INJECT although the command never ran
==========  =================================================================

Clearing INJECT at the accept instead fails on "INJECT unchanged while a command is
pending". Test: arm INJECT, let the core reset assert one cfg cycle after the accept of
a row write, expect SLVERR and INJECT unchanged, then retry and read the injected
entry back.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

With cfg reset shortened to one cfg cycle the run fails after 203 states on "command
started that was never issued". At the only reset edge ``cmd_toggle`` is cleared while
the core loads the old value into ``cmd_seen``, and at the next core edge the core sees
a change. With core reset shortened to one core cycle, rising at a cfg edge and falling
at the following core edge, the run fails after 143 states on "OKAY for a command that
never ran". The cfg side never sees the reset, while the core's reset rule has already
made ``done_toggle`` equal to ``cmd_toggle``. The handshake thus needs at least two
cfg cycles of cfg reset and two core cycles of core reset at the synchronizer outputs.
The specified minimums of 3 and 7 cycles hold. Test: both resets at their specified
minimum length, once in each cycle of a pending command.
