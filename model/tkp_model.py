# Reference model of Spurwing-TKP at the ports of tkp_slice and tkp_top
from collections import defaultdict
from dataclasses import dataclass, field

PADS = 24
PAIRS = 12
BINS = 20
SAMPLE_WORDS = BINS * PAIRS
SLOTS = 4
NODATA_LIST = 4
READOUT_QUEUE = 12
NODATA_QUEUE_LIMIT = 8
CFG_READ_DELAY = 4
EVT_FULL_DELAY = 3

FREE, WAITING, QUEUED, DRAINED = 0, 1, 2, 3

# Cycles around a port event within which the RTL's pipeline latency may reorder things
HAZARD_MARGIN = 40


def clamp(value, low, high):
    return max(low, min(high, value))


def parity(value):
    return bin(value).count("1") & 1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturating_add(count, amount=1, limit=255):
    return min(limit, count + amount)


def is_older(number, other):
    """True if event `other` opened before event `number`."""
    return 1 <= (number - other) % 256 <= 127


# Slice ports

@dataclass
class SliceCycle:
    rst_n: int = 1
    smp_valid: int = 0
    smp_bin: int = 0
    smp_pad: int = 0
    smp_data: int = 0
    cfg_valid: int = 0
    cfg_data: int = 0
    evt_valid: int = 0
    evt_accept: int = 0
    evt_number: int = 0
    trk_ready: int = 1
    rd_ready: int = 1

    def pack(self):
        word = self.smp_data & 0xFFFFF
        word |= (self.smp_pad & 0x1F) << 20
        word |= (self.smp_bin & 0x1F) << 25
        word |= (self.smp_valid & 1) << 30
        word |= (self.cfg_data & 0xFF) << 31
        word |= (self.cfg_valid & 1) << 39
        word |= (self.evt_number & 0xFF) << 40
        word |= (self.evt_accept & 1) << 48
        word |= (self.evt_valid & 1) << 49
        word |= (self.trk_ready & 1) << 50
        word |= (self.rd_ready & 1) << 51
        word |= (self.rst_n & 1) << 52
        return word


# Slice registers

SLICE_PED = 0
SLICE_GAIN = 32
SLICE_THRESHOLD = 64
SLICE_LAMBDA_LONG = 65
SLICE_LAMBDA_SHORT = 66
SLICE_ALPHA_LONG = 67
SLICE_ALPHA_SHORT = 68
SLICE_TAIL_ENABLE = 69
SLICE_MIN_HITS = 70
SLICE_PAD_ROW = 71
SLICE_T_REF = 72
SLICE_CHARGE_SHIFT = 73
SLICE_RSS_LIMIT = 74
SLICE_TAG_ERRORS = 96
SLICE_LOST_COUNT = 97
SLICE_MISSED_COUNT = 98
SLICE_UNKNOWN_COUNT = 99
SLICE_SLOT_STATE = 100
SLICE_EVENT_COUNT = 101
SLICE_RELEASE = 127

# address: (name, width, reset value)
SLICE_SCALARS = {
    SLICE_THRESHOLD: ("threshold", 8, 16),
    SLICE_LAMBDA_LONG: ("lambda_long", 8, 240),
    SLICE_LAMBDA_SHORT: ("lambda_short", 8, 128),
    SLICE_ALPHA_LONG: ("alpha_long", 8, 32),
    SLICE_ALPHA_SHORT: ("alpha_short", 8, 64),
    SLICE_TAIL_ENABLE: ("tail_enable", 1, 1),
    SLICE_MIN_HITS: ("min_hits", 6, 4),
    SLICE_PAD_ROW: ("pad_row", 4, 0),
    SLICE_T_REF: ("t_ref", 5, 10),
    SLICE_CHARGE_SHIFT: ("charge_shift", 4, 4),
    SLICE_RSS_LIMIT: ("rss_limit", 8, 255),
}

SLICE_LANE_REGISTERS = set(range(SLICE_PED, SLICE_PED + PADS)) | set(range(SLICE_GAIN, SLICE_GAIN + PADS))
SLICE_TAIL_REGISTERS = {SLICE_LAMBDA_LONG, SLICE_LAMBDA_SHORT, SLICE_ALPHA_LONG, SLICE_ALPHA_SHORT,
                        SLICE_TAIL_ENABLE}
SLICE_EVENT_REGISTERS = {SLICE_THRESHOLD, SLICE_MIN_HITS, SLICE_PAD_ROW, SLICE_T_REF, SLICE_CHARGE_SHIFT,
                         SLICE_RSS_LIMIT}


class SliceRegisters:
    """The read/write registers of a slice; counters and status live in Slice."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.ped = [0] * PADS
        self.gain = [128] * PADS
        for name, _width, value in SLICE_SCALARS.values():
            setattr(self, name, value)

    def write(self, address, data):
        if SLICE_PED <= address < SLICE_PED + PADS:
            self.ped[address - SLICE_PED] = data & 0xFF
        elif SLICE_GAIN <= address < SLICE_GAIN + PADS:
            self.gain[address - SLICE_GAIN] = data & 0xFF
        elif address in SLICE_SCALARS:
            name, width, _value = SLICE_SCALARS[address]
            setattr(self, name, data & ((1 << width) - 1))

    def read(self, address):
        if SLICE_PED <= address < SLICE_PED + PADS:
            return self.ped[address - SLICE_PED]
        if SLICE_GAIN <= address < SLICE_GAIN + PADS:
            return self.gain[address - SLICE_GAIN]
        if address in SLICE_SCALARS:
            return getattr(self, SLICE_SCALARS[address][0])
        return 0


# Clear-on-read counters

class ClearOnReadCount:
    """A saturating counter whose read leaves out causes of the last `keep` cycles before the read.

    The RTL clears the counter while causes of those cycles are still in its pipeline, so they count
    towards the next read instead.
    """

    def __init__(self, keep):
        self.keep = keep
        self.settled = 0
        self.recent = []

    def add(self, cycle, amount=1):
        self.settle(cycle)
        self.recent.append((cycle, amount))

    def settle(self, cycle):
        older = [amount for when, amount in self.recent if when < cycle - self.keep]
        if older:
            self.settled = saturating_add(self.settled, sum(older))
            self.recent = [(when, amount) for when, amount in self.recent if when >= cycle - self.keep]

    def read(self, cycle):
        self.settle(cycle)
        value, self.settled = self.settled, 0
        return value


# Events and tag check

@dataclass
class Framing:
    event_open: bool = False
    taken: bool = False
    bin: int = 0
    pair: int = 0
    raw_even: int = 0
    raw_odd: int = 0
    tag_error: bool = False
    opens: bool = False
    closes: bool = False


def frame_samples(cycles):
    """Tag check and event framing of a slice's sample port, one Framing per cycle."""
    result = []
    event_open = False
    expected_bin = 0
    expected_pair = 0
    for cycle in cycles:
        framing = Framing(event_open=event_open)
        if not cycle.rst_n:
            event_open = False
            expected_bin = 0
            expected_pair = 0
            framing.event_open = False
            result.append(framing)
            continue
        if cycle.smp_valid:
            raw_even = cycle.smp_data & 0x3FF
            raw_odd = (cycle.smp_data >> 10) & 0x3FF
            if not event_open:
                if cycle.smp_bin == 0 and cycle.smp_pad == 0:
                    event_open = True
                    framing.opens = True
                    framing.taken = True
                    framing.raw_even = raw_even
                    framing.raw_odd = raw_odd
                    expected_bin = 0
                    expected_pair = 1
                else:
                    framing.tag_error = True
            else:
                framing.taken = True
                framing.bin = expected_bin
                framing.pair = expected_pair
                if cycle.smp_bin != expected_bin or cycle.smp_pad != 2 * expected_pair:
                    framing.tag_error = True
                else:
                    framing.raw_even = raw_even
                    framing.raw_odd = raw_odd
                if expected_bin == BINS - 1 and expected_pair == PAIRS - 1:
                    framing.closes = True
                    event_open = False
                expected_pair += 1
                if expected_pair == PAIRS:
                    expected_pair = 0
                    expected_bin += 1
        result.append(framing)
    return result


