# Spurwing-TKP

Spurwing-TKP is the tracklet processor of a transition-radiation trigger front-end chip in IHP
SG13G2 at 120 MHz. Four identical layer slices (`tkp_slice`, hardened once and placed four
times) filter 24 pads of samples each, find hits, fit straight lines and send up to four 32-bit
tracklets per event to the top (`tkp_top`), where a matcher groups tracklets from three or more
layers, sums an electron likelihood and issues a 16-bit trigger word. Raw filtered samples wait
in each slice's event buffer until the level-1 decision and are then drained over a 32-bit
readout link on its own clock.

![routed tkp_top](runs/img/tkp_top_routed.png)

The routed and filled top of run R20 (release 1.0): four slices in a row, the center strip with the geometry
table at the north edge and the likelihood table in its middle. The slice's own layout is in
[R14](runs/r14_slice_tm2_fill.rst).

The specification is in [doc/specification.rst](doc/specification.rst), the ports, registers,
formats and arithmetic in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), notes for the chip team in
[doc/integration.rst](doc/integration.rst) and the hand-off views in
[doc/handoff.rst](doc/handoff.rst).

## Status

**Release 1.0.1 is commit 644b890**, signed off by run [R24](runs/r24_release.rst): one
`make signoff RELEASE=1` of that commit in a fresh clone with an empty build folder, which gave
SIGNOFF PASS at both levels in the release mode, with every project check passing, in 2 hours
and 45 minutes. It times scan_en in the shift mode at both levels, gives every supply strap of
both abstracts whole as a pin, and writes down why each surviving mutant cannot be seen at the
ports (specification, Verification). Its flow, constraints and sign-off configuration are those
of f19cb02, which run [R23](runs/r23_release.rst) had signed off in a split run. `make handoff
RUN=R24` built every view, and the checklists give 30 of 30 targets met for the slice and 35 of
35 for the top (kept in runs/). The record comes from run [R22](runs/r22_scan_enable.rst), and
R24's figures equal it. Release 1.0 (commit 9e9b431, run [R21](runs/r21_release.rst)) stays
buildable from its commit.

Known weak points of release 1.0.1, each with its figure from R22:

- The slice's fast hold is +0.009 ns at event buffer 1's A_DIN[4], 3.9 ps below release 1.0, and
  the flat fast hold +0.012 ns (1.0: +0.016), since the scan_en tree's new repair moved that
  corner of the slice. No fix was tried.
- The top's setup margin is +0.087 ns, on the group finder's in_window paths, which have limited
  the top since R11.
- The top's detailed routing still needs antenna rounds after the first route.
- The raw resets' crossings and the reset distribution registers in the shift mode are listed
  with reasons, not proved (signoff/tkp_top.toml).
- A core reset in the cycles between an event's end and its trigger word drops that word in the
  RTL while the model still issues it, and no case puts a reset there, so the bench does not
  check that window.
- Power and drop rest on the typical corner and on the SRAMs' abstract power data, and are
  estimates (doc/handoff.rst).

Release 1.1, a layer mask that takes any of the four layers out of matching, is made as a
metal-only ECO of the released top on its spare cells (specification, Release 1.1: layer mask).
It is built and signed off but not released. The RTL, model and bench changes are patches in
`eco/`, applied to a copy of the sources, and the change is drawn on the released top's final
database by `eco/layer_mask.py` with 23 spares, routed without diodes and filled again. Run
[R25](runs/r25_layer_mask.rst) (commit eed388b, on R24's released database) built the changed top
and gave SIGNOFF PASS for it (`signoff/tkp_top_mask.toml`, recorded): equivalence with the
patched RTL's synthesis, the frozen check (base layers, placement, pins, ports and outline
unchanged, no cell added, moved or removed, 84 nets rerouted), setup +0.087 ns and hold
+0.073 ns as in 1.0.1, and mutants 26 of 30 and 19 of 20 with 1.0.1's five survivors. Every
project check passed on the changed top's own files. Open for release 1.1:

- `make signoff` of all three levels from an empty folder has not run as one piece (R25 built
  the changed top on R24's build), so no commit is named as release 1.1.
- `make handoff` builds no views or checklist of the changed top yet.
- Scan chain 18 grows to 1,348 flops, so the test patterns of release 1.0.1 do not fit the
  changed top.

RTL freeze is declared at commit 54fff0d: the top's RTL is that of commit 13e2bcf and the slice's
that of commit 6c91c91, both unchanged at the head. Figures below come from run R22 (commit
1b21bd4, the flow of release 1.0.1) unless they name another run.

| Target | Bound | Measured | Where | State |
|---|---|---|---|---|
| Samples a cycle, slice | at least 2.0 | 2.000 | R22, sign-off goals (slice bench, workload) | met |
| Samples a cycle, top | at least 8.0 | 8.000 | R22, sign-off goals (top bench, workload) | met |
| Last sample to last tracklet | at most 34 cycles | 31 (27 to 31 over the bench's runs) | R22, sign-off goals (slice bench) | met |
| Last sample to trigger word | at most 50 cycles | 46 (34 to 48 over the bench's runs) | R22, sign-off goals (top bench) | met |
| Outline, slice | at most 2,233,900 um² (1,632.48 by 1,368.36 um, fixed at RTL freeze) | 2,233,820 um² | R22, sign-off goals | met |
| Outline, top | at most 11,356,200 um² (7,629.92 by 1,488.36 um, fixed at RTL freeze) | 11,356,068 um² | R22, sign-off goals | met |
| Slice size | about 16,000 cells (estimate) | 48,954 cells at synthesis, 45,947 without buffers and ties, at FIT_ENTRIES 8 | [R1](runs/r01_trial_synthesis.rst), R22 sign-off size | planned size corrected in the specification |
| Top logic size | about 14,000 cells (estimate); sign-off bar 42,000 | 32,620 cells at synthesis, 29,547 without buffers and ties | R22, sign-off size | planned size corrected in the specification |
| Whole block, placed cells | about 78,000 (estimate) | 265,691: four slices of 56,376 and the top's 40,187 standard cells (decap and fill aside), and 10 SRAMs | R22, check-layout | the requirements' estimate assumed 16,000-cell slices; R1 found 48,954 at synthesis, and the specification's sizes were corrected |
| Input and output budgets | samples 3.3 ns, command 4.2 ns in; trigger 4.6 ns, link 3.2 ns out | every port within them | R22, sign-off slack (port items) | met |
| Setup and hold, slice, every mode and corner | no negative slack | setup +0.145 ns, hold +0.009 ns (fast); 42 of 42; scan_en in the shift mode +24.30 ns setup, +0.489 ns hold | R22, sign-off slack | met |
| Setup and hold after routing, top | no negative slack | setup +0.087 ns (func, slow), hold +0.073 ns (fast); scan_en timed in the shift mode | [R22](runs/r22_scan_enable.rst), sign-off slack | met |
| Slew, load and fanout, slice | Liberty's and the SDC's limits | 19 of 19 | R22, sign-off electrical | met |
| Slew, load and fanout, top | Liberty's and the SDC's limits | 19 of 19 | R22, sign-off electrical | met |
| Slice utilization (specification's definition) | 52% within two points | 51.94% | R22, check-layout | met |
| Channels between slices | at most 20 um | 20 and 20 | R22, check-layout | met |
| Antenna, slice | zero | 0 nets by the sign-off command | R22, sign-off antenna | met |
| Antenna, top | zero | 0 nets by the sign-off command, with the slices' pin gate areas; strict deck: no marker | R22, sign-off antenna and check-antenna | met |
| Static IR drop, slice | 0.6% | VDD 0.092% (1.1 mV), VSS 0.033% (0.39 mV) at 52.2 mW | R22, sign-off ir | met |
| Static IR drop, top | 1.0% | VDD 0.067% (0.80 mV), VSS 0.085% (1.02 mV) at 251.0 mW (the four slices at 52.2 mW each), at the five taps of each TopMetal2 strap; the abstract gives all 37 straps of each net whole as pins | R22, sign-off power and ir | met |
| Decap | at least 5% of cell area | slice 5.47%, top 5.43% | R22, check-layout | met |
| Spare cells | 1.5%, none farther than 200 um | slice 1.64%, farthest 106.8 um; top 2.46%, farthest 112.7 um | R22, check-layout | met |
| Metal and front-end fill, density | the kit's density rules | every rule passes at both levels | R22, sign-off drc | met |
| DRC and LVS, slice | no violation | DRC 3 of 3 (the kit's decks, extra rules included); LVS 10 of 10 | R22, sign-off drc and lvs | met |
| DRC and LVS, top | no violation | DRC 3 of 3 (main and density decks on the whole chip; the kit's extra rules run in each slice's own sign-off); LVS 12 of 12, each slice vouched for by its own run | R22, sign-off drc and lvs | met |
| Mutants, slice | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20; survivors 11 and 12, each with its reason in the specification (Verification, Surviving mutants) | R22, sign-off mutants | met |
| Mutants, top | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20; survivors 2, 22, 24, 25 and 103, each with its reason in the specification (Verification, Surviving mutants) | R22, sign-off mutants | met |
| Coverage, lines and branches | 90% each | slice 99.9% and 98.1%; top 99.9% and 97.8% | R22, sign-off coverage | met |
| Scan shift through every chain | every chain | every chain passes: the slice's final netlist (4 chains) and the routed top's final netlist with its slices (20 chains) | R22, check-scan | met |
| Four-state reset simulation | no control output unknown | passes on RTL and synthesized netlists of both levels | R22, check-reset | met |
| Flat timing across the hierarchy | no negative slack | setup +0.087 ns (func, slow), hold +0.012 ns (fast), +0.046 ns (typical), +0.100 ns (slow) in both modes | R22, check-flat | met |
| Release 1.1, changed top (layer mask on spares) | SIGNOFF PASS, base layers unchanged | SIGNOFF PASS with its frozen table (0 cells added, moved or removed; 84 nets rerouted); checks on its own files pass | [R25](runs/r25_layer_mask.rst) | met, not yet in a release run |
| Sign-off, both levels, from an empty folder | SIGNOFF PASS | SIGNOFF PASS at both levels in the release mode in one run of 644b890, every project check passing | [R24](runs/r24_release.rst) | met |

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

## Tools

The project needs the tools of the IHP SG13G2 chip machine: Yosys (with read_slang), OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest, and the sign-off command `signoff`,
which judges every result. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`.

## Test command

```
make ci
```

It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels and on
the changed top of release 1.1 (its patched copy of the sources is made first), the readout FIFO's
unit testbench on Icarus (`make bench-fifo`), the flow of
`tkp_slice` through global placement, `signoff run --early` at both levels and the floorplan
check. `make cases` regenerates `tests/cases/` from the model, `make place-tkp_slice` and
`make place-tkp_top` run the flow through placement (the top is placed on the routed slice, so it needs `make final-tkp_slice views-final-tkp_slice` first).

`make signoff` builds both levels to filled GDS and runs the sign-off command with `--record`
at both levels. The top is synthesized while the slice is built, and the slice's sign-off runs
(-j 3, or `SLICE_JOBS`) while the top is built on its views. The top's sign-off (-j 12) starts
once both have ended, since its lvs takes the slices from the slice's report. The project's own
checks (`check-scan`, `check-reset`, `check-layout`, `check-antenna`, and `check-flat` on its own
extraction) run beside it, and each keeps its output in `build/check-NAME.log`. Every one of them
runs even when an earlier one fails, and the target fails if any did. A stage whose inputs have
the same content as at its last run is not run again. From an empty folder the whole run took 2
hours and 34 minutes in R22: the slice 28 minutes, the top 79, the slice's sign-off beside the
top, and the top's sign-off 49 with the checks beside it. `make signoff RELEASE=1` runs the
sign-off command with `--release` instead, which compares the figures with the committed
`runs/signoff.csv` and cannot write it, so it follows a recorded run of the same design (the
count of excepted endpoints must match the record exactly, run R20).

`make signoff` also builds release 1.1's changed top (`make final-tkp_top_mask`: the patched
sources and their synthesis, the ECO stage on `build/tkp_top/6_final.odb`, routing, fill and the
final files under `build/tkp_top_mask`) beside the top's sign-off, then signs it off and runs the
project's checks on its files (`layout-checks-mask`, `check-flat-mask`). That part took 8 minutes
to build and 50 minutes to sign off in R25, beside another run, so we expect the whole run to take about
four hours (an estimate: it has not run as one piece yet).

`make handoff` builds the hand-off views and reports of both levels from the final databases and
the sign-off reports into `build/handoff/LEVEL/` ([doc/handoff.rst](doc/handoff.rst)).

The project needs the `signoff` command, which judges every result.
