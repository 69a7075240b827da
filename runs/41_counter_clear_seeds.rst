Run 41: counter_clear stimulus, seed sweep at 14 and 16 banks
==============================================================

The ``counter_clear`` run clears each of the five counters in mid-traffic and compares the count
with the events that the bench saw from cycle h+2 on. It also checks that events were counted in
cycles h+1 and h+2, since a clear window shifted by one cycle shows only with events on both
sides of its end. Three pipes send to one busy bank, which gives HOLD and WAIT events, and the
fourth pipe brings the ECC and range events. At 16 banks the run failed that second check with
seeds 4 and 23 while the count matched::

   counter clear: 05c cleared at cycle 899 reads 79, expected 79, events counted in cycles 897 to 902: 1 1 1 0 1 0
   ERROR cycle 1016: counter 05c cleared at cycle 899: no events counted in cycle 900 or 901

Cause
-----

Both levels run the bench of release 1.2, so we swept seeds 1 to 1,000 at both bank counts. The
run fails at 14 banks as often as at 16 (56 and 49 seeds), on CNT_WAIT mostly and on CNT_HOLD
in about one failure of five::

   FAIL counter_clear seed 13: ERROR cycle 1014: counter 05c cleared at cycle 899: no events counted in cycle 900 or 901
   FAIL counter_clear seed 30: ERROR cycle 1014: counter 058 cleared at cycle 869: no events counted in cycle 870 or 871

The three busy pipes drew their indexes from one pool, the 16 entries of eight rows in the busy
bank. A WAIT event needs a queue head that the bank did not serve, and queue heads that name the
same entry are all served by one read. An instrumented copy of the bank model printed the
candidates of the busy bank (bank 6) for seed 4 at 16 banks. In the two cycles whose WAIT events
land in cycles 900 and 902, two heads named one entry and went together, and the third pipe's
candidate was a request arriving at its empty queue, which is not a wait. The offset names
the entry inside the bank (row and half):

=====  ====  ===============  ==========  ===========  ========
Cycle  Pipe  Candidate        Accepted    Offset       Served
=====  ====  ===============  ==========  ===========  ========
898    0     queue head       896         130          yes
898    1     queue head       894         130          yes
898    2     arrival          895         129          no
900    0     queue head       897         129          yes
900    1     arrival          898         34           no
900    2     queue head       895         129          yes
=====  ====  ===============  ==========  ===========  ========

A combined read serves two requests in one cycle, so the queues drain faster than the pipes
refill them, and now and then no busy pipe holds a request, which is the CNT_HOLD failure. Over
seeds 1 to 1,000, counting from 30 cycles after the traffic starts to 30 cycles after the last
clear, 2.2% of the cycles had no WAIT event and 0.4% no HOLD event, at either bank count. The
index hash plays no part: the pool always lies in one bank, and the combined reads depend only
on the entries' offsets inside it.

Fix
---

Each busy pipe now draws from entries of its own, every third entry of the pool (6, 5 and 5
entries). No two candidates at the busy bank then name one entry, so the bank serves exactly one
request per cycle while three pipes offer one each. The check itself is unchanged, the RTL is
unchanged, and the testbench patch of release 1.2 still applies with ``--fuzz=0`` at new
offsets. The instrumented copy with the fix found no cycle without a WAIT event or a HOLD event
over the same 1,000 seeds at either bank count.

A first version filled an array of three queues inside a ``foreach`` over the pool. Verilator
5.046 built wrong pools from it (each pipe got 14 to 16 of the 16 entries) and the run still
failed on 5% of the seeds, so the loop takes one queue and passes each pipe's copy in turn.

Results
-------

The sweeps ran ``make sim_seeds TEST=counter_clear SEEDS="1 ... 1000"`` (new in ``tb/sim.mk``)
in patched copies of the sources made as ``make release_sources`` makes them, one with the base's
RTL and one with ``nht16/rtl/nht_cfg.sv`` and ``nht16/rtl/nht_top.sv`` in place of the base's.

===================  ===========  ==================  ==================
Bench                Seeds        Failing, 14 banks   Failing, 16 banks
===================  ===========  ==================  ==================
before               1 to 100     8                   9
before               1 to 1,000   56                  49
after                1 to 100     0                   0
after                1 to 1,000   0                   0
===================  ===========  ==================  ==================

The failing seeds up to 100 were 13, 14, 30, 31, 33, 41, 68 and 96 at 14 banks and 4, 23, 25,
29, 35, 42, 59, 67 and 93 at 16 banks. Of the 1,000, CNT_WAIT failed 47 times at 14 banks and
39 at 16, and CNT_HOLD 9 and 10 times.

After the change, all 13 runs of the release 1.2 bench (the 12 of sign-off and ``inject_once``)
pass with seeds 1 to 3 at both bank counts (39 runs each, no failure), with 3.998 lookups per
cycle at seed 1. The tree's own bench on the tree's RTL passes ``counter_clear`` with seeds 1
to 100.

Sign-off after ``make release_sources``::

   signoff run signoff/nht.toml --only bench        PASS  bench        17 of 17 items passed, 155 s
   signoff run signoff/nht16.toml --only bench      PASS  bench        17 of 17 items passed, 124 s
   signoff run signoff/nht.toml --only mutants,coverage
                                                    PASS  coverage     3 of 3 items passed, 211 s
                                                    PASS  mutants      2 of 2 items passed, 487 s
   signoff run signoff/nht16.toml --only mutants,coverage
                                                    PASS  coverage     3 of 3 items passed, 162 s
                                                    PASS  mutants      2 of 2 items passed, 522 s

The four survivors are the same as before at both levels (numbered 6, 11, 17 and 24 in the
draw of release 1.2, and 11, 17, 21 and 24 in that of nht16), which Target checks, section
Surviving mutants, explains. The figures before the change are those that the same document
gives for both levels.

=================================  ==========  ==========  ==========  ==========
Sign-off figure                    nht before  nht after   nht16       nht16
                                                           before      after
=================================  ==========  ==========  ==========  ==========
bench (seed 1)                     pass        pass        pass        pass
mutants killed, all modules        26 of 30    26 of 30    26 of 30    26 of 30
mutants killed, control logic      20 of 20    20 of 20    20 of 20    20 of 20
lines and branches covered         100%        100%        100%        100%
=================================  ==========  ==========  ==========  ==========

The ``counter_clear`` run no longer combines reads across its busy pipes. The ``conflict`` and
``hazards`` runs still cover combined reads, and the counters' totals under them.

Not run
-------

Gate-level runs, the four-state simulation in tools/ and a whole sign-off were not run. The
instrumented copies of the bench used for the trace and the cycle counts were not committed.