# Input lane

class InputLane:
    """Pedestal, gain and tail cancellation with the per-pad tail state and idle decay."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.long = [0] * PADS
        self.short = [0] * PADS
        self.next_pair = 0

    def pad_step(self, pad, calibrated, registers):
        if not registers.tail_enable:
            self.long[pad] = 0
            self.short[pad] = 0
            return calibrated
        tail = self.long[pad] + self.short[pad]
        filtered = clamp(calibrated - tail, 0, 4095)
        long_state = self.long[pad] + ((registers.alpha_long * filtered) >> 8)
        short_state = self.short[pad] + ((registers.alpha_short * filtered) >> 8)
        self.long[pad] = min(4095, (long_state * registers.lambda_long) >> 8)
        self.short[pad] = min(4095, (short_state * registers.lambda_short) >> 8)
        return filtered

    @staticmethod
    def calibrate(raw, pad, registers):
        above = max(0, raw - registers.ped[pad])
        return min(4095, (above * registers.gain[pad]) >> 7)

    def take(self, pair, raw_even, raw_odd, registers):
        even = 2 * pair
        odd = even + 1
        y_even = self.pad_step(even, self.calibrate(raw_even, even, registers), registers)
        y_odd = self.pad_step(odd, self.calibrate(raw_odd, odd, registers), registers)
        self.next_pair = (pair + 1) % PAIRS
        return y_even, y_odd

    def pair_is_zero(self, pair):
        pads = (2 * pair, 2 * pair + 1)
        return all(self.long[p] == 0 and self.short[p] == 0 for p in pads)

    def idle_step(self, registers, skip):
        """One idle cycle; returns True if it stepped the pair."""
        pair = self.next_pair
        active = not skip and not self.pair_is_zero(pair)
        if active:
            self.pad_step(2 * pair, 0, registers)
            self.pad_step(2 * pair + 1, 0, registers)
        self.next_pair = (pair + 1) % PAIRS
        return active


# Hits and center of gravity

@dataclass
class Hit:
    pad: int
    bin: int
    charge: int
    position: int


def find_hits(filtered, threshold, time_bin):
    hits = []
    for pad in range(PADS):
        left = filtered[pad - 1] if pad > 0 else 0
        right = filtered[pad + 1] if pad < PADS - 1 else 0
        centre = filtered[pad]
        if centre > threshold and centre > left and centre >= right:
            charge = left + centre + right
            difference = right - left
            fraction = (128 * abs(difference)) // charge
            if difference < 0:
                fraction = -fraction
            hits.append(Hit(pad, time_bin, charge, 128 * pad + 64 + fraction))
    return hits


# Fit entries

def entry_of_pad(pad, fit_entries):
    return pad * fit_entries // PADS


@dataclass
class FitSums:
    n: int = 0
    q: int = 0
    st: int = 0
    stt: int = 0
    sy: int = 0
    syy: int = 0
    sty: int = 0
    mask: int = 0

    def add(self, hit):
        self.n += 1
        self.q += hit.charge
        self.st += hit.bin
        self.stt += hit.bin * hit.bin
        self.sy += hit.position
        self.syy += hit.position * hit.position
        self.sty += hit.bin * hit.position
        self.mask |= 1 << hit.bin

    def joined(self, other):
        return FitSums(self.n + other.n, self.q + other.q, self.st + other.st, self.stt + other.stt,
                       self.sy + other.sy, self.syy + other.syy, self.sty + other.sty,
                       self.mask | other.mask)


def accumulate_entries(hits, fit_entries):
    entries = [FitSums() for _ in range(fit_entries)]
    for hit in hits:
        entries[entry_of_pad(hit.pad, fit_entries)].add(hit)
    return entries


# Selector

@dataclass
class Candidate:
    first: int
    last: int
    sums: FitSums


def select_candidates(entries, min_hits):
    candidates = []
    for first in range(len(entries)):
        candidates.append(Candidate(first, first, entries[first]))
        if first + 1 < len(entries):
            left = entries[first]
            right = entries[first + 1]
            if left.n > 0 and right.n > 0 and (left.mask & right.mask) == 0:
                candidates.append(Candidate(first, first + 1, left.joined(right)))
    eligible = [c for c in candidates if c.sums.n >= min_hits and bin(c.sums.mask).count("1") >= 2]
    eligible.sort(key=lambda c: (-c.sums.n, c.first, c.last - c.first))

    kept = []
    used = set()
    for candidate in eligible:
        if len(kept) == 4:
            break
        span = set(range(candidate.first, candidate.last + 1))
        if span & used:
            continue
        kept.append(candidate)
        used |= span
    kept.sort(key=lambda c: c.first)
    return kept


# Solver

def reciprocal_seed(index):
    return (1 << 23) // (129 + 2 * index)


@dataclass
class LineFit:
    denominator: int
    slope: int
    fine_slope: int
    position: int
    residual: int


def fit_line(sums, t_ref):
    n, st, stt, sy, syy, sty = sums.n, sums.st, sums.stt, sums.sy, sums.syy, sums.sty
    denominator = n * stt - st * st
    assert 0 < denominator < (1 << 20), denominator
    slope_numerator = n * sty - st * sy
    intercept_numerator = stt * sy - st * sty

    shift = 20 - denominator.bit_length()
    normalised = denominator << shift
    seed = reciprocal_seed((normalised >> 13) & 63)
    newton = ((1 << 36) - normalised * seed) >> 18
    reciprocal = (seed * newton) >> 17

    # The slope keeps six extra fraction bits, so that the residual is not swamped by its rounding
    fine_slope = (slope_numerator * reciprocal << shift) >> 29
    position = ((intercept_numerator + t_ref * slope_numerator) * reciprocal << shift) >> 35
    residual = n * syy - sy * sy - ((slope_numerator * fine_slope) >> 6)
    return LineFit(denominator, fine_slope >> 6, fine_slope, position, residual)


def tracklet_word(sums, registers):
    """The tracklet word of a kept candidate, or None if the quality rule drops it."""
    fit = fit_line(sums, registers.t_ref)
    if fit.residual > (registers.rss_limit * sums.n) << 8:
        return None
    charge = clamp(sums.q >> registers.charge_shift, 1, 255)
    deflection = clamp(fit.fine_slope >> 7, -64, 63)
    position = clamp(fit.position, -4096, 4095)
    return (charge << 24) | (registers.pad_row << 20) | ((deflection & 0x7F) << 13) | (position & 0x1FFF)


def event_tracklets(hits, registers, fit_entries):
    entries = accumulate_entries(hits, fit_entries)
    words = []
    for candidate in select_candidates(entries, registers.min_hits):
        word = tracklet_word(candidate.sums, registers)
        if word is not None:
            words.append(word)
    return words


def decode_tracklet(word):
    return {
        "charge": (word >> 24) & 0xFF,
        "pad_row": (word >> 20) & 0xF,
        "deflection": to_signed(word >> 13, 7),
        "position": to_signed(word, 13),
    }


# Event buffer and readout words

def sample_word(time_bin, y_even, y_odd):
    return (parity(y_odd) << 30) | (parity(y_even) << 29) | (time_bin << 24) | (y_odd << 12) | y_even


def slice_header(slice_index, stored, nodata_count, tag_errors, number):
    return ((0b1000 << 28) | (slice_index << 26) | (int(stored) << 25) | (nodata_count << 16)
            | (tag_errors << 8) | number)


# Event slots and decisions

@dataclass
class QueueEntry:
    number: int
    slot: object  # slot index, or None for an event without data
    accept_cycle: int = 0
    pending: int = 0  # events pending when the accept came
    dropped: bool = False  # an accept without data that found eight events pending
    nodata_before: int = 0  # accepts without data dropped since the previous entry


class EventSlots:
    def __init__(self):
        self.reset()

    def reset(self):
        self.state = [FREE] * SLOTS
        self.number = [0] * SLOTS
        self.freed_at = [-(10 ** 9)] * SLOTS
        self.nodata = []
        self.queue = []
        self.started = []
        self.dropped_since_entry = 0

    def free_slot(self):
        for slot in range(SLOTS):
            if self.state[slot] == FREE:
                return slot
        return None

    def plan_opening(self):
        slot = self.free_slot()
        if slot is not None:
            return ("slot", slot)
        if len(self.nodata) < NODATA_LIST:
            return ("list", None)
        return ("lost", None)

    def commit_opening(self, plan, number):
        kind, slot = plan
        if kind == "slot":
            self.state[slot] = WAITING
            self.number[slot] = number
        elif kind == "list":
            self.nodata.append(number)

    def pending(self):
        """Accepted events from their entry into the queue until their release."""
        return len(self.started) + len(self.queue)

    def enter(self, entry):
        entry.nodata_before = self.dropped_since_entry
        self.dropped_since_entry = 0
        self.queue.append(entry)

    def start(self):
        entry = self.queue.pop(0)
        self.started.append(entry)
        return entry

    def retire(self, number):
        """A release ends the pending state of the oldest started event, if it names that event."""
        if self.started and self.started[0].number == number:
            return self.started.pop(0)
        return None

    def waiting_slot(self, number):
        for slot in range(SLOTS):
            if self.state[slot] == WAITING and self.number[slot] == number:
                return slot
        return None

    def decide(self, number, accept, cycle):
        """Returns (missed, unknown, accepted entry or None, slots changed)."""
        missed = 0
        changed = []
        for slot in range(SLOTS):
            if self.state[slot] == WAITING and is_older(number, self.number[slot]):
                self.state[slot] = FREE
                self.freed_at[slot] = cycle
                changed.append(slot)
                missed += 1
        older = [m for m in self.nodata if is_older(number, m)]
        missed += len(older)
        self.nodata = [m for m in self.nodata if not is_older(number, m)]

        slot = self.waiting_slot(number)
        if slot is not None:
            changed.append(slot)
            if accept:
                self.state[slot] = QUEUED
                entry = QueueEntry(number, slot, cycle, self.pending())
                self.enter(entry)
                return missed, 0, entry, changed
            self.state[slot] = FREE
            self.freed_at[slot] = cycle
            return missed, 0, None, changed
        if number in self.nodata:
            self.nodata.remove(number)
            if accept:
                entry = QueueEntry(number, None, cycle, self.pending())
                if entry.pending < NODATA_QUEUE_LIMIT:
                    self.enter(entry)
                else:
                    entry.dropped = True
                    self.dropped_since_entry = saturating_add(self.dropped_since_entry)
                return missed, 0, entry, changed
            return missed, 0, None, changed
        return missed, 1, None, changed

    def release(self, number, cycle=0):
        for slot in range(SLOTS):
            if self.state[slot] == DRAINED and self.number[slot] == number:
                self.state[slot] = FREE
                self.freed_at[slot] = cycle
                return slot
        return None

    def state_byte(self):
        value = 0
        for slot in range(SLOTS):
            value |= self.state[slot] << (2 * slot)
        return value


# Slice

class Slice:
    """tkp_slice at its ports, one call of cycle() per clk cycle.

    Outputs are kept as transfer lists. Besides, we log the port cycles of the events whose
    relative order the RTL's latency could change, so a case can be checked for them.
    """

    def __init__(self, fit_entries=12, settle_margin=HAZARD_MARGIN):
        self.fit_entries = fit_entries
        self.settle_margin = settle_margin
        self.registers = SliceRegisters()
        self.lane = InputLane()
        self.slots = EventSlots()
        self.trk_words = []
        self.rd_words = []
        self.cfg_bytes = []
        self.log = defaultdict(list)
        self.samples_by_event = []
        self.in_reset = False
        self.reset_state()

    def reset_state(self):
        self.registers.reset()
        self.lane.reset()
        self.slots.reset()
        self.counters = {
            SLICE_TAG_ERRORS: ClearOnReadCount(keep=1),
            SLICE_LOST_COUNT: ClearOnReadCount(keep=2),
            SLICE_MISSED_COUNT: ClearOnReadCount(keep=2),
            SLICE_UNKNOWN_COUNT: ClearOnReadCount(keep=2),
        }
        self.full_seen = [False] * (EVT_FULL_DELAY + 1)
        self.event_count = 0
        self.tags_since_header = 0
        self.buffer = [[0] * SAMPLE_WORDS for _ in range(SLOTS)]
        self.current_number = None
        self.current_slot = None
        self.bin_values = [0] * PADS
        self.event_hits = []
        self.event_words = [0] * SAMPLE_WORDS
        self.part = []
        self.part_entry = None
        self.cfg_address = None
        self.pending_writes = []
        self.releases = []
        self.pending_reads = []
        self.closed_events = set()

    # Registers and cfg port

    def read_register(self, address, cycle):
        if address in self.counters:
            value = self.counters[address].read(cycle)
        elif address == SLICE_SLOT_STATE:
            value = self.slots.state_byte()
        elif address == SLICE_EVENT_COUNT:
            value = self.event_count
        else:
            value = self.registers.read(address)
        self.log["read"].append((cycle, address))
        return value

    def cfg_byte(self, valid, data, cycle):
        if not valid:
            self.cfg_address = None
            return
        if self.cfg_address is not None:
            address = self.cfg_address
            self.cfg_address = None
            self.log["write"].append((cycle, address))
            if address == SLICE_TAIL_ENABLE and not all(self.lane.pair_is_zero(p) for p in range(PAIRS)):
                self.log["tail_switch_live"].append(cycle)
            if address == SLICE_RELEASE:
                self.release(data, cycle)
            else:
                self.pending_writes.append((address, data))
        elif data & 0x80:
            self.cfg_address = data & 0x7F
        else:
            value = self.read_register(data & 0x7F, cycle)
            self.pending_reads.append((cycle + CFG_READ_DELAY, value))

    def release(self, number, cycle):
        early = any(self.slots.state[s] in (WAITING, QUEUED) and self.slots.number[s] == number
                    for s in range(SLOTS))
        if early:
            self.log["early_release"].append((cycle, number))
        slot = self.slots.release(number, cycle)
        self.log["release"].append((cycle, number, slot))
        if slot is not None:
            self.log["slot_change"].append(cycle)
        self.releases.append(number)

    # Input side

    def take_sample(self, framing, cycle):
        registers = self.registers
        y_even, y_odd = self.lane.take(framing.pair, framing.raw_even, framing.raw_odd, registers)
        self.log["taken"].append(cycle)
        word = framing.bin * PAIRS + framing.pair
        self.event_words[word] = sample_word(framing.bin, y_even, y_odd)
        if self.current_slot is not None:
            self.buffer[self.current_slot][word] = self.event_words[word]
        self.bin_values[2 * framing.pair] = y_even
        self.bin_values[2 * framing.pair + 1] = y_odd
        if framing.pair == PAIRS - 1:
            self.event_hits.extend(find_hits(self.bin_values, registers.threshold, framing.bin))
            self.bin_values = [0] * PADS

    def close_event(self, cycle):
        words = event_tracklets(self.event_hits, self.registers, self.fit_entries)
        if not words:
            self.trk_words.append((1, 0))
        for index, word in enumerate(words):
            self.trk_words.append((int(index == len(words) - 1), word))
        self.log["close"].append((cycle, self.current_number))
        self.samples_by_event.append((self.current_number, list(self.event_words)))
        self.closed_events.add(self.current_number)
        self.event_hits = []
        self.current_number = None
        self.current_slot = None

    # Readout port

    def head_still_open(self):
        """True while the first queued event is stored and still taking samples.

        An accept may come while its event is open, since the event is waiting from its opening;
        its part then starts once the event has closed and all its sample words are written.
        """
        entry = self.slots.queue[0]
        return (entry.slot is not None and entry.slot == self.current_slot
                and entry.number == self.current_number)

    def start_part(self, cycle):
        entry = self.slots.start()
        stored = entry.slot is not None
        nodata_count = saturating_add(entry.nodata_before, int(not stored))
        header = slice_header(0, stored, nodata_count, self.tags_since_header, entry.number)
        self.tags_since_header = 0
        self.part = [header]
        if stored:
            self.part += self.buffer[entry.slot]
        self.part_entry = entry
        self.log["header"].append((cycle, entry.number, entry.accept_cycle))
        if stored and entry.number not in self.closed_events:
            self.log["early_readout"].append((cycle, entry.number))

    def rd_transfer(self, cycle):
        word = self.part.pop(0)
        last = int(not self.part)
        self.rd_words.append((last, word))
        if last:
            entry = self.part_entry
            if entry.slot is not None:
                self.slots.state[entry.slot] = DRAINED
                self.log["drain"].append((cycle, entry.number))
                self.log["slot_change"].append(cycle)
            self.part_entry = None

    # One clk cycle

    def cycle(self, cycle, inputs, framing, lookahead):
        """inputs: SliceCycle; framing: this cycle's Framing; lookahead: pairs taken in the next three cycles."""
        if not inputs.rst_n:
            if not self.in_reset:
                busy = bool(self.part) or bool(self.slots.queue) or bool(self.pending_reads)
                self.log["reset_pending"].append((cycle, busy))
            self.in_reset = True
            self.reset_state()
            return
        self.in_reset = False

        # Output transfers of words offered before this cycle
        if not inputs.trk_ready:
            self.log["trk_stall"].append(cycle)
        if self.part and inputs.rd_ready:
            self.rd_transfer(cycle)
        while self.pending_reads and self.pending_reads[0][0] <= cycle:
            self.cfg_bytes.append(self.pending_reads.pop(0)[1])

        # Both the opening and the decision see the state before each other
        opening_plan = self.slots.plan_opening() if framing.opens else None
        if opening_plan is not None and opening_plan[0] == "slot":
            settled = [slot for slot in range(SLOTS) if self.slots.state[slot] == FREE
                       and self.slots.freed_at[slot] <= cycle - self.settle_margin]
            if not settled:
                self.log["opening_recent_free"].append(cycle)
        queue_before = len(self.slots.queue)

        self.cfg_byte(inputs.cfg_valid, inputs.cfg_data, cycle)

        if inputs.evt_valid:
            self.decide(inputs.evt_number, inputs.evt_accept, cycle)

        # A decision does not see a release whose data byte comes in its own port cycle
        for number in self.releases:
            if self.slots.retire(number) is not None:
                self.log["retire"].append((cycle, number))
        self.releases = []

        if framing.opens:
            number = self.event_count
            self.event_count = (self.event_count + 1) & 0xFF
            self.current_number = number
            self.log["opening"].append((cycle, number, opening_plan[0]))
            self.slots.commit_opening(opening_plan, number)
            if opening_plan[0] == "slot":
                self.current_slot = opening_plan[1]
                self.log["slot_change"].append(cycle)
            elif opening_plan[0] == "lost":
                self.counters[SLICE_LOST_COUNT].add(cycle)
                self.log["lost"].append(cycle)
            self.event_hits = []
            self.bin_values = [0] * PADS
            self.event_words = [0] * SAMPLE_WORDS
        if framing.tag_error:
            self.counters[SLICE_TAG_ERRORS].add(cycle)
            self.tags_since_header = saturating_add(self.tags_since_header)
            self.log["tag_error"].append(cycle)
        if framing.taken:
            self.take_sample(framing, cycle)
            if framing.closes:
                self.close_event(cycle)
        elif not framing.event_open:
            skip = self.lane.next_pair in lookahead
            if self.lane.idle_step(self.registers, skip):
                self.log["idle_active"].append(cycle)

        # A part starts from an entry queued in an earlier cycle
        if not self.part and queue_before > 0 and self.slots.queue and not self.head_still_open():
            self.start_part(cycle)

        for address, data in self.pending_writes:
            self.registers.write(address, data)
        self.pending_writes = []
        self.full_seen = self.full_seen[1:] + [self.slots.free_slot() is None]

    def decide(self, number, accept, cycle):
        missed, unknown, entry, changed = self.slots.decide(number, accept, cycle)
        self.log["decision"].append((cycle, number, accept))
        if changed:
            self.log["slot_change"].append(cycle)
        if missed:
            self.counters[SLICE_MISSED_COUNT].add(cycle, missed)
            self.log["missed"].append(cycle)
        if unknown:
            self.counters[SLICE_UNKNOWN_COUNT].add(cycle)
            self.log["unknown"].append(cycle)
            if missed:
                self.log["unknown_rejects_older"].append((cycle, number))
        if entry is not None:
            self.log["accept"].append((cycle, number, entry.slot is not None))
            if self.slots.pending() > READOUT_QUEUE:
                self.log["pending_overflow"].append((cycle, number))
            if entry.slot is None:
                self.log["nodata_accept"].append((cycle, number, entry.pending))
            if entry.dropped:
                self.log["nodata_dropped"].append((cycle, number))

    @property
    def evt_full(self):
        """evt_full at the port in the cycle just run, which shows the slots of three cycles before."""
        return self.full_seen[0]


