Run 03: where the return crossbar goes
======================================

At 14 banks the floorplan was redrawn from the data flow. The SRAM pairs stand back to back from
the ingress strip eastward, the lone seventh bank of each row at the east end with its pins
facing east, and everything east of the banks (about 104 um of the 317 um core) is left to the
return crossbar. Two placements were then compared at the same floorplan, settings and seed:

* fenced: each pipe's reorder buffer (its registers and the logic that feeds them, about 8,400
  cells) held by an inclusive region to a quarter of the east strip, pipe 0 north, as the plan
  draws them;
* free: no region, so the placer chooses.

Free, the placer put all four reorder buffers into the east strip by itself, pipe 0 north and
pipes 2 and 3 interleaved in the south, with the output registers at their pins. Fenced, the
four bands were each as wide as the strip, and every bank bus had to enter all four bands at
their west edge. Global routing of the fenced placement found that column full on every
horizontal layer::

    fenced: M4  1178927  481447  40.84%  5 / 0 / 18431
            [INFO GRT-9011] Tightest area (215.5, 65.0) (217.7, 67.3) um: 163% of what detailed routing can fill; 9.3% of the die is above 100%.
    free:   [INFO GRT-9010] 37 gcell edges exceed the adjusted capacity by 37 tracks; all have free tracks.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS placed, ideal clocks (ps)
     - Worst group at placement
     - Overflow at global route (edges)
     - WNS at global route (ps)
   * - fenced bands
     - +4.8
     - index_to_hold -0.2
     - 54,322
     - -292.7
   * - free
     - +26.0
     - index_to_hold +23.2
     - 37
     - -3.0

The flow keeps the free placement, and the floorplan script says why. The crossbar is not
fenced, so a later netlist can move it. Both global routes used the kit's adjustment of 0.25 on
M2 to M7, before the clock tree. Hold was not looked at in this comparison.
