# Stub model unit tests

import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import stub_model as model

DEPTH = 32


def build_cycles(lane_words, reset_cycles=4, gap=0, length=None):
    """Lay each lane's words on consecutive cycles after a reset; None leaves a cycle idle."""
    cycles = []
    longest = max(len(words) for words in lane_words.values())
    total = reset_cycles + 2 + longest + gap if length is None else length
    for cycle in range(total):
        lanes = [None] * model.LANES
        position = cycle - reset_cycles - 2
        for lane, words in lane_words.items():
            if 0 <= position < len(words):
                lanes[lane] = words[position]
        cycles.append(model.CycleInput(int(cycle >= reset_cycles), 1, lanes))
    return cycles


def crossing_words(hits, number):
    return [model.hit_word(*hit) for hit in hits] + [model.marker_word(number)]


def run_top(lane_words, **options):
    top = model.TopModel(DEPTH, **options)
    return top.run(build_cycles(lane_words)), top


# Walk correction and bounds

def test_walk_correction_uses_tot_upper_bits():
    walk = [0] * 16
    walk[3] = 150
    assert model.corrected_time(100, 0b001111, walk) == -50
    assert model.corrected_time(100, 0b010000, walk) == 100


def test_corrected_time_range_ends():
    assert model.corrected_time(0, 0, [1023] * 16) == -1023
    assert model.corrected_time(2047, 0, [0] * 16) == 2047


def test_time_bound_at_2000_with_window_60():
    assert model.time_bounds(2000, 60) == (1940, 2060)
    config = model.Config()
    config.window = 60
    entries = [model.Entry(0, 100, 1990)]
    assert len(model.match_outer_hit(100, 2000, 0, entries, config, 0)) == 1


def test_column_bound_at_column_3_with_half_width_5_in_region_0():
    assert model.column_bounds(3, 0, 5) == (-2, 8)
    config = model.Config()
    config.half_width = 5
    entries = [model.Entry(0, 0, 500), model.Entry(1, 8, 500), model.Entry(2, 9, 500)]
    stubs = model.match_outer_hit(3, 500, 0, entries, config, 0)
    assert [stub.column for stub in stubs] == [0, 8]


def test_column_bounds_with_offset_at_the_ends():
    assert model.column_bounds(0, 15, 31) == (-46, 16)
    assert model.column_bounds(1023, -16, 31) == (1008, 1070)


# Stubs

def test_two_lowest_indices_win_over_arrival_order():
    config = model.Config()
    entries = [model.Entry(20, 101, 500), model.Entry(3, 100, 500), model.Entry(40, 100, 500)]
    stubs = model.match_outer_hit(100, 500, 7, entries, config, 0)
    assert [(stub.column, stub.rank) for stub in stubs] == [(100, 0), (101, 1)]
    assert stubs[1].bend == -1
    assert all(stub.tot == 7 for stub in stubs)


def test_stub_time_is_floor_of_half_sum():
    assert model.stub_time_of(-768, -1023) == -896
    assert model.stub_time_of(3, 4) == 3
    assert model.stub_time_of(-1, 0) == -1


def test_bend_subtracts_offset():
    config = model.Config()
    config.half_width = 10
    entries = [model.Entry(0, 500, 0)]
    stubs = model.match_outer_hit(510, 0, 0, entries, config, 4)
    assert stubs[0].bend == 6


def test_gates_keep_only_enabled_ranges():
    config = model.Config()
    config.gate_enable = 0b0100
    config.gate_low[2] = 100
    config.gate_high[2] = 200
    entries = [model.Entry(0, 10, 100), model.Entry(1, 11, 300)]
    stubs = model.match_outer_hit(10, 100, 0, entries, config, 0)
    assert [(stub.column, stub.rank) for stub in stubs] == [(10, 0)]


def test_slices():
    assert [model.slice_of(time) for time in (-5, 0, 255, 256, 1792, 2047)] == [0, 0, 0, 1, 7, 7]


