# Biberach-NHT

Biberach-NHT is the next-hop table that the four lookup pipes of a 32x100GbE switch share. Each
pipe offers one lookup per cycle with a 13-bit index and receives 57 bits of next-hop data and an
uncorrectable flag exactly 18 cycles later, in request order. The table holds SEC-DED protected
entries in banks of 256x128 SRAM, with per-pipe request queues at each bank, an oldest-first
arbiter that combines reads of one entry, and a reorder buffer per pipe. An AXI4-Lite port on the
half-rate configuration clock writes table rows, reads entries back and reads the ECC and
conflict counters. The block is built on ASAP7 at 1,190.4 MHz at two levels, each one flat
layout:

| Level | Banks, entries | Cells after synthesis | Stage |
|---|---|---|---|
| `nht`, release 1.2 | 14, 7,168 (indexes from 0x1C00 up are out of range) | 56,497 | signed off |
| `nht16`, derivative | 16, 8,192 | 66,328 | second full pass: SIGNOFF PASS, all targets met but global-route overflow (4 edges) |

![Final layout of release 1.2, cells coloured by unit](doc/images/nht_layout.png)

The picture is drawn from the final layout by `make doc/images/nht_layout.png` with
`flow/picture.tcl`. Cells are coloured by the unit that they serve, and the 14 SRAMs carry their
bank numbers. Requests enter at the ingress on the west edge and go to the bank channels between
the SRAM pairs. The table port and the AXI slave sit near the north edge, the return crossbar
fills the east part, and the reorder buffers' output registers line the east edge. Yellow lines
are the upper levels of the clock trees, orange squares the clusters of spare cells, and white
diamonds the nine spares that the metal change of release 1.2 took, near the north edge. The
derivative's layout, drawn the same way with its sixteen SRAMs numbered, is
[doc/images/nht16_layout.png](doc/images/nht16_layout.png) (`make doc/images/nht16_layout.png`).

The specification is [doc/plan.rst](doc/plan.rst) with the ports and registers in
[doc/interface.rst](doc/interface.rst). [doc/integration.rst](doc/integration.rst) has the notes
for chip integration, [doc/skew_schedule.rst](doc/skew_schedule.rst) the skew schedule with its
achieved arrivals, [doc/design_review.rst](doc/design_review.rst) the reviews of the plan,
[doc/model_check.rst](doc/model_check.rst) the protocol models and [doc/checks.rst](doc/checks.rst)
the project's own target checks. The hand-off LEF and Liberty views of release 1.2 are in
[views/](views/), and the runs that decided the layout in [runs/](runs/runs.rst).

## Status