def lookahead_pairs(framings, cycle):
    pairs = set()
    for later in framings[cycle + 1:cycle + 4]:
        if later.taken:
            pairs.add(later.pair)
    return pairs


def run_slice(cycles, fit_entries=12):
    model = Slice(fit_entries)
    framings = frame_samples(cycles)
    for index, inputs in enumerate(cycles):
        model.cycle(index, inputs, framings[index], lookahead_pairs(framings, index))
    return model


# Checks for port-cycle coincidences whose outcome the RTL's latency may change

def _near(cycles, centre, margin, exclude=None):
    return [c for c in cycles if abs(c - centre) < margin and c != exclude]


def slice_hazards(model, margin=HAZARD_MARGIN, resets_checked=True, exact_readout=True, release_margin=0):
    """release_margin: cycles either side of an accept without data within which the model may place a
    release on the wrong side of it; 0 where the release's port cycle is exact, as at the slice."""
    log = model.log
    problems = []
    if not exact_readout:
        log = defaultdict(list, {key: value for key, value in log.items()
                                 if key not in ("header", "opening_recent_free", "early_release", "release")})
        log["opening"] = [(c, n, "slot") for c, n, _k in model.log["opening"]]
    tag_errors = [c for c in log["tag_error"]]

    # Tag errors count from the header before
    for cycle, number, _accept_cycle in log["header"]:
        if _near(tag_errors, cycle, margin):
            problems.append(f"header of event {number} at {cycle} near a tag error")

    # Accepts without data at the limit of eight pending events, against releases near them
    retires = [c for c, _n in log["retire"]]
    for cycle, number, pending in log["nodata_accept"] if exact_readout else []:
        seen = len([r for r in retires if cycle - release_margin <= r < cycle])
        unseen = len([r for r in retires if cycle <= r < cycle + release_margin])
        if pending - unseen < NODATA_QUEUE_LIMIT <= pending + seen:
            problems.append(f"accept of event {number} at {cycle} finds {pending} events pending while a "
                            f"release comes")
    for cycle, number in log["pending_overflow"]:
        problems.append(f"accept of event {number} at {cycle} leaves more than {READOUT_QUEUE} events pending")

    # The RTL starts a part a few cycles away from the model, so a release that names it may or may not
    # end its pending state
    starts = defaultdict(list)
    for cycle, number, _accept_cycle in log["header"]:
        starts[number].append(cycle)
    for cycle, number, _slot in log["release"]:
        if _near(starts[number], cycle, margin):
            problems.append(f"release of event {number} at {cycle} near the start of its part")

    # Openings with every slot busy against decisions and releases
    changes = sorted(set(log["slot_change"]))
    openings = {c for c, _n, _k in log["opening"]}
    for cycle, number, kind in log["opening"]:
        nearby = [c for c in _near(changes, cycle, margin) if c not in openings]
        if kind != "slot" and nearby:
            problems.append(f"event {number} opens at {cycle} with no slot free, slot change at {nearby}")
    for cycle in log["opening_recent_free"]:
        problems.append(f"event opening at {cycle} finds only slots freed in the last {model.settle_margin} cycles")

    # Releases against the drain of their slot
    for cycle, number, slot in log["release"]:
        for drain, drained in log["drain"]:
            if drained == number and abs(drain - cycle) < margin:
                problems.append(f"release of event {number} at {cycle} near its drain at {drain}")

    # Whether a decision for an unknown number rejects older events is read two ways
    for cycle, number in log["unknown_rejects_older"]:
        problems.append(f"decision for unknown event {number} at {cycle} rejects older waiting events")

    for cycle, number in log["early_release"]:
        problems.append(f"release of event {number} at {cycle} before its slot drained")

    # Decisions against the event they name
    close_cycles = defaultdict(list)
    for cycle, number in log["close"]:
        close_cycles[number].append(cycle)
    for cycle, number in log["early_readout"]:
        problems.append(f"readout of event {number} starts at {cycle} before it closed")
    for cycle, number, _kind in log["opening"]:
        for decision, decided, _accept in log["decision"]:
            if decided == number and abs(decision - cycle) < margin:
                problems.append(f"decision for event {number} at {decision} near its opening")
    for cycle, number, stored in log["accept"]:
        if stored and _near(close_cycles[number], cycle, 16):
            problems.append(f"accept of event {number} at {cycle} too close to its close")

    # Register reads against what changes them
    watched = {
        SLICE_TAG_ERRORS: tag_errors,
        SLICE_LOST_COUNT: log["lost"],
        SLICE_MISSED_COUNT: log["missed"],
        SLICE_UNKNOWN_COUNT: log["unknown"],
        SLICE_SLOT_STATE: changes,
        SLICE_EVENT_COUNT: sorted(openings),
    }
    writes = log["write"]
    for cycle, address in log["read"]:
        if address in watched and _near(watched[address], cycle, margin):
            problems.append(f"read of register {address} at {cycle} near a change of it")
        for write, written in writes:
            if written == address and abs(write - cycle) < 8:
                problems.append(f"read of register {address} at {cycle} near a write to it")

    # Register writes against the pipeline that uses them
    taken = log["taken"]
    idle_active = log["idle_active"]
    closes = [c for c, _n in log["close"]]
    opens = sorted(openings)
    for cycle, address in writes:
        if address in SLICE_LANE_REGISTERS and _near(taken, cycle, 12):
            problems.append(f"write to register {address} at {cycle} near a taken sample")
        if address in SLICE_TAIL_REGISTERS and (_near(taken, cycle, 12) or _near(idle_active, cycle, 12)):
            problems.append(f"write to register {address} at {cycle} near a tail update")
        if address in SLICE_EVENT_REGISTERS:
            for start in opens:
                end = next((c for c in closes if c >= start), None)
                if start - 12 <= cycle and (end is None or cycle <= end + 48):
                    problems.append(f"write to register {address} at {cycle} during the event opened at {start}")

    for cycle in log["tail_switch_live"]:
        problems.append(f"tail_enable written at {cycle} while the tail state is not zero")

    # Long trk_ready stalls could overflow the tracklet queue
    stalls = log["trk_stall"]
    run = 0
    for index, cycle in enumerate(stalls):
        run = run + 1 if index and stalls[index - 1] == cycle - 1 else 1
        if run > 16:
            problems.append(f"trk_ready low for more than 16 cycles at {cycle}")
            break

    for cycle, busy in log["reset_pending"] if resets_checked else []:
        recent_close = [c for c in closes if cycle - 64 < c <= cycle]
        if busy or recent_close:
            problems.append(f"reset at {cycle} with output still under way")
    return problems