def test_stub_word_fields():
    stub = model.TileStub(column=0x155, bend=-3, time=-2, tot=0x2A, rank=1)
    word = model.stub_word(0x1B, 2, stub)
    assert word >> 47 == 0
    assert (word >> 43) & 0xF == 0xB
    assert (word >> 40) & 7 == 0
    assert (word >> 38) & 3 == 2
    assert (word >> 28) & 0x3FF == 0x155
    assert (word >> 22) & 0x3F == 0x3D
    assert (word >> 10) & 0xFFF == 0xFFE
    assert (word >> 4) & 0x3F == 0x2A
    assert (word >> 3) & 1 == 1
    assert word & 7 == 0
    assert model.decode_tile_stub_word(model.tile_stub_word(stub)) == stub


def test_header_word_fields():
    word = model.header_word({"crossing": 5, "resync": 1, "missing": 0x81, "stored": 256, "dropped": 255,
                              "overflowed": 0x10, "boundary": 0x2, "tiles": 0xF})
    assert word >> 47 == 1
    assert (word >> 43) & 0xF == 5
    assert (word >> 42) & 1 == 1
    assert (word >> 41) & 1 == 0
    assert (word >> 33) & 0xFF == 0x81
    assert (word >> 24) & 0x1FF == 256
    assert (word >> 16) & 0xFF == 255
    assert model.decode_header_word(word)["overflowed"] == 0x10


# Registers

def test_register_map_and_reset_values():
    config = model.Config()
    assert (config.half_width, config.window, config.gate_enable) == (2, 32, 1)
    assert (config.gate_low[0], config.gate_high[0]) == (-2048, 2047)
    config.write(0x31, 0x01F)
    config.write(0x26, 0x800)
    config.write(0x27, 0x7FF)
    config.write(0x20, 0xFFF)
    config.write(0x23, 0x123)
    assert config.offset[1] == -1
    assert (config.gate_low[1], config.gate_high[1]) == (-2048, 2047)
    assert config.half_width == 31
    tile = model.Config()
    tile.write(0x31, 5, tile=True)
    tile.write(0x30, 5, tile=True)
    assert tile.offset[0] == 5


# Lane writer slots

def test_inner_slot_layout_puts_boundary_hits_at_the_bottom():
    slot = model.Slot(lane=1, depth=DEPTH, opened=0)
    for column in (256 + 100, 256 + 3, 256 + 250, 256 + 101, 256 + 7):
        slot.store(model.Hit(column, 0, 0, 0))
    placed = {hit.column: (address, boundary) for address, hit, boundary in slot.addressed_hits()}
    assert placed[256 + 3] == (0, (model.WEST, 0))
    assert placed[256 + 250] == (1, (model.EAST, 0))
    assert placed[256 + 7] == (2, (model.WEST, 1))
    assert placed[256 + 100] == (31, None)
    assert placed[256 + 101] == (30, None)


def test_outer_regions_edges_have_no_boundary():
    assert model.boundary_side(3, 0) is None
    assert model.boundary_side(250, 0) == model.EAST
    assert model.boundary_side(768 + 250, 3) is None
    assert model.boundary_side(768 + 2, 3) == model.WEST


def test_ten_boundary_hits_on_one_side():
    slot = model.Slot(lane=1, depth=DEPTH, opened=0)
    for offset in range(10):
        slot.store(model.Hit(504 + (offset % 8), offset, 0, 0))
    placed = slot.addressed_hits()
    assert len([1 for _, _, boundary in placed if boundary]) == 8
    assert sorted(address for address, _, boundary in placed if not boundary) == [30, 31]
    assert slot.boundary_overflow


def test_boundary_hit_dropped_by_full_slot_sets_the_flag_past_eight():
    slot = model.Slot(lane=1, depth=DEPTH, opened=0)
    for offset in range(8):
        slot.store(model.Hit(504 + offset, offset, 0, 0))
    for offset in range(DEPTH - 8):
        slot.store(model.Hit(256 + 100, offset, 0, 0))
    assert slot.count == DEPTH and not slot.boundary_overflow
    slot.store(model.Hit(504, 0, 0, 0))
    assert slot.overflow and slot.boundary_overflow


