diff --git a/model/gen_cases.py b/model/gen_cases.py
index e745204..a733c74 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -988,6 +988,10 @@ def write_top_case(out, name, stim, fit_entries, exact, reset_checks=None):
     for index, scenario in enumerate(getattr(stim, "scenarios", [])):
         if scenario.check is not None and not scenario.check(model.trg_words[index]):
             raise SystemExit(f"top/{name}: scenario {index} gives trigger word {model.trg_words[index]:04x}")
+    for word, (min_layers, mask) in zip(model.trg_words, model.log["matcher_registers"]):
+        needed = 4 if min_layers == 4 else 3
+        if (word >> 11) & mask or (4 - bin(mask).count("1") < needed and word >> 8):
+            raise SystemExit(f"top/{name}: trigger word {word:04x} at layer_mask {mask:x}, min_layers {min_layers}")
     folder = os.path.join(out, "top", name)
     write_mem(os.path.join(folder, "stim.mem"), [c.pack() for c in cycles], 34)
     write_mem(os.path.join(folder, "link.mem"), [c.pack() for c in links], 1)
@@ -1109,8 +1113,10 @@ class MatchTrack(Track):
 
 
 class MatchScenario:
-    def __init__(self, tracks, slice_writes=(), top_writes=(), threshold_from_best=None, check=None):
+    def __init__(self, tracks, slice_writes=(), top_writes=(), threshold_from_best=None, check=None,
+                 layer_gaps=None):
         self.tracks = tracks
+        self.layer_gaps = layer_gaps
         self.slice_writes = list(slice_writes)
         self.top_writes = list(top_writes)
         self.threshold_from_best = threshold_from_best
@@ -1195,15 +1201,18 @@ def match_scenarios():
     ]
 
 
-def top_match(fit_entries, seed, gap=400):
-    scenarios = match_scenarios()
+def top_match(fit_entries, seed, gap=400, name="match", scenarios=None, accepted=(0, 4, 9), opening=(),
+              closing=(), first_event=600):
+    scenarios = scenarios or match_scenarios()
 
     def build(tables):
         rng = random.Random(seed)
         stim = TopStimulus()
         stim.reset_low.update(range(0, 6))
         stim.link_reset_low.update(range(0, 5))
-        stim.cursor = 600
+        if stim.sequence(20, opening) > first_event - 400:
+            raise SystemExit(f"top/{name}: the opening packets do not fit before the first event")
+        stim.cursor = first_event
         for index, scenario in enumerate(scenarios):
             before = stim.cursor - gap + 110
             cycle = top_setup(stim, before, scenario.slice_writes, scenario.top_writes)
@@ -1214,13 +1223,14 @@ def top_match(fit_entries, seed, gap=400):
                     cycle = top_setup(stim, cycle, (), [(tkp.TOP_LL_THRESHOLD_HIGH, threshold >> 8),
                                                         (tkp.TOP_LL_THRESHOLD_LOW, threshold & 0xFF)])
                 if cycle > stim.cursor + 120:
-                    raise SystemExit(f"top/match: table writes of scenario {index} do not fit before it")
+                    raise SystemExit(f"top/{name}: table writes of scenario {index} do not fit before it")
             stim.event([event_raw(layer_tracks, rng) for layer_tracks in
-                        [[t for t in scenario.tracks if k in t.layers] for k in range(4)]], gap_after=gap)
-        for number in (0, 4, 9):
+                        [[t for t in scenario.tracks if k in t.layers] for k in range(4)]], gap_after=gap,
+                       layer_gaps=scenario.layer_gaps)
+        for number in accepted:
             stim.decision(stim.closes[number] + 60, number, True)
         for number in range(stim.number):
-            if number not in (0, 4, 9):
+            if number not in accepted:
                 stim.decision(stim.closes[number] + 80, number, False)
         return stim
 
@@ -1230,6 +1240,7 @@ def top_match(fit_entries, seed, gap=400):
     model = tkp.run_top(cycles, links, fit_entries)
     events = model.log["event_tracklets"]
     t_ref = 10
+    registers = tkp.Top()
     current_geometry = {}
     current_likelihood = {}
     tables = []
@@ -1237,6 +1248,8 @@ def top_match(fit_entries, seed, gap=400):
         for address, data in scenario.slice_writes:
             if address == tkp.SLICE_T_REF:
                 t_ref = data
