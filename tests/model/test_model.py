# Hand-worked checks of the reference model
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import gen_cases  # noqa: E402
import tkp_model as tkp  # noqa: E402


def straight_sums(start, slope, bins=range(20)):
    sums = tkp.FitSums()
    for time_bin in bins:
        sums.add(tkp.Hit(pad=0, bin=time_bin, charge=300, position=start + slope * time_bin))
    return sums


def test_solver_straight_track():
    # 20 hits at 1000 + 10 t: slope 10, position 1100 at bin 10, no residual
    fit = tkp.fit_line(straight_sums(1000, 10), t_ref=10)
    assert fit.denominator == 20 * 2470 - 190 * 190
    assert abs(fit.slope - 10) <= 1
    assert abs(fit.position - 1100) <= 1
    # the fine slope is floored, so E keeps up to Bn / 64 of the fit's own rounding
    slope_numerator = 20 * sum(10 * t * t + 1000 * t for t in range(20)) - 190 * sum(1000 + 10 * t for t in range(20))
    assert 0 <= fit.residual <= abs(slope_numerator) // 64 + 1


def test_steep_perfect_track_passes_quality():
    # slope 100/128 pad per bin over 20 bins: a perfect track stays well inside the loosest limit
    fit = tkp.fit_line(straight_sums(200, 100), t_ref=10)
    assert fit.residual < (255 * 20) << 8
    assert abs(fit.slope - 100) <= 1


def test_solver_inclined_track_few_bins():
    fit = tkp.fit_line(straight_sums(2900, -37, bins=[3, 4, 5, 6, 7]), t_ref=10)
    assert abs(fit.slope + 37) <= 1
    assert abs(fit.position - (2900 - 370)) <= 1


def test_reciprocal_table_ends():
    assert tkp.reciprocal_seed(0) == 2 ** 23 // 129
    assert tkp.reciprocal_seed(63) == 2 ** 23 // 255


def test_tracklet_word_fields():
    registers = tkp.SliceRegisters()
    registers.pad_row = 5
    word = tkp.tracklet_word(straight_sums(1000, -10), registers)
    fields = tkp.decode_tracklet(word)
    assert fields["charge"] == min(255, (20 * 300) >> 4)
    assert fields["pad_row"] == 5
    assert fields["deflection"] == -5
    assert abs(fields["position"] - 900) <= 1


def test_quality_rule_drops_scattered_hits():
    registers = tkp.SliceRegisters()
    registers.rss_limit = 1
    sums = tkp.FitSums()
    for time_bin in range(10):
        sums.add(tkp.Hit(0, time_bin, 300, 1000 + (300 if time_bin % 2 else 0)))
    assert tkp.tracklet_word(sums, registers) is None


def test_hit_rule_equal_neighbours():
    filtered = [0] * 24
    filtered[5] = 50
    filtered[6] = 50
    hits = tkp.find_hits(filtered, threshold=16, time_bin=3)
    assert [h.pad for h in hits] == [5]
    # charge 100, d = 50 - 0, frac = 128 * 50 // 100 = 64
    assert hits[0].charge == 100
    assert hits[0].position == 128 * 5 + 64 + 64


def test_hit_rule_edges_and_threshold():
    filtered = [0] * 24
    filtered[0] = 30
    filtered[1] = 10
    filtered[23] = 16
    hits = tkp.find_hits(filtered, threshold=16, time_bin=0)
    assert [h.pad for h in hits] == [0]
    # d = 10 - 0, charge 40: frac = 1280 // 40 = 32
    assert hits[0].position == 64 + 32


def test_hit_fraction_rounds_toward_zero():
    filtered = [0] * 24
    filtered[9] = 7
    filtered[10] = 40
    filtered[11] = 3
    hits = tkp.find_hits(filtered, threshold=16, time_bin=0)
    # d = -4, charge 50: -(512 // 50) = -10, not floor(-10.24) = -11
    assert hits[0].position == 128 * 10 + 64 - 10


def entry(bins, n_per_bin=1, position=500):
    sums = tkp.FitSums()
    for time_bin in bins:
        for _ in range(n_per_bin):
            sums.add(tkp.Hit(0, time_bin, 100, position))
    return sums


def test_selector_joins_disjoint_neighbours():
    entries = [tkp.FitSums() for _ in range(12)]
    entries[3] = entry(range(0, 8))
    entries[4] = entry(range(8, 20))
    kept = tkp.select_candidates(entries, min_hits=4)
    assert [(c.first, c.last, c.sums.n) for c in kept] == [(3, 4, 20)]


def test_selector_keeps_overlapping_neighbours_apart():
    entries = [tkp.FitSums() for _ in range(12)]
    entries[3] = entry(range(0, 20))
    entries[4] = entry(range(0, 20))
    kept = tkp.select_candidates(entries, min_hits=4)
    assert [(c.first, c.last) for c in kept] == [(3, 3), (4, 4)]


