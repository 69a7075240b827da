Run 28: hold at SS between the flow and sign-off
================================================

At run 25 the flow's timing report read hold at SS 5.5 ps more pessimistic than sign-off in
functional mode, and 6.1 ps in shift mode, on a cfg_clk path. This run traced the functional
case on the final layout of release 1.0, with sign-off's timing group run again
(``signoff run signoff/nht.toml --only timing``, same figures as run 25: setup +11.7 ps, hold
+13.7 ps).

Both reports have the same worst path, ``scan_in[3]`` into the SI pin of
``u_cfg.counter_clear[1]``. It is launched on core_clk by the port's input delay (``-min 0``),
whose reference pin the constraints place at the mean clock arrival, and captured on cfg_clk.
The flow reads +27.8 ps and sign-off +33.3 ps. Stage by stage, sign-off against the flow:

==================================  =====================  =====================  ===============
Stage                               Flow                   Sign-off               Effect on slack
==================================  =====================  =====================  ===============
reference pin, early latency        275.7 ps               279.9 ps               +4.2 ps
port, input buffer, wire to SI      72.6 ps                72.7 ps                +0.1 ps
cfg_clk capture latency             307.5 ps               306.7 ps               +0.8 ps
library hold                        3.0 ps                 2.6 ps                 +0.4 ps
total                                                                             +5.5 ps
==================================  =====================  =====================  ===============

The cause is the extraction. On the flow's extraction the core_clk mean arrival is 297.2 ps,
and on sign-off's 302.5 ps. The reference pin follows the mean, so sign-off launches
``scan_in`` 4.2 ps later, while the cfg_clk tree hardly moves (288.3 against 287.4 ps). Both
parasitics files were then timed in both timers:

==========  ===============  ==================
Timer       Flow's SPEF      Sign-off's SPEF
==========  ===============  ==================
router      +27.8 ps         +32.7 ps
OpenROAD    +26.7 ps         +33.3 ps
==========  ===============  ==================

The parasitics account for 5.0 to 6.6 ps, and the timer for about 1 ps either way. Clock
reconvergence pessimism is zero on both sides (the two clocks enter at separate ports), the
derates are the same 5%, and cfg_clk is a primary clock with no generated latency.

The flow stays the pessimistic side, and hold at SS does not bind. From release 1.1 the
project's clock check reads sign-off's SS parasitics, so the clock figures come from sign-off's
extraction. Not checked: which clock nets carry the extra 5 ps of core_clk, net by net, and the
shift-mode gap of 6.1 ps, which is probably the same mechanism.
