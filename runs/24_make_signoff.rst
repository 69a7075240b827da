Run 24: make signoff on the layout of run 23
============================================

``make signoff THREADS=8`` ran on a fresh clone of commit ``db05022`` in 40 minutes. It rebuilt
the layout of run 23 (the hand-off views came out equal to the committed ones), then ran the
whole sign-off. The command's verdict::

    SIGNOFF FAIL nht (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, levels, faults

Two checks failed::

    FAIL  electrical   11 of 13 items passed, 1265 s
            fail slew/func/SS: 4 pins over; worst rebuffer339/A 0.3206 ns (at most 0.32), rebuffer340/A 0.3206 ns (at most 0.32)
            fail slew/shift/SS: 4 pins over; worst rebuffer339/A 0.3206 ns (at most 0.32), rebuffer340/A 0.3206 ns (at most 0.32)
    FAIL  record       19 of 20 items passed, 0 s
            fail cell_area_um2: 11043, recorded as 11450 (within 229)

The four pins lie on two data nets that the flow's own extraction had just under the cells'
320 ps limit; sign-off's extraction puts them 0.6 ps over. The repair on the global routes now
keeps 10% of each slew limit in hand (run 25). The record check compares the figures with
``runs/signoff.csv``, which still held run 19; the cell area fell by 3.6% with the shorter tree
and the fewer hold buffers, and the file is renewed with the next whole run. Because the
command failed, ``make signoff`` stopped before ``make targets``, whose figures on this layout
are those of run 23.

Every other check passed, timing among them:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +11.5 / +127.2 / +186.6
     - +18.9 / +14.3 / +11.5
   * - shift
     - +738.8 / +775.3 / +794.3
     - +15.2 / +11.9 / +10.0

Sign-off's other figures on this layout: clock-pin slew 53.5 ps at TT against 60 ps, clock skew
58.7 ps, port registers within 21.3 ps of their clock's mean, static IR drop 9.3 mV (1.48%),
power 123.2 mW in the workload at TT (103.0 mW of it the SRAMs), DRC clean in the judged rules
(83,925 markers in the 13 rules that stock blocks break too), LVS traced with the SRAMs as black
boxes, and 26 of 30 mutants killed.
