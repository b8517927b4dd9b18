# Stub finder reference model

import collections
import copy
import os
import re

PACKAGE_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "stub_finder_pkg.sv")


def read_window_depth(path=PACKAGE_PATH):
    with open(path) as package:
        text = package.read()
    found = re.search(r"localparam\s+int\s+WINDOW_DEPTH\s*=\s*(\d+)\s*;", text)
    if not found:
        raise ValueError("WINDOW_DEPTH not found in " + path)
    return int(found.group(1))


WINDOW_DEPTH = read_window_depth()
BOUNDARY_ENTRIES = 8
BOUNDARY_COLUMNS = 8
REGIONS = 4
LANES = 8
STUB_LIMIT = 256
STUB_FIFO_DEPTH = 32
RESYNC_DISTANCE = 32
BEHIND_LIMIT = 64
END_OF_CROSSING = 0
CONFIGURATION = 1
WEST = 0
EAST = 1


def slots_for(depth):
    return 256 // depth


def half_ring_for(depth):
    return slots_for(depth) // 2


class AmbiguityError(Exception):
    pass


# Bit helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def crossing_distance(later, earlier):
    return signed(later - earlier, 8)


# Lane words

def hit_word(column, time, tot, crossing=0):
    assert 0 <= column < 1024 and 0 <= time < 2048 and 0 <= tot < 64
    return (column << 21) | (time << 10) | (tot << 4) | (crossing & 0xF)


def marker_word(crossing):
    return (1 << 31) | (END_OF_CROSSING << 28) | (crossing & 0xF)


def config_word(address, data):
    return (1 << 31) | (CONFIGURATION << 28) | ((address & 0x3F) << 22) | ((data & 0xFFF) << 10)


def reserved_word(opcode=2, payload=0):
    assert opcode >= 2
    return (1 << 31) | ((opcode & 7) << 28) | (payload & 0xFFFFFFF)


Hit = collections.namedtuple("Hit", "column time tot crossing")


def decode_lane_word(word):
    if not (word >> 31) & 1:
        return ("hit", Hit((word >> 21) & 0x3FF, (word >> 10) & 0x7FF, (word >> 4) & 0x3F, word & 0xF))
    opcode = (word >> 28) & 7
    if opcode == END_OF_CROSSING:
        return ("marker", word & 0xF)
    if opcode == CONFIGURATION:
        return ("config", (word >> 22) & 0x3F, (word >> 10) & 0xFFF)
    return ("reserved", opcode)


# Registers

class Config:
    def __init__(self):
        self.inner_walk = [0] * 16
        self.outer_walk = [0] * 16
        self.half_width = 2
        self.window = 32
        self.gate_enable = 0b0001
        self.gate_low = [-2048] * 4
        self.gate_high = [2047] * 4
        self.offset = [0] * REGIONS

    def write(self, address, data, tile=False):
        data &= 0xFFF
        if address < 0x10:
            self.inner_walk[address] = data & 0x3FF
        elif address < 0x20:
            self.outer_walk[address - 0x10] = data & 0x3FF
        elif address == 0x20:
            self.half_width = data & 0x1F
        elif address == 0x21:
            self.window = data & 0xFF
        elif address == 0x22:
            self.gate_enable = data & 0xF
        elif 0x24 <= address <= 0x2B:
            gate = (address - 0x24) >> 1
            if address & 1:
                self.gate_high[gate] = signed(data, 12)
            else:
                self.gate_low[gate] = signed(data, 12)
        elif tile and address == 0x30:
            self.offset[0] = signed(data, 5)
        elif not tile and 0x30 <= address < 0x30 + REGIONS:
            self.offset[address - 0x30] = signed(data, 5)

    def copy(self):
        return copy.deepcopy(self)

    def tile_view(self, region):
        view = self.copy()
        view.offset = [self.offset[region]] + [0] * (REGIONS - 1)
        return view

    def tile_image(self, region):
        # Give the register writes that load one tile with this image
        image = []
        for address in range(16):
            image.append((address, self.inner_walk[address]))
        for address in range(16):
            image.append((0x10 + address, self.outer_walk[address]))
        image.append((0x20, self.half_width))
        image.append((0x21, self.window))
        image.append((0x22, self.gate_enable))
        for gate in range(4):
            image.append((0x24 + 2 * gate, self.gate_low[gate] & 0xFFF))
            image.append((0x25 + 2 * gate, self.gate_high[gate] & 0xFFF))
        image.append((0x30, self.offset[region] & 0xFFF))
        return image


