Run 35: shift-mode hold at SS between the flow and sign-off
===========================================================

Run 28 traced the functional-mode gap in hold at SS between the flow's timing and sign-off, and
left the shift-mode gap of release 1.0 (6.1 ps, with the flow on the pessimistic side) untraced.
This run traced shift mode on the final layout of the derivative nht16, whose first whole
sign-off had just finished, and then on the final layout of release 1.2 (run 31). The flow's
figure comes from its own timing script, run on each final layout in shift mode with the slow
libraries and the router's extraction. Sign-off's figure comes from its timing report at SS in
shift mode. That report is made by OpenSTA in OpenROAD on sign-off's own extraction (OpenRCX,
with a resistance per via layer), which it reads once before and once after the constraints,
and the same extraction serves all three corners. We ran that sequence again and got the same
slack to 1 fs on both layouts.

On both layouts the flow now reads more hold slack at SS than sign-off, which is the reverse of
release 1.0: 3.6 ps more on nht16 and 1.8 ps more on release 1.2.

nht16
-----

Both reports have the same worst path, ``scan_in[0]`` into the SI pin of
``g_rob[0].u_rob.accept_range[7]``. It is launched by the port's input delay (``-min 0``), whose
reference pin the constraints place at the mean scan_clk arrival. The flow reads +28.9 ps and
sign-off +25.2 ps::

    flow:      g_rob[0].u_rob.accept_range[7]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  406.43  435.30   28.87 (MET)
    sign-off:                            0.0000    0.3374 v input external delay
                                                   0.4355   data arrival time
                                                   0.4103   data required time
                                                   0.0252   slack (MET)

Stage by stage, sign-off against the flow:

====================================  ==========  ==========  ===============
Stage                                 Flow        Sign-off    Effect on slack
====================================  ==========  ==========  ===============
reference pin, early latency          332.4 ps    337.4 ps    +4.95 ps
port, input buffer, slew buffer, SI   102.9 ps    98.1 ps     -4.76 ps
scan_clk capture latency              384.6 ps    388.7 ps    -4.09 ps
library hold                          11.8 ps     11.6 ps     +0.26 ps
total                                                         -3.64 ps
====================================  ==========  ==========  ===============

Clock reconvergence pessimism is zero on both sides, the derates are the same 5% from the
constraints, and the hold uncertainty is 10 ps in both.

The cause is the extraction. The router's extraction puts 7.2% more capacitance on the signal
nets than sign-off's (15% on the median net) and 1.5% less resistance. The net from the input
buffer of ``scan_in[0]`` to the slew buffer carries 13.2 fF against 11.5 fF, so the data path is
4.8 ps slower in the flow and its hold slack larger. On the clock side, the mean scan_clk arrival
is 360.5 ps on the router's extraction and 362.7 ps on sign-off's. On the capture path most of the
difference lies on one wire, from ``clkbuf_2_0__f__012140_`` to ``clkbuf_leaf_1__012140_``
(16.2 ps in the flow and 19.8 ps in sign-off), although the two extractions give that net
nearly the same totals (29.6 against 30.5 fF, 2,851 against 2,865 ohm). The two extractions
spread its resistance and capacitance differently along the wire.

The reference pin's early latency moved by 4.95 ps. Of that, 2.1 ps comes from the later mean.
The other 2.8 ps comes from the pin that each side picks as nearest the mean. The flow picks
``g_rob[3].u_rob.slot[7].data[33]``, with 56.1 ps between its early and late arrival, and
sign-off picks ``g_rob[0].u_rob.slot[9].data[15]`` with 50.4 ps. Hold launches at the early
arrival, so the launch lies half that spread before the mean. The pick looks only at the
midpoint. Both parasitics files were then timed in both timers:

=====================  ===============  ==================
Timer                  Flow's SPEF      Sign-off's SPEF
=====================  ===============  ==================
router                 +28.87 ps        +25.08 ps
OpenSTA (OpenROAD)     +30.51 ps        +25.23 ps
=====================  ===============  ==================