+        for address, data in scenario.top_writes:
+            registers.write_top_register(address, data)
         _cycle, _number, words, _details = events[index]
         geometry = {}
         likelihood = {}
@@ -1249,7 +1262,8 @@ def top_match(fit_entries, seed, gap=400):
                 l_address = (layer << 6) | (fields["charge"] >> 2)
                 geometry[g_address] = default_geometry(g_address)
                 likelihood[l_address] = default_likelihood(l_address)
-                track = min(scenario.tracks, key=lambda t: abs(t.position + t.slope * t_ref - fields["position"]))
+                track = min((t for t in scenario.tracks if layer in t.layers),
+                            key=lambda t: abs(t.position + t.slope * t_ref - fields["position"]))
                 if layer not in track.shifts and not track.likelihood:
                     continue
                 expected = track.position + track.slope * t_ref if track.anchor is None else track.anchor
@@ -1261,7 +1275,7 @@ def top_match(fit_entries, seed, gap=400):
                     targets[(layer, g_address)] = target
                 if layer in track.likelihood:
                     if designed.get(l_address, track.likelihood[layer]) != track.likelihood[layer]:
-                        raise SystemExit(f"top/match: scenario {index} wants two values at likelihood {l_address}")
+                        raise SystemExit(f"top/{name}: scenario {index} wants two values at likelihood {l_address}")
                     designed[l_address] = track.likelihood[layer]
                     likelihood[l_address] = track.likelihood[layer]
         changed_geometry = {a: v for a, v in geometry.items() if current_geometry.get(a) != v}
@@ -1271,7 +1285,9 @@ def top_match(fit_entries, seed, gap=400):
         threshold = None
         if scenario.threshold_from_best is not None:
             details = {}
-            tkp.trigger_word(words, 0, current_geometry, current_likelihood, 32, 3, 0, details=details)
+            unmasked = [[] if (registers.layer_mask >> k) & 1 else w for k, w in enumerate(words)]
+            tkp.trigger_word(unmasked, 0, current_geometry, current_likelihood, registers.window,
+                             registers.min_layers, 0, details=details)
             threshold = details["best_sum"] + scenario.threshold_from_best
         tables.append((changed_geometry, changed_likelihood, threshold))
 
@@ -1282,12 +1298,104 @@ def top_match(fit_entries, seed, gap=400):
     stim.sequence(stim.cursor, [("read", tkp.TARGET_TOP, tkp.TOP_EVENT_COUNT),
                                 ("read", tkp.TARGET_GEOMETRY, last_geometry),
                                 ("read", tkp.TARGET_LIKELIHOOD, last_likelihood),
-                                ("read", tkp.TARGET_TOP, tkp.TOP_CMD_ERROR_COUNT)])
+                                ("read", tkp.TARGET_TOP, tkp.TOP_CMD_ERROR_COUNT), *closing])
     stim.idle(100)
     stim.scenarios = scenarios
     return stim
 
 
