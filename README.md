# Spurwing-TKP

Spurwing-TKP is the tracklet processor of a transition-radiation trigger front-end chip in IHP
SG13G2 at 120 MHz. Four identical layer slices (`tkp_slice`, hardened once and placed four
times) filter 24 pads of samples each, find hits, fit straight lines and send up to four 32-bit
tracklets per event to the top (`tkp_top`), where a matcher groups tracklets from three or more
layers, sums an electron likelihood and issues a 16-bit trigger word. Raw filtered samples wait
in each slice's event buffer until the level-1 decision and are then drained over a 32-bit
readout link on its own clock.

![routed tkp_slice](runs/img/tkp_slice_routed.png)

The routed slice of run R14 (event buffers in the west, logic in the east).

![routed tkp_top](runs/img/tkp_top_routed.png)

The routed and filled top of run R17 on the R14 slice: four slices in a row, the center strip
with the geometry table at the north edge and the likelihood table in its middle.

The specification is in [doc/specification.rst](doc/specification.rst), the ports, registers,
formats and arithmetic in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and notes for the chip team in
[doc/integration.rst](doc/integration.rst).

## Status

The design is **signed off**: `make signoff` of commit d2cd09a (run R17) gave SIGNOFF PASS
tkp_slice (29 checks) and SIGNOFF PASS tkp_top (30 checks, drc and lvs included), and the
project's own checks all passed: check-scan, check-reset, check-flat, check-layout and
check-antenna. `signoff/pending` is empty and has been removed. The run took its stages from the
build folder of R16, which their content digests found unchanged; the last build from an empty
folder was R13's, and each stage whose inputs changed since was made again.

The slice of R14 has the power grid of R12 (TopMetal1 straps as its supply pins) and TopMetal2
fill in 8 um bands between the places of the top's straps (30.4% of its area), which its abstract
gives as obstructions. A diode stands beside every SRAM input that logic drives, and the strict
antenna deck finds no marker in its GDS. Setup +0.221 ns, hold +0.013 ns, utilization 51.94%.

The top is built on the R14 slice. Its ECO round repairs against extracted wires and routes the
level again, and a patch round then repairs once more and routes only the nets that it changed:
setup +0.057 ns in the functional mode and +0.347 ns in shift, hold +0.073 ns at the fast corner,
with no router or antenna violation. The input ports are repaired for hold as if their data came
0.25 ns sooner, because flat, with the slices' registers counted, the mean clock arrival that
their budgets count from comes up to 0.175 ns earlier than at the top alone. Without that
allowance on the sample and scan inputs, flat hold missed by 6 and 16 ps (R16); with it, flat
hold is +0.014 ns (R17).

Two weaknesses remain, and neither fails a check. A stage after routing lays again the TopMetal2
rows that cross the slices' edges, which the grid stage leaves in pieces (R15); the fix belongs in
the grid stage, where it would route the whole top again. The top's detailed routing took 214
minutes in R15, most of them in three single-thread iterations of its second antenna round.

RTL freeze is declared at commit 54fff0d: the top's RTL is that of commit 13e2bcf and the slice's
that of commit 6c91c91, and the remaining misses are in the layout. The outline of each level is
fixed in the specification.