# Walk correction and matching

def corrected_time(time, tot, walk_table):
    return signed(time - walk_table[tot >> 2], 12)


def column_bounds(column, offset, half_width):
    return (signed(column - offset - half_width, 12), signed(column - offset + half_width, 12))


def time_bounds(time, window):
    return (signed(time - window, 13), signed(time + window, 13))


def entry_matches(entry_column, entry_time, columns, times):
    return columns[0] <= entry_column <= columns[1] and times[0] <= entry_time <= times[1]


def stub_time_of(inner_time, outer_time):
    return signed((inner_time + outer_time) >> 1, 12)


def gate_keeps(time, config):
    for gate in range(4):
        if (config.gate_enable >> gate) & 1 and config.gate_low[gate] <= time <= config.gate_high[gate]:
            return True
    return False


TileStub = collections.namedtuple("TileStub", "column bend time tot rank")
Entry = collections.namedtuple("Entry", "index column time")


def form_stubs(column, time, tot, gathered, config, offset):
    """Return the stubs that the gates keep from the gathered entries, lower index first."""
    stubs = []
    for rank, entry in enumerate(gathered):
        bend = signed(column - offset - entry.column, 6)
        stub_time = stub_time_of(entry.time, time)
        if gate_keeps(stub_time, config):
            stubs.append(TileStub(entry.column, bend, stub_time, tot, rank))
    return stubs


def select_outer_hit(column, time, tot, entries, config, offset):
    """Return the two lowest-indexed matching entries and the stubs that the gates keep."""
    columns = column_bounds(column, offset, config.half_width)
    times = time_bounds(time, config.window)
    matched = sorted((entry for entry in entries if entry_matches(entry.column, entry.time, columns, times)),
                     key=lambda entry: entry.index)
    return matched[:2], form_stubs(column, time, tot, matched[:2], config, offset)


def match_outer_hit(column, time, tot, entries, config, offset):
    """Return the kept stubs of one corrected outer hit against valid entries."""
    return select_outer_hit(column, time, tot, entries, config, offset)[1]


# Stub and header words

def tile_stub_word(stub):
    return ((stub.column & 0x3FF) << 25) | ((stub.bend & 0x3F) << 19) | ((stub.time & 0xFFF) << 7) \
        | ((stub.tot & 0x3F) << 1) | (stub.rank & 1)


def decode_tile_stub_word(word):
    return TileStub((word >> 25) & 0x3FF, signed(word >> 19, 6), signed(word >> 7, 12), (word >> 1) & 0x3F, word & 1)


def slice_of(time):
    if time < 0:
        return 0
    return (time >> 8) & 7


def stub_word(crossing, region, stub):
    return ((crossing & 0xF) << 43) | (slice_of(stub.time) << 40) | ((region & 3) << 38) \
        | ((stub.column & 0x3FF) << 28) | ((stub.bend & 0x3F) << 22) | ((stub.time & 0xFFF) << 10) \
        | ((stub.tot & 0x3F) << 4) | ((stub.rank & 1) << 3)


HEADER_FIELDS = (
    # name, low bit, width
    ("crossing", 43, 4),
    ("resync", 42, 1),
    ("config_dropped", 41, 1),
    ("missing", 33, 8),
    ("stored", 24, 9),
    ("dropped", 16, 8),
    ("overflowed", 8, 8),
    ("boundary", 4, 4),
    ("tiles", 0, 4),
)
HEADER_LAYOUT = {name: (low, width) for name, low, width in HEADER_FIELDS}
FULL_MASK = (1 << 48) - 1


def header_word(fields):
    word = 1 << 47
    for name, low, width in HEADER_FIELDS:
        value = fields.get(name, 0)
        assert 0 <= value < (1 << width), (name, value)
        word |= value << low
    return word


def decode_header_word(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in HEADER_FIELDS}


