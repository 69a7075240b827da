Run 15: credit select by rotated one-hots
=========================================

The ingress now selects the 14-bank credit by rotating one-hots instead of adding and reducing
modulo 7. The flow was run unchanged from synthesis to GDS on that RTL. Of the ten ``req_index``
endpoints that missed in run 14, one is left, by about the same amount::

    index_to_hold              -8.5         -8.5       63.7        168
    bank_to_slot               26.6          0.0      110.8       3585
    bank_loop                   2.4          0.0       45.2       4669

The path that is left runs from ``req_index[40]`` to ``credit_two[1]`` of ingress 3 through 15
SLVT gates. No wire on it adds more than 3.3 ps, so moving the ingress registers nearer the west
pins would gain nothing, and every cell is already SLVT. The clock takes the rest::

                      397.6  777.6 ^ input external delay   (reference register, late)
                      347.4 1187.4   clock network delay    (credit_two[1], early)

The credit registers capture ``req_index`` and so count as core port registers, which the skew
schedule clocks 20 ps before the unshifted registers. From them only short paths start: the
worst path launched by any ``credit_*`` register has 415 ps of slack.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless noted)
     - Run 14
     - Run 15
   * - WNS / TNS func, extracted (ps)
     - -11.6 / -99
     - -8.5 / -8.5
   * - Failing endpoints, func
     - 10
     - 1
   * - bank_to_slot / bank_loop / release_to_output (ps)
     - met
     - +26.6 / +2.4 / +59.8
   * - Worst hold, func and shift, SS and FF (ps)
     - +6.2
     - +7.8
   * - Insertion delay, unshifted mean (flow report, ps)
     - 392
     - 392 (378 to 407)
   * - Hold buffers
     - 8.2% of the area
     - 14,354, 10.0% of the area
   * - SLVT share of the cells
     - 8.0%
     - 8.0%
   * - Overflow, first global route / after repair (edges)
     - 0 / 6
     - 1 / 6
   * - Router violations
     - 0
     - 0

Run 15 was not sent to sign-off, since its own extracted timing already misses. The hold buffer
area stands right at the 10% limit. Equivalence, IR drop, DRC and LVS were not checked.