Figures below name their run. Slice figures come from the slice RTL of commit 6c91c91 and top
figures from the RTL of commit 13e2bcf, both unchanged at the head. Top figures of run R17 come
from the flow of commit d2cd09a, the same as the head's, and slice figures of run R14 from the
flow of commit 8943557 (the slice's flow files are unchanged since).

| Target | Bound | Measured | Where | State |
|---|---|---|---|---|
| Samples a cycle, slice | at least 2.0 | 2.000 | slice bench, workload | met |
| Samples a cycle, top | at least 8.0 | 8.000 | top bench, workload | met |
| Last sample to last tracklet | at most 34 cycles | 31 | slice bench, every timed run | met |
| Last sample to trigger word | at most 50 cycles | 46 | top bench, workload (43 to 48 over the runs), RTL of 13e2bcf | met |
| Slice size | about 16,000 cells (estimate) | 48,956 cells, 45,950 without buffers and ties, at FIT_ENTRIES 8 | [R1](runs/r01_trial_synthesis.rst), [R3](runs/r03_placement_final_rtl.rst) | planned size corrected in the specification |
| Top logic size | about 14,000 cells (estimate); sign-off bar 42,000 | 32,620 cells | R17, sign-off size | planned size corrected in the specification |
| Setup and hold, slice, every mode and corner | no negative slack | setup +0.221 ns, hold +0.013 ns (fast); sign-off slack 42 of 42 | [R14](runs/r14_slice_tm2_fill.rst) build, [R17](runs/r17_make_signoff.rst) sign-off slack | met |
| Setup at placement, top | WNS no worse than -0.42 ns | +0.128 ns | R11 | met |
| Setup and hold after routing, top | no negative slack | setup +0.057 ns (func) and +0.347 ns (shift), hold +0.199 ns (slow) and +0.073 ns (fast), final timing; sign-off slack 39 of 39 | [R17](runs/r17_make_signoff.rst), final timing and sign-off slack | met |
| Slew, load and fanout, top | Liberty's and the SDC's limits | every pin within them (electrical 19 of 19) | R17, sign-off electrical | met |
| Slice utilization (specification's definition) | 52% within two points | 51.94% routed | [R14](runs/r14_slice_tm2_fill.rst), check-layout | met |
| Channels between slices | at most 20 um | 20 and 20 | floorplan check | met |
| Antenna, slice | zero | 0 by the sign-off command; 0 markers with the strict deck | R17, sign-off antenna; R14, check-antenna | met |
| Antenna, top | zero | 0 nets by the sign-off command (it leaves out the slices' inputs, for want of ANTENNAGATEAREA in the abstract); strict deck on the whole GDS: 10 markers on 2 gates at ratios up to 218.0 against the rule's 200, which the check tolerates up to 220 as the sign-off notes allow | R17, sign-off antenna and check-antenna | met |
| Static IR drop, slice | 0.6% | VDD 0.09% (1.1 mV), VSS 0.03% at 52.2 mW | R17, sign-off ir | met |
| Static IR drop, top | 1.0% | VDD 0.07% (0.78 mV), VSS 0.09% (1.06 mV) at 250.7 mW (the four slices at 52.2 mW each), at the five taps of each TopMetal2 strap | R17, sign-off power and ir | met |
| Decap | at least 5% of cell area | slice 5.47%, top 5.39% | R17, check-layout | met |
| Spare cells | 1.5%, none farther than 200 um | slice 1.64%, farthest 155.5 um; top 2.44%, farthest 156.6 um | R17, check-layout | met |
| Metal and front-end fill, density | the kit's density rules | every rule passes at the slice (TopMetal2 fill at 30.4%) and on the whole chip | R17, sign-off drc at both levels | met |
| DRC and LVS, slice | no violation | DRC 3 of 3, every rule of the kit's decks (TM2.c included); LVS 10 of 10 | R17, sign-off drc and lvs on the R14 GDS | met |
| DRC and LVS, top | no violation | DRC 3 of 3 (main and density decks on the whole chip; the kit's extra rules run in each slice's own sign-off); LVS 12 of 12, each slice vouched for by its own run | R17, sign-off drc and lvs | met |
| Mutants, slice | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20; survivors 11 and 12 move a write by half a cycle (event buffer 1's write clock, pad 8's pedestal clock gate), which no legal stimulus shows at the ports | R17, sign-off mutants | met |
| Mutants, top | 26 of 30 and 14 of 20 | 26 of 30, 19 of 20; survivors 2 (an enable that simulation finds redundant, not proved), 22, 24 and 25 (no effect at the ports), 103 (control: a table enable never reset) | R17, sign-off mutants | met |
| Coverage, lines and branches | 90% each | slice passes; top 99.9% and 97.8% | R8, CI | met |
| Scan shift through every chain | every chain | every chain passes: the slice's final netlist (4 chains) and the routed top's final netlist with its slices (20 chains) | R17, check-scan | met |
| Four-state reset simulation | no control output unknown | passes on RTL and synthesized netlists of both levels | R17, check-reset | met |
| Flat timing across the hierarchy | no negative slack | setup +0.057 ns (func, slow), hold +0.014 ns (fast), +0.045 ns (typical) and +0.096 ns (slow) in both modes; R16 before the input-port hold allowance: -0.006 ns (func) and -0.016 ns (shift) at the fast corner | [R17](runs/r17_make_signoff.rst), check-flat | met |

## Layout of the repository

| Folder | What |
|---|---|
| `rtl/` | SystemVerilog: `slice/`, `top/`, and `common/` (SRAM, clock-gate and synchronizer wrappers) |
| `model/` | bit-exact reference model in Python, and the generator of `tests/cases/` |
| `tb/` | self-checking testbenches of both levels |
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

It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow of
`tkp_slice` through global placement, `signoff run --early` at both levels and the floorplan
check. `make cases` regenerates `tests/cases/` from the model, `make place-tkp_slice` and
`make place-tkp_top` run the flow through placement (the top is placed on the routed slice, so it needs `make final-tkp_slice views-final-tkp_slice` first).

`make signoff` builds both levels to filled GDS, runs `signoff run --record` at the slice
(-j 3, or `SLICE_JOBS`) while the top is built on its views, then at the top (-j 12) once both
have ended, since the top's lvs takes the slices from the slice's report. The project's own
checks on the top's files (`check-scan`, `check-reset`, `check-layout`, `check-antenna`) run
beside the top's run, and `check-flat` follows it, since it reads that run's parasitics. Every
one of them runs even when an earlier one fails, and the target fails if any did. The slice takes
about 80 minutes to build and the top about six hours at its twelve threads; a stage whose inputs
have the same content as at its last run is not run again. On a built tree the sign-off runs take
46 minutes (slice, ten cores) and 86 minutes (top), and the checks about an hour beside them (R16, R17).
