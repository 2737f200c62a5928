# Release 1.1: the top with the layer mask, drawn on the released top's spare cells
include = "signoff/tkp_top.limits.toml"
design = "build/tkp_top_mask/design.json"
patience = 4

[files]
synth = "build/tkp_top_mask/1_synth.v"
odb = "build/tkp_top_mask/6_final.odb"
gds = "build/tkp_top_mask/6_final.gds"

# A metal-only change of the released top: the cells of the base layers stay as they are, in their
# places. The spares that the change wires in (build/tkp_top_mask/used_spares.txt) keep their places
# and masters too, so they need no exception: only their connections change, which no kept item
# compares.
[frozen]
start = "build/tkp_top/6_final.odb"
keep = ["base_layers", "placement", "pins", "ports", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

[[mode]]
name = "func"
sdc = ["constraints/tkp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tkp_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "tkp_slice"
lef = "build/tkp_slice/views/tkp_slice.lef"
gds = "build/tkp_slice/6_final.gds"
# The slice's own sign-off run vouches for its GDS in LVS, and its report gives the slice's power to
# the top's power and IR checks. Given as a SPICE netlist instead, the slice was flattened to 2.8 GB
# for extraction, which had not ended after 3 hours 40 minutes, and its power was left out (run R12).
lib = { slow = "build/tkp_slice/views/tkp_slice_slow.lib", typical = "build/tkp_slice/views/tkp_slice_typ.lib", fast = "build/tkp_slice/views/tkp_slice_fast.lib" }

# The kit's extra rules are left out at the top, as a release of over 10,000 cells does; each slice
# runs them on its own GDS.
[decks]
extra_rules = false

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# The reset distribution registers take the clock from their own slice's branch, so that each
# launches its slice's reset with the slice's clock (specification, Clocks, resets and modes).
# In the shift mode scan_en reaches their SE pins, which makes them port registers there.
[[timing.offset]]
name = ["u_reset_distribution.g_distribution[0].stage$_DFF_PN0_", "u_reset_distribution.g_distribution[1].stage$_DFF_PN0_",
        "u_reset_distribution.g_distribution[2].stage$_DFF_PN0_", "u_reset_distribution.g_distribution[3].stage$_DFF_PN0_"]
reason = "clocked from each slice's own branch, about 2 ns before the mean at the slow corner, to launch the slice's reset with the slice's clock"

# Clock-domain crossings (specification, Clocks and resets)
# In the shift mode test_mode bypasses both reset synchronizers, and with scan_en timed as data the
# raw resets reach every register of both domains and each slice's rst_n.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "link_rst_n"]
reason = "in test mode the tester drives both resets straight to every register and holds them steady through shift and capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_readout_fifo.write_gray", "u_readout_fifo.read_gray", "u_readout_fifo.link_fresh"]
reason = "the readout FIFO's pointers cross as Gray codes, one bit changing per step, and the link-reset flag is held until the core side has seen it; each bit goes through a two-stage tkp_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_readout_fifo.storage"]
to = ["u_readout_fifo.ro_data", "u_readout_fifo.ro_last"]
reason = "a FIFO word is read on link_clk only once the write pointer that covers it has come through the synchronizer, and it is not written again before the read pointer has come back"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_distribution.u_core_reset_sync.first_stage", "u_reset_distribution.u_core_reset_sync.second_stage"]
reason = "core reset, asserted asynchronously and released through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["link_rst_n"]
to = ["u_reset_distribution.u_link_reset_sync.first_stage", "u_reset_distribution.u_link_reset_sync.second_stage"]
reason = "link reset, asserted asynchronously and released through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_reset_distribution.g_distribution[4].stage", "u_reset_distribution.u_link_reset_sync.second_stage"]
reason = "each domain's synchronized reset clears the readout FIFO's other side through a tkp_sync2 whose input is tied high, so a reset of either domain empties both sides"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "scan data is used only in shift mode; in the functional mode scan_en holds every scan multiplexer on its functional input"