def test_selector_noise_hit_blocks_join():
    entries = [tkp.FitSums() for _ in range(12)]
    entries[6] = entry(range(0, 20))
    entries[7] = entry([5])
    kept = tkp.select_candidates(entries, min_hits=4)
    assert [(c.first, c.last) for c in kept] == [(6, 6)]


def test_selector_tie_rule():
    # Equal N: lower first entry wins, and a single goes before a joined pair with the same start
    entries = [tkp.FitSums() for _ in range(12)]
    entries[1] = entry(range(0, 10))
    entries[2] = entry(range(10, 20))
    entries[5] = entry(range(0, 20))
    entries[8] = entry(range(0, 20))
    entries[9] = entry(range(0, 20))
    entries[10] = entry(range(0, 20))
    kept = tkp.select_candidates(entries, min_hits=4)
    # (1,2) joined, 5, 8, 9 all have N = 20; 10 is the fifth and is left out
    assert [(c.first, c.last) for c in kept] == [(1, 2), (5, 5), (8, 8), (9, 9)]

    entries = [tkp.FitSums() for _ in range(12)]
    entries[4] = entry(range(0, 10), position=600)
    entries[5] = entry(range(10, 20))
    entries[4].add(tkp.Hit(0, 12, 100, 600))
    entries[4].add(tkp.Hit(0, 13, 100, 600))
    entries[3] = entry(range(0, 12))
    # 4 alone has 12 and 3 alone has 12: the tie goes to entry 3, which blocks (3,4) only
    kept = tkp.select_candidates(entries, min_hits=4)
    assert [(c.first, c.last) for c in kept] == [(3, 3), (4, 4), (5, 5)]


def test_selector_needs_two_bins():
    entries = [tkp.FitSums() for _ in range(8)]
    entries[0] = entry([7], n_per_bin=5)
    kept = tkp.select_candidates(entries, min_hits=1)
    assert kept == []


def test_decision_for_older_event():
    slots = tkp.EventSlots()
    for number in (3, 4, 5):
        slots.commit_opening(slots.plan_opening(), number)
    missed, unknown, entry_, _changed = slots.decide(5, True, cycle=0)
    # 3 and 4 are older than 5 and lose their slots
    assert missed == 2
    assert unknown == 0
    assert entry_.number == 5 and entry_.slot == 2
    assert slots.state == [tkp.FREE, tkp.FREE, tkp.QUEUED, tkp.FREE]


def test_decision_older_across_wrap_and_unknown():
    slots = tkp.EventSlots()
    for number in (254, 255, 0):
        slots.commit_opening(slots.plan_opening(), number)
    missed, unknown, entry_, _changed = slots.decide(0, False, cycle=0)
    assert missed == 2 and unknown == 0 and entry_ is None
    assert slots.state == [tkp.FREE] * 4
    missed, unknown, _entry, _changed = slots.decide(0, True, cycle=1)
    assert (missed, unknown) == (0, 1)


def test_nodata_list_and_lost():
    slots = tkp.EventSlots()
    kinds = []
    for number in range(9):
        plan = slots.plan_opening()
        kinds.append(plan[0])
        slots.commit_opening(plan, number)
    assert kinds == ["slot"] * 4 + ["list"] * 4 + ["lost"]
    _missed, _unknown, entry_, _changed = slots.decide(5, True, cycle=0)
    assert entry_.slot is None


def test_tail_decays_to_zero():
    registers = tkp.SliceRegisters()
    lane = tkp.InputLane()
    lane.long[0] = 4095
    lane.short[0] = 4095
    steps = 0
    while not lane.pair_is_zero(0):
        lane.idle_step(registers, skip=False)
        steps += 1
        assert steps < 12 * 400
    # every twelfth idle step reaches pair 0; x -> floor(15 x / 16) takes about 100 steps to zero
    assert 12 * 80 < steps < 12 * 120
    assert lane.idle_step(registers, skip=False) is False


def test_tail_cancellation_first_sample():
    registers = tkp.SliceRegisters()
    lane = tkp.InputLane()
    y_even, y_odd = lane.take(0, 300, 10, registers)
    assert (y_even, y_odd) == (300, 10)
    # long: (0 + (32 * 300 >> 8)) * 240 >> 8 = 37 * 240 >> 8 = 34; short: 75 * 128 >> 8 = 37
    assert lane.long[0] == 34
    assert lane.short[0] == 37
    y_even, _ = lane.take(0, 300, 10, registers)
    assert y_even == 300 - 71


def test_idle_skip_rule():
    # An event opening two cycles after an idle cycle of pair 0 blocks that pair's step
    cycles = [tkp.SliceCycle() for _ in range(6)]
    cycles[3].smp_valid = 1
    framings = tkp.frame_samples(cycles)
    assert tkp.lookahead_pairs(framings, 0) == {0}
    assert tkp.lookahead_pairs(framings, 3) == set()


