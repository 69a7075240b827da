Run 06: overflow at the mouth of the band between the rows
==========================================================

After the clock tree and hold repair, global routing with the kit's adjustment of 0.25 on M2 to
M7 left 183 gcell edges over capacity. Detailed routing still finished with no violations in
16 s. The congestion report put almost all of them in one place: the band between the SRAM
rows where it meets the crossbar, between the two lone banks (x 185 to 197 um, y 100 to 123 um),
and along the lone banks' pin edges::

    M4             1178927        380801           32.30%             2 /  0 / 74
    M6             1013858        373569           36.85%             1 /  0 / 93
    [INFO GRT-9011] Tightest area (192.7, 88.9) (194.9, 91.2) um: 108% of what detailed routing can fill

The result buses that drop into the band run east in it and must pass a 30 um gap to reach the
reorder buffers, and the placer had filled that gap with crossbar cells. Two trials on the same
database split the remedy:

.. list-table::
   :header-rows: 1

   * - Global route adjustments
     - Overflow (edges)
   * - 0.25 on M2 to M7
     - 183
   * - 0.25 on M2 to M4, 0.15 on M5 to M7
     - 65
   * - 0.30 on M2 and M3, 0.25 on M4, 0.10 on M5 to M7
     - 7

The flow now keeps more capacity back on M2 and M3, which carry the cells' pin access, and less
from M5 up, where the router had room to spare. A soft placement blockage keeps cells out of
the gap between the lone banks. Run 07 routes with both.
