Run 25: slew margin on the global routes, signed off
====================================================

Run 24 failed sign-off's electrical check on four data pins at 320.6 ps against the cells'
320 ps limit, which the flow's own extraction had met. The repair on the global routes now keeps
10% of each slew limit in hand (``ROUTE_SLEW_MARGIN``). Only the route stage changed, so the
clock tree and its figures stayed as in run 23. In the flow's extraction the worst slew is now
246.7 ps, and the pins that failed have 29 ps.

The whole sign-off ran on a fresh clone of commit ``801ca92`` with ``--record``, after
``make gds views THREADS=8`` (37 minutes for the sign-off)::

    SIGNOFF PASS nht: 29 passed; not applicable: frozen, antenna, levels, faults, record

``--record`` wrote the figures to ``runs/signoff.csv`` instead of comparing them. The clone built
a final DEF byte for byte equal to the working build of this run, on which ``make targets``
passed every check: the insertion delay reaches 349.6 ps at a credit register (mean 310.5 ps),
cfg_clk lies 15.7 ps before core_clk, the skew among unshifted flops is 45.8 ps, the credit
registers land at +26.2 ps (+16.5 to +39.5 ps) against +30 ps planned, hold buffers take 4.99% of
the cell area and SLVT cells are 8.17%. The clock check's lines::

    core_clk: 9207 flops and 14 SRAM clock pins, insertion delay 310.5 ps mean, 284.4 to 349.6 ps
    core_clk: SRAM clock pins 300.7 to 324.3 ps
    cfg_clk: 254 flops and 0 SRAM clock pins, insertion delay 294.8 ps mean, 292.2 to 296.3 ps
    cfg_clk: mean insertion delay -15.7 ps from core_clk's
    core_clk: skew 45.8 ps among 9095 unshifted flops, mean 310.2 ps
    credit: 112 registers of core_clk, offset +26.2 ps (planned +30), +16.5 to +39.5 ps
    PASS target_clocks

The flow's timing against sign-off's
------------------------------------

The flow times the final layout in one session for each mode and corner, with the same
constraints, derates and uncertainty as sign-off, on its own extraction. Sign-off extracts the
layout again with its own tools. Slack in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, flow
     - Setup, sign-off
     - Hold, flow
     - Hold, sign-off
   * - func, SS
     - +10.0
     - +11.7
     - +27.8
     - +33.3
   * - func, FF
     - +186.3
     - +187.1
     - +13.5
     - +13.7
   * - shift, SS
     - +3,597.3
     - +739.7
     - +22.7
     - +28.8
   * - shift, FF
     - +3,882.9
     - +794.7
     - +13.5
     - +13.7

At FF, where hold binds, the two agree within 0.2 ps, and setup at SS within 1.7 ps. On run 19
the flow had read -0.9 ps of hold in shift mode at FF where sign-off read +6.9 ps; that gap was
not traced, and on this layout it is gone. Two rows differ by more:

* Setup in shift mode. Sign-off's worst setup path is the reset pin ``core_rst_n`` to the first
  synchronizer stage, timed by its 840 ps ``set_max_delay``. The flow's report lists the clock
  groups only, whose worst path is a scan_clk register path with over 3.5 ns to spare.
* Hold at SS, by 5.5 to 6.1 ps. Sign-off's worst hold path at SS is ``scan_in[3]`` into
  ``u_cfg.counter_clear[1]``, timed against the port budget that the configuration places on
  core_clk. The flow's worst at SS lies in the same cfg_clk group and reads less slack. The path
  was not traced further; the flow is the pessimistic side, and hold at SS does not bind.

Sign-off's other figures: clock-pin slew 49.4 ps at TT against 60 ps, port registers within
21.1 ps of their clock's mean, static IR drop 9.3 mV (1.48%), power 123.2 mW in the workload at
TT (103.0 mW of it the SRAMs), 78,176 placed cells, DRC clean in the judged rules, LVS traced
with the SRAMs as black boxes, and 26 of 30 mutants killed.