def field_mask(*names):
    mask = 0
    for name in names:
        low, width = HEADER_LAYOUT[name]
        mask |= ((1 << width) - 1) << low
    return mask


# Lane writer slots

def boundary_side(column, region):
    local = column & 0xFF
    if local < BOUNDARY_COLUMNS and region != 0:
        return WEST
    if local >= 256 - BOUNDARY_COLUMNS and region != REGIONS - 1:
        return EAST
    return None


class Slot:
    def __init__(self, lane, depth, opened):
        self.lane = lane
        self.depth = depth
        self.opened = opened
        self.crossing = None
        self.closed = False
        self.bottom = []
        self.top = []
        self.side_counts = [0, 0]
        self.overflow = False
        self.boundary_overflow = False
        self.dropped_hits = 0
        self.extra_boundary = 0

    @property
    def inner(self):
        return self.lane < REGIONS

    @property
    def region(self):
        return self.lane % REGIONS

    @property
    def count(self):
        return len(self.bottom) + len(self.top)

    def store(self, hit):
        if self.count >= self.depth:
            self.overflow = True
            self.dropped_hits += 1
            side = boundary_side(hit.column, self.region) if self.inner else None
            if side is not None and self.side_counts[side] >= BOUNDARY_ENTRIES:
                self.boundary_overflow = True
            return
        if not self.inner:
            self.bottom.append((hit, None))
            return
        side = boundary_side(hit.column, self.region)
        if side is not None and self.side_counts[side] < BOUNDARY_ENTRIES:
            self.bottom.append((hit, (side, self.side_counts[side])))
            self.side_counts[side] += 1
            return
        if side is not None:
            self.boundary_overflow = True
            self.extra_boundary += 1
        self.top.append((hit, None))

    def addressed_hits(self):
        """Return (address, hit, boundary) in slot order."""
        placed = [(address, hit, boundary) for address, (hit, boundary) in enumerate(self.bottom)]
        for position, (hit, boundary) in enumerate(self.top):
            placed.append((self.depth - 1 - position, hit, boundary))
        return placed


# Tile processing of one released crossing

def tile_crossing(region, config, own_inner, west_list, east_list, outer_hits, depth):
    """Stubs of one tile for one crossing, entries given with raw times."""
    entries = []
    for address, hit in own_inner:
        entries.append(Entry(address, hit.column, corrected_time(hit.time, hit.tot, config.inner_walk)))
    for position, hit in west_list:
        entries.append(Entry(depth + position, hit.column, corrected_time(hit.time, hit.tot, config.inner_walk)))
    for position, hit in east_list:
        entries.append(Entry(depth + BOUNDARY_ENTRIES + position, hit.column,
                             corrected_time(hit.time, hit.tot, config.inner_walk)))
    stubs = []
    for hit in outer_hits:
        time = corrected_time(hit.time, hit.tot, config.outer_walk)
        stubs.extend(match_outer_hit(hit.column, time, hit.tot, entries, config, config.offset[region]))
    return stubs


# Top-level transaction model

CycleInput = collections.namedtuple("CycleInput", "rst_n stub_ready lanes")


class Crossing:
    """One released crossing as the block must send it."""

    def __init__(self, number):
        self.number = number
        self.header = None
        self.mask = FULL_MASK
        self.stubs = []
        self.count_only = False
        self.hits = 0
        self.first_after_reset = False
        self.window_first = False
        self.window_last = False
        self.notes = []
        self.released = None
        self.lanes = {}
        self.config = None

    def fields(self):
        return decode_header_word(self.header)


class LaneState:
    def __init__(self, lane):
        self.lane = lane
        self.started = False
        self.last = None
        self.ring = collections.deque()
        self.open = None
        self.dropping = False


class PendingPacket:
    def __init__(self, effective):
        self.effective = effective
        self.copied = {}


