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

The routed and filled top of run R15 on the R14 slice: four slices in a row, the center strip
with the geometry table at the north edge and the likelihood table in its middle.

The specification is in [doc/specification.rst](doc/specification.rst), the ports, registers,
formats and arithmetic in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and notes for the chip team in
[doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. The slice is: its full `signoff run` on the database and GDS of
run R14 gave SIGNOFF PASS (run R15, 29 checks passed, drc and lvs included). The top's last
complete build and sign-off run are those of run R12, on the slice of run R9, and `make signoff`
has not yet run to its end at the top.

The slice of R14 has the power grid of R12 (TopMetal1 straps as its supply pins) and TopMetal2
fill in 8 um bands between the places of the top's straps (30.4% of its area), which its abstract
gives as obstructions. A diode stands beside every SRAM input that logic drives, and the strict
antenna deck finds no marker in its GDS. Setup +0.221 ns, hold +0.013 ns, utilization 51.94%.

The top on the R14 slice was built again by `make signoff` (run R15). Its detailed routing
ended clean but took 214 minutes, most of them in three single-thread guides-tile iterations of
the second antenna round. Its ECO round stopped at RSZ-3006 (a buffer in front of a dont_touch
clock gate's pin, which its 15% load margin asked for); with the nets into dont_touch cells held
during repair_design, as in the patch round, it ran again and routed clean. Extracted after it,
setup read -0.791 ns; the patch round's repair brought its own estimate to +0.117 ns, with hold
at +0.078 ns (fast), and after its reroute the extracted slack is +0.052 ns of setup and
+0.074 ns of hold (fast), with no router or antenna violation. Its filled database, GDS and final
timing were written (setup +0.052 ns in the functional mode and +0.313 ns in shift, hold +0.074 ns
at the fast corner in both). check-layout passed on it (decap 5.39%, spares 2.44%, farthest
156.6 um, channels 20 um), and check-scan too.

The top's `signoff run` on that build was stopped after 32 minutes, before its drc and lvs ended
(they take about four hours at the top). Every other group passed but three: antenna and
electrical failed only on pending rows from R12 that no longer apply (now removed), and ir could
not judge VSS because a supply tap lay on no wire. The grid stage had left the VSS TopMetal2 row
at 1457.56 um, which overlaps the slices' north edge by 1.36 um, in pieces; a new stage after
routing lays it again, and `signoff run --only power,ir,grid` then passed on the rebuilt final
database (VDD 0.07%, VSS 0.09%). check-flat found hold misses of 6 and 16 ps at the fast corner
with the slices as netlists, listed in `signoff/pending`. The strict antenna deck on the top's
GDS (check-antenna) passed, with no gate over a ratio of 220. A full `signoff run` at the top, with drc and
lvs, is still to be run on the final build; check-reset passed. A full build takes about six
hours at the top and its sign-off about four more on this machine, more than one working
session. `signoff/pending` lists each known miss with its
figure.

RTL freeze is declared at commit 54fff0d: the top's RTL is that of commit 13e2bcf and the slice's
that of commit 6c91c91, and the remaining misses are in the layout. The outline of each level is
fixed in the specification.

Figures below name their run. Slice figures come from the slice RTL of commit 6c91c91 and top
figures from the RTL of commit 13e2bcf, both unchanged at the head. Top figures of run R12 come
from the flow of commit 54fff0d, and slice figures of run R14 from the flow of commit 8943557
(the slice's flow files are unchanged since).

| Target | Bound | Measured | Where | State |
|---|---|---|---|---|
| Samples a cycle, slice | at least 2.0 | 2.000 | slice bench, workload | met |
| Samples a cycle, top | at least 8.0 | 8.000 | top bench, workload | met |
| Last sample to last tracklet | at most 34 cycles | 31 | slice bench, every timed run | met |
| Last sample to trigger word | at most 50 cycles | 46 | top bench, workload (43 to 48 over the runs), RTL of 13e2bcf | met |
| Slice size | about 16,000 cells (estimate) | 48,956 cells, 45,950 without buffers and ties, at FIT_ENTRIES 8 | [R1](runs/r01_trial_synthesis.rst), [R3](runs/r03_placement_final_rtl.rst) | planned size corrected in the specification |
| Top logic size | about 14,000 cells (estimate); sign-off bar 42,000 | 32,825 cells (4,100 flops) | R8, sign-off size | planned size corrected in the specification |
| Setup and hold, slice, every mode and corner | no negative slack | setup +0.221 ns, hold +0.013 ns (fast); sign-off slack 42 of 42 | [R14](runs/r14_slice_tm2_fill.rst) build, [R15](runs/r15_make_signoff.rst) sign-off slack | met |
| Setup at placement, top | WNS no worse than -0.42 ns | +0.128 ns | R11 | met |
| Setup and hold after routing, top | no negative slack | setup +0.052 ns (func) and +0.313 ns (shift), hold +0.199 ns (slow) and +0.074 ns (fast), final timing; sign-off slack 39 of 39 | [R15](runs/r15_make_signoff.rst), final timing and sign-off slack (run without drc and lvs results) | met |
| Slew, load and fanout, top | Liberty's and the SDC's limits | every pin within them: electrical passes every item, and the two rows of R12's 301.3 fF pin no longer apply | R15, sign-off electrical | met |
| Slice utilization (specification's definition) | 52% within two points | 51.94% routed | [R14](runs/r14_slice_tm2_fill.rst), check-layout | met |
| Channels between slices | at most 20 um | 20 and 20 | floorplan check | met |
| Antenna, slice | zero | 0 by the sign-off command; 0 markers with the strict deck | R15, sign-off antenna; R14, check-antenna | met |
| Antenna, top | zero | 0 nets by the sign-off command (it leaves out the slices' inputs, for want of ANTENNAGATEAREA in the abstract); strict deck on the whole GDS: 10 markers on 2 gates at ratios up to 218.9 against the rule's 200, which the check tolerates up to 220 as the sign-off notes allow | R15, sign-off antenna and check-antenna | met |
| Static IR drop, slice | 0.6% | VDD 0.09% (1.1 mV), VSS 0.03% at 52.2 mW | R15, sign-off ir | met |
| Static IR drop, top | 1.0% | VDD 0.07% (0.80 mV), VSS 0.09% (1.06 mV) at 250.7 mW (the four slices at 52.2 mW each), at the five taps of each TopMetal2 strap | R15 after the TopMetal2 row stage, sign-off power, ir and grid (--only) | met |
| Decap | at least 5% of cell area | slice 5.47%, top 5.39% | R14, R15, check-layout | met |
| Spare cells | 1.5%, none farther than 200 um | slice 1.64%, farthest 155.5 um; top 2.44%, farthest 156.6 um | R14, R15, check-layout | met |
| Metal and front-end fill, density | the kit's density rules | slice alone: every rule passes, TM2.c with TopMetal2 fill at 30.4% (R14); whole chip: every rule passes (R10, before the slice's TopMetal2 fill) | R14 and R10, sign-off drc | met at the slice; the top is to be checked again |
| DRC and LVS, slice | no violation | DRC 3 of 3, every rule of the kit's decks (TM2.c included); LVS 10 of 10 | R15, sign-off drc and lvs on the R14 GDS | met |
| DRC and LVS, top | no violation | R10: DRC 0 markers, LVS matches every net, device and port of the top, the slices not vouched for; R12: both runs were cut off with the machine and gave no result | R10, sign-off drc and lvs | open |
| Mutants, slice | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 at commit 5592286 (27 of 30 in the sign-off run before it); survivors 11 and 12 move a write by half a cycle (event buffer 1's write clock, pad 8's pedestal clock gate), which no legal stimulus shows at the ports | R15, sign-off mutants | met |
| Mutants, top | 26 of 30 and 14 of 20 | 26 of 30, 19 of 20; survivors 2 (an enable that simulation finds redundant, not proved), 22, 24 and 25 (no effect at the ports), 103 (control: a table enable never reset) | CI | met |
| Coverage, lines and branches | 90% each | slice passes; top 99.9% and 97.8% | R8, CI | met |
| Scan shift through every chain | every chain | every chain passes: the slice's final netlist (R6) and the routed top's final netlist with its slices (20 chains) | R15, check-scan | met |
| Four-state reset simulation | no control output unknown | passes on RTL and synthesized netlists of both levels | check-reset | met |
| Flat timing across the hierarchy | no negative slack | setup +0.052 ns (func, slow); hold -0.006 ns (func, fast, slice 2's sample register smp_pad_q[3]) and -0.016 ns (shift, fast; -0.001 ns typical, the readout FIFO's storage[288] scan input); every other corner and mode met | R15, check-flat | open (pending) |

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
(-j 3) while the top is built on its views, then at the top (-j 12) once both have ended, since
the top's lvs takes the slices from the slice's report, and then the project's own
checks (`check-scan`, `check-reset`, `check-flat`, `check-layout`, `check-antenna`). Every one of
them runs even when an earlier one fails, and the target fails if any did. The slice takes about
80 minutes to build and the top about four hours at its twelve threads; a stage whose inputs have
the same content as at its last run is not run again.