# Top ports

CORE_PERIOD_NS = 8.333
LINK_PERIOD_NS = 8.0
LINK_OFFSET_NS = 1.37
FIFO_DEPTH = 16
LINK_SYNC_CYCLES = 2


@dataclass
class SampleInput:
    valid: int = 0
    bin: int = 0
    pad: int = 0
    data: int = 0

    def pack(self):
        return (self.valid << 30) | ((self.bin & 0x1F) << 25) | ((self.pad & 0x1F) << 20) | (self.data & 0xFFFFF)


@dataclass
class TopCycle:
    samples: list = field(default_factory=lambda: [SampleInput() for _ in range(4)])
    cmd_valid: int = 0
    cmd_data: int = 0
    rst_n: int = 1

    def pack(self):
        word = 0
        for layer, sample in enumerate(self.samples):
            word |= sample.pack() << (31 * layer)
        word |= (self.cmd_data & 0xFF) << 124
        word |= (self.cmd_valid & 1) << 132
        word |= (self.rst_n & 1) << 133
        return word


@dataclass
class LinkCycle:
    ro_ready: int = 1
    link_rst_n: int = 1

    def pack(self):
        return (self.link_rst_n << 1) | self.ro_ready


# Top registers

TOP_WINDOW = 0
TOP_MIN_LAYERS = 1
TOP_LL_THRESHOLD_HIGH = 2
TOP_LL_THRESHOLD_LOW = 3
TOP_CMD_ERROR_COUNT = 16
TOP_TABLE_DROP_COUNT = 17
TOP_SLOT_MISMATCH = 18
TOP_EVENT_COUNT = 19

