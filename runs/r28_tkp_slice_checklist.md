# tkp_slice hand-off checklist

- Run: R28
- Checkout: 1f5ec9f (modified)
- Sign-off report: build/signoff/tkp_slice/report.json, signoff 1.6d, verdict PASS, release false, not run: none, no commit recorded
- Sign-off inputs: 5 files as the sign-off run read them (build/tkp_slice/1_synth.v, build/tkp_slice/6_final.gds, build/tkp_slice/6_final.odb, constraints/tkp_slice.func.sdc, constraints/tkp_slice.shift.sdc)
- Check logs: check-scan.log (2026-12-24 18:01), check-reset.log (2026-12-24 18:02), check-flat.log (2026-12-24 18:06), check-layout.log (2026-12-24 18:02), check-antenna.log (2026-12-24 18:38), antenna_strict.log (2026-12-24 19:03), abstract.txt (2026-12-24 18:48)
- Workload power: 53.4 mW (sign-off power; estimate, power at typ_1p20V_25C)

| Target | Bound | Measured | State | Measured by | Run | Commit |
|---|---|---|---|---|---|---|
| Samples a cycle (bench, workload) | at least 2.0 | 2 | met | sign-off goals | R28 | 1f5ec9f (modified) |
| Last sample to last tracklet, cycles | at most 34 | 31 | met | sign-off goals | R28 | 1f5ec9f (modified) |
| Die area, um2 (outline fixed at RTL freeze) | at most 2233900 | 2233820.333 | met | sign-off goals | R28 | 1f5ec9f (modified) |
| Logic cells, buffers and ties aside | at most 48000 (planned 32000) | 47012 | met | sign-off size | R28 | 1f5ec9f (modified) |
| Clock clk period, ns | at most 8.333 | 8.333 | met | sign-off sdc | R28 | 1f5ec9f (modified) |
| Slack after routing, setup, func | at least 0 ns | +0.113 ns (setup, slow_1p08V_125C), 3 checks | met | sign-off slack | R28 | 1f5ec9f (modified) |
| Slack after routing, hold, func | at least 0 ns | +0.043 ns (hold, fast_1p32V_m40C), 3 checks | met | sign-off slack | R28 | 1f5ec9f (modified) |
| Slack after routing, recovery, removal, outputs and pulse width, func | at least 0 ns | +0.132 ns (output_hold, fast_1p32V_m40C), 15 checks | met | sign-off slack | R28 | 1f5ec9f (modified) |
| Slack after routing, setup, shift | at least 0 ns | +24.089 ns (setup, slow_1p08V_125C), 3 checks | met | sign-off slack | R28 | 1f5ec9f (modified) |
| Slack after routing, hold, shift | at least 0 ns | +0.043 ns (hold, fast_1p32V_m40C), 3 checks | met | sign-off slack | R28 | 1f5ec9f (modified) |
| Slack after routing, recovery, removal, outputs and pulse width, shift | at least 0 ns | +0.132 ns (output_hold, fast_1p32V_m40C), 15 checks | met | sign-off slack | R28 | 1f5ec9f (modified) |
| Slew, load and fanout | Liberty's and the SDC's limits | 19 of 19 items pass | met | sign-off electrical | R28 | 1f5ec9f (modified) |
| Utilization (specification's definition), % | 50..54 | 53.32 | met | scripts/checks/layout_figures.py (check-layout.log, 2026-12-24 18:02) | R28 | 1f5ec9f (modified) |
| Decap, % of cell area | >=5 | 5.46 | met | scripts/checks/layout_figures.py (check-layout.log, 2026-12-24 18:02) | R28 | 1f5ec9f (modified) |
| Spare cells, % of instances | >=1.5 | 1.63 | met | scripts/checks/layout_figures.py (check-layout.log, 2026-12-24 18:02) | R28 | 1f5ec9f (modified) |
| Spare cells, farthest cell from one, um | <=200 | 99.50 | met | scripts/checks/layout_figures.py (check-layout.log, 2026-12-24 18:02) | R28 | 1f5ec9f (modified) |
| Abstract, every supply strap a whole pin clear of obstructions | 0 | 0 straps missing or covered, 4 figures (VDD and VSS) | met | flow/scripts/handoff_lef.tcl (abstract.txt, 2026-12-24 18:48) | R28 | 1f5ec9f (modified) |
| Static IR drop, VDD, at the workload's power | at most 0.6 % | 0.046 % (0.55 mV) at 53.4 mW; estimate, power at typ_1p20V_25C | met | sign-off ir and power | R28 | 1f5ec9f (modified) |
| Static IR drop, VSS, at the workload's power | at most 0.6 % | 0.030 % (0.355 mV) at 53.4 mW; estimate, power at typ_1p20V_25C | met | sign-off ir and power | R28 | 1f5ec9f (modified) |
| Antenna, sign-off check on the final database | zero | 0 nets break an antenna rule | met | sign-off antenna | R28 | 1f5ec9f (modified) |
| Antenna, strict deck on the final GDS | 0 over the tolerance, ratio <=220 | 0 markers, 0 over the tolerance, worst metal ratio 0 | met | scripts/checks/antenna_strict.py (antenna_strict.log, 2026-12-24 19:03) | R28 | 1f5ec9f (modified) |
| DRC, every deck that the sign-off run ran | no violation | 0 violations; ran 862 KLayout rules, density | met | sign-off drc | R28 | 1f5ec9f (modified) |
| Metal and front-end fill density, every layer | the kit's density rules | 10 of 10 layers within; closest to its minimum Metal2 36.95% (min 35%) | met | sign-off drc, drc/density.log | R28 | 1f5ec9f (modified) |
| LVS | no violation | 10 of 10 items pass; compared 147330 instances, 57996 nets and 144 ports | met | sign-off lvs | R28 | 1f5ec9f (modified) |
| Mutants caught, all | at least 85 % | 93.3 % (28 of 30) | met | sign-off mutants | R28 | 1f5ec9f (modified) |
| Mutants caught, control | at least 70 % | 90.0 % (18 of 20) | met | sign-off mutants | R28 | 1f5ec9f (modified) |
| Line coverage | at least 90 % | 99.9 % (1563 of 1564) | met | sign-off coverage | R28 | 1f5ec9f (modified) |
| Branch coverage | at least 90 % | 98.2 % (374 of 381) | met | sign-off coverage | R28 | 1f5ec9f (modified) |
| Scan shift through every chain | 0 wrong bits | 0 wrong bits in 4 chains | met | scripts/checks/scan_shift.py (check-scan.log, 2026-12-24 18:01) | R28 | 1f5ec9f (modified) |
| Four-state reset, no control output unknown | 0 | 0 unknown in 20 figures (RTL and synthesized netlist) | met | scripts/checks/reset_sim.py (check-reset.log, 2026-12-24 18:02) | R28 | 1f5ec9f (modified) |

30 targets: 30 met, 0 missed, 0 MISSING.