+def layer_register(mask, min_layers):
+    return (tkp.TOP_MIN_LAYERS, (mask << 4) | min_layers)
+
+
+def grouped(layers, count):
+    return lambda w: (w >> 11) & 15 == layers and (w >> 8) & 7 == count and w >> 15 == 1
+
+
+def ungrouped(w):
+    return w >> 8 == 0
+
+
+def one_point(likelihood=None):
+    """One track that every layer projects to the same point, so four equal P reach the matcher in one cycle."""
+    return [MatchTrack(128 * 12, 0, 400, shifts={k: 0 for k in range(4)}, likelihood=likelihood)]
+
+
+def three_layers():
+    return MatchTrack(128 * 9 + 64, 2, 380, layers=[0, 1, 3], shifts={0: 0, 1: 0, 3: 0})
+
+
+def crowded_layers():
+    """Four tracklets in every layer: one track projected to a point in all layers, and twelve lone tracklets
+    whose projections lie 270 units apart, beyond the window of 32."""
+    tracks = [MatchTrack(128 * 2 + 64, 0, 350, shifts={k: 0 for k in range(4)})]
+    targets = iter(range(800, 4000, 270))
+    for k in range(4):
+        for pad in (8, 14, 20):
+            position = 128 * pad + 64
+            tracks.append(MatchTrack(position, 0, 350, layers=[k], shifts={k: next(targets) - position}))
+    return tracks
+
+
+# The electron threshold stays 0 unless a scenario sets it, so bit 15 shows whether any group is valid
+MASK_OPEN = [(tkp.TOP_WINDOW, 32), (tkp.TOP_LL_THRESHOLD_HIGH, 0), (tkp.TOP_LL_THRESHOLD_LOW, 0)]
+MASK_LIKELIHOOD = {0: 500, 1: 600, 2: 700, 3: 900}
+
+
+def mask_scenarios():
+    return [
+        # Every single layer masked, then layer 3 and the others with four layers needed
+        MatchScenario(one_point(), top_writes=MASK_OPEN + [layer_register(0, 3)], check=grouped(15, 4)),
+        *[MatchScenario(one_point(), top_writes=[layer_register(1 << k, 3)], check=grouped(15 ^ (1 << k), 3))
+          for k in range(4)],
+        *[MatchScenario(one_point(), top_writes=[layer_register(1 << k, 4)], check=ungrouped) for k in (3, 0, 1, 2)],
+        MatchScenario(one_point(), top_writes=[layer_register(0, 4)], check=grouped(15, 4)),
+        # The masked layer closes 150 cycles after the others, and the trigger word waits for it
+        *[MatchScenario(one_point(), top_writes=[layer_register(1 << k, 3)], check=grouped(15 ^ (1 << k), 3),
+                        layer_gaps={(k, tkp.SAMPLE_WORDS - 1): 150}) for k in (3, 0)],
+        # Two and three layers masked, and all four
+        *[MatchScenario(one_point(), top_writes=[layer_register(mask, 3)], check=ungrouped)
+          for mask in (0b0011, 0b0101, 0b0110, 0b1001, 0b1010, 0b1100, 0b0111, 0b1011, 0b1101, 0b1110, 0b1111)],
+        # A masked layer adds nothing to the sum: a threshold at the sum of the other three, then one above it
+        *[MatchScenario(one_point(MASK_LIKELIHOOD), top_writes=[layer_register(1 << k, 3)],
+                        threshold_from_best=above, check=lambda w, e=int(not above): w >> 15 == e)
+          for k in (3, 0) for above in (0, 1)],
+        # A mask on a layer without tracklets changes nothing, on one with them it breaks the group
+        MatchScenario([three_layers()], top_writes=MASK_OPEN + [layer_register(0b0100, 3)], check=grouped(0b1011, 3)),
+        MatchScenario([three_layers()], top_writes=[layer_register(0b0010, 3)], check=ungrouped),
+        # Sixteen tracklets that reach the matcher over several cycles, a masked layer among them
+        MatchScenario(crowded_layers(), top_writes=[layer_register(0, 3)], check=grouped(15, 4)),
+        MatchScenario(crowded_layers(), top_writes=[layer_register(0b0001, 3)], check=grouped(0b1110, 3)),
+        MatchScenario(crowded_layers(), top_writes=[layer_register(0b1000, 4)], check=ungrouped),
+        MatchScenario(crowded_layers(), top_writes=[layer_register(0b0110, 3)], check=ungrouped),
+        # Bit 3 is not part of min_layers, and values other than 3 and 4 act as 3 beside a mask
+        MatchScenario([three_layers()], top_writes=[(tkp.TOP_MIN_LAYERS, 0x0C)], check=ungrouped),
+        MatchScenario(one_point(), top_writes=[(tkp.TOP_MIN_LAYERS, 0x1F)], check=grouped(0b1110, 3)),
+        MatchScenario(one_point(), top_writes=[(tkp.TOP_MIN_LAYERS, 0x20)], check=grouped(0b1101, 3)),
+        MatchScenario(one_point(), top_writes=[(tkp.TOP_MIN_LAYERS, 0x4A)], check=grouped(0b1011, 3)),
+        MatchScenario(one_point(), top_writes=[layer_register(0, 3)], check=grouped(15, 4)),
+    ]
+
+
+# Register 1 written with every field pattern and read back, with the registers beside it
+MASK_READBACK = [0xFF, 0xA5, 0x5A, 0x08, 0x10, 0x20, 0x40, 0x80, 0x07, 0x00, 0xF0]
+
+
+def top_mask(fit_entries, seed):
+    read_layers = ("read", tkp.TARGET_TOP, tkp.TOP_MIN_LAYERS)
+    opening = []
+    for value in MASK_READBACK:
+        opening += [("write", tkp.TARGET_TOP, tkp.TOP_MIN_LAYERS, value), read_layers]
+    opening += [("write", tkp.TARGET_TOP, tkp.TOP_WINDOW, 0x2A),
+                ("write", tkp.TARGET_TOP, tkp.TOP_LL_THRESHOLD_HIGH, 0x0F),
+                ("write", tkp.TARGET_TOP, tkp.TOP_LL_THRESHOLD_LOW, 0x5A)]
+    opening += [("read", tkp.TARGET_TOP, address) for address in (0, 1, 2, 3)]
+    opening += [("write", tkp.TARGET_TOP, tkp.TOP_MIN_LAYERS, 0x9C), read_layers,
+                ("read", tkp.TARGET_TOP, tkp.TOP_WINDOW)]
+    return top_match(fit_entries, seed, name="mask", scenarios=mask_scenarios(), accepted=(5, 13, 31),
+                     opening=opening, closing=[read_layers], first_event=1600)
+
+
 def short_fit_raw(candidates, peak=400):
     """raw[bin][pad] with two-hit candidates (entry, bin, step): one peak at the entry's middle pad in
     bins t and t + 1, the second moved by `step` in 1/128 pad through one neighbour, and zeros elsewhere."""
