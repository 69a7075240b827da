# Biberach-NHT

Biberach-NHT is the next-hop table that the four lookup pipes of a 32x100GbE switch share. Each
pipe offers one lookup per cycle with a 13-bit index and receives 57 bits of next-hop data and an
uncorrectable flag exactly 18 cycles later, in request order. The table holds 7,168 SEC-DED
protected entries in 14 banks of 256x128 SRAM, with per-pipe request queues at each bank, an
oldest-first arbiter that combines reads of one entry, and a reorder buffer per pipe. An AXI4-Lite
port on the half-rate configuration clock writes table rows, reads entries back and reads the ECC
and conflict counters. The block is one flat level, `nht`, on ASAP7 at 1,190.4 MHz, about 56,000
cells after synthesis.

![Final layout, cells coloured by unit](doc/images/nht_layout.png)

The picture is drawn from the final layout by `make doc/images/nht_layout.png` with
`flow/picture.tcl`. Cells are coloured by the unit that they serve, and the 14 SRAMs carry their
bank numbers. Requests enter at the ingress on the west edge and go to the bank channels between
the SRAM pairs. The table port and the AXI slave sit near the north edge, the return crossbar
fills the east part, and the reorder buffers' output registers line the east edge. Yellow lines
are the upper levels of the clock trees, and orange squares the clusters of spare cells.

The specification is [doc/plan.rst](doc/plan.rst) with the ports and registers in
[doc/interface.rst](doc/interface.rst). [doc/integration.rst](doc/integration.rst) has the notes
for chip integration, [doc/skew_schedule.rst](doc/skew_schedule.rst) the skew schedule with its
achieved arrivals, [doc/design_review.rst](doc/design_review.rst) the reviews of the plan,
[doc/model_check.rst](doc/model_check.rst) the protocol models and [doc/checks.rst](doc/checks.rst)
the project's own target checks. The hand-off LEF and Liberty views are in [views/](views/), and
the runs that decided the layout in [runs/](runs/runs.rst).

## Status

**Version 1.1 is commit `1fe5611`, and it is signed off.** On a fresh clone of commit `a8d9085`,
`make signoff SIGNOFF_FLAGS=--record` gave `SIGNOFF PASS nht: 30 passed`, with the frozen check
of the ECO stage judged, and passed every project target check (run 29,
[runs/29_release_1_1.rst](runs/29_release_1_1.rst)). Commit `1fe5611` adds its figures in
[runs/signoff.csv](runs/signoff.csv), and `signoff run signoff/nht.toml --release` on the same
build then gave `SIGNOFF PASS nht: 31 passed`, the record check included. Both modes pass at SS and FF, and
[signoff/pending](signoff/pending) is empty. The figures below come from run 29. Later commits
change only documents.

**Changes since 1.0** (commit `a85b850`):

* The table port pads its bank results to all 16 bank numbers, so no index reads past an array,
  and the CI equivalence proof runs with every unknown value free.
* 780 spare cells (about 1% of the placed cells) stand in 84 clusters over the floorplan's
  regions, with tied inputs (the plan, Spare cells).
* An ECO stage on the routed database, between routing and fill, repairs hold, setup and slew
  with every routed cell kept in place and fails on a miss that it cannot repair (the plan, ECO
  stage). Sign-off holds it to the routed database with `[frozen]`: 197 cells added, 110 resized
  within their width, none moved or removed.
* Each credit register has a delay buffer of its own, whose flavour the ECO stage sets. The
  latest core_clk sink went from 349.6 ps to 325.6 ps, and the credit offsets from +16.5..+39.5
  to +28.0..+35.1 ps.
* The clock targets are measured on sign-off's own SS parasitics.

