Hand-off to chip integration
============================

Each level goes to the chip team as one folder, ``build/handoff/tkp_slice`` and
``build/handoff/tkp_top``, made from the level's final database by ``make handoff``. The views are
built and never committed. ``make handoff RUN=R18`` names the run in the checklists, and a build
in another folder is handed off with ``BUILD``. Every step depends on the final files that it
reads, so a new final database, a new sign-off run or a changed script makes the affected views
again. A view or report that cannot be made fails the target and leaves no file behind.

Views
-----

Each file is named after its level (``tkp_top.gds``, ``tkp_top_slow.lib`` and so on).

=======================  ============================================  ======  ============================================
File                     Made by                                       Corner  Rests on
=======================  ============================================  ======  ============================================
LEVEL.gds                the final stage (``6_final.gds``), copied     none    the kit's cell and SRAM layouts, and at the
                                                                               top the slice's own GDS
LEVEL.lef                ``final_views.tcl``                           slow    the final database, its fill rows and the
                         (``write_abstract_lef``), checked by                  antenna values of the cells behind each pin
                         ``handoff_lef.tcl``
LEVEL_CORNER.lib         ``final_views.tcl``                           each    the corner's final SPEF, the functional mode
                         (``write_timing_model``), one corner a                and the built clock tree
                         session
LEVEL.v, LEVEL.pg.v      ``handoff_netlist.tcl`` (``write_verilog``,   none    the final database, fill and decap cells
                         the second with ``-include_pwr_gnd``)                 left out as in ``6_final.v``
LEVEL.cdl                ``cdl.tcl`` for the slice,                    none    the kit's cell CDL, the SRAMs as black boxes
                         ``handoff_cdl.tcl`` for the top                       with the kit's pin order
LEVEL_CORNER.spef        the final stage (``6_final_CORNER.spef``),    each    the platform's nominal extraction rules,
                         copied                                                capacitance scaled by 12% either way
LEVEL.MODE.sdc           the SDC files of each mode in the sign-off    none    the sign-off command's ``sdc.tcl``, which
                         configuration, as its run read them                   they source for the port budgets
LEVEL.MODE.resolved.sdc  ``handoff_timing.tcl`` (``write_sdc``)        slow    the slow corner's choice of reference pin
SHA256SUMS               ``sha256sum`` over the folder                 none
=======================  ============================================  ======  ============================================

The abstract is the one the level above was built with. The hand-off checks it against the
database before copying it: every pin must be there, a pin whose net reaches a cell input must
carry ANTENNAGATEAREA and one that reaches a driver or diode ANTENNADIFFAREA, and every layer that
holds fill must have obstructions. Each supply net's pin shapes must be exactly the straps of
its pin layer that run the level's length or height (the top's TopMetal2, the slice's TopMetal1),
whole, with no obstruction over them. The check's output is ``reports/abstract.txt``, whose CHECK
lines the checklist reads. An abstract written before the antenna values were added (run R17 and
earlier) fails it, as does one written before the supply straps were given whole (run R21 and
earlier), or one with a strap cut out.

The top's CDL holds the top, the slice's subcircuit from the slice's own CDL, and one black box
for each SRAM, so that it is complete for LVS of the chip. The SDC files copied are those that
the sign-off run read, compared by digest with the inputs that its report records. They source
the sign-off command's helper for the mean clock arrival, so we also give each mode's SDC as the
timer wrote it back, with the reference pin of every budget in place, for use without that
command.

Reports
-------

======================================  ========================================================  =============
Report                                  Made by                                                   Corner
======================================  ========================================================  =============
reports/timing/LEVEL.MODE.CORNER.txt    ``handoff_timing.tcl``: worst and total negative slack,   one a session
                                        ten worst setup and ten worst hold paths
reports/timing.txt                      the sessions' slack beside the sign-off run's             all three
reports/power.txt                       the sign-off run's power check                            typical
reports/ir.txt, reports/ir/RAIL.png     the sign-off run's ir check, and a map drawn from the     typical
                                        solver's voltage file of each rail