class TopModel:
    """Crossing-level model of stub_finder, with release timing as a parameter.

    release_delay is the number of cycles from a crossing meeting its release
    rule to its release, and copy_delay the cycles a feeder needs after a
    release to load a pending packet into its tile. Neither is specified, so
    predict() runs several values and marks what they change.
    """

    def __init__(self, depth=WINDOW_DEPTH, release_delay=0, copy_delay=8, ring_limit=True):
        self.depth = depth
        self.slots = slots_for(depth)
        self.half_ring = half_ring_for(depth)
        self.release_delay = release_delay
        self.copy_delay = copy_delay
        self.ring_limit = ring_limit
        self.segments = []
        self.events = []

    # Reset

    def reset_state(self, cycle):
        self.lanes = [LaneState(lane) for lane in range(LANES)]
        self.next_crossing = None
        self.rule_met = {}
        self.resync_flag = False
        self.config_dropped_flag = False
        self.image = Config()
        self.in_force = Config()
        self.schedule = []
        self.pending = None
        self.packet_active = False
        self.packet_accepted = False
        self.released = []
        self.segments.append(self.released)

    # Lane words

    def extend(self, lane, number):
        # Take the lane's next crossing however far it runs ahead, unless it lags R by more than 8
        if lane.last is not None and number == (lane.last + 1) % 16:
            following = (lane.last + 1) & 0xFF
            if crossing_distance(following, self.next_crossing) >= -8:
                return following
        return self.window_extend(number)

    def window_extend(self, number):
        base = (self.next_crossing - 8) & 0xFF
        return (base + ((number - base) % 16)) & 0xFF

    def slots_in_use(self, lane):
        return len(lane.ring) + (1 if lane.open is not None else 0)

    def open_crossing(self, lane, cycle):
        if lane.open is not None or lane.dropping:
            return
        if self.ring_limit and self.slots_in_use(lane) >= self.slots:
            lane.dropping = True
            self.events.append((cycle, "drop", lane.lane))
            return
        lane.open = Slot(lane.lane, self.depth, cycle)

    def lane_word(self, index, word, cycle):
        lane = self.lanes[index]
        kind = decode_lane_word(word)
        if not lane.started:
            if kind[0] == "marker":
                lane.started = True
                if self.next_crossing is None:
                    self.next_crossing = (kind[1] + 1) & 0xFF
                    self.events.append((cycle, "start", index, self.next_crossing))
                lane.last = self.window_extend(kind[1])
            return
        if kind[0] == "hit":
            self.open_crossing(lane, cycle)
            if lane.open is not None:
                lane.open.store(kind[1])
        elif kind[0] == "config":
            self.open_crossing(lane, cycle)
            if index == 0:
                self.config_word(kind[1], kind[2], cycle)
        elif kind[0] == "reserved":
            self.open_crossing(lane, cycle)
        else:
            self.open_crossing(lane, cycle)
            self.marker(lane, kind[1], cycle)

    def marker(self, lane, number, cycle):
        extended = self.extend(lane, number)
        lane.last = extended
        slot = lane.open
        lane.open = None
        lane.dropping = False
        if lane.lane == 0:
            self.config_marker(extended, cycle)
        if crossing_distance(extended, self.next_crossing) >= RESYNC_DISTANCE:
            self.resync(extended, cycle)
            return
        if slot is None:
            return
        slot.crossing = extended
        slot.closed = cycle
        if crossing_distance(extended, self.next_crossing) < 0:
            self.events.append((cycle, "discard", lane.lane, extended))
            return
        lane.ring.append(slot)

    def resync(self, extended, cycle):
        for lane in self.lanes:
            lane.ring.clear()
        self.next_crossing = (extended + 1) & 0xFF
        self.resync_flag = True
        self.rule_met = {}
        self.events.append((cycle, "resync", extended))
        self.follow_silent_lanes()

    def follow_silent_lanes(self):
        # Move a lane more than 64 crossings behind R up to R-64, because its 8-bit lead would wrap
        # after 128 crossings and read as far ahead. No rule tells apart lanes nine or more behind.
        for lane in self.lanes:
            if lane.last is not None and crossing_distance(self.next_crossing, lane.last) > BEHIND_LIMIT:
                lane.last = (self.next_crossing - BEHIND_LIMIT) & 0xFF

    # Configuration packets

    def pending_done(self, cycle):
        if self.pending is None:
            return True
        for region in range(REGIONS):
            done = self.pending.copied.get(region)
            if done is None or done + self.copy_delay > cycle:
                return False
        return True

    def config_word(self, address, data, cycle):
        if not self.packet_active:
            self.packet_active = True
            if self.pending is not None and self.pending_done(cycle):
                self.pending = None
            self.packet_accepted = self.pending is None
            if not self.packet_accepted:
                self.config_dropped_flag = True
                self.events.append((cycle, "config_dropped"))
        if self.packet_accepted:
            self.image.write(address, data)

    def config_marker(self, extended, cycle):
        if self.packet_active and self.packet_accepted:
            effective = (extended + 1) & 0xFF
            self.pending = PendingPacket(effective)
            self.schedule.append((effective, self.image.copy()))
        self.packet_active = False
        self.packet_accepted = False

    def config_for(self, number):
        # Take packets into force in release order; extended numbers wrap every 256 crossings.
        while self.schedule and crossing_distance(number, self.schedule[0][0]) >= 0:
            self.in_force = self.schedule.pop(0)[1]
        return self.in_force

    # Scheduler

    def release_rule(self, number=None):
        if self.next_crossing is None:
            return False
        number = self.next_crossing if number is None else number
        every = True
        ahead = False
        for lane in self.lanes:
            if lane.last is None or crossing_distance(lane.last, number) < 0:
                every = False
            if lane.last is not None and crossing_distance(lane.last, number) >= self.half_ring:
                ahead = True
        return every or ahead

    def schedule_step(self, cycle):
        if self.next_crossing is None:
            return

        # Note when each waiting crossing first meets the rule, then release after the delay
        for step in range(4 * self.slots):
            number = (self.next_crossing + step) & 0xFF
            if not self.release_rule(number):
                break
            self.rule_met.setdefault(number, cycle)
        while self.release_rule():
            met = self.rule_met.setdefault(self.next_crossing, cycle)
            if cycle < met + self.release_delay:
                return
            self.rule_met.pop(self.next_crossing)
            self.release(cycle)

    def release(self, cycle):
        number = self.next_crossing
        crossing = Crossing(number)
        crossing.released = cycle
        taken = [None] * LANES
        for lane in self.lanes:
            while lane.ring and crossing_distance(lane.ring[0].crossing, number) < 0:
                discarded = lane.ring.popleft()
                self.events.append((cycle, "discard", lane.lane, discarded.crossing))
            if lane.ring and lane.ring[0].crossing == number:
                taken[lane.lane] = lane.ring.popleft()
        self.build(crossing, taken)
        self.next_crossing = (number + 1) & 0xFF
        self.follow_silent_lanes()
        self.released.append(crossing)

        # Mark tiles that have loaded the pending packet
        # A tile that takes no part copies too, once its feeder's queue is empty, so it is
        # marked at the same release and the copy delays of predict() cover its queue.
        if self.pending is not None and crossing_distance(number, self.pending.effective) >= 0:
            for region in range(REGIONS):
                if region not in self.pending.copied:
                    self.pending.copied[region] = cycle

    def build(self, crossing, taken):
        number = crossing.number
        config = self.config_for(number)
        crossing.config = config
        missing = 0
        overflowed = 0
        boundary = 0
        tiles = 0
        hits = 0
        for lane in range(LANES):
            slot = taken[lane]
            if slot is None:
                missing |= 1 << lane
                continue
            crossing.lanes[lane] = slot
            hits += slot.count
            if slot.overflow:
                overflowed |= 1 << lane
            if slot.boundary_overflow:
                boundary |= 1 << lane
            if slot.count:
                tiles |= 1 << (lane % REGIONS)

        # Gather entries and outer hits per tile
        stubs = []
        for region in range(REGIONS):
            if not (tiles >> region) & 1:
                continue
            inner_slot = taken[region]
            outer_slot = taken[REGIONS + region]
            outer_hits = [hit for _, hit, _ in outer_slot.addressed_hits()] if outer_slot else []
            own = [(address, hit) for address, hit, _ in inner_slot.addressed_hits()] if inner_slot else []
            west_list = []
            east_list = []
            if outer_hits:
                west_slot = taken[region - 1] if region > 0 else None
                east_slot = taken[region + 1] if region < REGIONS - 1 else None
                if west_slot:
                    west_list = [(boundary_place[1], hit) for _, hit, boundary_place in west_slot.addressed_hits()
                                 if boundary_place is not None and boundary_place[0] == EAST]
                if east_slot:
                    east_list = [(boundary_place[1], hit) for _, hit, boundary_place in east_slot.addressed_hits()
                                 if boundary_place is not None and boundary_place[0] == WEST]
            tile_config = config.tile_view(region)
            for stub in tile_crossing(0, tile_config, own, west_list, east_list, outer_hits, self.depth):
                stubs.append(stub_word(number, region, stub))

        stored = min(len(stubs), STUB_LIMIT)
        dropped = min(len(stubs) - stored, 255)
        crossing.stubs = sorted(stubs)[:STUB_LIMIT]
        if len(stubs) > STUB_LIMIT:
            crossing.count_only = True
            crossing.notes.append("more than %d stubs, the survivors depend on merge order" % STUB_LIMIT)
        crossing.hits = hits
        crossing.header = header_word({
            "crossing": number & 0xF,
            "resync": int(self.resync_flag),
            "config_dropped": int(self.config_dropped_flag),
            "missing": missing,
            "stored": stored,
            "dropped": dropped,
            "overflowed": overflowed,
            "boundary": boundary & 0xF,
            "tiles": tiles,
        })
        self.resync_flag = False
        self.config_dropped_flag = False

    # Run

    def run(self, cycles):
        self.segments = []
        self.events = []
        in_reset = True
        rise = 0
        if cycles and cycles[0].rst_n:
            self.reset_state(0)
            in_reset = False
        for cycle, line in enumerate(cycles):
            if not line.rst_n:
                if not in_reset:
                    self.events.append((cycle, "reset"))
                in_reset = True
                continue
            if in_reset:
                in_reset = False
                rise = cycle
                self.reset_state(cycle)
            if cycle < rise + 2:
                continue
            for index, word in enumerate(line.lanes):
                if word is not None:
                    self.lane_word(index, word, cycle)
            self.schedule_step(cycle)

        # Let pending releases happen after the stimulus ends
        if not in_reset:
            cycle = len(cycles)
            while self.release_rule():
                self.schedule_step(cycle)
                cycle += 1
        for segment in self.segments:
            if segment:
                segment[0].first_after_reset = True
        return self.segments