TARGET_GEOMETRY = 5
TARGET_LIKELIHOOD = 6
TARGET_TOP = 4
TARGET_ALL_SLICES = 7
TARGET_DATA_BYTES = {0: 1, 1: 1, 2: 1, 3: 1, 4: 1, 5: 4, 6: 2, 7: 1}
TARGET_SIZE = {0: 128, 1: 128, 2: 128, 3: 128, 4: 256, 5: 512, 6: 256, 7: 128}
TABLE_QUEUE = 4
REPLY_LIMIT = 4


def reply_header(target, address):
    return (0b1100 << 28) | (target << 24) | address


CORE_RELEASE_CYCLES = 3

# The model ends a record, and so asks for its release, earlier than the RTL, whose merger sees the FIFO's
# room through the synchronized read pointer. In top/queue_agreement the RTL's releases reached the slices
# 13 to 21 cycles later against its decisions, about one cycle more for each record in a row.
RELEASE_MARGIN = 100

# The RTL issues a trigger word 34 to 48 cycles after the event's last sample (the bench's figure, whose
# limit is 50), while the model issues it at once. A core reset drops the words it catches in flight.
TRIGGER_LATENCY_MIN = 34
TRIGGER_LATENCY_MAX = 50


def abort_word(core_reset, link_reset):
    return (0b1010 << 28) | (int(core_reset) << 1) | int(link_reset)