def test_boundary_hit_dropped_before_eight_sets_overflow_alone():
    slot = model.Slot(lane=1, depth=DEPTH, opened=0)
    for offset in range(DEPTH):
        slot.store(model.Hit(256 + 100, offset, 0, 0))
    slot.store(model.Hit(504, 0, 0, 0))
    assert slot.overflow and not slot.boundary_overflow


def test_slot_fills_at_depth_and_flags_overflow():
    slot = model.Slot(lane=5, depth=DEPTH, opened=0)
    for offset in range(DEPTH + 3):
        slot.store(model.Hit(300, offset, 0, 0))
    assert slot.count == DEPTH
    assert slot.overflow and slot.dropped_hits == 3


# Crossing numbers and release

def test_marker_extension():
    top = model.TopModel(DEPTH)
    top.reset_state(0)
    top.next_crossing = 16
    lane = top.lanes[0]
    lane.last = 15
    assert top.extend(lane, 0) == 16
    assert top.extend(lane, 5) == 21
    assert top.extend(lane, 9) == 9
    lane.last = 22
    assert top.extend(lane, 7) == 23


def test_next_crossing_is_closed_however_far_ahead():
    top = model.TopModel(DEPTH)
    top.reset_state(0)
    top.next_crossing = 16
    lane = top.lanes[0]
    lane.last = 40
    assert top.extend(lane, 9) == 41
    lane.last = 23
    assert top.extend(lane, 8) == 24


def test_sixteen_ahead_does_not_alias():
    top = model.TopModel(DEPTH)
    top.reset_state(0)
    top.next_crossing = 0
    lane = top.lanes[0]
    lane.last = 15
    assert top.extend(lane, 0) == 16
    lane.last = 31
    assert top.extend(lane, 0) == 32


def test_next_crossing_more_than_eight_behind_is_read_in_the_window():
    top = model.TopModel(DEPTH)
    top.reset_state(0)
    top.next_crossing = 40
    lane = top.lanes[0]
    lane.last = 31
    assert top.extend(lane, 0) == 32
    lane.last = 30
    assert top.extend(lane, 15) == 47
    assert top.extend(lane, 1) == 33


def test_stepping_lane_follows_the_half_ring_rule():
    words = {lane: crossing_words([], 15) for lane in range(8)}
    for number in range(12):
        for lane in range(8):
            if lane == 3 or number < 6:
                words[lane] += crossing_words([(256 * (lane % 4) + 40 + number, 700, 0)], number)
    segments, top = run_top(words)
    numbers = [crossing.number for crossing in segments[0]]
    assert numbers == list(range(16, 16 + len(numbers)))
    assert not any(crossing.fields()["resync"] for crossing in segments[0])
    assert top.lanes[3].last == 16 + 11
    assert model.crossing_distance(top.lanes[3].last, top.next_crossing) < top.half_ring


def test_crossing_pairs_and_empty_lanes_take_part():
    words = {lane: crossing_words([], 15) for lane in range(8)}
    for lane in range(8):
        column = 256 * (lane % 4) + 40
        hits = [] if lane in (2, 6) else [(column, 600, 0)]
        words[lane] += crossing_words(hits, 0)
    segments, _ = run_top(words)
    crossings = segments[0]
    assert len(crossings) == 1
    fields = crossings[0].fields()
    assert fields["missing"] == 0
    assert fields["tiles"] == 0b1011
    assert fields["stored"] == 3
    assert crossings[0].hits == 6
    assert crossings[0].first_after_reset