def compare_runs(reference, other, label):
    """Merge another timing run into reference; fields it changes are not compared."""
    if len(reference) != len(other):
        raise AmbiguityError("%s: %d segments against %d" % (label, len(reference), len(other)))
    for index, (first, second) in enumerate(zip(reference, other)):
        for crossing, alternative in zip(first, second):
            if crossing.number != alternative.number:
                raise AmbiguityError("%s segment %d: crossing %d against %d" %
                                     (label, index, crossing.number, alternative.number))
            differing = (crossing.header ^ alternative.header) & crossing.mask
            if differing:
                crossing.mask &= ~differing
                names = [name for name, low, width in HEADER_FIELDS if differing & (((1 << width) - 1) << low)]
                crossing.notes.append("header %s depends on release timing" % ", ".join(names))
            if crossing.stubs != alternative.stubs:
                if len(crossing.stubs) != len(alternative.stubs):
                    raise AmbiguityError("%s segment %d crossing %d: %d stubs against %d" %
                                         (label, index, crossing.number, len(crossing.stubs),
                                          len(alternative.stubs)))
                if not crossing.count_only:
                    crossing.count_only = True
                    crossing.notes.append("stub values depend on release timing")
            if crossing.hits != alternative.hits:
                crossing.notes.append("hit count depends on release timing")
        longer = first if len(first) > len(second) else second
        if len(first) != len(second) and longer is not first:
            raise AmbiguityError("%s segment %d: slower release gives more crossings" % (label, index))
    return reference