**Not covered.** Capture mode is not signed off, as the specification allows. Four mutants
survive (26 of 30 killed); working them through the RTL shows no port difference under the
specified resets (Target checks, section Surviving mutants), which is reasoning, not a proof.
Sign-off's `rtl` check rests 314 of 30,610 compare points, all behind the SEC-DED encoders and
decoders, on random cycles rather than a proof (runs 27 and 29). Global routing leaves one M2 gcell edge
one track over its adjusted capacity, in the strip between the core and the north die edge;
detailed routing is clean there (run 27). The `req_index` input stage could be made shorter by a
credit select formed ahead for each bank, which would remove the credit offset (the plan, Skew
schedule); that RTL change is not made. The shift-mode gap of hold at SS between the flow and
sign-off (6.1 ps at release 1.0) is not traced.

## Targets

| Target (SS, 0.63 V, 100 C unless noted) | Limit | Measured (run 29) | Source | Met |
|---|---|---|---|---|
| Setup, func, SS / TT / FF | >= 0 | +28.3 / +138.5 / +197.2 ps | sign-off slack | yes |
| Setup, shift, SS | >= 0 | +762.7 ps | sign-off slack | yes |
| Hold, func, SS / FF | >= 0 | +37.2 / +17.8 ps | sign-off slack | yes |
| Hold, shift, SS / FF | >= 0 | +37.2 / +17.8 ps | sign-off slack | yes |
| core_clk insertion delay | <= 350 ps | 290.9 ps mean, 325.6 ps latest | `make targets`, sign-off SS parasitics | yes |
| cfg_clk against core_clk | within 80 ps | -21.2 ps | `make targets` | yes |
| Skew among flops without offset | <= 80 ps | 54.7 ps | `make targets` | yes |
| Credit registers (skew schedule) | +30 ps +/- 20, <= 150 | +31.4 ps (+28.0 to +35.1) | `make targets` | yes |
| Port registers from the clock mean | 5% of the period | 24.4 ps | sign-off clocks | yes |
| Clock-pin slew at TT | <= 60 ps | 54.1 ps | sign-off clocks | yes |
| Hold buffers | < 10% of cell area | 5.18% | `make targets` | yes |
| SLVT cells | <= 25% | 8.60% | `make targets` | yes |
| Static IR drop | <= 3% per rail | 1.56% (9.8 mV) | sign-off ir | yes |
| Latency | exactly 18 cycles | 18 | testbench, every result | yes |
| Uncontended path | <= 10 cycles | 3 | `make targets` | yes |
| Throughput, random indexes | >= 3.98 lookups/cycle | 3.998 | testbench workload | yes |
| Utilization at the floorplan | 46% | 46.4% (49.4% routed) | `make targets` | yes |
| Outline | die 64,922 to 64,923 um2 | 64,922.5 um2 | sign-off goals | yes |
| Global route overflow | none | 1 edge, 1 track on M2 at the north die edge | flow, route stage | no |
| Cells | <= 100,000 | 56,726 synthesized, 79,631 placed | sign-off size | yes |
| Router violations, antennas | none | 0, kit has no antenna rules | sign-off routing | yes |
| Mutants, coverage | 85% / 70%, 90% | 26 of 30 / 20 of 20, 100% lines and branches | sign-off | yes |
| Power (workload, TT) | | 123.0 mW, of it 103.0 mW the SRAMs | sign-off power | |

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
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks, the flow through placement with its constraint gates, the equivalence proof and the floorplan and scan check, and sign-off's early run on the placed design |
| `make sim`, `make sim TEST=name SEED=n` | testbench runs on the RTL |
| `make model` | the two protocol models (outside CI) |
| `make synth` ... `make gds` | the flow stage by stage: `synth floorplan pdn global_place place cts route eco final gds` |
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off, then `make targets` |
| `make targets` | the targets of the specification that sign-off does not measure |
| `make views`, `make views_commit` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode for integration, with their checks; copy the checked LEF and Liberty into `views/` |
| `make doc/skew_schedule.rst doc/images/nht_layout.png` | the skew schedule and the picture, from the final layout |

`build/` holds every result and is never committed; each stage reruns when the content of its
inputs changes.