def test_silent_lane_is_released_missing_by_the_half_ring_rule():
    words = {lane: crossing_words([], 15) for lane in range(8)}
    for number in range(6):
        for lane in range(8):
            if lane == 2:
                continue
            words[lane] += crossing_words([(256 * (lane % 4) + 30, 500, 0)], number)
    segments, _ = run_top(words)
    numbers = [crossing.number & 0xF for crossing in segments[0]]
    assert numbers == [0, 1]
    assert all(crossing.fields()["missing"] == 0b100 for crossing in segments[0])


def test_lane_silent_for_300_crossings_causes_no_resync():
    words = {lane: crossing_words([], 15) for lane in range(8)}
    for number in range(303):
        for lane in range(8):
            if lane == 0 and number >= 3:
                continue
            words[lane] += crossing_words([(256 * (lane % 4) + 30, 500, 0)], number % 16)
    segments, top = run_top(words)
    missing = [crossing.fields()["missing"] for crossing in segments[0]]
    assert len(missing) == 303 - model.half_ring_for(DEPTH)
    assert missing[:3] == [0, 0, 0] and set(missing[3:]) == {1}
    assert not any(crossing.fields()["resync"] for crossing in segments[0])
    assert model.crossing_distance(top.next_crossing, top.lanes[0].last) == model.BEHIND_LIMIT


def test_numbering_starts_after_the_first_marker():
    words = {lane: crossing_words([], 2) + crossing_words([(256 * (lane % 4) + 9, 10, 0)], 3) for lane in range(8)}
    segments, _ = run_top(words)
    assert [crossing.number & 0xF for crossing in segments[0]] == [3]
    assert segments[0][0].fields()["missing"] == 0


def test_late_first_crossing_is_kept_after_reset():
    words = {lane: crossing_words([], 11) for lane in range(8)}
    for number in (12, 13, 14, 15, 0):
        for lane in range(8):
            words[lane] += crossing_words([(256 * (lane % 4) + 20 + number, 300, 0)], number)
    segments, _ = run_top(words)
    assert [crossing.number & 0xF for crossing in segments[0]] == [12, 13, 14, 15, 0]
    assert all(crossing.fields()["missing"] == 0 for crossing in segments[0])


def test_lowest_lane_decides_when_first_markers_meet():
    cycles = build_cycles({lane: [] for lane in range(8)}, length=30)
    firsts = [model.marker_word(9 if lane < 2 else 4) for lane in range(8)]
    firsts[0] = None
    cycles[8] = cycles[8]._replace(lanes=firsts)
    cycles[10] = cycles[10]._replace(lanes=[model.marker_word(10)] * 8)
    top = model.TopModel(DEPTH)
    segments = top.run(cycles)
    assert [crossing.number & 0xF for crossing in segments[0]] == [10]
    assert segments[0][0].fields()["missing"] == 0b1


def test_boundary_hit_is_matched_in_the_neighbor():
    words = {lane: crossing_words([], 15) for lane in range(8)}
    words[0] += crossing_words([(254, 700, 0)], 0)
    words[1] += crossing_words([(300, 100, 0)], 0)
    words[4] += crossing_words([(254, 700, 0)], 0)
    words[5] += crossing_words([(256, 700, 0)], 0)
    for lane in (2, 3, 6, 7):
        words[lane] += crossing_words([], 0)
    segments, _ = run_top(words)
    stubs = segments[0][0].stubs
    assert sorted((word >> 38) & 3 for word in stubs) == [0, 1]
    assert sorted((word >> 28) & 0x3FF for word in stubs) == [254, 254]


def test_stub_limit_of_one_crossing():
    words = {lane: crossing_words([], 15) for lane in range(8)}
    for region in range(4):
        inner = [(256 * region + 20, 1000, 0), (256 * region + 21, 1000, 0)]
        outer = [(256 * region + 20, 1000, tot) for tot in range(DEPTH)]
        words[region] += crossing_words(inner, 0)
        words[4 + region] += crossing_words(outer, 0)
    segments, _ = run_top(words)
    fields = segments[0][0].fields()
    assert (fields["stored"], fields["dropped"]) == (256, 0)
    assert not segments[0][0].count_only
    assert {(word >> 40) & 7 for word in segments[0][0].stubs} == {3}