TIMING_SPREAD = ((0, 8), (4, 40), (16, 120), (48, 300))


def predict(cycles, depth=WINDOW_DEPTH, spread=TIMING_SPREAD):
    """Run the model over several release and copy delays and mark what they change.

    Only the first run, with the fastest release, limits the rings. Slower runs
    would fill rings that the block empties in time, so ring use is left to the
    case's own timing estimate.
    """
    runs = []
    for position, (release_delay, copy_delay) in enumerate(spread):
        model = TopModel(depth, release_delay, copy_delay, ring_limit=position == 0)
        runs.append((model, model.run(cycles)))
    reference_model, reference = runs[0]
    for model, segments in runs[1:]:
        compare_runs(reference, segments, "release delay %d" % model.release_delay)
    return reference, reference_model


# Tile cycle model

TileInput = collections.namedtuple("TileInput", "rst_n stub_ready probe hit cfg west_in east_in")
TileHit = collections.namedtuple(
    "TileHit", "outer last column time tot index forward_west forward_east forward_slot forward_bank")
LinkWord = collections.namedtuple("LinkWord", "bank slot column time")


def link_word_value(link):
    return (1 << 26) | ((link.bank & 1) << 25) | ((link.slot & 7) << 22) | ((link.column & 0x3FF) << 12) \
        | (link.time & 0xFFF)


