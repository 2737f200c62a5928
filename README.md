# Spurwing-TKP

Spurwing-TKP is the tracklet processor of a transition-radiation trigger front-end chip in IHP
SG13G2 at 120 MHz. Four identical layer slices (`tkp_slice`, hardened once and placed four
times) filter 24 pads of samples each, find hits, fit straight lines and send up to four 32-bit
tracklets per event to the top (`tkp_top`), where a matcher groups tracklets from three or more
layers, sums an electron likelihood and issues a 16-bit trigger word. Raw filtered samples wait
in each slice's event buffer until the level-1 decision and are then drained over a 32-bit
readout link on its own clock.

![routed tkp_top](runs/img/tkp_top_routed.png)

The routed and filled top of run R28: four slices in a row, the center strip with the geometry
table at the north edge and the likelihood table in its middle. The slice's own layout is in
the record of [R28](runs/r28_pending_rule.rst).

The specification is in [doc/specification.rst](doc/specification.rst), the ports, registers,
formats and arithmetic in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), notes for the chip team in
[doc/integration.rst](doc/integration.rst) and the hand-off views in
[doc/handoff.rst](doc/handoff.rst).

## Status

The design was laid out again after four repairs of the RTL, with the layer mask in the top's RTL
(review rows F1 to F4 and E1). The four slices count an accepted event as pending from its accept
until the release of its number, so they agree on which accepts without data get a part, and the
four headers of a record carry the same nodata_count. Each side of the crossing FIFO clears
itself on its own clock edges when the other domain is reset. Register 1 holds the layer mask in
bits [7:4] as before.

**Head: SIGNOFF PASS at both levels from an empty folder.** Run
[R28](runs/r28_pending_rule.rst), `make signoff` of 1f5ec9f in a fresh clone with an empty build
folder, gave SIGNOFF PASS at both levels, and check-scan, check-reset, check-layout, check-flat and
check-antenna all passed. The later commits add slice cases and change documents only, so the
flow's inputs and R28's databases are those of the head. Run R29, the slice's sign-off of 51795c3
on a copy of R28's slice, passed with those cases (mutants 20 of 20 in the control draw); the
top's sign-off was not run again, as its bench and cases did not change. The figures below come
from R28 unless they name another run. `make handoff RUN=R28` built every view of both levels, and
the checklists give 30 of 30 targets met for the slice and 35 of 35 for the top (kept in runs/). No release is named for the head: a release run has not
been made.

Release 1.0.1 stays named as commit 644b890, signed off by run [R24](runs/r24_release.rst) in one
`make signoff RELEASE=1` from an empty folder, and buildable from its commit. Its RTL has the four
faults of rows F1 to F4. The layer mask was first made as a metal-only ECO of release 1.0.1 on its
spare cells, built and signed off in run [R25](runs/r25_layer_mask.rst) and never released. That
ECO's stage, patches, checks and sign-off file stay in `eco/`, outside `make signoff` and
`make ci`, and run at commit 37eae98.

Known weak points, each with its figure from R28:

- The slice's size is 47,012 cells against the sign-off command's bar of 48,000 (buffers and
  ties aside), after the queue entries' dropped counts added 96 flops.
- The top's setup margin is +0.089 ns, in the group finder, and the slice's +0.113 ns, on a
  register read, with `rd_ready` to the readout FIFO's count next behind the port's 6.0 ns budget.
- The top's worst load is 289.6 fF against its 300 fF limit.
- Flat hold at the fast corner is +0.052 ns. The top's hold at each slice's rst_n pin is held to
  0.2 ns by the last round, since the slice's timing view reads that pin more kindly than flat
  timing does (R26).
- The crossing FIFO's wait of eight link_clk cycles after a reset barely shows at the FIFO's
  ports: in the unit testbench a copy that waits seven cycles passes, and one with no wait failed
  once in 400 resets.
- No bench checks `evt_full`, and the model's hazard margins keep every case away from the rules
  that the RTL's few-cycle latencies decide: a read near a count, four replies held near a
  departure, a core reset 34 to 50 cycles after an event's last sample. Those rules rest on
  reading the RTL and on scratch cases that were run once.
- At the top the model ends records at nominal times, and its releases reach the slices 13 to 21
  cycles earlier than the RTL's in `queue_agreement`, so top cases with a fixed link order keep an
  accept without data at the limit of eight pending events 100 cycles away from a release. The
  release boundary cycle is checked exactly only at the slice (case `queue`). Top cases with
  random link stalls check that the four headers of a record agree, not which events get a part.
- A command that writes the slices' `release` register can free a slot or end an event's pending
  state in some slices only. The interface says that commands should leave it alone, and no case
  writes it. The saturation of `nodata_count` at 255 is checked at the slice only.
