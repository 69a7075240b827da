Run 07: first routed layout and GDS
===================================

This run takes the flow from synthesis to GDS at 14 banks, with the soft blockage at the mouth
of the band between the rows and the new global route adjustments. Detailed routing finished
with no violations after 31 s. Global routing left 22 edges over capacity (23 tracks), near the
pin edge of the south lone bank::

    [INFO GRT-9010] 22 gcell edges exceed the adjusted capacity by 23 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (191.5, 10.3) (193.8, 12.5) um: 121% of what detailed routing can fill

Timing on extracted parasitics, one session for each mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
   * - func, SS
     - -68.9
     - -4,984
     - -7.8
   * - func, FF
     - met
     - 0
     - -13.7
   * - shift, SS
     - met
     - 0
     - -3.5
   * - shift, FF
     - met
     - 0
     - -13.2

The setup misses are ``index_to_hold`` (-68 ps), ``bank_to_slot`` (-57 ps) and ``bank_loop``
(-30 ps). The hold misses are scan inputs of cfg_clk registers. At global route
``bank_to_slot`` read -139 ps, against +3 ps after the clock tree: the result buses detour
around the mouth of the band.

The clock tree misses the insertion delay target. The skew schedule asks for the bank result
registers 120 ps before the rest, but no register of the 14 banks can be clocked much earlier
than about 315 ps at SS, the earliest arrival of a balanced tree from the north edge to the far
channels. The same flow with the offsets at zero gave a balanced tree of 331 ps:

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Offsets 120 and 20 ps
     - No offsets
   * - Insertion delay, unshifted, mean (ps)
     - 407
     - 331
   * - Range of unshifted registers (ps)
     - 387 to 423
     - 315 to 354
   * - Skew, unshifted (ps)
     - 35.7
     - 38.6
   * - Bank result registers against the unshifted mean (ps)
     - -119.3
     - -4.2
   * - Core port registers against the mean (ps)
     - -8.8 to +21.2
     - -13.6 to +22.0
   * - cfg_clk against core_clk (ps)
     - -18.6
     - -30.4
   * - Hold buffers, share of cell area
     - 4.7%
     - not reached
   * - SLVT share
     - 6.7%
     - not reached

Not checked in this run: the floorplan and scan check, equivalence, IR drop, DRC and LVS. The
timing reports were run on the final database by hand after a change to the report script, with
the same commands as the make rule.