READY_LIMIT = 17


class TileModel:
    """stub_tile with its window array and stub FIFO timed as the pipeline table gives it.

    The stub port and link words are produced in order. hit_ready is kept per cycle in
    ready_trace as a pair: the first counts only the stubs that the gates keep in stage
    k+5, the second every match found, since the rule can be read either way.
    """

    def __init__(self, depth=WINDOW_DEPTH, record=True):
        self.depth = depth
        self.record = record
        self.written = {}
        self.reset()
        self.ready_trace = []
        self.fifo_trace = []
        self.matched_entries = []

    def reset(self):
        self.config = Config()
        self.active_bank = 0
        self.own = [None] * self.depth
        self.lists = [[[None] * BOUNDARY_ENTRIES for _ in range(2)] for _ in range(2)]
        self.own_data = [None] * self.depth
        self.list_data = [[[None] * BOUNDARY_ENTRIES for _ in range(2)] for _ in range(2)]
        self.gather = None
        self.in_flight = []
        self.links_in = []
        self.stub_port = []
        self.west_out = []
        self.east_out = []
        self.cycle = 0
        self.fifo = collections.deque()
        self.ready = (0, 0)
        self.budget = {}
        self.due = {}
        self.due_words = {}
        self.due_links = []

    def valid_entries(self):
        entries = []
        for index, data in enumerate(self.own):
            if data is not None:
                entries.append(Entry(index, data[0], data[1]))
        for side in (WEST, EAST):
            base = self.depth + side * BOUNDARY_ENTRIES
            for position, data in enumerate(self.lists[side][self.active_bank]):
                if data is not None:
                    entries.append(Entry(base + position, data[0], data[1]))
        return entries

    def step(self, line):
        if not line.rst_n:
            kept = (self.stub_port, self.west_out, self.east_out)
            self.reset()
            self.stub_port, self.west_out, self.east_out = kept
            self.ready_trace.append((0, 0))
            self.fifo_trace.append(0)
            return
        cycle = self.cycle
        self.ready_trace.append(self.ready)
        self.fifo_trace.append(len(self.fifo))

        # Drive link words registered two cycles ago
        for due, side, word in [item for item in self.due_links if item[0] == cycle]:
            (self.west_out if side == WEST else self.east_out).append(word)
        self.due_links = [item for item in self.due_links if item[0] > cycle]

        # Take port inputs
        if line.cfg is not None:
            self.config.write(line.cfg[0], line.cfg[1], tile=True)
        if line.hit is not None:
            hit = line.hit
            if hit.outer:
                time = corrected_time(hit.time, hit.tot, self.config.outer_walk)
            else:
                time = corrected_time(hit.time, hit.tot, self.config.inner_walk)
                if hit.forward_west and self.record:
                    self.due_links.append((cycle + 2, WEST, LinkWord(hit.forward_bank, hit.forward_slot,
                                                                     hit.column, time)))
                if hit.forward_east and self.record:
                    self.due_links.append((cycle + 2, EAST, LinkWord(hit.forward_bank, hit.forward_slot,
                                                                     hit.column, time)))
            self.in_flight.append((cycle, hit, time))
            self.budget[cycle] = 2 * int(hit.outer) + int(hit.last)
        for side, word in ((WEST, line.west_in), (EAST, line.east_in)):
            if word is not None:
                self.links_in.append((cycle, side, word))

        # Gather the entries matched in the cycle before
        # Read entry data here, after the writes at the end of the compare cycle. The clear keeps
        # the data, and a copy that loses to the clear writes none.
        if self.gather is not None:
            hit, time, places = self.gather
            self.gather = None
            gathered = [Entry(index, *self.entry_data(index, bank)) for index, bank in places]
            stubs = form_stubs(hit.column, time, hit.tot, gathered, self.config, self.config.offset[0])
            words = [(1, tile_stub_word(stub)) for stub in stubs]
            self.due_words[cycle + 1] = words + self.due_words.get(cycle + 1, [])
            self.due[cycle + 1] = (len(stubs) + int(hit.last), len(places) + int(hit.last))

        # Compare outer hit of cycle k+3
        compare = [item for item in self.in_flight if item[0] == cycle - 3]
        for _, hit, time in compare:
            if hit.outer:
                matched, _ = select_outer_hit(hit.column, time, hit.tot, self.valid_entries(), self.config,
                                              self.config.offset[0])
                places = [(entry.index, self.entry_bank(entry.index)) for entry in matched]
                if self.record:
                    self.matched_entries.append((len(self.ready_trace) - 1, places))
                self.gather = (hit, time, places)
            else:
                self.due[cycle + 2] = (int(hit.last), int(hit.last))

        # Decide hit_ready for the next cycle
        flight = sum(self.budget.get(cycle - stage, 0) for stage in range(5))
        due = self.due.get(cycle, (0, 0))
        self.ready = tuple(int(len(self.fifo) + flight + due[reading] <= READY_LIMIT) for reading in (0, 1))

        # Write entries at the end of the cycle
        clear = any(hit.last for _, hit, _ in compare)
        for _, hit, time in compare:
            if not hit.outer and not clear and hit.index < self.depth:
                self.own[hit.index] = (hit.column, time)
                self.own_data[hit.index] = (hit.column, time)
            if not hit.outer and hit.index < self.depth:
                self.written[("own", hit.index)] = (hit.column, time)
        for item in [item for item in self.links_in if item[0] == cycle - 1]:
            _, side, word = item
            if not (clear and word.bank == self.active_bank):
                data = (word.column, signed(word.time, 12))
                self.lists[side][word.bank][word.slot] = data
                self.list_data[side][word.bank][word.slot] = data
            self.written[("list", side, word.bank, word.slot)] = (word.column, signed(word.time, 12))
        self.links_in = [item for item in self.links_in if item[0] >= cycle]
        if clear:
            self.own = [None] * self.depth
            self.lists[WEST][self.active_bank] = [None] * BOUNDARY_ENTRIES
            self.lists[EAST][self.active_bank] = [None] * BOUNDARY_ENTRIES
            self.active_bank ^= 1
            self.due_words.setdefault(cycle + 2, []).append((2, 0))
        self.in_flight = [item for item in self.in_flight if item[0] > cycle - 3]

        # Move the stub FIFO at the end of the cycle
        if self.fifo and line.stub_ready:
            word = self.fifo.popleft()
            if self.record:
                self.stub_port.append(word)
        self.fifo.extend(self.due_words.pop(cycle, []))
        if len(self.fifo) > STUB_FIFO_DEPTH:
            raise AssertionError("stub FIFO over %d entries in cycle %d" % (STUB_FIFO_DEPTH, cycle))
        self.budget.pop(cycle - 4, None)
        self.due.pop(cycle, None)
        self.cycle += 1

    def entry_data(self, index, bank):
        if index < self.depth:
            return self.own_data[index]
        side = WEST if index < self.depth + BOUNDARY_ENTRIES else EAST
        return self.list_data[side][bank][(index - self.depth) % BOUNDARY_ENTRIES]

    def entry_bank(self, index):
        if index < self.depth:
            return None
        return self.active_bank

    def run(self, lines, tail=64):
        self.reset()
        self.ready_trace = []
        self.fifo_trace = []
        self.matched_entries = []
        for line in lines:
            self.step(line)
        idle = TileInput(1, 1, 0, None, None, None, None)
        for _ in range(tail):
            self.step(idle)
        return self.stub_port, self.west_out, self.east_out