- The raw resets' crossings and the reset distribution registers in the shift mode are listed
  with reasons, not proved (signoff/tkp_top.toml).
- Power and drop rest on the typical corner and on the SRAMs' abstract power data, and are
  estimates (doc/handoff.rst).
- Scan chains changed length: each slice's chains are 1,672, 1,672, 1,672 and 1,670 flops and
  the top's 1,345, 1,345, 1,344 and 66, so the test patterns of release 1.0.1 do not fit.

RTL freeze was declared at commit 54fff0d. The RTL changed after it at commits 6528dcd (the layer
mask), 36158db (the three repairs) and 1f5ec9f (the readout queue's pending rule), and the
outlines, pins and floorplan did not.

| Target | Bound | Measured | Where | State |
|---|---|---|---|---|
| Samples a cycle, slice | at least 2.0 | 2.000 | R28, sign-off goals (slice bench, workload) | met |
| Samples a cycle, top | at least 8.0 | 8.000 | R28, sign-off goals (top bench, workload) | met |
| Last sample to last tracklet | at most 34 cycles | 31 | R28, sign-off goals (slice bench) | met |
| Last sample to trigger word | at most 50 cycles | 46 (34 to 48 over the bench's runs) | R28, sign-off goals (top bench) | met |
| Outline, slice | at most 2,233,900 um² (1,632.48 by 1,368.36 um, fixed at RTL freeze) | 2,233,820 um² | R28, sign-off goals | met |
| Outline, top | at most 11,356,200 um² (7,629.92 by 1,488.36 um, fixed at RTL freeze) | 11,356,068 um² | R28, sign-off goals | met |
| Slice size | about 16,000 cells (estimate) | 50,203 cells at synthesis, 47,012 without buffers and ties (bar 48,000), at FIT_ENTRIES 8 | [R1](runs/r01_trial_synthesis.rst), R28 sign-off size | planned size corrected in the specification |
| Top logic size | about 14,000 cells (estimate); sign-off bar 42,000 | 32,693 cells at synthesis, 29,644 without buffers and ties | R28, sign-off size | planned size corrected in the specification |
| Whole block, placed cells | about 78,000 (estimate) | 272,597: four slices of 57,962 and the top's 40,749 standard cells (decap and fill aside), and 10 SRAMs | R28, check-layout | the requirements' estimate assumed 16,000-cell slices; R1 found 48,954 at synthesis, and the specification's sizes were corrected |
| Input and output budgets | samples 3.3 ns, command 4.2 ns in; trigger 4.6 ns, link 3.2 ns out | every port within them | R28, sign-off slack (port items) | met |
| Setup and hold, slice, every mode and corner | no negative slack | setup +0.113 ns, hold +0.043 ns (fast); 42 of 42 | R28, sign-off slack | met |
| Setup and hold after routing, top | no negative slack | setup +0.089 ns (func, slow), hold +0.057 ns (fast); 39 of 39 | [R28](runs/r28_pending_rule.rst), sign-off slack | met |
| Slew, load and fanout, slice | Liberty's and the SDC's limits | 19 of 19 | R28, sign-off electrical | met |
| Slew, load and fanout, top | Liberty's and the SDC's limits | 19 of 19; the worst load is 289.6 fF against 300 fF | R28, sign-off electrical | met |
| Slice utilization (specification's definition) | 52% within two points | 53.32% | R28, check-layout | met |
| Channels between slices | at most 20 um | 20 and 20 | R28, check-layout | met |
| Antenna, slice | zero | 0 nets by the sign-off command | R28, sign-off antenna | met |
| Antenna, top | zero | 0 nets by the sign-off command, with the slices' pin gate areas; strict deck: no marker over the limit | R28, sign-off antenna and check-antenna | met |
| Static IR drop, slice | 0.6% | VDD 0.046% (0.55 mV), VSS 0.030% (0.36 mV) at 53.4 mW | R28, sign-off ir | met |
| Static IR drop, top | 1.0% | VDD 0.074% (0.89 mV), VSS 0.078% (0.94 mV) at 256.3 mW (the four slices at 53.4 mW each), at the five taps of each TopMetal2 strap; the abstract gives all 37 straps of each net whole as pins | R28, sign-off power and ir | met |
| Decap | at least 5% of cell area | slice 5.46%, top 5.43% | R28, check-layout | met |
| Spare cells | 1.5%, none farther than 200 um | slice 1.63%, farthest 99.5 um; top 2.41%, farthest 96.1 um | R28, check-layout | met |
| Metal and front-end fill, density | the kit's density rules | every rule passes at both levels | R28, sign-off drc | met |
| DRC and LVS, slice | no violation | DRC 3 of 3 (the kit's decks, extra rules included); LVS 10 of 10 | R28, sign-off drc and lvs | met |
| DRC and LVS, top | no violation | DRC 3 of 3 (main and density decks on the whole chip; the kit's extra rules run in each slice's own sign-off); LVS 12 of 12, each slice vouched for by its own run | R28, sign-off drc and lvs | met |
| Mutants, slice | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20; survivors 11 and 12, each with its reason in the specification (Verification, Surviving mutants) | R29, sign-off mutants (R28, at 1f5ec9f: 18 of 20, survivors 94 and 111, caught since 51795c3) | met |
| Mutants, top | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20; survivors 2, 21, 23, 25 and 103, each with its reason in the specification (Verification, Surviving mutants) | R28, sign-off mutants | met |
| Coverage, lines and branches | 90% each | slice 100% and 98.4%; top 100% and 98.3% | R29 (slice) and R28 (top), sign-off coverage | met |
| Scan shift through every chain | every chain | every chain passes: the slice's final netlist (chains of 1,672, 1,672, 1,672 and 1,670 flops) and the routed top's final netlist with its slices (20 chains) | R28, check-scan | met |
| Four-state reset simulation | no control output unknown | passes on RTL and synthesized netlists of both levels, with register 1 written, read and read again after a reset of both domains | R28, check-reset | met |
| Flat timing across the hierarchy | no negative slack | setup +0.089 ns (func, slow), hold +0.052 ns (fast) in both modes | R28, check-flat | met |
| Sign-off, both levels | SIGNOFF PASS from an empty folder | SIGNOFF PASS at both levels in one `make signoff` of 1f5ec9f from an empty folder, every project check passing; the slice again at the head's cases (R29) | [R28](runs/r28_pending_rule.rst) | met |

## Layout of the repository

| Folder | What |
|---|---|
| `rtl/` | SystemVerilog: `slice/`, `top/`, and `common/` (SRAM, clock-gate and synchronizer wrappers) |
| `model/` | bit-exact reference model in Python, and the generator of `tests/cases/` |
| `tb/` | self-checking testbenches of both levels, and a unit testbench of the readout FIFO |
| `tests/` | `cases/` (generated stimulus and expected outputs), `model/` (model tests) |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | the OpenROAD and Yosys stages under make, and the floorplan check |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `*.limits.toml` are locked |
| `runs/` | run table, run records and layout pictures |
| `eco/` | the layer mask as a metal-only ECO of release 1.0.1 (run R25); it runs at commit 37eae98 and is outside `make signoff` and `make ci` |

## Tools

The project needs the tools of the IHP SG13G2 chip machine: Yosys (with read_slang), OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest, and the sign-off command `signoff`,
which judges every result. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`.

## Test command

```
make ci
```

It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the readout FIFO's unit testbench on Icarus (`make bench-fifo`), the flow of `tkp_slice` through
global placement, `signoff run --early` at both levels and the floorplan check. It took 25 minutes
on this machine (a fresh clone of 51795c3 with an empty HOME, at low priority beside a layout run). `make cases`
regenerates `tests/cases/` from the model, `make place-tkp_slice` and `make place-tkp_top` run the
flow through placement (the top is placed on the routed slice, so it needs `make final-tkp_slice
views-final-tkp_slice` first).

`make signoff` builds both levels to filled GDS and runs the sign-off command with `--record`
at both levels. The top is synthesized while the slice is built, and the slice's sign-off runs
(-j 3, or `SLICE_JOBS`) while the top is built on its views. The top's sign-off (-j 12) starts
once both have ended, since its lvs takes the slices from the slice's report. The project's own
checks (`check-scan`, `check-reset`, `check-layout`, `check-antenna`, and `check-flat` on its own
extraction) run beside it, and each keeps its output in `build/check-NAME.log`. Every one of them
runs even when an earlier one fails, and the target fails if any did. A stage whose inputs have
the same content as at its last run is not run again. From an empty folder the whole run took 3
hours and 10 minutes in R28, with `.ci/run` beside it for part of the time. `make signoff RELEASE=1` runs the
sign-off command with `--release` instead, which compares the figures with the committed
`runs/signoff.csv` and cannot write it, so it follows a recorded run of the same design (the
count of excepted endpoints must match the record exactly, run R20).

`make handoff` builds the hand-off views and reports of both levels from the final databases and
the sign-off reports into `build/handoff/LEVEL/` ([doc/handoff.rst](doc/handoff.rst)).

The project needs the `signoff` command, which judges every result.