@dataclass
class Packet:
    kind: str  # write, read, decision, error
    target: int = 0
    address: int = 0
    data: int = 0
    accept: int = 0
    number: int = 0


def parse_packet(data):
    header = data[0]
    length = len(data)
    if header >> 4 == 0 and (header & 0xF) in TARGET_DATA_BYTES:
        target = header & 0xF
        if length != 3 + TARGET_DATA_BYTES[target]:
            return Packet("error")
        value = 0
        for byte in data[3:]:
            value = (value << 8) | byte
        return Packet("write", target, (data[1] << 8) | data[2], value)
    if header >> 4 == 1 and (header & 0xF) in TARGET_DATA_BYTES and (header & 0xF) != TARGET_ALL_SLICES:
        if length != 3:
            return Packet("error")
        return Packet("read", header & 0xF, (data[1] << 8) | data[2])
    if header in (0x20, 0x21):
        if length != 2:
            return Packet("error")
        return Packet("decision", accept=header & 1, number=data[1])
    return Packet("error")


# Matcher

@dataclass
class Projected:
    index: int
    layer: int
    position: int
    likelihood: int


def trigger_word(layer_words, number, geometry, likelihood, window, min_layers, ll_threshold, reads=None,
                 details=None):
    """layer_words: the four layers' tracklet words of one event (null words left out)."""
    projected = []
    for layer in range(4):
        for j, word in enumerate(layer_words[layer]):
            fields = decode_tracklet(word)
            geometry_address = (layer << 7) | (clamp(fields["position"], 0, 4095) >> 5)
            likelihood_address = (layer << 6) | (fields["charge"] >> 2)
            if reads is not None:
                reads.append(("geometry", geometry_address))
                reads.append(("likelihood", likelihood_address))
            g = geometry.get(geometry_address, 0)
            offset = to_signed(g >> 16, 16)
            scale = to_signed(g, 16)
            position = fields["position"] + offset + ((fields["deflection"] * scale) >> 8)
            projected.append(Projected(4 * layer + j, layer, position, likelihood.get(likelihood_address, 0)))

    needed = 4 if min_layers == 4 else 3
    best = None
    valid_count = 0
    for a in projected:
        members = {}
        for b in projected:
            if b.layer not in members and 0 <= b.position - a.position <= 8 * window:
                members[b.layer] = b
        if len(members) < needed:
            continue
        valid_count += 1
        total = sum(m.likelihood for m in members.values())
        if best is None or total > best[0]:
            best = (total, sum(1 << layer for layer in members))
    if details is not None:
        details["best_sum"] = best[0] if best is not None else None
        details["projected"] = projected
    electron = int(best is not None and best[0] >= ll_threshold)
    layers = best[1] if best is not None else 0
    return (electron << 15) | (layers << 11) | (min(7, valid_count) << 8) | (number & 0xFF)