def tracklet(position, deflection=0, charge=100):
    return (charge << 24) | ((deflection & 0x7F) << 13) | (position & 0x1FFF)


def test_trigger_word_groups_and_window_edge():
    # Identity geometry, L = 10 * charge[7:2]; window 10 gives 80 units
    geometry = {address: 0 for address in range(512)}
    likelihood = {address: 10 * (address & 63) for address in range(256)}
    layers = [[tracklet(1000)], [tracklet(1080)], [tracklet(1081)], [tracklet(1040)]]
    word = tkp.trigger_word(layers, 7, geometry, likelihood, window=10, min_layers=3, ll_threshold=0)
    # a = 1000 (layer 0): 1080 is at the edge, 1081 is out, 1040 is in: layers {0, 1, 3}
    # a = 1040 (layer 3): 1080 and 1081 are in, 1000 is below: layers {1, 2, 3}
    # Both sums are 3 * 250, and the tie goes to a = index 0
    assert word & 0xFF == 7
    assert (word >> 8) & 7 == 2
    assert (word >> 11) & 15 == 0b1011
    assert word >> 15 == 1
    word = tkp.trigger_word(layers, 7, geometry, likelihood, window=10, min_layers=4, ll_threshold=0)
    assert word == 7


def test_trigger_word_projection():
    # offset -100 and scale 128 (half the deflection) on layer 1's word at position 2000
    geometry = {address: 0 for address in range(512)}
    geometry[(1 << 7) | (2000 >> 5)] = ((-100 & 0xFFFF) << 16) | 128
    likelihood = {address: 1 for address in range(256)}
    layers = [[tracklet(1850)], [tracklet(2000, deflection=-20)], [tracklet(1900)], []]
    # layer 1: P = 2000 - 100 + (-20 * 128 >> 8) = 1890, which joins 1850 and 1900 with window 8 (64 units)
    word = tkp.trigger_word(layers, 0, geometry, likelihood, window=8, min_layers=3, ll_threshold=3)
    assert (word >> 11) & 15 == 0b0111
    assert word >> 15 == 1


def matcher(register):
    """A top whose matcher sees identity geometry and L = 10 * charge[7:2], with register 1 written."""
    top = tkp.Top(fit_entries=8)
    top.geometry = {address: 0 for address in range(512)}
    top.likelihood = {address: 10 * (address & 63) for address in range(256)}
    top.ll_threshold = 0
    top.write_top_register(tkp.TOP_MIN_LAYERS, register)
    return top


def send(top, layer, words, cycle=0):
    top.slices[layer].trk_words += [(int(j == len(words) - 1), word) for j, word in enumerate(words)]
    top.collect_tracklets(cycle)


def test_layer_register_fields():
    top = tkp.Top(fit_entries=8)
    assert top.read_top_register(tkp.TOP_MIN_LAYERS) == 0x03
    for written, read in ((0xFF, 0xF7), (0x5A, 0x52), (0x0C, 0x04), (0x90, 0x90)):
        top.write_top_register(tkp.TOP_MIN_LAYERS, written)
        assert top.read_top_register(tkp.TOP_MIN_LAYERS) == read
    assert (top.min_layers, top.layer_mask) == (0, 9)
    top.reset_core()
    assert top.read_top_register(tkp.TOP_MIN_LAYERS) == 0x03


def test_masked_layer_joins_no_group():
    # Four equal projections: layer 3 masked takes the group to layers 0 to 2, each of which counts
    top = matcher(0x83)
    for layer in range(4):
        send(top, layer, [tracklet(1000)])
    assert top.trg_words == [(1 << 15) | (0b0111 << 11) | (3 << 8)]

    # With min_layers 4 no group is valid, and the electron bit stays 0
    top = matcher(0x84)
    for layer in range(4):
        send(top, layer, [tracklet(1000)])
    assert top.trg_words == [0]


def test_masked_layer_adds_nothing_to_the_sum():
    # charges 100, 104, 108 and 200 give L = 250, 260, 270 and 500
    top = matcher(0x13)
    top.ll_threshold = 260 + 270 + 500
    for layer, charge in enumerate((100, 104, 108, 200)):
        send(top, layer, [tracklet(1000, charge=charge)])
    top.ll_threshold += 1
    for layer, charge in enumerate((100, 104, 108, 200)):
        send(top, layer, [tracklet(1000, charge=charge)])
    assert [word >> 15 for word in top.trg_words] == [1, 0]
    assert [(word >> 11) & 15 for word in top.trg_words] == [0b1110, 0b1110]


def test_matcher_waits_for_a_masked_layer():
    top = matcher(0x43)
    for layer in (0, 1, 3):
        send(top, layer, [tracklet(1000), tracklet(1500)])
    assert top.trg_words == []
    send(top, 2, [tracklet(1000)], cycle=5)
    assert top.trg_words == [(1 << 15) | (0b1011 << 11) | (6 << 8)]
    assert [len(layer_words) for layer_words in top.log["event_tracklets"][0][2]] == [2, 2, 1, 2]


