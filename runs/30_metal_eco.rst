Run 30: metal-only ECO of release 1.2
======================================

Release 1.2 makes error injection one-shot and sets the revision 0x02 in ID (design review E1
and E2), with every cell of release 1.1 in place. This run builds the change on the final layout
of release 1.1 and records the patch, the masks that it changes and the slack of the paths that
it touches. Its sign-off is run 31.

Base
----

A clean build of commit ``1fe5611`` (release 1.1) with ``make final THREADS=8`` wrote a final DEF
with the SHA-256 ``46b73ee9...9bb9f93e``, the same as the layouts of runs 29 and of the working
tree. ``eco/release_1_2/base_def.sha256`` holds it, and ``make base_check`` compares the rebuilt
``build/nht/final/nht.def`` with it before the ECO starts. With a wrong digest the check failed::

    base: build/nht/final/nht.def is 46b73ee9...9bb9f93e, release 1.1 is base:
    make: *** [flow/release.mk:58: build/eco_fail2/base/check.log] Error 1

Testbench first
---------------

The interface, the handshake model and the testbench were changed from the specification
before the RTL. The bench's changes are ``eco/release_1_2/tb.patch``. On the RTL of release 1.1
(the tree's ``rtl/``) with that patch, every run fails on the ID check at its first register
read, and ``inject_once`` also on the clear::

    FAIL inject_once: ERROR cycle 20: ID reads 4e485401 (block 4e4854, revision 01), expected 4e485402 (block 4e4854, revision 02)
    ERROR cycle 112: INJECT read at cycle 109, after the row write ended at cycle 109, gave 0003724c, expected 0000320c
    ERROR cycle 116: read of INJECT after an OKAY row write (030) gave 0003724c, expected 0000320c

With ``eco/release_1_2/rtl.patch`` applied, all 13 tests pass in the simulator and in Verilator,
and ``inject_once`` with seeds 1 to 3. Sign-off takes at most twelve bench runs, so ``ecc`` also
runs the ``inject_once`` sequence at its end. The command handshake model gained an INJECT
armed flag and four invariants (Model checking): 3,317 states, and it failed on a copy that also
cleared INJECT on SLVERR and on one that cleared it at the accept.

Patch
-----

The netlist patch (``eco/release_1_2/netlist.patch``) takes nine spares and one tie net. The
one-shot clear is an AND of each register's old D input with ``keep``, which is low when a row
write completes. ``keep`` is a NAND2 of ``command_done`` (net ``_032831_``) and the inverted
read-back load enable (net ``net13005``, the inverse of ``command_done & cmd_read | cfg_reset``),
because both polarities of ``cmd_read`` run on M5 to M7 and would have opened those masks. ID
bit 0 loses the ID decode by moving that pin of its read-data OR to the tie net, and ID bit 1
gains it behind its read-data OR.

.. list-table:: Spares taken (distance: Manhattan, centre to centre, to the nearest logic cell on its nets)
   :header-rows: 1

   * - Spare
     - Cell
     - Region
     - Joins
     - Distance
   * - ``spare_axi_slave_0``
     - NAND2x1
     - AXI slave
     - ``keep``, next to ``rebuffer13007``
     - 3.5 um
   * - ``spare_axi_slave_7``
     - AO22x1
     - AXI slave
     - ``u_cfg.inject_enable_a``
     - 11.8 um
   * - ``spare_table_port_7``
     - AO22x1
     - table port
     - ``u_cfg.inject_enable_b``
     - 17.8 um
   * - ``spare_axi_slave_8``
     - NAND2x1
     - AXI slave
     - ``u_cfg.inject_entry[0]`` (its D logic ``remap24520``)
     - 16.4 um
   * - ``spare_axi_slave_2``
     - INVx2
     - AXI slave
     - ``u_cfg.inject_entry[0]``
     - 12.8 um
   * - ``spare_table_port_8``
     - NAND2x1
     - table port
     - ``u_cfg.inject_entry[1]`` (its D logic ``_100832_``)
     - 16.6 um
   * - ``spare_table_port_2``
     - INVx2
     - table port
     - ``u_cfg.inject_entry[1]``
     - 13.4 um
   * - ``spare_axi_slave_1``
     - NOR2x1
     - AXI slave
     - ID bit 1 (``_102980_``)
     - 7.7 um
   * - ``spare_axi_slave_10``
     - INVx2
     - AXI slave
     - ID bit 1, read-data register logic ``_103782_``
     - 11.0 um

These are the nearest free spares of the kinds needed. The inject registers sit in the strip
near the north die edge, where the AXI slave's cluster is the nearest (about 9 um from them)
and the table port's the next. No region had two AO22 near enough, so the entry selects use a
NAND2 and an inverter each.

Nineteen nets change: 7 existing nets gain or lose a pin (``_014864_``, ``_032831_``,
``_053761_``, ``_053762_``, ``_055907_``, ``_057051_``, ``_057052_``, ``net13005``), two tie
nets lose the spares' inputs and one gains ID bit 0's pin, and 10 nets are new. In the base all
of them lie on M1 to M4, so they were routed again on M2 to M4, with M1 and V1 for the pins.

Routing
-------

Every other net (80,775) was turned into fixed special wiring for the routing session. The
router routed the 19 nets in 7 s with no violation: 105 um on M2, 146 um on M3, 59 um on M4
and 330 vias. Its global routes, which take the held wiring as blockages, ran 59 gcell edges
over by one track, and detailed routing resolved them. The splice report::

    Nets rerouted: 19
    Masks changed: M1 V1 M2 V2 M3 V3 M4
    Cells, fill, taps, pins and supplies: as in the base layout

The masks that change are M1, V1, M2, V2, M3, V3 and M4: M1 and V1 because the spares' pins
are on M1, and M2 to M4 because the nets that lose or gain a pin had their wires there. V4 to
M9 stay as they are. A trial run of sign-off's ``frozen`` check on this layout passed 17 of 17
items: base layers, ports, pins, pin order and outline, and layers V4 to Pad with 0 changes,
with 0 cells added, removed, resized or moved and 19 nets rerouted.

Checks seen to fail
-------------------

=======================================================  =================================================
Bad input                                                Result
=======================================================  =================================================
patch naming an absent spare                             ``spare_axi_slave_99 is not a spare of this layout``
patch taking a spare twice                               ``spare_axi_slave_0 is already in use``
patch asking for an AO21, which no spare is              ``no spare is a AO21x1_ASAP7_75t_R``
splice allowed M1 to M3 only                             ``net _014864_ draws on M4 V3, outside the ECO layers``
patched DEF with one spare moved by 54 nm                ``COMPONENTS differ from the base layout``
proof, ID bit 1 gate fed from the PARAMS decode          NOT-EQUIVALENT (exit 1) at ``axi_rdata[1]``
proof, entry 1 gate fed from entry 0's register input    INCONCLUSIVE (exit 2), which fails the rule too
=======================================================  =================================================

The proof on the real patch ended EQUIVALENT (exit 0) against the reference of the RTL of
release 1.2, with every x free. Sign-off's ``equiv``, ``rtl``, ``structure`` and ``crossings``
passed on the patched layout in a trial run.

Slack of the changed paths
--------------------------

``make eco_paths`` times the registers that the changed nets feed (75 of them, the AXI slave's
read data and read-back registers among them) on the base and on the patched layout, each mode
and corner in a session of its own, on the flow's extraction. Setup at SS, hold at FF, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Register input
     - Setup SS before
     - Setup SS after
     - Hold FF before
     - Hold FF after
   * - func
     - ``u_cfg.inject_enable_a``
     - 248.3
     - 138.0
     - 36.1
     - 67.6
   * - func
     - ``u_cfg.inject_enable_b``
     - 230.0
     - 127.7
     - 53.3
     - 93.4
   * - func
     - ``u_cfg.inject_entry[0]``
     - 214.2
     - 128.9
     - 31.1
     - 65.3
   * - func
     - ``u_cfg.inject_entry[1]``
     - 278.9
     - 160.3
     - 31.1
     - 64.7
   * - func
     - ``u_cfg.axi_rdata[0]``
     - 160.2
     - 160.2
     - 59.4
     - 59.3
   * - func
     - ``u_cfg.axi_rdata[1]``
     - 177.5
     - 110.4
     - 57.4
     - 57.3
   * - func
     - worst of the 75
     - 107.6
     - 103.7
     - 31.1
     - 37.9
   * - shift
     - worst of the 75
     - 3,462.5
     - 3,410.8
     - 38.5
     - 38.5

The inject registers lose about 100 ps of setup to the longer wire from ``command_done``, whose
driver stands 60 um west of the spares, and gain hold. ID bit 1 (``axi_rdata[1]``) loses 67 ps
to the NOR2 and inverter. Eight read-back and status registers behind ``net13005``, which gained
the NAND2's input, lose 5 to 19 ps. Every changed path keeps over 100 ps of setup at SS and
37 ps of hold at FF, far from the margins.

A first version of the release database was read from the spliced DEF alone. It lacked the
layer resistances that the floorplan stage stores in the base database, the flow's timer
guessed them, and every clock arrived about 6 ps later (mean 293.5 ps against 287.6 ps), which
moved the views and the skew schedule for no change of the layout. The final database stage now
reads the Liberty files and the platform's layer RC first, and a round trip of the base DEF then
gives the base's 287.58 ps. Sign-off reads the DEF with its own extraction and was not affected.