# Supply taps of the power grid, five on each TopMetal2 strap (specification, Power, fill and spares)
# Generated by flow/scripts/power_sources.py from build/tkp_top/reports/3_pdn_taps.txt
[power]
sources.VDD = [
  ["TopMetal2", 762.99, 1477.56], ["TopMetal2", 2288.98, 1477.56], ["TopMetal2", 3814.96, 1477.56], ["TopMetal2", 5340.94, 1477.56], ["TopMetal2", 6866.93, 1477.56],
  ["TopMetal2", 762.99, 1437.56], ["TopMetal2", 2288.98, 1437.56], ["TopMetal2", 3814.96, 1437.56], ["TopMetal2", 5340.94, 1437.56], ["TopMetal2", 6866.93, 1437.56],
  ["TopMetal2", 762.99, 1397.56], ["TopMetal2", 2288.98, 1397.56], ["TopMetal2", 3814.96, 1397.56], ["TopMetal2", 5340.94, 1397.56], ["TopMetal2", 6866.93, 1397.56],
  ["TopMetal2", 762.99, 1357.56], ["TopMetal2", 2288.98, 1357.56], ["TopMetal2", 3814.96, 1357.56], ["TopMetal2", 5340.94, 1357.56], ["TopMetal2", 6866.93, 1357.56],
  ["TopMetal2", 762.99, 1317.56], ["TopMetal2", 2288.98, 1317.56], ["TopMetal2", 3814.96, 1317.56], ["TopMetal2", 5340.94, 1317.56], ["TopMetal2", 6866.93, 1317.56],
  ["TopMetal2", 762.99, 1277.56], ["TopMetal2", 2288.98, 1277.56], ["TopMetal2", 3814.96, 1277.56], ["TopMetal2", 5340.94, 1277.56], ["TopMetal2", 6866.93, 1277.56],
  ["TopMetal2", 762.99, 1237.56], ["TopMetal2", 2288.98, 1237.56], ["TopMetal2", 3814.96, 1237.56], ["TopMetal2", 5340.94, 1237.56], ["TopMetal2", 6866.93, 1237.56],
  ["TopMetal2", 762.99, 1197.56], ["TopMetal2", 2288.98, 1197.56], ["TopMetal2", 3814.96, 1197.56], ["TopMetal2", 5340.94, 1197.56], ["TopMetal2", 6866.93, 1197.56],
  ["TopMetal2", 762.99, 1157.56], ["TopMetal2", 2288.98, 1157.56], ["TopMetal2", 3814.96, 1157.56], ["TopMetal2", 5340.94, 1157.56], ["TopMetal2", 6866.93, 1157.56],
  ["TopMetal2", 762.99, 1117.56], ["TopMetal2", 2288.98, 1117.56], ["TopMetal2", 3814.96, 1117.56], ["TopMetal2", 5340.94, 1117.56], ["TopMetal2", 6866.93, 1117.56],
  ["TopMetal2", 762.99, 1077.56], ["TopMetal2", 2288.98, 1077.56], ["TopMetal2", 3814.96, 1077.56], ["TopMetal2", 5340.94, 1077.56], ["TopMetal2", 6866.93, 1077.56],
  ["TopMetal2", 762.99, 1037.56], ["TopMetal2", 2288.98, 1037.56], ["TopMetal2", 3814.96, 1037.56], ["TopMetal2", 5340.94, 1037.56], ["TopMetal2", 6866.93, 1037.56],
  ["TopMetal2", 762.99, 997.56], ["TopMetal2", 2288.98, 997.56], ["TopMetal2", 3814.96, 997.56], ["TopMetal2", 5340.94, 997.56], ["TopMetal2", 6866.93, 997.56],
  ["TopMetal2", 762.99, 957.56], ["TopMetal2", 2288.98, 957.56], ["TopMetal2", 3814.96, 957.56], ["TopMetal2", 5340.94, 957.56], ["TopMetal2", 6866.93, 957.56],
  ["TopMetal2", 762.99, 917.56], ["TopMetal2", 2288.98, 917.56], ["TopMetal2", 3814.96, 917.56], ["TopMetal2", 5340.94, 917.56], ["TopMetal2", 6866.93, 917.56],
  ["TopMetal2", 762.99, 877.56], ["TopMetal2", 2288.98, 877.56], ["TopMetal2", 3814.96, 877.56], ["TopMetal2", 5340.94, 877.56], ["TopMetal2", 6866.93, 877.56],
  ["TopMetal2", 762.99, 837.56], ["TopMetal2", 2288.98, 837.56], ["TopMetal2", 3814.96, 837.56], ["TopMetal2", 5340.94, 837.56], ["TopMetal2", 6866.93, 837.56],
  ["TopMetal2", 762.99, 797.56], ["TopMetal2", 2288.98, 797.56], ["TopMetal2", 3814.96, 797.56], ["TopMetal2", 5340.94, 797.56], ["TopMetal2", 6866.93, 797.56],
  ["TopMetal2", 762.99, 757.56], ["TopMetal2", 2288.98, 757.56], ["TopMetal2", 3814.96, 757.56], ["TopMetal2", 5340.94, 757.56], ["TopMetal2", 6866.93, 757.56],
  ["TopMetal2", 762.99, 717.56], ["TopMetal2", 2288.98, 717.56], ["TopMetal2", 3814.96, 717.56], ["TopMetal2", 5340.94, 717.56], ["TopMetal2", 6866.93, 717.56],
  ["TopMetal2", 762.99, 677.56], ["TopMetal2", 2288.98, 677.56], ["TopMetal2", 3814.96, 677.56], ["TopMetal2", 5340.94, 677.56], ["TopMetal2", 6866.93, 677.56],
  ["TopMetal2", 762.99, 637.56], ["TopMetal2", 2288.98, 637.56], ["TopMetal2", 3814.96, 637.56], ["TopMetal2", 5340.94, 637.56], ["TopMetal2", 6866.93, 637.56],
  ["TopMetal2", 762.99, 597.56], ["TopMetal2", 2288.98, 597.56], ["TopMetal2", 3814.96, 597.56], ["TopMetal2", 5340.94, 597.56], ["TopMetal2", 6866.93, 597.56],
  ["TopMetal2", 762.99, 557.56], ["TopMetal2", 2288.98, 557.56], ["TopMetal2", 3814.96, 557.56], ["TopMetal2", 5340.94, 557.56], ["TopMetal2", 6866.93, 557.56],
  ["TopMetal2", 762.99, 517.56], ["TopMetal2", 2288.98, 517.56], ["TopMetal2", 3814.96, 517.56], ["TopMetal2", 5340.94, 517.56], ["TopMetal2", 6866.93, 517.56],
  ["TopMetal2", 762.99, 477.56], ["TopMetal2", 2288.98, 477.56], ["TopMetal2", 3814.96, 477.56], ["TopMetal2", 5340.94, 477.56], ["TopMetal2", 6866.93, 477.56],
  ["TopMetal2", 762.99, 437.56], ["TopMetal2", 2288.98, 437.56], ["TopMetal2", 3814.96, 437.56], ["TopMetal2", 5340.94, 437.56], ["TopMetal2", 6866.93, 437.56],
  ["TopMetal2", 762.99, 397.56], ["TopMetal2", 2288.98, 397.56], ["TopMetal2", 3814.96, 397.56], ["TopMetal2", 5340.94, 397.56], ["TopMetal2", 6866.93, 397.56],
  ["TopMetal2", 762.99, 357.56], ["TopMetal2", 2288.98, 357.56], ["TopMetal2", 3814.96, 357.56], ["TopMetal2", 5340.94, 357.56], ["TopMetal2", 6866.93, 357.56],
  ["TopMetal2", 762.99, 317.56], ["TopMetal2", 2288.98, 317.56], ["TopMetal2", 3814.96, 317.56], ["TopMetal2", 5340.94, 317.56], ["TopMetal2", 6866.93, 317.56],
  ["TopMetal2", 762.99, 277.56], ["TopMetal2", 2288.98, 277.56], ["TopMetal2", 3814.96, 277.56], ["TopMetal2", 5340.94, 277.56], ["TopMetal2", 6866.93, 277.56],
  ["TopMetal2", 762.99, 237.56], ["TopMetal2", 2288.98, 237.56], ["TopMetal2", 3814.96, 237.56], ["TopMetal2", 5340.94, 237.56], ["TopMetal2", 6866.93, 237.56],
  ["TopMetal2", 762.99, 197.56], ["TopMetal2", 2288.98, 197.56], ["TopMetal2", 3814.96, 197.56], ["TopMetal2", 5340.94, 197.56], ["TopMetal2", 6866.93, 197.56],
  ["TopMetal2", 762.99, 157.56], ["TopMetal2", 2288.98, 157.56], ["TopMetal2", 3814.96, 157.56], ["TopMetal2", 5340.94, 157.56], ["TopMetal2", 6866.93, 157.56],
  ["TopMetal2", 762.99, 117.56], ["TopMetal2", 2288.98, 117.56], ["TopMetal2", 3814.96, 117.56], ["TopMetal2", 5340.94, 117.56], ["TopMetal2", 6866.93, 117.56],
  ["TopMetal2", 762.99, 77.56], ["TopMetal2", 2288.98, 77.56], ["TopMetal2", 3814.96, 77.56], ["TopMetal2", 5340.94, 77.56], ["TopMetal2", 6866.93, 77.56],
  ["TopMetal2", 762.99, 37.56], ["TopMetal2", 2288.98, 37.56], ["TopMetal2", 3814.96, 37.56], ["TopMetal2", 5340.94, 37.56], ["TopMetal2", 6866.93, 37.56],
]
sources.VSS = [
  ["TopMetal2", 762.99, 1457.56], ["TopMetal2", 2288.98, 1457.56], ["TopMetal2", 3814.96, 1457.56], ["TopMetal2", 5340.94, 1457.56], ["TopMetal2", 6866.93, 1457.56],
  ["TopMetal2", 762.99, 1417.56], ["TopMetal2", 2288.98, 1417.56], ["TopMetal2", 3814.96, 1417.56], ["TopMetal2", 5340.94, 1417.56], ["TopMetal2", 6866.93, 1417.56],
  ["TopMetal2", 762.99, 1377.56], ["TopMetal2", 2288.98, 1377.56], ["TopMetal2", 3814.96, 1377.56], ["TopMetal2", 5340.94, 1377.56], ["TopMetal2", 6866.93, 1377.56],
  ["TopMetal2", 762.99, 1337.56], ["TopMetal2", 2288.98, 1337.56], ["TopMetal2", 3814.96, 1337.56], ["TopMetal2", 5340.94, 1337.56], ["TopMetal2", 6866.93, 1337.56],
  ["TopMetal2", 762.99, 1297.56], ["TopMetal2", 2288.98, 1297.56], ["TopMetal2", 3814.96, 1297.56], ["TopMetal2", 5340.94, 1297.56], ["TopMetal2", 6866.93, 1297.56],
  ["TopMetal2", 762.99, 1257.56], ["TopMetal2", 2288.98, 1257.56], ["TopMetal2", 3814.96, 1257.56], ["TopMetal2", 5340.94, 1257.56], ["TopMetal2", 6866.93, 1257.56],
  ["TopMetal2", 762.99, 1217.56], ["TopMetal2", 2288.98, 1217.56], ["TopMetal2", 3814.96, 1217.56], ["TopMetal2", 5340.94, 1217.56], ["TopMetal2", 6866.93, 1217.56],
  ["TopMetal2", 762.99, 1177.56], ["TopMetal2", 2288.98, 1177.56], ["TopMetal2", 3814.96, 1177.56], ["TopMetal2", 5340.94, 1177.56], ["TopMetal2", 6866.93, 1177.56],
  ["TopMetal2", 762.99, 1137.56], ["TopMetal2", 2288.98, 1137.56], ["TopMetal2", 3814.96, 1137.56], ["TopMetal2", 5340.94, 1137.56], ["TopMetal2", 6866.93, 1137.56],
  ["TopMetal2", 762.99, 1097.56], ["TopMetal2", 2288.98, 1097.56], ["TopMetal2", 3814.96, 1097.56], ["TopMetal2", 5340.94, 1097.56], ["TopMetal2", 6866.93, 1097.56],
  ["TopMetal2", 762.99, 1057.56], ["TopMetal2", 2288.98, 1057.56], ["TopMetal2", 3814.96, 1057.56], ["TopMetal2", 5340.94, 1057.56], ["TopMetal2", 6866.93, 1057.56],
  ["TopMetal2", 762.99, 1017.56], ["TopMetal2", 2288.98, 1017.56], ["TopMetal2", 3814.96, 1017.56], ["TopMetal2", 5340.94, 1017.56], ["TopMetal2", 6866.93, 1017.56],
  ["TopMetal2", 762.99, 977.56], ["TopMetal2", 2288.98, 977.56], ["TopMetal2", 3814.96, 977.56], ["TopMetal2", 5340.94, 977.56], ["TopMetal2", 6866.93, 977.56],
  ["TopMetal2", 762.99, 937.56], ["TopMetal2", 2288.98, 937.56], ["TopMetal2", 3814.96, 937.56], ["TopMetal2", 5340.94, 937.56], ["TopMetal2", 6866.93, 937.56],
  ["TopMetal2", 762.99, 897.56], ["TopMetal2", 2288.98, 897.56], ["TopMetal2", 3814.96, 897.56], ["TopMetal2", 5340.94, 897.56], ["TopMetal2", 6866.93, 897.56],
  ["TopMetal2", 762.99, 857.56], ["TopMetal2", 2288.98, 857.56], ["TopMetal2", 3814.96, 857.56], ["TopMetal2", 5340.94, 857.56], ["TopMetal2", 6866.93, 857.56],
  ["TopMetal2", 762.99, 817.56], ["TopMetal2", 2288.98, 817.56], ["TopMetal2", 3814.96, 817.56], ["TopMetal2", 5340.94, 817.56], ["TopMetal2", 6866.93, 817.56],
  ["TopMetal2", 762.99, 777.56], ["TopMetal2", 2288.98, 777.56], ["TopMetal2", 3814.96, 777.56], ["TopMetal2", 5340.94, 777.56], ["TopMetal2", 6866.93, 777.56],
  ["TopMetal2", 762.99, 737.56], ["TopMetal2", 2288.98, 737.56], ["TopMetal2", 3814.96, 737.56], ["TopMetal2", 5340.94, 737.56], ["TopMetal2", 6866.93, 737.56],
  ["TopMetal2", 762.99, 697.56], ["TopMetal2", 2288.98, 697.56], ["TopMetal2", 3814.96, 697.56], ["TopMetal2", 5340.94, 697.56], ["TopMetal2", 6866.93, 697.56],
  ["TopMetal2", 762.99, 657.56], ["TopMetal2", 2288.98, 657.56], ["TopMetal2", 3814.96, 657.56], ["TopMetal2", 5340.94, 657.56], ["TopMetal2", 6866.93, 657.56],
  ["TopMetal2", 762.99, 617.56], ["TopMetal2", 2288.98, 617.56], ["TopMetal2", 3814.96, 617.56], ["TopMetal2", 5340.94, 617.56], ["TopMetal2", 6866.93, 617.56],
  ["TopMetal2", 762.99, 577.56], ["TopMetal2", 2288.98, 577.56], ["TopMetal2", 3814.96, 577.56], ["TopMetal2", 5340.94, 577.56], ["TopMetal2", 6866.93, 577.56],
  ["TopMetal2", 762.99, 537.56], ["TopMetal2", 2288.98, 537.56], ["TopMetal2", 3814.96, 537.56], ["TopMetal2", 5340.94, 537.56], ["TopMetal2", 6866.93, 537.56],
  ["TopMetal2", 762.99, 497.56], ["TopMetal2", 2288.98, 497.56], ["TopMetal2", 3814.96, 497.56], ["TopMetal2", 5340.94, 497.56], ["TopMetal2", 6866.93, 497.56],
  ["TopMetal2", 762.99, 457.56], ["TopMetal2", 2288.98, 457.56], ["TopMetal2", 3814.96, 457.56], ["TopMetal2", 5340.94, 457.56], ["TopMetal2", 6866.93, 457.56],
  ["TopMetal2", 762.99, 417.56], ["TopMetal2", 2288.98, 417.56], ["TopMetal2", 3814.96, 417.56], ["TopMetal2", 5340.94, 417.56], ["TopMetal2", 6866.93, 417.56],
  ["TopMetal2", 762.99, 377.56], ["TopMetal2", 2288.98, 377.56], ["TopMetal2", 3814.96, 377.56], ["TopMetal2", 5340.94, 377.56], ["TopMetal2", 6866.93, 377.56],
  ["TopMetal2", 762.99, 337.56], ["TopMetal2", 2288.98, 337.56], ["TopMetal2", 3814.96, 337.56], ["TopMetal2", 5340.94, 337.56], ["TopMetal2", 6866.93, 337.56],
  ["TopMetal2", 762.99, 297.56], ["TopMetal2", 2288.98, 297.56], ["TopMetal2", 3814.96, 297.56], ["TopMetal2", 5340.94, 297.56], ["TopMetal2", 6866.93, 297.56],
  ["TopMetal2", 762.99, 257.56], ["TopMetal2", 2288.98, 257.56], ["TopMetal2", 3814.96, 257.56], ["TopMetal2", 5340.94, 257.56], ["TopMetal2", 6866.93, 257.56],
  ["TopMetal2", 762.99, 217.56], ["TopMetal2", 2288.98, 217.56], ["TopMetal2", 3814.96, 217.56], ["TopMetal2", 5340.94, 217.56], ["TopMetal2", 6866.93, 217.56],
  ["TopMetal2", 762.99, 177.56], ["TopMetal2", 2288.98, 177.56], ["TopMetal2", 3814.96, 177.56], ["TopMetal2", 5340.94, 177.56], ["TopMetal2", 6866.93, 177.56],
  ["TopMetal2", 762.99, 137.56], ["TopMetal2", 2288.98, 137.56], ["TopMetal2", 3814.96, 137.56], ["TopMetal2", 5340.94, 137.56], ["TopMetal2", 6866.93, 137.56],
  ["TopMetal2", 762.99, 97.56], ["TopMetal2", 2288.98, 97.56], ["TopMetal2", 3814.96, 97.56], ["TopMetal2", 5340.94, 97.56], ["TopMetal2", 6866.93, 97.56],
  ["TopMetal2", 762.99, 57.56], ["TopMetal2", 2288.98, 57.56], ["TopMetal2", 3814.96, 57.56], ["TopMetal2", 5340.94, 57.56], ["TopMetal2", 6866.93, 57.56],
  ["TopMetal2", 762.99, 17.56], ["TopMetal2", 2288.98, 17.56], ["TopMetal2", 3814.96, 17.56], ["TopMetal2", 5340.94, 17.56], ["TopMetal2", 6866.93, 17.56],
]