def test_packet_lengths_and_headers():
    assert tkp.parse_packet([0x05, 0x01, 0xFF, 1, 2, 3, 4]) == tkp.Packet("write", 5, 0x1FF, 0x01020304)
    assert tkp.parse_packet([0x06, 0x00, 0x10, 0xAB, 0xCD]).data == 0xABCD
    assert tkp.parse_packet([0x12, 0x00, 0x40]) == tkp.Packet("read", 2, 0x40)
    assert tkp.parse_packet([0x21, 0x09]) == tkp.Packet("decision", accept=1, number=9)
    for bad in ([0x00, 0x00, 0x40], [0x12, 0x00, 0x40, 0x00], [0x20], [0x22, 0x01], [0x08, 0, 0, 1], [0x17, 0, 0]):
        assert tkp.parse_packet(bad).kind == "error"


def test_slice_cfg_read_four_cycles_later_and_clear_on_read():
    cycles = [tkp.SliceCycle() for _ in range(12)]
    cycles[1] = tkp.SliceCycle(smp_valid=1, smp_bin=3, smp_pad=4)
    cycles[3] = tkp.SliceCycle(cfg_valid=1, cfg_data=tkp.SLICE_TAG_ERRORS)
    cycles[5] = tkp.SliceCycle(cfg_valid=1, cfg_data=tkp.SLICE_TAG_ERRORS)
    model = tkp.run_slice(cycles)
    assert model.cfg_bytes == [1, 0]


def test_clear_on_read_keeps_the_latest_causes():
    # A tag error one cycle before the read byte, and a decision for no waiting event two cycles
    # before it, count towards the next read; one cycle earlier they count in this one
    cycles = [tkp.SliceCycle() for _ in range(80)]
    for stray in (1, 10):
        cycles[stray] = tkp.SliceCycle(smp_valid=1, smp_bin=3, smp_pad=4)
    for decision in (30, 40):
        cycles[decision] = tkp.SliceCycle(evt_valid=1, evt_number=9)
    reads = {3: tkp.SLICE_TAG_ERRORS, 11: tkp.SLICE_TAG_ERRORS, 20: tkp.SLICE_TAG_ERRORS,
             33: tkp.SLICE_UNKNOWN_COUNT, 42: tkp.SLICE_UNKNOWN_COUNT, 50: tkp.SLICE_UNKNOWN_COUNT}
    for cycle, address in reads.items():
        cycles[cycle].cfg_valid = 1
        cycles[cycle].cfg_data = address
    model = tkp.run_slice(cycles)
    assert model.cfg_bytes == [1, 0, 1, 1, 0, 1]

    # Saturation applies to what the read returns and to what it keeps
    count = tkp.ClearOnReadCount(keep=2)
    for cycle in range(300):
        count.add(cycle)
    assert count.read(301) == 255
    assert count.read(400) == 1


def event_cycles(first, gap_at=None, gap=0, length=None):
    """A slice event from cycle `first`, with `gap` invalid cycles before sample `gap_at`."""
    cycles = [tkp.SliceCycle() for _ in range(length or first + tkp.SAMPLE_WORDS + gap + 400)]
    cycle = first
    for index in range(tkp.SAMPLE_WORDS):
        if index == gap_at:
            cycle += gap
        time_bin, pair = divmod(index, tkp.PAIRS)
        cycles[cycle] = tkp.SliceCycle(smp_valid=1, smp_bin=time_bin, smp_pad=2 * pair,
                                       smp_data=(index * 37 + 5) & 0xFFFFF)
        cycle += 1
    return cycles, cycle - 1


def test_accept_while_event_open():
    # The event is waiting from its opening, so an accept in mid-event queues it; its part
    # starts only once the event has closed and holds all 240 sample words
    cycles, close = event_cycles(10, gap_at=80, gap=200)
    cycles[60].evt_valid = 1
    cycles[60].evt_accept = 1
    model = tkp.run_slice(cycles, fit_entries=8)
    number, words = model.samples_by_event[0]
    assert number == 0
    assert [word for _last, word in model.rd_words] == [tkp.slice_header(0, True, 0, 0, 0)] + words
    assert model.rd_words[-1][0] == 1
    assert [cycle for cycle, _n, _a in model.log["header"]] == [close]
    assert tkp.slice_hazards(model) == []


def test_accept_near_close_is_a_hazard():
    for offset in (-10, 10):
        cycles, close = event_cycles(10)
        cycles[close + offset].evt_valid = 1
        cycles[close + offset].evt_accept = 1
        problems = tkp.slice_hazards(tkp.run_slice(cycles, fit_entries=8))
        assert any("too close to its close" in problem for problem in problems)