def test_config_packet_applies_from_next_crossing_and_second_is_dropped():
    words = {lane: crossing_words([], 15) for lane in range(8)}
    for number in range(4):
        for lane in range(8):
            column = 256 * (lane % 4) + 50
            hits = [model.hit_word(column, 800, 0)]
            if lane == 0 and number == 0:
                hits = [model.config_word(0x21, 0)] + hits
            if lane == 0 and number == 1:
                hits = [model.config_word(0x21, 100)] + hits
            if lane == 4:
                hits = [model.hit_word(column, 810, 0)]
            if lane > 4:
                hits = []
            words[lane] += hits + [model.marker_word(number)]
    segments, _ = run_top(words)
    crossings = segments[0]
    counts = [len(crossing.stubs) for crossing in crossings]
    assert counts == [1, 0, 0, 0]
    assert [crossing.fields()["config_dropped"] for crossing in crossings] == [0, 1, 0, 0]


def test_wrong_marker_number_misses_then_joins_late():
    words = {lane: crossing_words([], 15) for lane in range(8)}
    for number in range(5):
        for lane in range(8):
            marker = number
            if lane == 3 and number == 1:
                marker = 3
            words[lane] += crossing_words([(256 * (lane % 4) + 60 + number, 900, 0)], marker)
    segments, _ = run_top(words)
    missing = [crossing.fields()["missing"] for crossing in segments[0]]
    assert missing == [0, 0b1000, 0b1000, 0, 0]


def test_lead_of_32_resyncs():
    top = model.TopModel(DEPTH)
    top.reset_state(0)
    top.next_crossing = 0
    for lane in top.lanes:
        lane.started = True
        lane.last = 255
    lane = top.lanes[0]
    lane.last = 30
    top.marker(lane, 15, 10)
    assert lane.last == 31 and top.next_crossing == 0 and not top.resync_flag
    top.lanes[1].ring.append(model.Slot(1, DEPTH, 0))
    top.marker(lane, 0, 11)
    assert lane.last == 32 and top.next_crossing == 33 and top.resync_flag
    assert not top.lanes[1].ring


def test_lagging_lane_closes_a_crossing_older_than_r_after_resync():
    top = model.TopModel(DEPTH)
    top.reset_state(0)
    top.next_crossing = 33
    lane = top.lanes[2]
    lane.started = True
    lane.last = 31
    lane.open = model.Slot(2, DEPTH, 0)
    top.marker(lane, 0, 12)
    assert lane.last == 32 and not lane.ring


def test_words_in_two_cycles_after_reset_are_ignored():
    cycles = build_cycles({lane: [] for lane in range(8)}, length=40)
    hits = [model.hit_word(256 * (lane % 4) + 5, 5, 0) for lane in range(8)]
    for cycle, lanes in ((4, [model.marker_word(15)] * 8), (5, [model.marker_word(0)] * 8),
                         (8, [model.marker_word(1)] * 8), (10, hits), (11, [model.marker_word(2)] * 8)):
        cycles[cycle] = cycles[cycle]._replace(lanes=lanes)
    segments = model.TopModel(DEPTH).run(cycles)
    assert [crossing.number & 0xF for crossing in segments[0]] == [2]
    assert segments[0][0].fields()["missing"] == 0
    assert segments[0][0].fields()["stored"] == 4


# Tile cycle model

def tile_line(hit=None, west=None, cfg=None):
    return model.TileInput(1, 1, 0, hit, cfg, west, None)


def inner(index, column, time, last=False):
    return model.TileHit(False, last, column, time, 0, index, False, False, 0, 0)


def outer(column, time, last=False):
    return model.TileHit(True, last, column, time, 0, 0, False, False, 0, 0)


def test_tile_outer_only_crossing_after_outer_last_hit_sees_no_old_entry():
    lines = [tile_line(inner(0, 100, 100)), tile_line(outer(100, 100, last=True)),
             tile_line(outer(100, 100, last=True))]
    port, _, _ = model.TileModel(DEPTH).run(lines)
    assert [kind for kind, _ in port] == [1, 2, 2]


