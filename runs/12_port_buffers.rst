Run 12: port buffers kept
=========================

Run 11 passed sign-off's slack and clock items but not its port buffer item, because timing
repair on the global routes had removed the input buffers of seven ``req_index`` pins. The
router's hook now keeps every port buffer (``set_opt_config -keep_port_buffers 1``).

The run that followed brought a fault of run 09's SRAM clocking to light. One SRAM clock came out
240 ps before the unshifted registers::

    SRAM clock pins                  -240.1 to 17.3 ps from the unshifted mean (14)

Its buffer had been fed beside a tree buffer named as a leaf that drives other buffers, high in
the tree. The SRAM then ended its address and data setup window 240 ps early, and setup at SS
fell to -13.2 ps, with hold at FF at -0.9 ps. The flow now picks, for each SRAM, the nearest
buffer that drives register clock pins directly.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - WNS func SS, extracted (ps)
     - -1.6
     - -13.2
   * - Worst hold, FF (ps)
     - +1.0
     - -0.9
   * - SRAM clocks against the unshifted mean, SS (ps)
     - -25.5 to +15.0
     - -240.1 to +17.3
   * - Overflow, first global route after the tree / after repair (edges)
     - 1 / 0
     - 2 / 1

Run 12 was not sent to sign-off. Run 13 is the same flow with the SRAM clocks fixed, on the
RTL of the time (cfg_clk 823 timed ends, against 685 in run 11):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
   * - WNS / TNS func SS, extracted (ps)
     - -9.6 / -68, all in ``index_to_hold``
   * - Worst hold, func and shift, FF (ps)
     - +2.0
   * - SRAM clocks against the unshifted mean, SS (ps)
     - -22.5 to +14.7
   * - Insertion delay, unshifted, SS (ps)
     - 391 (378 to 412)
   * - Mean arrival of all core_clk registers, SS (ps)
     - 369
   * - Skew, unshifted, SS (ps)
     - 34.2
   * - Bank result registers against the unshifted mean, SS (ps)
     - -110.8 (-129.9 to -96.9)
   * - Core port registers against the mean, SS (ps)
     - -16.5 to +5.5
   * - Hold buffers; SLVT share
     - 8.7%; 8.3%
   * - Overflow, first global route after the tree / after repair (edges)
     - 1 / 4
   * - Router violations
     - 0

The four edges left after the repair lie at the die's south edge beside the pin edges of banks
10 and 11, where wires turn under the SRAM row in the 2 um margin. They are open.