reports/drc.txt, reports/drc/           the sign-off run's drc check and its marker files         none
reports/lvs.txt, reports/lvs/           the sign-off run's lvs check and its extraction log       none
reports/antenna.txt                     the sign-off run's antenna check and the strict deck's    none
                                        result
reports/antenna_strict.log              ``scripts/checks/antenna_strict.py`` on the level's GDS,  none
                                        with its markers in ``reports/antenna_strict/``
reports/abstract.txt                    ``handoff_lef.tcl``                                       none
checklist.md                            ``handoff_checklist.py``, with its sources in             none
                                        ``reports/checklist.txt``
======================================  ========================================================  =============

The timing sessions read ``6_final.odb``, the final stage's SPEF of the corner and the mode's
SDC, with the SRAMs' Liberty from the kit and at the top the slice's Liberty views. The sign-off
run extracts its own parasitics, so ``timing.txt`` shows both figures for each mode and corner. A
difference of a few picoseconds between them is normal.

Each drop map shows the worst drop in each bin of at least 8 um, with white where no cell is,
and a square on the worst pin. At the top each slice is a single load point at its centre that
carries the power of the slice's own run, so the drop inside a slice is in the slice's map.

The strict antenna deck takes half an hour or more at the top and runs with the check's own four
threads. It is run by the hand-off because the check keeps its marker database only in a work
folder that it is given.

Checklist
---------

``checklist.md`` lists every target of the specification for the level, as in the README's table
of targets, with its bound, the measured figure, the check that measured it, the run and the
commit. Bounds come from the locked limits, from the sign-off run's items or from the project
check's own CHECK line. Figures come from the sign-off report (``build/signoff/LEVEL/report.json``,
with ``drc/density.log`` for the fill density) and from the output of the project's checks. The
checks print their results, so ``make signoff``'s output of each must be kept as
``build/check-NAME.log`` (scan, reset, flat, layout, antenna), or named with ``CHECK_LOGS``. The
strict deck's result is the hand-off's own run. A figure that neither source gives is written as
MISSING, never filled in by hand, and ``reports/checklist.txt`` names its missing source.

The commit is ``git rev-parse --short HEAD`` of the checkout, marked as modified when the work
tree differs from it, together with the commit that the sign-off report records, if any. The
checklist stops with an error when a file that the sign-off run read (the final GDS and database,
the SDC, and at the top the slice's views) differs from the one handed off, because the report's
figures would then belong to other files. A check log carries no digest, so its date is given
beside each figure that it supplies.

Estimates
---------

The kit gives Liberty for both SRAMs (512x32 and 256x16) at all three corners, so no timing
figure rests on a typical-only view. The figures below rest on the SRAMs' abstracts, on their
typical power data, or on the slice's abstract views, and are estimates.

==============================  ======================================================================
Figure                          Rests on
==============================  ======================================================================
Workload power                  the typical corner alone, and the SRAMs' per-access scalar energies
                                with no power on their output pins; glitch power is left out
Static IR drop, VDD and VSS     that power, with each SRAM a load at its supply pins; the SRAMs' own
                                grid is not modelled
Fast-corner slack at an SRAM    the SRAMs' fast view at -55 C, where the cells' fast view is at -40 C
Slack of the top                the slice's Liberty views (a timing model at each corner); check-flat
                                gives the figure across the hierarchy
Antenna, sign-off check         the SRAMs' antenna values in the kit's LEF, and at the top the slice's
                                abstract
DRC and LVS                     nothing inside the SRAMs, which are black boxes taken as the kit gives
                                them; at the top the slice is vouched for by its own run
==============================  ======================================================================

The checklist marks the power and IR rows with the corner that they were taken at. The strict
antenna deck reads the whole GDS, SRAM layouts included, so its figure does not rest on the
abstracts.
