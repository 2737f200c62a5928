# tkp_slice hand-off checklist

- Run: R27
- Checkout: a942efe
- Sign-off report: build/signoff/tkp_slice/report.json, signoff 1.6d, verdict PASS, release false, not run: none, no commit recorded
- Sign-off inputs: 5 files as the sign-off run read them (build/tkp_slice/1_synth.v, build/tkp_slice/6_final.gds, build/tkp_slice/6_final.odb, constraints/tkp_slice.func.sdc, constraints/tkp_slice.shift.sdc)
- Check logs: check-scan.log (2026-12-24 07:28), check-reset.log (2026-12-24 07:29), check-flat.log (2026-12-24 07:31), check-layout.log (2026-12-24 07:30), check-antenna.log (2026-12-24 08:02), antenna_strict.log (2026-12-24 07:51), abstract.txt (2026-12-24 07:39)
- Workload power: 52.3 mW (sign-off power; estimate, power at typ_1p20V_25C)

| Target | Bound | Measured | State | Measured by | Run | Commit |
|---|---|---|---|---|---|---|
| Samples a cycle (bench, workload) | at least 2.0 | 2 | met | sign-off goals | R27 | a942efe |
| Last sample to last tracklet, cycles | at most 34 | 31 | met | sign-off goals | R27 | a942efe |
| Die area, um2 (outline fixed at RTL freeze) | at most 2233900 | 2233820.333 | met | sign-off goals | R27 | a942efe |
| Logic cells, buffers and ties aside | at most 48000 (planned 32000) | 46265 | met | sign-off size | R27 | a942efe |
| Clock clk period, ns | at most 8.333 | 8.333 | met | sign-off sdc | R27 | a942efe |
| Slack after routing, setup, func | at least 0 ns | +0.061 ns (setup, slow_1p08V_125C), 3 checks | met | sign-off slack | R27 | a942efe |
| Slack after routing, hold, func | at least 0 ns | +0.016 ns (hold, fast_1p32V_m40C), 3 checks | met | sign-off slack | R27 | a942efe |
| Slack after routing, recovery, removal, outputs and pulse width, func | at least 0 ns | +0.128 ns (output_hold, fast_1p32V_m40C), 15 checks | met | sign-off slack | R27 | a942efe |
| Slack after routing, setup, shift | at least 0 ns | +24.354 ns (setup, slow_1p08V_125C), 3 checks | met | sign-off slack | R27 | a942efe |
| Slack after routing, hold, shift | at least 0 ns | +0.016 ns (hold, fast_1p32V_m40C), 3 checks | met | sign-off slack | R27 | a942efe |
| Slack after routing, recovery, removal, outputs and pulse width, shift | at least 0 ns | +0.128 ns (output_hold, fast_1p32V_m40C), 15 checks | met | sign-off slack | R27 | a942efe |
| Slew, load and fanout | Liberty's and the SDC's limits | 19 of 19 items pass | met | sign-off electrical | R27 | a942efe |
| Utilization (specification's definition), % | 50..54 | 52.83 | met | scripts/checks/layout_figures.py (check-layout.log, 2026-12-24 07:30) | R27 | a942efe |
| Decap, % of cell area | >=5 | 5.42 | met | scripts/checks/layout_figures.py (check-layout.log, 2026-12-24 07:30) | R27 | a942efe |
| Spare cells, % of instances | >=1.5 | 1.64 | met | scripts/checks/layout_figures.py (check-layout.log, 2026-12-24 07:30) | R27 | a942efe |
| Spare cells, farthest cell from one, um | <=200 | 104.60 | met | scripts/checks/layout_figures.py (check-layout.log, 2026-12-24 07:30) | R27 | a942efe |
| Abstract, every supply strap a whole pin clear of obstructions | 0 | 0 straps missing or covered, 4 figures (VDD and VSS) | met | flow/scripts/handoff_lef.tcl (abstract.txt, 2026-12-24 07:39) | R27 | a942efe |
| Static IR drop, VDD, at the workload's power | at most 0.6 % | 0.037 % (0.443 mV) at 52.3 mW; estimate, power at typ_1p20V_25C | met | sign-off ir and power | R27 | a942efe |
| Static IR drop, VSS, at the workload's power | at most 0.6 % | 0.029 % (0.354 mV) at 52.3 mW; estimate, power at typ_1p20V_25C | met | sign-off ir and power | R27 | a942efe |
| Antenna, sign-off check on the final database | zero | 0 nets break an antenna rule | met | sign-off antenna | R27 | a942efe |
| Antenna, strict deck on the final GDS | 0 over the tolerance, ratio <=220 | 8 markers, 0 over the tolerance, worst metal ratio 200.393 | met | scripts/checks/antenna_strict.py (antenna_strict.log, 2026-12-24 07:51) | R27 | a942efe |
| DRC, every deck that the sign-off run ran | no violation | 0 violations; ran 862 KLayout rules, density | met | sign-off drc | R27 | a942efe |
| Metal and front-end fill density, every layer | the kit's density rules | 10 of 10 layers within; closest to its minimum Activ 37.06% (min 35%) | met | sign-off drc, drc/density.log | R27 | a942efe |
| LVS | no violation | 10 of 10 items pass; compared 146560 instances, 57491 nets and 144 ports | met | sign-off lvs | R27 | a942efe |
| Mutants caught, all | at least 85 % | 93.3 % (28 of 30) | met | sign-off mutants | R27 | a942efe |
| Mutants caught, control | at least 70 % | 100.0 % (20 of 20) | met | sign-off mutants | R27 | a942efe |
| Line coverage | at least 90 % | 99.9 % (1554 of 1555) | met | sign-off coverage | R27 | a942efe |
| Branch coverage | at least 90 % | 98.1 % (371 of 378) | met | sign-off coverage | R27 | a942efe |
| Scan shift through every chain | 0 wrong bits | 0 wrong bits in 4 chains | met | scripts/checks/scan_shift.py (check-scan.log, 2026-12-24 07:28) | R27 | a942efe |
| Four-state reset, no control output unknown | 0 | 0 unknown in 20 figures (RTL and synthesized netlist) | met | scripts/checks/reset_sim.py (check-reset.log, 2026-12-24 07:29) | R27 | a942efe |

30 targets: 30 met, 0 missed, 0 MISSING.