The parasitics account for 3.8 to 5.3 ps. The timer accounts for 0.1 ps on sign-off's parasitics
and 1.6 ps on the flow's. Nearly all of the latter is the reference pin. On the same flow
parasitics the two timers' means differ by 0.08 ps, which is enough for OpenSTA to pick
``g_bank[8].u_bank.g_queue[0].u_queue.head_entry[13]``, whose early arrival is 334.0 ps against
332.4 ps.

Release 1.2
-----------

The same cause holds on release 1.2's layout, on a different kind of path. Both reports have the
same worst path, a register path from ``g_ingress[0].u_ingress.out_offset[4]`` into the D pin of
``g_bank[11].u_bank.g_queue[0].u_queue.tail_entry[13]``, whose capture clock passes the queue's
clock gate. The flow reads +39.0 ps and sign-off +37.2 ps::

    flow:      g_bank[11].u_bank.g_queue[0].u_queue.tail_entry[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  314.17  353.18   39.01 (MET)
    sign-off:                             -0.0327    0.3120   clock reconvergence pessimism
                                                     0.0372   slack (MET)

====================================  ==========  ==========  ===============
Stage                                 Flow        Sign-off    Effect on slack
====================================  ==========  ==========  ===============
launch latency                        270.8 ps    272.4 ps    +1.54 ps
clock to QN, inverter, wire to D      82.3 ps     81.1 ps     -1.20 ps
capture latency                       332.0 ps    334.7 ps    -2.62 ps
clock reconvergence pessimism         32.2 ps     32.7 ps     +0.48 ps
library hold                          4.3 ps      4.3 ps      -0.02 ps
total                                                         -1.81 ps
====================================  ==========  ==========  ===============

=====================  ===============  ==================
Timer                  Flow's SPEF      Sign-off's SPEF
=====================  ===============  ==================
router                 +39.01 ps        +37.22 ps
OpenSTA (OpenROAD)     +38.98 ps        +37.20 ps
=====================  ===============  ==================

The whole gap is the extraction, and the two timers agree within 0.03 ps. As on nht16, the
router's extraction gives 6.6% more capacitance on the signal nets and 1.5% less resistance, so
the data path is slower in the flow. The clock is later on sign-off's extraction (mean 309.7 ps
against 306.8 ps), and after reconvergence pessimism the capture side gains 0.6 ps over the
launch. The port paths of release 1.2 show the nht16 mechanism in full. On ``scan_in[0]`` into
``g_rob[0].u_rob.release_data[54]`` the flow reads +52.9 ps and sign-off +47.9 ps. The
reference pin launches 5.5 ps later in sign-off (2.9 ps of mean and 2.6 ps of pin spread), the
data path is 5.1 ps faster and the capture clock 5.8 ps later. That path is not the worst at
release 1.2.

Outcome and what was not checked
--------------------------------

At SS in shift mode the flow's hold figure is no longer a lower bound on sign-off's. It was
3.6 ps high on nht16 and 1.8 ps high on release 1.2, almost all of it from the extraction, and on
port paths the pick of the reference pin adds up to a few picoseconds either way. Hold at SS does
not bind. Sign-off reads +25.2 ps at SS and +15.7 ps at FF in shift mode on nht16, and
+37.2 ps and +17.75 ps on release 1.2. The sign-off figures are the ones that count.

OpenSTA was given the Liberty files that sign-off's timing reads. With the kit's sequential
libraries as installed, OpenSTA found no hold path from ``out_offset[4]`` to ``tail_entry[13]``,
whose clock passes a clock gate, and read +44.7 ps on release 1.2. The router's timer reads the
kit's files and agrees with sign-off.

Not checked: the release 1.0 layout was not timed again, so the cause of its gap in the other
direction is still open. The FF corner and the functional mode of these two layouts were not
compared. The two extractions were not compared node by node on the clock nets. We also did not
trace which sinks make the two timers' means differ by 0.08 ps.