def test_tile_outer_hit_right_after_inner_hit_matches():
    lines = [tile_line(inner(7, 100, 100)), tile_line(outer(101, 100, last=True))]
    port, _, _ = model.TileModel(DEPTH).run(lines)
    assert port[0][0] == 1
    assert model.decode_tile_stub_word(port[0][1]).bend == 1


def test_tile_link_entry_in_next_bank_waits_for_the_crossing():
    link = model.LinkWord(1, 0, 200, 50)
    lines = [tile_line(inner(0, 10, 10), west=link), tile_line(outer(200, 50, last=True)),
             tile_line(outer(200, 50, last=True))]
    port, _, _ = model.TileModel(DEPTH).run(lines)
    assert [kind for kind, _ in port] == [2, 1, 2]
    assert model.decode_tile_stub_word(port[1][1]).column == 200


def test_tile_forwarded_copy_carries_corrected_time():
    config_writes = [tile_line(cfg=(0x00, 40))]
    hit = model.TileHit(False, True, 260, 100, 0, 0, True, False, 3, 1)
    _, west, east = model.TileModel(DEPTH).run(config_writes + [tile_line(hit)])
    assert west == [model.LinkWord(1, 3, 260, 60)] and east == []


def test_tile_window_is_not_reset_by_stall():
    lines = [tile_line(inner(0, 100, 100))] + [tile_line()] * 20 + [tile_line(outer(100, 100, last=True))]
    port, _, _ = model.TileModel(DEPTH).run(lines)
    assert [kind for kind, _ in port] == [1, 2]


def copy(bank, slot, column, time):
    return model.LinkWord(bank, slot, column, time)


def port_stubs(port):
    return [model.decode_tile_stub_word(word) if kind == 1 else "end" for kind, word in port]


def test_tile_copy_into_other_bank_in_clear_cycle_is_kept_and_not_gathered():
    lines = [tile_line(west=copy(0, 2, 249, 100)), tile_line(outer(249, 100, last=True)),
             tile_line(outer(252, 200)), tile_line(outer(249, 100, last=True), west=copy(1, 2, 252, 200))]
    port, _, _ = model.TileModel(DEPTH).run(lines)
    assert port_stubs(port) == [model.TileStub(249, 0, 100, 0, 0), "end", model.TileStub(252, 0, 200, 0, 0), "end"]


def test_tile_copy_into_active_bank_in_clear_cycle_is_lost():
    lines = [tile_line(inner(0, 300, 100)), tile_line(outer(300, 100, last=True)),
             tile_line(outer(252, 300), west=copy(0, 1, 260, 500)),
             tile_line(outer(252, 300, last=True), west=copy(0, 4, 252, 300)),
             tile_line(west=copy(0, 5, 256, 400)), tile_line(),
             tile_line(outer(252, 300)), tile_line(outer(260, 500)), tile_line(outer(256, 400, last=True))]
    port, _, _ = model.TileModel(DEPTH).run(lines)
    assert port_stubs(port) == [model.TileStub(300, 0, 100, 0, 0), "end", "end",
                                model.TileStub(256, 0, 400, 0, 0), "end"]


def test_tile_copy_lost_to_the_clear_leaves_gathered_data_alone():
    lines = [tile_line(west=copy(0, 2, 249, 100)), tile_line(outer(249, 100, last=True)), tile_line(),
             tile_line(west=copy(0, 2, 252, 150)), tile_line(outer(252, 150, last=True)), tile_line(),
             tile_line(outer(252, 150)), tile_line(outer(249, 100, last=True))]
    port, _, _ = model.TileModel(DEPTH).run(lines)
    assert port_stubs(port) == [model.TileStub(249, 0, 100, 0, 0), "end", "end", "end"]