def test_every_list_entry_rejected_as_older():
    slots = tkp.EventSlots()
    for number in range(8):
        slots.commit_opening(slots.plan_opening(), number)
    assert slots.nodata == [4, 5, 6, 7]
    missed, unknown, _entry, _changed = slots.decide(0, False, cycle=0)
    assert (missed, unknown) == (0, 0)
    plan = slots.plan_opening()
    assert plan == ("slot", 0)
    slots.commit_opening(plan, 8)
    missed, unknown, entry_, _changed = slots.decide(8, True, cycle=1)
    assert (missed, unknown) == (7, 0)
    assert entry_.slot == 0
    assert slots.nodata == []
    assert slots.state == [tkp.QUEUED, tkp.FREE, tkp.FREE, tkp.FREE]


# Readout queue and nodata_count

def test_queue_takes_accepts_without_data_below_eight_pending():
    slots = tkp.EventSlots()
    slots.started = [tkp.QueueEntry(number, None) for number in range(2)]
    slots.queue = [tkp.QueueEntry(number, None) for number in range(2, 6)]
    slots.nodata = [20, 21, 22, 23]
    for slot in range(tkp.SLOTS):
        slots.commit_opening(("slot", slot), 24 + slot)

    outcomes = []
    for number in range(20, 28):
        _missed, _unknown, entry_, _changed = slots.decide(number, True, cycle=0)
        outcomes.append((entry_.pending, entry_.dropped, entry_.nodata_before))

    # 20 and 21 bring the pending events to eight, so 22 and 23 get no part and count in the next
    # entry, 24's; stored events enter up to twelve
    assert outcomes == [(6, False, 0), (7, False, 0), (8, True, 0), (8, True, 0), (8, False, 2), (9, False, 0),
                        (10, False, 0), (11, False, 0)]
    assert [entry_.number for entry_ in slots.queue] == [2, 3, 4, 5, 20, 21, 24, 25, 26, 27]
    assert slots.pending() == 12
    assert slots.nodata == []


def test_release_ends_only_the_oldest_started_event():
    slots = tkp.EventSlots()
    for number in (3, 4, 5):
        slots.enter(tkp.QueueEntry(number, None))
    assert slots.retire(3) is None
    slots.start()
    slots.start()
    assert slots.retire(4) is None
    assert slots.retire(3).number == 3
    assert slots.retire(3) is None
    assert slots.pending() == 2


def back_to_back(count, first=10, tail=3000):
    """Slice cycles with `count` events back to back from `first`, and their close cycles."""
    cycles = [tkp.SliceCycle() for _ in range(first + count * tkp.SAMPLE_WORDS + tail)]
    closes = []
    cycle = first
    for _event in range(count):
        for index in range(tkp.SAMPLE_WORDS):
            time_bin, pair = divmod(index, tkp.PAIRS)
            cycles[cycle] = tkp.SliceCycle(smp_valid=1, smp_bin=time_bin, smp_pad=2 * pair,
                                           smp_data=(index * 37 + 5) & 0xFFFFF)
            cycle += 1
        closes.append(cycle - 1)
    return cycles, closes


def headers(model):
    """(stored, nodata_count, number) of every slice header sent."""
    return [((word >> 25) & 1, (word >> 16) & 0xFF, word & 0xFF) for _last, word in model.rd_words
            if word >> 28 == 0b1000]


def test_nodata_count_is_for_the_headers_own_event():
    # The fifth event waits in the list. All five are accepted one a cycle with rd_ready low, so
    # the accept without data comes after the first header, and only its own header counts it.
    cycles, closes = back_to_back(5)
    for offset in range(5):
        cycles[closes[-1] + 1 + offset] = tkp.SliceCycle(evt_valid=1, evt_accept=1, evt_number=offset)
    for cycle in cycles[:closes[-1] + 20]:
        cycle.rd_ready = 0
    model = tkp.run_slice(cycles, fit_entries=8)
    assert headers(model) == [(1, 0, 0), (1, 0, 1), (1, 0, 2), (1, 0, 3), (0, 1, 4)]
    assert tkp.slice_hazards(model) == []


def test_queue_case_parts_and_counts():
    stim = gen_cases.slice_queue(8, seed=1)
    model = tkp.run_slice(stim.build(), fit_entries=8)
    assert tkp.slice_hazards(model) == []
    stored = [(1, 0, number) for number in range(4)]
    listed = [(0, 1, number) for number in range(4, 8)]

    # Event 8 is accepted in the cycle of event 0's release and gets no part, and event 9 counts it.
    # Event 10 sees event 1's release from the cycle before.
    assert headers(model)[:15] == stored + [(0, 1, 4)] + stored + listed + [(0, 2, 9), (0, 1, 10)]
    assert [number for _cycle, number in model.log["retire"][:2]] == [0, 1]

    # A stored part is held after its header while accepts without data bring eight events pending.
    # Stored events 22 to 24 still enter, and 22 counts the five accepts dropped before it. Event 29,
    # which takes event 0's slot after its release, counts the last four.
    dropped = [number for _cycle, number in model.log["nodata_dropped"]]
    assert dropped[:10] == [8, 14, 18, 19, 20, 21, 25, 26, 27, 28]
    assert headers(model)[15:27] == ([(1, 0, 0)] + [(0, 1, number) for number in (4, 5, 6, 7, 11, 12, 13)]
                                   + [(1, 5, 22), (1, 0, 23), (1, 0, 24), (1, 4, 29)])