@@ -1761,6 +1869,113 @@ def top_resets(fit_entries, seed):
     return stim
 
 
+# Events follow each other at the full rate through a core reset, a link reset and a second core reset,
+# while register 1 is written between events. Event n of every epoch has the same samples and opens the
+# same number of cycles into its epoch, so every opening of a number stores the same words.
+TRAFFIC_PERIOD = 246
+TRAFFIC_THRESHOLD = 0x0A00
+
+# Per epoch: events, register 1 values by the index of the event they precede, and accepted indices.
+# The last event of the first two epochs is cut by a core reset.
+TRAFFIC_EVENTS = [11, 13, 6]
+TRAFFIC_MASKS = [
+    {1: 0x13, 3: 0x83, 4: 0x33, 6: 0x04, 7: 0x44, 8: 0x03, 9: 0x64},
+    {2: 0x23, 4: 0x04, 5: 0x14, 9: 0x93, 10: 0x03, 11: 0x84},
+    {3: 0x54, 4: 0x00, 5: 0x13},
+]
+
+# A reply still waiting behind a record when the core reset comes is lost, so the writes late in the
+# first two epochs are not read back
+TRAFFIC_READS = [{1, 3, 4, 6, 7}, {2, 4, 5, 9}, {3, 4, 5}]
+TRAFFIC_ACCEPTED = [{3, 7}, {1, 5, 9}, {1, 4}]
+TRAFFIC_LINK_RESET = 6
+TRAFFIC_LINK_MASK = 0x43
+TRAFFIC_FIRST_WRITE = 0x23
+
+
+def traffic_tracks(rng):
+    tracks = [Track(128 * rng.randrange(2, 10) + 64, rng.randrange(-4, 5), rng.randrange(250, 450))]
+    if rng.random() < 0.6:
+        tracks.append(Track(128 * rng.randrange(13, 22) + 64, rng.randrange(-4, 5), rng.randrange(250, 450)))
+    for track in tracks:
+        if rng.random() < 0.3:
+            track.layers = sorted(rng.sample(range(4), 3))
+    return tracks
+
+
+def top_mask_traffic_stim(fit_entries, seed, first_event=1500):
+    rng = random.Random(seed)
+    stim = TopStimulus()
+    stim.reset_low.update(range(0, 6))
+    stim.link_reset_low.update(range(0, 5))
+    streams = [top_event_raws(traffic_tracks(rng), rng) for _ in range(max(TRAFFIC_EVENTS))]
+    threshold = [("write", tkp.TARGET_TOP, tkp.TOP_LL_THRESHOLD_HIGH, TRAFFIC_THRESHOLD >> 8),
+                 ("write", tkp.TARGET_TOP, tkp.TOP_LL_THRESHOLD_LOW, TRAFFIC_THRESHOLD & 0xFF)]
+    read_layers = ("read", tkp.TARGET_TOP, tkp.TOP_MIN_LAYERS)
+
+    def epoch(start, index, cut):
+        stim.cursor = start
+        numbers = [stim.event(streams[stim.number], gap_after=TRAFFIC_PERIOD - tkp.SAMPLE_WORDS)
+                   for _ in range(TRAFFIC_EVENTS[index])]
+        masks = TRAFFIC_MASKS[index]
+        for position, number in enumerate(numbers[:-1] if cut else numbers):
+            close = stim.closes[number]
+            stim.decision(close + 60, number, position in TRAFFIC_ACCEPTED[index])
+            if position + 1 in masks:
+                cycle = stim.write(close + 100, tkp.TARGET_TOP, tkp.TOP_MIN_LAYERS, masks[position + 1])
+                if position + 1 in TRAFFIC_READS[index]:
+                    stim.read(cycle + 12, tkp.TARGET_TOP, tkp.TOP_MIN_LAYERS)
+        if not cut:
+            return numbers, None
+
+        # rst_n low for four cycles 100 cycles into the last event, whose later samples are not sent
+        reset = stim.opens[numbers[-1]] + 100
+        stim.reset_low.update(range(reset, reset + 4))
+        for layer in range(4):
+            for cycle in [c for c in stim.samples[layer] if c >= reset]:
+                del stim.samples[layer][cycle]
+        stim.number = 0
+        return numbers, reset + 4 + tkp.CORE_RELEASE_CYCLES
+
+    # Epoch 0, ended by a core reset inside an event and a record
+    stim.sequence(20, threshold)
+    _numbers, first = epoch(first_event, 0, cut=True)
+
+    # A register 1 write that starts in the first cycle out of reset is ignored, as every byte is
+    # until the decoder has seen cmd_valid low
+    for offset, byte in enumerate([tkp.TARGET_TOP, 0x00, tkp.TOP_MIN_LAYERS, 0xF4]):
+        stim.cmd[first + offset] = byte
+    stim.sequence(first + 10, [read_layers] + threshold)
+
+    # Epoch 1, with a link reset between two events during a record. Register 1 is written while the
+    # link is in reset and read in the first cycle after the link domain leaves it.
+    numbers, released = epoch(first, 1, cut=True)
+    close = stim.closes[numbers[TRAFFIC_LINK_RESET]]
+    link_start = link_cycle_at(close + 65)
+    stim.link_reset_low.update(range(link_start, link_start + 30))
+    stim.write(close + 70, tkp.TARGET_TOP, tkp.TOP_MIN_LAYERS, TRAFFIC_LINK_MASK)
+    link_first = int((tkp.LINK_OFFSET_NS + (link_start + 31) * tkp.LINK_PERIOD_NS) / tkp.CORE_PERIOD_NS) + 1
+    stim.read(link_first, tkp.TARGET_TOP, tkp.TOP_MIN_LAYERS)
+    first = released
+
+    # Epoch 2: cmd_valid is low in the first cycle out of reset, so a write from the second is taken
+    stim.write(first + 1, tkp.TARGET_TOP, tkp.TOP_MIN_LAYERS, TRAFFIC_FIRST_WRITE)
+    stim.sequence(first + 10, [read_layers] + threshold)
+    epoch(first, 2, cut=False)
+
+    for m in range(link_cycle_at(first_event), link_cycle_at(stim.cursor + 1500)):
+        if rng.random() < 0.05 and m not in stim.link_reset_low:
+            stim.ro_low.add(m)
+    stim.idle(1500)
+    stim.sequence(stim.cursor, [read_layers, ("read", tkp.TARGET_TOP, tkp.TOP_EVENT_COUNT)])
+    stim.idle(100)
+    return stim
+
+
+def top_mask_traffic(fit_entries, seed):
+    return with_tables(top_mask_traffic_stim, fit_entries, seed, table_start=60)
+
+
 TOP_CASES = {
     "workload": (top_workload, False),
     "match": (top_match, True),
@@ -1769,6 +1984,8 @@ TOP_CASES = {
     "fits": (top_fits, True),
     "handover": (top_handover, True),
     "tables": (top_tables, False),
+    "mask": (top_mask, True),
+    "mask_traffic": (top_mask_traffic, False),
 }
 
 
diff --git a/model/tkp_model.py b/model/tkp_model.py
index a6a04af..8586ce9 100644
--- a/model/tkp_model.py
+++ b/model/tkp_model.py
@@ -1125,6 +1125,7 @@ class Top:
     def reset_core(self):
         self.window = 32
         self.min_layers = 3
+        self.layer_mask = 0
         self.ll_threshold = 0xFFFF
         self.cmd_error_count = 0
         self.table_drop_count = 0
@@ -1202,7 +1203,7 @@ class Top:
         if address == TOP_WINDOW:
             return self.window
         if address == TOP_MIN_LAYERS:
-            return self.min_layers
+            return (self.layer_mask << 4) | self.min_layers
         if address == TOP_LL_THRESHOLD_HIGH:
             return self.ll_threshold >> 8
         if address == TOP_LL_THRESHOLD_LOW:
@@ -1225,6 +1226,7 @@ class Top:
             self.window = data
         elif address == TOP_MIN_LAYERS:
             self.min_layers = data & 7
+            self.layer_mask = (data >> 4) & 15
         elif address == TOP_LL_THRESHOLD_HIGH:
             self.ll_threshold = (data << 8) | (self.ll_threshold & 0xFF)
         elif address == TOP_LL_THRESHOLD_LOW:
@@ -1308,18 +1310,24 @@ class Top:
             while self.trk_seen[k] < len(piece.trk_words):
                 last, word = piece.trk_words[self.trk_seen[k]]
                 self.trk_seen[k] += 1
+                self.log["tracklet_arrival"].append(cycle)
+
+                # A masked layer's words are taken as null words as they arrive; its trk_last still counts
                 if word:
-                    self.layer_words[k].append(word)
+                    self.layer_words[k].append((word, (self.layer_mask >> k) & 1))
                 if last:
                     self.layer_done[k].append(self.layer_words[k])
                     self.layer_words[k] = []
         while all(self.layer_done[k] for k in range(4)):
-            words = [self.layer_done[k].pop(0) for k in range(4)]
+            arrived = [self.layer_done[k].pop(0) for k in range(4)]
+            words = [[word for word, _masked in layer] for layer in arrived]
+            matched = [[word for word, masked in layer if not masked] for layer in arrived]
             reads = []
             details = {}
-            word = trigger_word(words, self.event_count, self.geometry, self.likelihood, self.window,
+            word = trigger_word(matched, self.event_count, self.geometry, self.likelihood, self.window,
                                 self.min_layers, self.ll_threshold, reads, details)
             self.log["event_tracklets"].append((cycle, self.event_count, words, details))
+            self.log["matcher_registers"].append((self.min_layers, self.layer_mask))
             for name, address in reads:
                 table = self.geometry if name == "geometry" else self.likelihood
                 if address not in table:
@@ -1396,6 +1404,8 @@ class Top:
         if held:
             if not self.in_reset:
                 self.log["core_reset"].append(cycle)
+                if self.replies or self.merger_reply or self.pending_slice_reads:
+                    self.log["reset_replies"].append(cycle)
                 self.drop_record()
             self.in_reset = True
             self.abort_core = True
@@ -1472,12 +1482,23 @@ def top_hazards(model, exact_readout, margin=HAZARD_MARGIN, record_margin=150):
     for cycle, address in log["top_write"]:
         if address <= TOP_LL_THRESHOLD_LOW and _near([t for t, _r in triggers], cycle, 60):
             problems.append(f"top register {address} written at {cycle} near a trigger")
+        elif address == TOP_MIN_LAYERS and _near(log["tracklet_arrival"], cycle, 60):
+            problems.append(f"top register 1 written at {cycle} while tracklets arrive")
     for cycle, address in log["top_read"]:
         if address == TOP_EVENT_COUNT and _near([t for t, _r in triggers], cycle, 60):
             problems.append(f"event_count read at {cycle} near a trigger")
     for cycle in log["decoder_backlog"]:
         problems.append(f"command packet at {cycle} while the decoder is still busy")
 
+    # A reply that a reset of either domain meets may be lost or not, depending on the FIFO's latency
+    resets = log["core_reset"][1:] + [int((LINK_OFFSET_NS + edge * LINK_PERIOD_NS) / CORE_PERIOD_NS)
+                                      for edge in log["link_reset"][1:]]
+    for cycle in log["reply_start"]:
+        if any(0 <= reset - cycle < record_margin for reset in resets):
+            problems.append(f"reply at {cycle} just before a reset")
+    for cycle in log["reset_replies"]:
+        problems.append(f"core reset at {cycle} while a reply waits")
+
     if exact_readout:
         edges = [c for c, _n in log["record_start"]] + [c for c, _n in log["record_end"]]
         for cycle in log["reply_start"]:
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index dd0a845..dc66a8b 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -10,4 +10,6 @@ Test cases, written by ``python3 model/gen_cases.py --fit-entries 8 --out tests/
 * ``top/fits`` starts with an empty event in the first cycle after reset. Its short fits are two-hit candidates in neighbouring time bins (a fit denominator of 1), with tables that put layer 0's projection four units below the other layers at window 1 and ``min_layers`` 4, so that one unit of deflection or a few of position in any layer changes the trigger word. Its double hits are joined candidates of 40 hits whose second entry has an Stt of 4096 or more, whose residual keeps layer 0 silent while every layer-0 geometry word would complete a group. The case runs twice, once with ``test_mode`` high and each reset held low for as long as its synchronizer would hold it. Files: ``stim``, ``link``, ``trg``, ``ro``.
 * ``top/handover`` runs with the tail off and sends events back to back, the same on all four layers. Each event has one hit in bin 0 and then a straight track from bin 2 on in another entry, and the tracks go through every entry in turn, in an order where no two entries one or two events apart are neighbours. In the first round a track's entry took its last hit, the bin-0 hit, in the event before, and in the second round two events before, so the sums the entry holds are of another event. The tables project every tracklet to one point, with scale 4096, window 1 and ``min_layers`` 4, so a fit that starts from those sums changes the trigger word. Files: ``stim``, ``link``, ``trg``, ``ro``.
 * ``top/tables`` closes each layer four cycles after the one before, so that the matcher reads one tracklet a cycle for sixteen cycles, and sends in each event a burst of one table write and four table reads whose start moves over 24 cycle offsets. A second round accepts each event, so that the release at the end of its record comes just ahead of the next event's burst: a slice write to an address without a register, four table reads and a likelihood write, then a read of the written word. The accept moves one cycle at a time over eight offsets, and where the release holds the first read back the write finds the queue full. Every word these writes replace is the complement of the new one. Reads and writes may be dropped here: a missing table reply counts as a dropped read, a read-back with the complement as a dropped write, and ``table_drop_count``, read after ``window``, must equal the two together; the run fails if no read or no write is dropped. Files: ``stim``, ``link``, ``trg``, ``events``, ``replies``.
-* The generator refuses stimulus whose outcome the RTL's pipeline latency could change: a decision or release within 40 cycles of an event opening while all slots are busy, a header near a tag error or an accept of an event without data, an accept within 16 cycles of its event's close, a register read near a change of that register. An accept earlier in an open event is allowed: its part starts once the event has closed.
+* ``top/mask`` writes register 1 with field patterns and reads it back, then runs one event per scenario as ``top/match`` does, with ``ll_threshold`` 0 so that bit 15 shows whether any group is valid. Four tracklets project to one point and reach the matcher in one cycle, with no mask, each layer masked at ``min_layers`` 3 and 4 (register 1 at ``0x84`` first), every pair and triple of layers masked, and all four. In two events the masked layer closes 150 cycles after the others, and no trigger word may come before every layer has closed its event. Further events put the threshold at the sum of the three unmasked layers and one above it, mask a layer without tracklets and then one with them, mask a layer of sixteen tracklets that arrive over several cycles, and write register 1 with bit 3 set and with ``min_layers`` outside 3 and 4. Three of the masked events are accepted, so their records carry the masked layer's samples. Files: ``stim``, ``link``, ``trg``, ``ro``.
+* ``top/mask_traffic`` sends events back to back and writes register 1 between them, in three epochs of numbers from 0 with the same samples. A core reset cuts the first two epochs inside an event and a record, and a link reset falls between two events of the second during a record. A register 1 write whose header comes in the first cycle out of the first core reset is ignored (the read after it gives ``0x03``), one written while the link is in reset is read back in the first cycle after the link domain leaves it, and after the second core reset ``cmd_valid`` is low for one cycle and the write that follows is taken. Files: ``stim``, ``link``, ``trg``, ``events``, ``replies``.
+* The generator refuses stimulus whose outcome the RTL's pipeline latency could change: a decision or release within 40 cycles of an event opening while all slots are busy, a header near a tag error or an accept of an event without data, an accept within 16 cycles of its event's close, a register read near a change of that register, a write of register 1 while tracklets arrive at the matcher, and a reply that starts just before a reset of either domain or still waits at a core reset. An accept earlier in an open event is allowed: its part starts once the event has closed.
diff --git a/tests/model/test_model.py b/tests/model/test_model.py
index 3465584..703ec9f 100644
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -262,6 +262,69 @@ def test_trigger_word_projection():
     assert word >> 15 == 1
 
 
+def matcher(register):
+    """A top whose matcher sees identity geometry and L = 10 * charge[7:2], with register 1 written."""
+    top = tkp.Top(fit_entries=8)
+    top.geometry = {address: 0 for address in range(512)}
+    top.likelihood = {address: 10 * (address & 63) for address in range(256)}
+    top.ll_threshold = 0
+    top.write_top_register(tkp.TOP_MIN_LAYERS, register)
+    return top
+
+
+def send(top, layer, words, cycle=0):
+    top.slices[layer].trk_words += [(int(j == len(words) - 1), word) for j, word in enumerate(words)]
+    top.collect_tracklets(cycle)
+
+
+def test_layer_register_fields():
+    top = tkp.Top(fit_entries=8)
+    assert top.read_top_register(tkp.TOP_MIN_LAYERS) == 0x03
+    for written, read in ((0xFF, 0xF7), (0x5A, 0x52), (0x0C, 0x04), (0x90, 0x90)):
+        top.write_top_register(tkp.TOP_MIN_LAYERS, written)
+        assert top.read_top_register(tkp.TOP_MIN_LAYERS) == read
+    assert (top.min_layers, top.layer_mask) == (0, 9)
+    top.reset_core()
+    assert top.read_top_register(tkp.TOP_MIN_LAYERS) == 0x03
+
+
+def test_masked_layer_joins_no_group():
+    # Four equal projections: layer 3 masked takes the group to layers 0 to 2, each of which counts
+    top = matcher(0x83)
+    for layer in range(4):
+        send(top, layer, [tracklet(1000)])
+    assert top.trg_words == [(1 << 15) | (0b0111 << 11) | (3 << 8)]
+
+    # With min_layers 4 no group is valid, and the electron bit stays 0
+    top = matcher(0x84)
+    for layer in range(4):
+        send(top, layer, [tracklet(1000)])
+    assert top.trg_words == [0]
+
+
+def test_masked_layer_adds_nothing_to_the_sum():
+    # charges 100, 104, 108 and 200 give L = 250, 260, 270 and 500
+    top = matcher(0x13)
+    top.ll_threshold = 260 + 270 + 500
+    for layer, charge in enumerate((100, 104, 108, 200)):
+        send(top, layer, [tracklet(1000, charge=charge)])
+    top.ll_threshold += 1
+    for layer, charge in enumerate((100, 104, 108, 200)):
+        send(top, layer, [tracklet(1000, charge=charge)])
+    assert [word >> 15 for word in top.trg_words] == [1, 0]
+    assert [(word >> 11) & 15 for word in top.trg_words] == [0b1110, 0b1110]
+
+
+def test_matcher_waits_for_a_masked_layer():
+    top = matcher(0x43)
+    for layer in (0, 1, 3):
+        send(top, layer, [tracklet(1000), tracklet(1500)])
+    assert top.trg_words == []
+    send(top, 2, [tracklet(1000)], cycle=5)
+    assert top.trg_words == [(1 << 15) | (0b1011 << 11) | (6 << 8)]
+    assert [len(layer_words) for layer_words in top.log["event_tracklets"][0][2]] == [2, 2, 1, 2]
+
+
 def test_packet_lengths_and_headers():
     assert tkp.parse_packet([0x05, 0x01, 0xFF, 1, 2, 3, 4]) == tkp.Packet("write", 5, 0x1FF, 0x01020304)
     assert tkp.parse_packet([0x06, 0x00, 0x10, 0xAB, 0xCD]).data == 0xABCD