class Top:
    """tkp_top at its ports: four slices, decoder, matcher, merger and the link side of the FIFO.

    The core side runs one call per clk cycle; link_clk edges between two clk edges are run first,
    at nominal times (clk edges at n * 8.333 ns, link_clk edges at 1.37 + m * 8.0 ns). Only the order
    of the link words is meant to be exact; their timing is nominal.
    """

    def __init__(self, fit_entries=12, link_cycles=(), settle_margin=300):
        self.fit_entries = fit_entries
        self.slices = [Slice(fit_entries, settle_margin) for _ in range(4)]
        self.link_cycles = list(link_cycles)
        self.geometry = {}
        self.likelihood = {}
        self.trg_words = []
        self.trg_cycles = []
        self.ro_words = []
        self.log = defaultdict(list)
        self.link_edge = 0
        self.link_in_reset = False
        self.abort_core = False
        self.abort_link = False
        self.fifo = []
        self.in_reset = False
        self.release_wait = 0
        self.matcher_busy = set()
        self.reset_core()

    def reset_core(self):
        self.window = 32
        self.min_layers = 3
        self.layer_mask = 0
        self.ll_threshold = 0xFFFF
        self.cmd_error_count = 0
        self.table_drop_count = 0
        self.slot_mismatch = 0
        self.event_count = 0
        self.cmd_armed = False
        self.cmd_bytes = []
        self.cfg_schedule = {}
        self.evt_schedule = {}
        self.decoder_free = 0
        self.pending_slice_reads = []
        self.table_queue = []
        self.replies = []
        self.release_requests = []
        self.trk_seen = [0] * 4
        self.layer_words = [[] for _ in range(4)]
        self.layer_done = [[] for _ in range(4)]
        self.merger_slice = None
        self.merger_number = None
        self.merger_reply = []
        self.record_dropping = False
        self.fifo = []

    # Link side

    def link_time(self, edge):
        return LINK_OFFSET_NS + edge * LINK_PERIOD_NS

    def run_link_until(self, time):
        while self.link_time(self.link_edge) < time:
            edge = self.link_edge
            inputs = self.link_cycles[edge] if edge < len(self.link_cycles) else (
                self.link_cycles[-1] if self.link_cycles else LinkCycle())
            self.link_step(edge, inputs)
            self.link_edge += 1

    def link_step(self, edge, inputs):
        now = self.link_time(edge)
        if not inputs.link_rst_n:
            if not self.link_in_reset:
                self.log["link_reset"].append(edge)
            self.link_in_reset = True
            self.abort_link = True
            self.drop_record()
            return
        self.link_in_reset = False
        if self.in_reset or not inputs.ro_ready:
            return
        if self.abort_core or self.abort_link:
            self.ro_words.append((1, abort_word(self.abort_core, self.abort_link), "abort"))
            self.log["link_word"].append(edge)
            self.abort_core = False
            self.abort_link = False
            return
        if self.fifo and self.fifo[0][2] + LINK_SYNC_CYCLES * LINK_PERIOD_NS <= now:
            last, word, _time, kind = self.fifo.pop(0)
            self.ro_words.append((last, word, kind))
            self.log["link_word"].append(edge)

    def drop_record(self):
        """A reset of either domain: the FIFO empties and the rest of a record under way is dropped."""
        self.fifo = []
        if self.merger_slice is not None or self.merger_reply:
            self.record_dropping = True

    # Command decoder

    def schedule_cfg(self, start, slices, data):
        cycle = max(start, self.decoder_free)
        for offset, byte in enumerate(data):
            for k in slices:
                self.cfg_schedule.setdefault(cycle + offset, {})[k] = byte
        self.decoder_free = cycle + len(data) + 1
        return cycle + len(data) - 1

    def read_top_register(self, address):
        if address == TOP_WINDOW:
            return self.window
        if address == TOP_MIN_LAYERS:
            return (self.layer_mask << 4) | self.min_layers
        if address == TOP_LL_THRESHOLD_HIGH:
            return self.ll_threshold >> 8
        if address == TOP_LL_THRESHOLD_LOW:
            return self.ll_threshold & 0xFF
        if address == TOP_CMD_ERROR_COUNT:
            value, self.cmd_error_count = self.cmd_error_count, 0
            return value
        if address == TOP_TABLE_DROP_COUNT:
            value, self.table_drop_count = self.table_drop_count, 0
            return value
        if address == TOP_SLOT_MISMATCH:
            value, self.slot_mismatch = self.slot_mismatch, 0
            return value
        if address == TOP_EVENT_COUNT:
            return self.event_count
        return 0

    def write_top_register(self, address, data):
        if address == TOP_WINDOW:
            self.window = data
        elif address == TOP_MIN_LAYERS:
            self.min_layers = data & 7
            self.layer_mask = (data >> 4) & 15
        elif address == TOP_LL_THRESHOLD_HIGH:
            self.ll_threshold = (data << 8) | (self.ll_threshold & 0xFF)
        elif address == TOP_LL_THRESHOLD_LOW:
            self.ll_threshold = (self.ll_threshold & 0xFF00) | data

    def execute(self, packet, cycle):
        self.log["packet"].append((cycle, packet.kind, packet.target, packet.address))
        if packet.kind == "error":
            self.cmd_error_count = saturating_add(self.cmd_error_count)
            return
        if packet.kind == "decision":
            when = max(cycle + 1, self.decoder_free)
            self.evt_schedule[when] = (packet.accept, packet.number)
            self.decoder_free = when + 1
            return
        target = packet.target
        in_range = packet.address < TARGET_SIZE[target]
        if packet.kind == "read":
            table = target in (TARGET_GEOMETRY, TARGET_LIKELIHOOD)
            if table and in_range and len(self.table_queue) >= TABLE_QUEUE:
                self.table_drop_count = saturating_add(self.table_drop_count)
                return

            # A read that finds every reply entry taken is not carried out
            held = self.replies_held()
            self.log["reply_check"].append((cycle, held))
            if held >= REPLY_LIMIT:
                self.cmd_error_count = saturating_add(self.cmd_error_count)
                self.log["reply_full"].append(cycle)
                return
        if packet.kind == "write":
            if not in_range:
                return
            if target <= 3 or target == TARGET_ALL_SLICES:
                slices = range(4) if target == TARGET_ALL_SLICES else [target]
                self.schedule_cfg(cycle + 1, slices, [0x80 | packet.address, packet.data & 0xFF])
            elif target == TARGET_TOP:
                self.write_top_register(packet.address, packet.data & 0xFF)
                self.log["top_write"].append((cycle, packet.address))
            else:
                self.table_access(packet, cycle)
            return
        if not in_range:
            self.replies.append((cycle, packet.target, packet.address, 0))
        elif target <= 3:
            end = self.schedule_cfg(cycle + 1, [target], [packet.address])
            self.pending_slice_reads.append((end + CFG_READ_DELAY, target, packet.address))
            self.decoder_free = end + CFG_READ_DELAY + 2
        elif target == TARGET_TOP:
            self.replies.append((cycle, TARGET_TOP, packet.address, self.read_top_register(packet.address)))
            self.log["top_read"].append((cycle, packet.address))
        else:
            self.table_access(packet, cycle)

    def replies_held(self):
        """Replies not yet gone to the link, counting those still waiting for their data."""
        table_reads = sum(1 for packet in self.table_queue if packet.kind == "read")
        return len(self.replies) + len(self.pending_slice_reads) + table_reads + int(bool(self.merger_reply))

    def table_access(self, packet, cycle):
        if len(self.table_queue) >= TABLE_QUEUE:
            self.table_drop_count = saturating_add(self.table_drop_count)
            return
        self.table_queue.append(packet)

    def serve_tables(self, cycle):
        """One queued table access per cycle in which the matcher reads no table."""
        if not self.table_queue or cycle in self.matcher_busy:
            return
        packet = self.table_queue.pop(0)
        table = self.geometry if packet.target == TARGET_GEOMETRY else self.likelihood
        name = "geometry" if packet.target == TARGET_GEOMETRY else "likelihood"
        if packet.kind == "write":
            old = table.get(packet.address)
            table[packet.address] = packet.data
            self.log["table_write"].append((cycle, name, packet.address, old != packet.data))
        else:
            if packet.address not in table:
                self.log["table_unwritten"].append((cycle, name, packet.address))
            self.replies.append((cycle, packet.target, packet.address, table.get(packet.address, 0)))

    def command_byte(self, valid, data, cycle):
        if not self.cmd_armed:
            self.cmd_armed = not valid
            return
        if valid:
            self.cmd_bytes.append(data)
            return
        if self.cmd_bytes:
            if self.decoder_free > cycle + 8:
                self.log["decoder_backlog"].append(cycle)
            self.execute(parse_packet(self.cmd_bytes), cycle)
            self.cmd_bytes = []

    # Matcher

    def collect_tracklets(self, cycle):
        for k, piece in enumerate(self.slices):
            while self.trk_seen[k] < len(piece.trk_words):
                last, word = piece.trk_words[self.trk_seen[k]]
                self.trk_seen[k] += 1
                self.log["tracklet_arrival"].append(cycle)

                # A masked layer's words are taken as null words as they arrive; its trk_last still counts
                if word:
                    self.layer_words[k].append((word, (self.layer_mask >> k) & 1))
                if last:
                    self.layer_done[k].append(self.layer_words[k])
                    self.layer_words[k] = []
        while all(self.layer_done[k] for k in range(4)):
            arrived = [self.layer_done[k].pop(0) for k in range(4)]
            words = [[word for word, _masked in layer] for layer in arrived]
            matched = [[word for word, masked in layer if not masked] for layer in arrived]
            reads = []
            details = {}
            word = trigger_word(matched, self.event_count, self.geometry, self.likelihood, self.window,
                                self.min_layers, self.ll_threshold, reads, details)
            self.log["event_tracklets"].append((cycle, self.event_count, words, details))
            self.log["matcher_registers"].append((self.min_layers, self.layer_mask))
            for name, address in reads:
                table = self.geometry if name == "geometry" else self.likelihood
                if address not in table:
                    self.log["table_unwritten"].append((cycle, name, address))
            self.log["trigger"].append((cycle, self.event_count, reads))
            self.trg_words.append(word)
            self.trg_cycles.append(cycle)
            self.event_count = (self.event_count + 1) & 0xFF
            self.matcher_busy.update(range(cycle, cycle + 8))

    def drop_trigger_words(self, cycle):
        while self.trg_cycles and cycle - self.trg_cycles[-1] < TRIGGER_LATENCY_MIN:
            self.log["trigger_dropped"].append((self.trg_cycles.pop(), self.trg_words.pop()))
            self.log["matcher_registers"].pop()
        for issued in self.trg_cycles:
            if cycle - issued <= TRIGGER_LATENCY_MAX:
                self.log["trigger_reset"].append((issued, cycle))

    # Readout merger

    def merger_ready(self, cycle):
        """rd_ready for each slice in this cycle."""
        ready = [0] * 4
        space = len(self.fifo) < FIFO_DEPTH
        if self.merger_slice is None and not self.merger_reply:
            if self.link_in_reset and not self.record_dropping:
                return ready
            if self.replies and self.replies[0][0] < cycle:
                _when, target, address, data = self.replies.pop(0)
                self.merger_reply = [(0, reply_header(target, address)), (1, data)]
                self.log["reply_start"].append(cycle)
            elif self.slices[0].part:
                self.merger_slice = 0
                self.merger_number = self.slices[0].part_entry.number
                self.record_dropping = False
                self.log["record_start"].append((cycle, self.merger_number))
        if self.merger_reply:
            if space or self.record_dropping:
                last, word = self.merger_reply.pop(0)
                self.push(cycle, last, word, "reply")
                if last:
                    self.log["reply_leave"].append(cycle)
                    self.record_dropping = False
            return ready
        if self.merger_slice is not None and (space or self.record_dropping):
            ready[self.merger_slice] = 1
        return ready

    def push(self, cycle, last, word, kind):
        if self.record_dropping:
            return
        self.fifo.append((last, word, cycle * CORE_PERIOD_NS, kind))

    def merger_collect(self, cycle, before):
        if self.merger_slice is None:
            return
        k = self.merger_slice
        piece = self.slices[k]
        if len(piece.rd_words) == before[k]:
            return
        last, word = piece.rd_words[-1]
        if word >> 28 == 0b1000:
            word |= k << 26
        self.push(cycle, last if k == 3 else 0, word, "record")
        if last:
            self.merger_slice = k + 1 if k < 3 else None
            if k == 3:
                self.release_requests.append(self.merger_number)
                self.log["record_end"].append((cycle, self.merger_number))
                self.record_dropping = False

    # One clk cycle

    def cycle(self, cycle, inputs, framings):
        self.run_link_until(cycle * CORE_PERIOD_NS)

        # The core domain leaves reset on the third clk edge after rst_n rises (two synchronizer
        # stages and the distribution register), so the first three cycles with rst_n high are still reset
        if not inputs.rst_n:
            self.release_wait = CORE_RELEASE_CYCLES
        held = not inputs.rst_n or self.release_wait > 0
        if inputs.rst_n and self.release_wait > 0:
            self.release_wait -= 1
        if held:
            if not self.in_reset:
                self.log["core_reset"].append(cycle)
                if self.replies or self.merger_reply or self.pending_slice_reads:
                    self.log["reset_replies"].append(cycle)
                self.drop_trigger_words(cycle)
                self.drop_record()
            self.in_reset = True
            self.abort_core = True
            self.reset_core()
            self.record_dropping = False
            for k, piece in enumerate(self.slices):
                piece.cycle(cycle, SliceCycle(rst_n=0), framings[k][cycle], set())
                self.trk_seen[k] = len(piece.trk_words)
            return
        self.in_reset = False

        self.command_byte(inputs.cmd_valid, inputs.cmd_data, cycle)

        # Releases go out between packets
        while self.release_requests and self.decoder_free <= cycle + 1:
            number = self.release_requests.pop(0)
            self.schedule_cfg(cycle + 1, range(4), [0x80 | SLICE_RELEASE, number])

        ready = self.merger_ready(cycle)
        before = [len(piece.rd_words) for piece in self.slices]
        cfg = self.cfg_schedule.pop(cycle, {})
        evt = self.evt_schedule.pop(cycle, None)
        for k, piece in enumerate(self.slices):
            sample = inputs.samples[k]
            slice_inputs = SliceCycle(
                rst_n=1, smp_valid=sample.valid, smp_bin=sample.bin, smp_pad=sample.pad, smp_data=sample.data,
                cfg_valid=int(k in cfg), cfg_data=cfg.get(k, 0),
                evt_valid=int(evt is not None), evt_accept=evt[0] if evt else 0, evt_number=evt[1] if evt else 0,
                trk_ready=1, rd_ready=ready[k])
            piece.cycle(cycle, slice_inputs, framings[k][cycle], lookahead_pairs(framings[k], cycle))
        self.merger_collect(cycle, before)

        while self.pending_slice_reads and self.pending_slice_reads[0][0] <= cycle:
            _when, target, address = self.pending_slice_reads.pop(0)
            self.replies.append((cycle, target, address, self.slices[target].cfg_bytes[-1]))

        if len({piece.evt_full for piece in self.slices}) > 1:
            self.slot_mismatch = 1
        self.collect_tracklets(cycle)
        self.serve_tables(cycle)