**Version 1.2 is commit `10631ba`, and it is signed off.** Release 1.2 is the final layout of
release 1.1 with a metal-only change: error injection is one-shot and ID[7:0] holds the revision,
0x02 (design review E1 and E2). Every cell, fill and tap cell of release 1.1 stays in place, and
only the masks M1 to M4 and V1 to V3 change. On a fresh clone of commit `0e939ff`,
`make signoff SIGNOFF_FLAGS=--record` rebuilt release 1.1 from its RTL, checked that its final DEF
equals the signed-off one, applied the change and gave `SIGNOFF PASS nht: 30 passed`, with the
frozen check judged against the final layout of release 1.1 (base layers, ports, pins, pin order,
outline and every layer from V4 up: 17 of 17), equiv and rtl judged against the RTL of release
1.2, and every project target check passed (run 31, [runs/31_release_1_2.rst](runs/31_release_1_2.rst)).
Commit `10631ba` adds the recorded figures in [runs/signoff.csv](runs/signoff.csv); between
the two commits only documents and the `make release_sim` target changed. `signoff run
signoff/nht.toml --release` on the same build, at commit `10631ba`, then gave
`SIGNOFF PASS nht: 31 passed`, the record check included. The figures below come from run 31.
The derivative changed shared scripts and the testbench, so release 1.2 was signed off again on
a fresh clone of commit `20f628a` with `make signoff_level DESIGN=nht SIGNOFF_FLAGS=--record`:
the base rebuilt bit for bit, `SIGNOFF PASS nht: 30 passed`, all targets met, and the recorded
figures equal run 31's (run 37). The derivative's second pass changed the clock tree and
floorplan stages again, under settings that the base does not take, and a fresh clone of commit
`1034ae3`, built in CI's environment, gave the same: the base bit for bit, `SIGNOFF PASS nht: 29
passed` with the lock check not applicable on a clone that stands apart from the lock (it passes
in the working tree), all targets met and the recorded figures unchanged (run 40). Later commits
change no script or setting value of release 1.2's build: the make file of the tool commands
turned the tree-hook setting into a default that a level may replace, with the base's value
unchanged, and `make base_check` still finds the base bit for bit.
Release 1.1 (commit `1fe5611`, run 29) stays buildable with `make release_1_1`.

**Changes since 1.1** (commit `1fe5611`):

* INJECT is one-shot: the row write that used it clears enable A, enable B and both entry
  selects as its OKAY response is raised; an entry read or a command that ends in SLVERR leaves
  them (Biberach-NHT ports and registers, section Table commands).
* ID reads 0x4E48_5402; ID[7:0] is the revision and steps with every metal change.
* The tree keeps the RTL, testbench and scripts of release 1.1, and the change lives in
  [eco/release_1_2/](eco/release_1_2/): an RTL patch and a testbench patch that make applies to a
  copy, and a netlist patch that takes nine spare cells and one tie (the plan, Metal changes).
  The same netlist patch is proved in CI against the RTL of release 1.2 and applied to the final
  database by `make metal_eco`, which routes the 19 changed nets alone on M2 to M4 (run 30).
* The testbench gains `inject_once` (also run at the end of `ecc`) and a revision check; both
  fail on the RTL of release 1.1 and pass on release 1.2. The command handshake model checks the
  INJECT flag.

Every figure that was met at 1.1 is still met, and the sign-off figures are those of run 29
within 0.01 ps of hold and 0.02% of wire length. The changed paths keep over 100 ps of setup at
SS and 37 ps of hold at FF (run 30).

**Not covered.** Capture mode is not signed off, as the specification allows. Four mutants
survive (26 of 30 killed); working them through the RTL shows no port difference under the
specified resets (Target checks, section Surviving mutants), which is reasoning, not a proof.
Sign-off's `rtl` check rests 314 of 30,610 compare points, all behind the SEC-DED encoders and
decoders, on random cycles rather than a proof (runs 27, 29 and 31). Global routing of the base
layout leaves one M2 gcell edge one track over its adjusted capacity, in the strip between the
core and the north die edge; detailed routing is clean there (run 27), and the metal change
does not route it again. The `req_index` input stage could be made shorter by a credit select
formed ahead for each bank, which would remove the credit offset (the plan, Skew schedule);
that RTL change is not made. The shift-mode gap of hold at SS between the flow and sign-off is
the extraction, as in functional mode (run 35): on release 1.2's layout the flow reads 1.8 ps
more than sign-off, so at SS it is no longer the pessimistic side, and hold there does not bind
(+37.2 ps). Why release 1.0 read 6.1 ps the other way was not traced again. The views list the supply pins first, since the release
database is read from its DEF.

### Derivative nht16

`nht16` is the specification's planned size: sixteen banks and the whole table of 8,192 entries,
so that every 13-bit index has an entry, on an outline of its own and with release 1.2's
function (the plan, Derivative nht16). Its design file [nht16/design.json](nht16/design.json)
lists the shared units of `rtl/`, which stay the sources of release 1.1 byte for byte, and two
files of its own in [nht16/rtl/](nht16/rtl/): release 1.2's register block and the top with 16
banks. The stage scripts are shared, with the derivative's settings in
[nht16/flow.mk](nht16/flow.mk) (`make DESIGN=nht16 <stage>`, build folder `build/nht16`), and
`make base_check` shows that the base still rebuilds bit for bit.

It has reached its second full pass. The figures come from run 39, on the tree of commit
`6872968`:

* Synthesis: 66,328 cells, 10,090 registers (66,042 at the trial of run 01). Placed timing at
  SS: +27.6 ps with the 30 ps credit offset, which stays because the input stage had +3.9 ps
  without it (run 32).
* Outline at RTL freeze: die 342.360 x 215.460 um (73,765 um2), 46% at the floorplan (run 34).
* Clock tree: the first pass missed the insertion delay (376.0 ps at the latest sink, run 33),
  because the reorder-buffer slot gates needed two or three tree levels below them. The clock
  tree stage now lets the tree builder copy the clock gates of the derivative
  (`CLOCK_GATE_COPIES`, not set for the base): 770 gates out of 200, and the tree ends at
  279.7 ps on average and 314.5 ps at its latest sink on sign-off's parasitics.
  The derivative's tree hook also resizes the buffers that the copies' test enables get and
  repairs the scan_en tree above them, which sign-off's slew check had failed on the first
  layout of this pass (0.53 ns against 0.32).
* Global routing: the copied gates' nets took the last tracks where the last channel's wires run
  east under and over bank 15. The rows under that SRAM are cut out and nothing is kept back
  on M6; 4 gcell edges stay one track over their adjusted capacity after repair, in the strip
  under bank 15, with 0 router violations. This misses the specification's "no overflow" and
  stands in the pending list.
* `signoff run signoff/nht16.toml --record`: `SIGNOFF PASS nht16: 28 passed` (frozen,
  antenna, rebuilt, levels, faults and record not applicable), setup +31.4 ps and hold +17.9 ps
  in both modes, IR drop 1.42%, DRC and LVS pass, 98,365 cells placed. The figures are recorded
  in runs/signoff.csv. The first layout of this pass failed only the electrical check, on the
  scan_en tree (0.53 ns of slew against 0.32 ns).
* Target checks: all met (`make targets DESIGN=nht16` on sign-off's SS parasitics):
  insertion delay 279.7 ps mean and 314.5 ps latest against 350 ps, cfg_clk -21.5 ps from
  core_clk, skew 33.3 ps, credit offset +30.9 ps (+26.0 to +35.3), 4.62% hold buffers, 15.57%
  SLVT, scan shift, reset and uncontended path. The insertion-delay row of the pending list is
  removed.
* Bench at 16 banks: 3.998 lookups per cycle, latency 18, every index from 0x1C00 up reads its
  entry with RANGE at zero; mutants 26 of 30 and 20 of 20, coverage 100%.

Open for nht16: the global-route edges, which stand in [signoff/pending](signoff/pending); the
`counter_clear` stimulus, which fails its own traffic check at 16 banks on 2 of 24 seeds (seed 1,
which sign-off runs, passes); and the die-area goal, which is still to join the specification's
limits of nht16, so that sign-off's goals check does not yet judge the outline. The design
review of its plan is rows N1 to N13.

## Targets

| Target (SS, 0.63 V, 100 C unless noted) | Limit | Release 1.2 (run 31) | nht16 (run 39) | Source | Met, 1.2 / nht16 |
|---|---|---|---|---|---|
| Setup, func, SS / TT / FF | >= 0 | +28.3 / +138.5 / +197.2 ps | +31.4 / +146.3 / +204.9 ps | sign-off slack | yes / yes |
| Setup, shift, SS | >= 0 | +762.7 ps | +725.4 ps | sign-off slack | yes / yes |
| Hold, func, SS / FF | >= 0 | +37.2 / +17.7 ps | +33.1 / +17.9 ps | sign-off slack | yes / yes |
| Hold, shift, SS / FF | >= 0 | +37.2 / +17.7 ps | +33.1 / +17.9 ps | sign-off slack | yes / yes |
| core_clk insertion delay | <= 350 ps | 290.9 ps mean, 325.6 ps latest | 279.7 ps mean, 314.5 ps latest | `make targets`, sign-off SS parasitics | yes / yes |
| cfg_clk against core_clk | within 80 ps | -21.2 ps | -21.5 ps | `make targets` | yes / yes |
| Skew among flops without offset | <= 80 ps | 54.7 ps | 33.3 ps | `make targets` | yes / yes |
| Credit registers (skew schedule) | +30 ps +/- 20, <= 150 | +31.4 ps (+28.0 to +35.1) | +30.9 ps (+26.0 to +35.3) | `make targets` | yes / yes |
| Port registers from the clock mean | 5% of the period | 24.4 ps | 13.9 ps | sign-off clocks | yes / yes |
| Clock-pin slew at TT | <= 60 ps | 54.1 ps | 57.8 ps | sign-off clocks | yes / yes |
| Hold buffers | < 10% of cell area | 5.18% | 4.62% | `make targets` | yes / yes |
| SLVT cells | <= 25% | 8.60% | 15.57% | `make targets` | yes / yes |
| Static IR drop | <= 3% per rail | 1.56% (9.8 mV) | 1.42% (9.0 mV) | sign-off ir | yes / yes |
| Latency | exactly 18 cycles | 18 | 18 | testbench, every result | yes / yes |
| Uncontended path | <= 10 cycles | 3 | 3 | `make targets` | yes / yes |
| Throughput, random indexes | >= 3.98 lookups/cycle | 3.998 | 3.998 | testbench workload | yes / yes |
| Utilization at the floorplan | 46% | 46.4% (49.4% routed) | 46.4% (50.4% routed) | `make targets` | yes / yes |
| Outline | die 64,922 to 64,923 um2 | 64,922.5 um2 | 73,764.9 um2, fixed at RTL freeze; goal not yet in the limits | sign-off goals | yes / - |
| Global route overflow | none | 1 edge, 1 track on M2 at the north die edge (base layout) | 4 edges, 1 track each, under bank 15 | flow, route stage | no / no |
| Cells | <= 100,000 | 56,497 synthesized (release 1.2 RTL), 79,631 placed | 66,328 synthesized, 98,365 placed | sign-off size | yes / yes |
| Router violations, antennas | none | 0, kit has no antenna rules | 0, kit has no antenna rules | sign-off routing | yes / yes |
| Mutants, coverage | 85% / 70%, 90% | 26 of 30 / 20 of 20, 100% lines and branches | 26 of 30 / 20 of 20, 100% lines and branches | sign-off | yes / yes |
| Metal-only change | base layers and V4 to M9 unchanged | 0 cells added, moved, removed or resized; 19 nets rerouted | (no ECO) | sign-off frozen | yes / - |
| Power (workload, TT) |  | 123.0 mW, of it 103.0 mW the SRAMs | 144.4 mW, of it 117.7 mW the SRAMs | sign-off power |  |

The block is one flat level, so no flat timing across a hierarchy applies. The SRAM has only a
typical timing view, so sign-off derates it by 10%, and figures of paths through it are
estimates. The constraints set no clock-path slew limit, so no own clock-slew check exists.

## Building

The project needs the installed ASAP7 kit with its fakeram macro, OpenROAD, KLayout, Verilator and
Python 3, the sign-off command `signoff` (the project's sign-off, configured in `signoff/`), and
the synthesis, layout, simulation and equivalence tools that [tools/README.rst](tools/README.rst)
names with their versions. `make model` also needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command, for both levels side by side: sign-off's lock, design, bench, mutant and coverage checks, the flow through placement with its constraint gates, the equivalence proof, the floorplan and scan check and sign-off's early run on the placed design; for release 1.2 also the base check and the proof of the patched netlist |
| `make sim`, `make sim TEST=name SEED=n` | testbench runs on the RTL of release 1.1 in the tree |
| `make model` | the two protocol models (outside CI) |
| `make synth` ... `make final` | the flow of release 1.1 stage by stage: `synth floorplan pdn global_place place cts route eco final` |
| `make release_1_1` | the final layout and GDS of release 1.1 |
| `make base_check`, `make metal_eco`, `make gds` | the check that the rebuilt release 1.1 equals the signed-off one, the metal-only change of release 1.2 on it, and its GDS |
| `make release_equiv`, `make eco_paths` | the proof of the patched netlist against the RTL of release 1.2, and the slack of the changed paths before and after |
| `make release_sim`, `make release_sim TEST=name SEED=n` | testbench runs on the patched copy of release 1.2 |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of each, then its target checks; `make signoff_level DESIGN=nht16` runs one level |
| `make DESIGN=nht16 synth` ... `final`, `make DESIGN=nht16 targets` | the derivative's flow stage by stage, and its target checks |
| `make targets` | the targets of the specification that sign-off does not measure |
| `make views`, `make views_commit` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode for integration, with their checks; copy the checked LEF and Liberty into `views/` |
| `make doc/skew_schedule.rst doc/images/nht_layout.png` | the skew schedule and the picture, from the final layout |

`build/` holds every result and is never committed; each stage reruns when the content of its
inputs changes.