def test_queue_case_pointer_rounds():
    # After the third phase's reset, events 0 to 3 are stored and 4 to 7 wait in the list. Every
    # round releases the oldest pending event and accepts its replacement at seven pending, then one
    # more event without data at eight, which gets no part and counts in the next header.
    stim = gen_cases.slice_queue(8, seed=1)
    model = tkp.run_slice(stim.build(), fit_entries=8)
    rounds = gen_cases.QUEUE_ROUNDS
    assert headers(model)[27:35] == ([(1, 0, number) for number in range(4)]
                                     + [(0, 1, number) for number in range(4, 8)])
    replacements = headers(model)[35:]
    assert len(replacements) == rounds
    for index, (stored, nodata_count, number) in enumerate(replacements):
        assert number == 8 + 2 * index
        assert (stored, nodata_count) == ((1, int(index > 0)) if index % 8 < 4 else (0, 2))

    # The releases go round the twelve queue entries more than twice
    retired = [number for _cycle, number in model.log["retire"]][-rounds:]
    assert retired == list(range(8)) + [8 + 2 * index for index in range(rounds - 8)]
    dropped = [number for _cycle, number in model.log["nodata_dropped"]][-rounds:]
    assert dropped == [9 + 2 * index for index in range(rounds)]
    pending = [count for _cycle, _number, count in model.log["nodata_accept"]][-(rounds + rounds // 2):]
    assert pending == ([8] * 4 + [7, 8] * 4) * (rounds // 8)


def test_queue_saturation_case_header_says_255():
    stim = gen_cases.slice_queue_saturation(8, seed=1)
    model = tkp.run_slice(stim.build(), fit_entries=8)
    assert tkp.slice_hazards(model) == []
    drops = gen_cases.SATURATION_DROPS
    assert drops >= 256
    assert len(model.log["nodata_dropped"]) == drops
    assert model.log["lost"] == []

    # Event 0's release leaves seven pending, so the last list event enters. Its number has wrapped.
    final = (8 + drops) & 0xFF
    assert headers(model) == ([(1, 0, number) for number in range(4)] + [(0, 1, number) for number in range(4, 8)]
                              + [(0, 255, final)])
    assert [number for _cycle, number in model.log["retire"]] == [0]
    assert model.slots.queue == [] and model.slots.pending() == 8


def pending_case(rd_ready_late):
    """Eight accepted events, then three list events accepted around the releases of events 0 and 1."""
    cycles, closes = back_to_back(8, tail=3000)
    accept = closes[-1] + 20
    for number in range(8):
        cycles[accept + number] = tkp.SliceCycle(evt_valid=1, evt_accept=1, evt_number=number)
    later, late_closes = back_to_back(3, first=0, tail=2000)
    cycles += later
    offset = len(cycles) - len(later)
    decision = offset + late_closes[-1] + 40
    for number, cycle, release in ((8, decision, 0), (9, decision + 10, None), (10, decision + 30, 1)):
        cycles[cycle].evt_valid = 1
        cycles[cycle].evt_accept = 1
        cycles[cycle].evt_number = number
        if release is not None:
            # data byte in the decision's cycle for event 8, in the cycle before for event 10
            data = cycle if number == 8 else cycle - 1
            cycles[data - 1].cfg_valid, cycles[data - 1].cfg_data = 1, 0x80 | tkp.SLICE_RELEASE
            cycles[data].cfg_valid, cycles[data].cfg_data = 1, release
    if rd_ready_late:
        # parts 0 and 1 drain first, so that their releases free their slots
        for cycle in cycles[accept + 600:decision + 100]:
            cycle.rd_ready = 0
    return cycles


def test_pending_events_count_until_their_release():
    # Events 0 to 7 stay pending after their parts, so event 8, which does not see event 0's release,
    # gets no part; event 9 counts it. The choice and the counts are the same whether the parts went
    # out long ago or from part 2 on are still held by rd_ready.
    results = []
    for rd_ready_late in (False, True):
        model = tkp.run_slice(pending_case(rd_ready_late), fit_entries=8)
        assert tkp.slice_hazards(model) == []
        results.append(headers(model))
        assert [number for _cycle, number in model.log["nodata_dropped"]] == [8]
        assert [pending for _cycle, _number, pending in model.log["nodata_accept"]] == [4, 5, 6, 7, 8, 7, 7]
    assert results[0] == results[1]
    assert results[0][4:] == [(0, 1, number) for number in range(4, 8)] + [(0, 2, 9), (0, 1, 10)]


def test_accept_at_the_limit_near_a_release_is_a_hazard_at_the_top():
    model = tkp.Slice()
    model.log["nodata_accept"].append((100, 9, 8))
    model.log["retire"].append((120, 3))
    assert tkp.slice_hazards(model) == []
    assert any("pending" in problem for problem in tkp.slice_hazards(model, release_margin=tkp.RELEASE_MARGIN))

    # A release seen by the accept could have come after it
    model.log["nodata_accept"] = [(100, 9, 7)]
    model.log["retire"] = [(90, 3)]
    assert any("pending" in problem for problem in tkp.slice_hazards(model, release_margin=tkp.RELEASE_MARGIN))
    model.log["nodata_accept"] = [(100, 9, 6)]
    assert tkp.slice_hazards(model, release_margin=tkp.RELEASE_MARGIN) == []


def test_release_near_the_start_of_its_part_is_a_hazard():
    model = tkp.Slice()
    model.log["header"].append((100, 3, 50))
    model.log["release"].append((120, 3, None))
    assert any("start of its part" in problem for problem in tkp.slice_hazards(model))
    model.log["release"] = [(300, 3, None)]
    assert tkp.slice_hazards(model) == []


def test_queue_agreement_case_headers_agree():
    stim = gen_cases.top_queue_agreement(8, seed=1)
    cycles, links = stim.build()
    model = tkp.run_top(cycles, links, fit_entries=8)
    assert tkp.top_hazards(model, exact_readout=True) == []
    for piece in model.slices:
        assert [number for _cycle, number in piece.log["nodata_dropped"]] == [8, 9]
    records = []
    for _last, word, kind in model.ro_words:
        if kind == "record" and word >> 28 == 0b1000:
            records.append(((word >> 26) & 3, (word >> 16) & 0xFF, word & 0xFF))
    assert records == [(k, count, number) for number, count in [(n, 0) for n in range(4)]
                       + [(n, 1) for n in range(4, 8)] + [(10, 3)] for k in range(4)]


def candidate_sums(raw, fit_entries=8):
    hits = [hit for time_bin in range(tkp.BINS) for hit in tkp.find_hits(raw[time_bin], 16, time_bin)]
    return tkp.select_candidates(tkp.accumulate_entries(hits, fit_entries), 2)


def test_short_fit_gives_unit_denominator_and_step():
    import gen_cases
    for candidates in gen_cases.SHORT_FIT_EVENTS:
        kept = candidate_sums(gen_cases.short_fit_raw(candidates))
        assert [c.first for c in kept] == [entry for entry, _bin, _step in candidates]
        for candidate, (_entry, _bin, step) in zip(kept, candidates):
            sums = candidate.sums
            assert sums.n * sums.stt - sums.st * sums.st == 1
            assert sums.n * sums.sty - sums.st * sums.sy == step


def test_double_hit_candidate_fails_quality_with_stt_bit_12():
    import gen_cases
    for entry in range(1, 8):
        raw = gen_cases.double_hit_raw(entry, gen_cases.DOUBLE_HIT_SPLIT)
        (candidate,) = candidate_sums(raw)
        assert (candidate.first, candidate.last, candidate.sums.n) == (entry - 1, entry, 40)
        hits = [h for t in range(tkp.BINS) for h in tkp.find_hits(raw[t], 16, t) if h.pad // 3 == entry]
        assert sum(h.bin * h.bin for h in hits) >= 4096
        assert tkp.fit_line(candidate.sums, 10).residual > (255 * 40) << 8


def test_handover_order_keeps_neighbours_apart():
    import gen_cases
    for fit_entries in range(8, 17):
        order = gen_cases.handover_order(fit_entries)
        assert sorted(order) == list(range(fit_entries))
        for distance in gen_cases.HANDOVER_DISTANCES:
            for k in range(fit_entries):
                assert abs(order[k] - order[(k + distance) % fit_entries]) != 1


def test_handover_track_moves_when_it_starts_from_old_sums():
    # The bin-0 hit of an earlier event in the track's own entry, added to the sums but not to the count,
    # must cost at least one unit of deflection
    import gen_cases
    for fit_entries in (8, 12, 16):
        for entry in range(fit_entries):
            (track,) = candidate_sums(gen_cases.handover_raw(fit_entries, entry, (entry + 2) % fit_entries),
                                      fit_entries)
            assert (track.first, track.last, track.sums.n) == (entry, entry, 18)
            (old,) = tkp.find_hits(gen_cases.handover_raw(fit_entries, None, entry)[0], 16, 0)
            polluted = tkp.FitSums(**vars(track.sums))
            polluted.add(old)
            polluted.n -= 1
            assert tkp.fit_line(track.sums, 10).slope == 0
            assert tkp.fit_line(polluted, 10).fine_slope >> 7 <= -1


# Event slots seen on evt_full

def test_evt_full_shows_the_slots_three_cycles_late():
    cycles, closes = back_to_back(4, tail=100)
    fourth = closes[2] + 1
    reject = closes[3] + 30
    cycles[reject] = tkp.SliceCycle(evt_valid=1, evt_accept=0, evt_number=3)
    model = tkp.Slice(fit_entries=8)
    framings = tkp.frame_samples(cycles)
    full = []
    for index, inputs in enumerate(cycles):
        model.cycle(index, inputs, framings[index], tkp.lookahead_pairs(framings, index))
        full.append(model.evt_full)
    rises = [c for c in range(1, len(full)) if full[c] and not full[c - 1]]
    falls = [c for c in range(1, len(full)) if full[c - 1] and not full[c]]
    assert rises == [fourth + tkp.EVT_FULL_DELAY]
    assert falls == [reject + tkp.EVT_FULL_DELAY]


# Reply entries of the decoder

def test_read_with_four_replies_held_is_dropped():
    # The link stays in reset, so no reply leaves. The fifth read and a read of cmd_error_count
    # find four replies held and are dropped, and the counter is not cleared by the second.
    stim = gen_cases.TopStimulus()
    stim.reset_low.update(range(0, 6))
    stim.link_reset_low.update(range(0, 400))
    cycle = stim.sequence(20, [("read", tkp.TARGET_TOP, tkp.TOP_WINDOW)] * 5
                          + [("read", tkp.TARGET_TOP, tkp.TOP_CMD_ERROR_COUNT)])
    assert cycle < 300
    stim.sequence(600, [("read", tkp.TARGET_TOP, tkp.TOP_CMD_ERROR_COUNT)] * 2)
    stim.idle(700)
    cycles, links = stim.build()
    model = tkp.run_top(cycles, links, fit_entries=8, tail_cycles=500)
    data = [word for last, word, kind in model.ro_words if kind == "reply" and last]
    assert data == [32] * 4 + [2, 0]
    assert len(model.log["reply_full"]) == 2
    assert tkp.top_hazards(model, exact_readout=True) == []


def test_table_read_with_both_queues_full_counts_as_a_table_drop():
    top = tkp.Top(fit_entries=8)
    top.table_queue = [tkp.Packet("write", tkp.TARGET_GEOMETRY, address, 0) for address in range(4)]
    top.replies = [(0, tkp.TARGET_TOP, 0, 32)] * 4
    top.execute(tkp.Packet("read", tkp.TARGET_LIKELIHOOD, 3), cycle=10)
    assert (top.cmd_error_count, top.table_drop_count) == (0, 1)
    top.table_queue = []
    top.execute(tkp.Packet("read", tkp.TARGET_LIKELIHOOD, 3), cycle=20)
    assert (top.cmd_error_count, top.table_drop_count) == (1, 1)
    assert top.table_queue == []


def test_reply_leaving_near_a_full_read_is_a_hazard():
    model = tkp.Top(fit_entries=8)
    model.log["core_reset"].append(0)
    model.log["reply_check"].append((100, 4))
    model.log["reply_leave"].append(110)
    assert any("replies held" in problem for problem in tkp.top_hazards(model, exact_readout=True))
    model.log["reply_leave"] = [90]
    model.log["reply_check"] = [(100, 3)]
    assert any("replies held" in problem for problem in tkp.top_hazards(model, exact_readout=True))
    model.log["reply_check"] = [(100, 2)]
    assert tkp.top_hazards(model, exact_readout=True) == []


# Trigger words at a core reset

def test_core_reset_drops_trigger_words_in_flight():
    empty = [[0] * tkp.PADS for _ in range(tkp.BINS)]
    outcomes = {}
    for delay in (10, tkp.TRIGGER_LATENCY_MIN, tkp.TRIGGER_LATENCY_MAX, tkp.TRIGGER_LATENCY_MAX + 1):
        stim = gen_cases.TopStimulus()
        stim.reset_low.update(range(0, 6))
        stim.link_reset_low.update(range(0, 5))
        stim.cursor = 20
        number = stim.event([empty] * 4)
        stim.reset_low.update(range(stim.closes[number] + delay, stim.closes[number] + delay + 4))
        stim.idle(delay + 100)
        cycles, links = stim.build()
        model = tkp.run_top(cycles, links, fit_entries=8, tail_cycles=200)
        hazard = any("trigger word" in problem for problem in tkp.top_hazards(model, exact_readout=False))
        outcomes[delay] = (model.trg_words, hazard)

    # Within the shortest latency the word is dropped; up to the longest it may come or not
    assert outcomes[10] == ([], False)
    assert outcomes[tkp.TRIGGER_LATENCY_MIN] == ([0], True)
    assert outcomes[tkp.TRIGGER_LATENCY_MAX] == ([0], True)
    assert outcomes[tkp.TRIGGER_LATENCY_MAX + 1] == ([0], False)