def test_tile_gather_reads_a_copy_written_in_the_compare_cycle():
    lines = [tile_line(west=copy(0, 2, 249, 100)), tile_line(outer(249, 100)), tile_line(),
             tile_line(west=copy(0, 2, 252, 150)), tile_line(outer(600, 0, last=True))]
    port, _, _ = model.TileModel(DEPTH).run(lines)
    assert port_stubs(port) == [model.TileStub(252, -3, 125, 0, 0), "end"]


def test_depth_follows_package():
    assert 24 <= model.WINDOW_DEPTH <= 48
    assert model.slots_for(32) == 8 and model.half_ring_for(32) == 4


# Longer runs and timing spread

def test_config_stays_in_force_past_256_crossings():
    words = {lane: crossing_words([], 15) for lane in range(8)}
    for number in range(300):
        for lane in range(8):
            column = 256 * (lane % 4) + 100
            time = 500 if lane < 4 else 505
            hits = [model.hit_word(column, time, 0)]
            if lane == 0 and number == 0:
                hits.insert(0, model.config_word(0x21, 0))
            words[lane] += hits + [model.marker_word(number)]
    segments, _ = run_top(words)
    counts = [len(crossing.stubs) for crossing in segments[0]]
    assert len(counts) == 300
    assert counts[0] == 4 and not any(counts[1:])


def test_configuration_word_on_another_lane_is_ignored():
    words = {lane: crossing_words([], 15) for lane in range(8)}
    for number in range(3):
        for lane in range(8):
            column = 256 * (lane % 4) + (100 if lane < 4 else 120)
            hits = [model.hit_word(column, 500, 0)]
            if lane == 2 and number == 0:
                hits.append(model.config_word(0x20, 31))
            if lane == 5:
                hits.append(model.reserved_word(3, 0xABC))
            words[lane] += hits + [model.marker_word(number)]
    segments, _ = run_top(words)
    assert [len(crossing.stubs) for crossing in segments[0]] == [0, 0, 0]


def test_more_than_256_stubs_at_depth_48():
    words = {lane: crossing_words([], 15) for lane in range(8)}
    for region in range(4):
        inner = [(256 * region + 20, 1000, 0), (256 * region + 21, 1000, 0)]
        outer = [(256 * region + 20, 1000, tot % 64) for tot in range(48)]
        words[region] += crossing_words(inner, 0)
        words[4 + region] += crossing_words(outer, 0)
    segments = model.TopModel(48).run(build_cycles(words))
    crossing = segments[0][0]
    assert (crossing.fields()["stored"], crossing.fields()["dropped"]) == (256, 128)
    assert crossing.count_only and len(crossing.stubs) == 256


def test_packet_before_the_first_marker_is_ignored():
    words = {lane: crossing_words([], 7) for lane in range(8)}
    words[0] = [model.config_word(0x21, 0)] + words[0]
    for lane in range(8):
        time = 500 if lane < 4 else 520
        words[lane] += crossing_words([(256 * (lane % 4) + 50, time, 0)], 8)
    segments, _ = run_top(words)
    assert [len(crossing.stubs) for crossing in segments[0]] == [4]


def test_late_lane_missing_flag_is_not_compared():
    lanes = {}
    for lane in range(7):
        lanes[lane] = crossing_words([], 15)
        for number in range(5):
            lanes[lane] += crossing_words([(256 * (lane % 4) + 30 + number, 400, 0)], number)
    lanes[7] = crossing_words([], 15) + [None] * 12 + crossing_words([(768 + 200, 1500, 0)], 0)
    for number in range(1, 5):
        lanes[7] += crossing_words([(768 + 30 + number, 400, 0)], number)
    cycles = build_cycles(lanes)
    segments, _ = model.predict(cycles, DEPTH)
    first = segments[0][0]
    assert not first.mask & model.field_mask("missing") & (1 << (33 + 7))
    assert first.mask | model.field_mask("missing") == model.FULL_MASK
    assert all(crossing.mask == model.FULL_MASK for crossing in segments[0][1:])