def run_top(cycles, link_cycles, fit_entries=12, settle_margin=300, tail_cycles=6000):
    model = Top(fit_entries, link_cycles, settle_margin)
    framings = []
    for k in range(4):
        lane = [SliceCycle(rst_n=c.rst_n, smp_valid=c.samples[k].valid, smp_bin=c.samples[k].bin,
                           smp_pad=c.samples[k].pad, smp_data=c.samples[k].data) for c in cycles]
        lane += [SliceCycle() for _ in range(tail_cycles)]
        framings.append(frame_samples(lane))
    idle = TopCycle()
    for index in range(len(cycles) + tail_cycles):
        model.cycle(index, cycles[index] if index < len(cycles) else idle, framings)
    return model


def top_hazards(model, exact_readout, margin=HAZARD_MARGIN, record_margin=150):
    problems = []
    releases = [[cycle for cycle, _number, _slot in piece.log["release"]] for piece in model.slices]
    for k, piece in enumerate(model.slices):
        # The merger releases a slot right after the record, which is the order the RTL keeps too
        piece.log.pop("early_release", None)
        piece.log.pop("release", None)
        for problem in slice_hazards(piece, margin, resets_checked=False, exact_readout=exact_readout,
                                     release_margin=RELEASE_MARGIN):
            problems.append(f"slice {k}: {problem}")
    log = model.log

    for cycle, name, address in log["table_unwritten"]:
        problems.append(f"{name} address {address} read at {cycle} before any write")
    triggers = [(cycle, set(reads)) for cycle, _number, reads in log["trigger"]]
    for cycle, name, address, changed in log["table_write"]:
        for trigger, reads in triggers:
            if changed and abs(trigger - cycle) < 100 and (name, address) in reads:
                problems.append(f"{name} address {address} written at {cycle} near a matcher read at {trigger}")
    for cycle, address in log["top_write"]:
        if address <= TOP_LL_THRESHOLD_LOW and _near([t for t, _r in triggers], cycle, 60):
            problems.append(f"top register {address} written at {cycle} near a trigger")
        elif address == TOP_MIN_LAYERS and _near(log["tracklet_arrival"], cycle, 60):
            problems.append(f"top register 1 written at {cycle} while tracklets arrive")
    for cycle, address in log["top_read"]:
        if address == TOP_EVENT_COUNT and _near([t for t, _r in triggers], cycle, 60):
            problems.append(f"event_count read at {cycle} near a trigger")
    for cycle in log["decoder_backlog"]:
        problems.append(f"command packet at {cycle} while the decoder is still busy")

    # A reply that a reset of either domain meets may be lost or not, depending on the FIFO's latency
    resets = log["core_reset"][1:] + [int((LINK_OFFSET_NS + edge * LINK_PERIOD_NS) / CORE_PERIOD_NS)
                                      for edge in log["link_reset"][1:]]
    for cycle in log["reply_start"]:
        if any(0 <= reset - cycle < record_margin for reset in resets):
            problems.append(f"reply at {cycle} just before a reset")
    for cycle in log["reset_replies"]:
        problems.append(f"core reset at {cycle} while a reply waits")

    # The RTL frees a reply entry a few cycles away from the model, so a read that meets the limit
    # near a reply's departure could be taken either way
    leaves = log["reply_leave"]
    for cycle, held in log["reply_check"]:
        before = len([c for c in leaves if cycle - margin < c < cycle])
        after = len([c for c in leaves if cycle <= c < cycle + margin])
        if held - after < REPLY_LIMIT <= held + before:
            problems.append(f"read at {cycle} finds {held} replies held while a reply leaves")

    for issued, reset in log["trigger_reset"]:
        problems.append(f"core reset at {reset} may or may not catch the trigger word of the event that "
                        f"closed at {issued}")

    if exact_readout:
        edges = [c for c, _n in log["record_start"]] + [c for c, _n in log["record_end"]]
        for cycle in log["reply_start"]:
            if _near(edges, cycle, record_margin):
                problems.append(f"reply at {cycle} near the start or end of a record")
        # Record ends, and so releases, are only nominal in time
        for k, piece in enumerate(model.slices):
            for cycle, number, kind in piece.log["opening"]:
                if kind != "slot" and _near(releases[k], cycle, piece.settle_margin):
                    problems.append(f"slice {k}: event {number} at {cycle} finds no free slot near a release")
        if log["core_reset"][1:] or log["link_reset"][1:]:
            problems.append("resets after the first in a case with a fixed link order")
    return problems
