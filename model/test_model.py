import heapq
import random
import sys
import zlib
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ulc_model import (  # noqa: E402
    ADDRESS, CUT_SLOTS, CUT_SLOTS_HEAD, ID_VALUE, IDLE_WORD, READ, SECTION_TAGS, WRITE, BlockModel, Command, Key,
    LaneWriter, Message, package_value,
    RegisterFile, Scenario, Section, add_fcs, answer_bytes, beat_fields, beats_from_bytes, bytes_from_beats,
    combine_prb, crc32, data_packet_bytes, ethernet_frame, fcs_ok, gain_commands, key_compare, key_current,
    key_less, lane_receive, pack_prb, parse_frame, random_prb, recompress, round_shift, st_time_value,
    uplane_body, config_body, unpack_prb, ETHERTYPE_ECPRI, Tag)


def unity(lanes):
    return [0x800] * lanes


# crc

def test_crc_matches_zlib():
    rng = random.Random(1)
    for length in [0, 1, 7, 8, 63, 64, 1500, 1536]:
        data = bytes(rng.randrange(256) for _ in range(length))
        assert crc32(data) == zlib.crc32(data)


def test_fcs_residue():
    rng = random.Random(2)
    data = bytes(rng.randrange(256) for _ in range(100))
    frame = add_fcs(data)
    assert fcs_ok(frame)
    # register before the final inversion, as the receiver checks it
    assert crc32(frame) ^ 0xFFFFFFFF == 0xDEBB20E3
    assert not fcs_ok(frame[:-1] + bytes([frame[-1] ^ 0x40]))


# prb and messages

def test_prb_round_trip():
    rng = random.Random(3)
    for _ in range(200):
        exponent, mantissas = random_prb(rng)
        data = pack_prb(exponent, mantissas)
        assert len(data) == 28
        assert data[0] == exponent
        assert unpack_prb(data) == (exponent, mantissas)


def test_prb_bit_order():
    data = pack_prb(5, [-1] + [0] * 23)
    assert data[1] == 0xFF and data[2] == 0x80 and not any(data[3:])
    data = pack_prb(0, [0] * 23 + [1])
    assert data[-1] == 0x01 and not any(data[1:-1])


def test_uplane_round_trip():
    rng = random.Random(4)
    sections = [Section(0x011, 0, [random_prb(rng) for _ in range(3)], rb=1),
                Section(0x012, 3, [random_prb(rng) for _ in range(2)], sym_inc=1)]
    message = Message(0x1234, 255, 9, 1, 13, sections, filter_index=3)
    for vlan in (None, 0x0123):
        frame = ethernet_frame(1, 2, ETHERTYPE_ECPRI, uplane_body(message), vlan=vlan)
        parsed = parse_frame(frame)
        assert parsed.kind == "uplane" and parsed.message_error is None
        assert [section.key for section in parsed.sections] == [Key(255, 9, 1, 13, 0x1234, 0),
                                                                Key(255, 9, 1, 13, 0x1234, 3)]
        assert [section.section_id for section in parsed.sections] == [0x011, 0x012]
        assert parsed.sections[0].rb == 1 and parsed.sections[1].sym_inc == 1
        assert all(section.filter_index == 3 and section.status == "ok" for section in parsed.sections)
        assert parsed.sections[1].prbs == sections[1].prbs


def test_uplane_format_rules():
    rng = random.Random(5)
    prbs = [random_prb(rng)]
    six = [Section(index, index, prbs) for index in range(6)]
    parsed = parse_frame(ethernet_frame(1, 2, ETHERTYPE_ECPRI, uplane_body(Message(1, 0, 0, 0, 0, six))))
    assert [section.status for section in parsed.sections] == ["ok"] * 4 + ["format"] * 2
    bad = [Section(1, 0, prbs, comp_hdr=0x81), Section(2, 1, [], num_prb=0), Section(3, 2, prbs)]
    parsed = parse_frame(ethernet_frame(1, 2, ETHERTYPE_ECPRI, uplane_body(Message(1, 0, 0, 0, 0, bad))))
    assert [section.status for section in parsed.sections] == ["format", "format", "ok"]
    wrong_size = Message(1, 0, 0, 0, 0, [Section(1, 0, prbs * 2)], payload_size=8 + 6 + 28 * 2 - 10)
    parsed = parse_frame(ethernet_frame(1, 2, ETHERTYPE_ECPRI, uplane_body(wrong_size)))
    assert parsed.message_error == "size"
    long_size = Message(1, 0, 0, 0, 0, [Section(1, 0, prbs * 2)], payload_size=8 + 2 * (6 + 28 * 2))
    parsed = parse_frame(ethernet_frame(1, 2, ETHERTYPE_ECPRI, uplane_body(long_size)))
    assert parsed.message_error == "short"
    assert parse_frame(ethernet_frame(1, 2, 0x0800, bytes(50))).kind == "other"


def test_config_round_trip():
    commands = [Command(WRITE, 0x0104, 0x0123_0456), Command(READ, 0x0000)]
    parsed = parse_frame(ethernet_frame(1, 2, ETHERTYPE_ECPRI, config_body(7, commands)))
    assert parsed.kind == "config" and parsed.config["valid"]
    assert parsed.config["commands"] == commands and parsed.config["transaction"] == 7
    for body in (config_body(7, commands, count=3), config_body(7, [], count=0),
                 config_body(7, [Command(3, 0)]), config_body(7, commands, payload_size=21)):
        assert not parse_frame(ethernet_frame(1, 2, ETHERTYPE_ECPRI, body)).config["valid"]


# pcs lanes

def test_lane_round_trip():
    rng = random.Random(6)
    writer = LaneWriter(0, 0)
    frames = [add_fcs(bytes(rng.randrange(256) for _ in range(length))) for length in range(60, 80)]
    writer.idle(3)
    for frame in frames:
        writer.frame(frame)
    received = lane_receive(0, writer.words)
    assert [frame.data for frame in received] == frames
    assert all(frame.status == "good" for frame in received)
    assert writer.words[0] == IDLE_WORD


def test_lane_terminate_positions():
    writer = LaneWriter(0, 0)
    for length in range(64, 72):
        writer.frame(add_fcs(bytes(length - 4)))
    for frame in lane_receive(0, writer.words):
        word = writer.words[frame.end_line]
        position = (len(frame.data)) % 8
        assert (word >> (8 * position)) & 0xFF == 0xFD
        assert (word >> 64) == (0xFF << position) & 0xFF


def test_lane_errors():
    writer = LaneWriter(0, 0)
    good = add_fcs(bytes(range(60)))
    writer.frame(good, error_byte=20)
    writer.frame(add_fcs(bytes(59)))
    writer.frame(add_fcs(bytes(1533)))
    writer.frame(add_fcs(bytes(1532)))
    writer.frame(good[:-1] + b"\x00")
    writer.frame(good)
    statuses = [frame.status for frame in lane_receive(0, writer.words)]
    assert statuses == ["control", "short", "long", "good", "fcs", "good"]


# combine arithmetic

def test_combine_single_lane_unity():
    rng = random.Random(7)
    for _ in range(300):
        exponent, mantissas = random_prb(rng)
        out_exponent, out_mantissas = combine_prb([(exponent, mantissas, 0x800)])
        assert out_exponent <= exponent
        assert [value << out_exponent for value in out_mantissas] == [value << exponent for value in mantissas]


def test_combine_zero():
    assert combine_prb([(15, [0] * 24, 0xFFF)] * 4) == (0, [0] * 24)
    assert combine_prb([(7, [100] * 24, 0)]) == (0, [0] * 24)


def test_combine_rounding_ties_away_from_zero():
    assert round_shift(5, 1) == 3 and round_shift(-5, 1) == -3
    assert round_shift(3, 1) == 2 and round_shift(-3, 1) == -2
    assert round_shift(7, 2) == 2 and round_shift(-7, 2) == -2
    # 1.5 and -1.5 after the gain of 0x400
    exponent, mantissas = combine_prb([(0, [3, -3] + [0] * 22, 0x400)])
    assert exponent == 0 and mantissas[:2] == [2, -2]
    exponent, mantissas = combine_prb([(0, [1, -1, 2] + [0] * 21, 0x400)])
    assert mantissas[:3] == [1, -1, 1]


def test_combine_saturation_after_rounding():
    # 255.5 fits by floor at exponent 0 and rounds to 256, which saturates
    sums = [int(255.5 * 2 ** 11)] + [0] * 23
    assert recompress(sums) == (0, [255] + [0] * 23)
    # -256.5 does not fit at exponent 0 (floor is -257)
    sums = [int(-256.5 * 2 ** 11)] + [0] * 23
    assert recompress(sums) == (1, [-128] + [0] * 23)
    sums = [int(-256 * 2 ** 11)] + [0] * 23
    assert recompress(sums) == (0, [-256] + [0] * 23)


def test_combine_exponent_fifteen():
    parts = [(15, [-256] * 24, 0xFFF)] * 4
    assert combine_prb(parts) == (15, [-256] * 24)
    parts = [(15, [255] * 24, 0xFFF)] * 4
    assert combine_prb(parts) == (15, [255] * 24)
    # four lanes at 2^13 need exactly exponent 15
    assert combine_prb([(13, [255] * 24, 0x800)] * 4) == (15, [255] * 24)
    assert combine_prb([(13, [-256] * 24, 0x800)] * 4) == (15, [-256] * 24)
    assert combine_prb([(12, [-256] * 24, 0x800)] * 4) == (14, [-256] * 24)


def test_combine_four_lanes_mixed():
    parts = [(0, [1] * 24, 0x800), (1, [1] * 24, 0x800), (2, [1] * 24, 0x800), (3, [1] * 24, 0x800)]
    assert combine_prb(parts) == (0, [15] * 24)
    parts = [(0, [255] * 24, 0x800), (0, [255] * 24, 0x800)]
    assert combine_prb(parts) == (1, [255] * 24)
    parts = [(0, [255] + [0] * 23, 0x800), (0, [1] + [0] * 23, 0x800)]
    assert combine_prb(parts) == (1, [128] + [0] * 23)


def test_combine_exponent_is_smallest_that_fits():
    rng = random.Random(8)
    for _ in range(300):
        lanes = rng.randint(1, 4)
        parts = [(*random_prb(rng), rng.randrange(4096)) for _ in range(lanes)]
        exponent, mantissas = combine_prb(parts)
        sums = [sum((part[1][index] * part[2]) << part[0] for part in parts) for index in range(24)]
        fits = [all(-256 <= value >> (11 + candidate) <= 255 for value in sums) for candidate in range(16)]
        assert exponent == (fits.index(True) if any(fits) else 15)
        for value, out in zip(sums, mantissas):
            exact = value / 2 ** (11 + exponent)
            assert -256 <= out <= 255
            if -256 <= exact <= 255:
                assert abs(out - exact) <= 0.5


# keys, registers and beats

def test_key_order_across_wrap():
    keys = [Key(252, 0, 0, 0, 0, 0), Key(255, 9, 1, 13, 5, 0), Key(0, 0, 0, 0, 0, 0), Key(3, 0, 0, 0, 0, 0)]
    for first, second in zip(keys, keys[1:]):
        assert key_less(first, second) and not key_less(second, first)
    assert key_less(Key(1, 0, 0, 0, 1, 52), Key(1, 0, 0, 0, 2, 0))
    assert key_compare(keys[1], keys[1]) == 0


def test_key_forgetting_window():
    assert key_current(0, 5) and not key_current(0, 6)
    assert key_current(3, 0) and not key_current(4, 0)
    assert key_current(251, 0) and not key_current(250, 0)
    assert key_current(2, 255) and not key_current(3, 255)
    assert not key_current(0, 160)


def test_register_masks():
    registers = RegisterFile()
    assert registers.read(0) == ID_VALUE
    registers.write(0, 0)
    assert registers.read(0) == ID_VALUE
    registers.write(ADDRESS["LATE_WINDOW"], 0xFFFFFFFF)
    assert registers.read(ADDRESS["LATE_WINDOW"]) == 0xFFF
    registers.write(ADDRESS["GAIN_KEY_3"], 0xFFFFFFFF)
    assert registers.read(ADDRESS["GAIN_KEY_3"]) == 0x800FFFFF
    assert registers.read(ADDRESS["GAIN_01_0"]) == 0x08000800
    assert registers.read(0x000C) == 0 and registers.read(0x010C) == 0
    registers.count("FRAMES_2", 5)
    registers.write(ADDRESS["FRAMES_2"], 1234)
    assert registers.read(ADDRESS["FRAMES_2"]) == 0
    assert ADDRESS["OTHER_FRAMES_3"] == 0x0320 and ADDRESS["EB_STATUS_1"] == 0x023C


def test_lookup_lowest_valid_entry():
    registers = RegisterFile()
    for command in gain_commands(5, 0x30, unity(4), valid=0) + gain_commands(9, 0x30, unity(4)) + \
            gain_commands(11, 0x30, unity(4)):
        registers.write(command.address, command.data)
    assert registers.lookup(0x30) == 9
    assert registers.lookup(0x31) is None


def test_packet_layout():
    rng = random.Random(9)
    prbs = [random_prb(rng)]
    tag = Tag(0, Key(7, 2, 3, 4, 0xABCD, 5), 1, 0x123, 3, 1, 0, 0, prbs, [0])
    data = data_packet_bytes(0x0211_2233_4455, 0x02AA_BBCC_DDEE, tag, 0x42, prbs)
    assert len(data) == 60
    assert data[12:18] == bytes([0xAE, 0xFE, 0x10, 0x00, 0x00, 14 + 28])
    assert data[18:23] == bytes([0xAB, 0xCD, 0x42, 0x80, 0x13])
    assert data[23:26] == bytes([7, 0x20, 0xC4])
    assert int.from_bytes(data[26:30], "big") == (0x123 << 20) | (1 << 19) | (5 << 8) | 1
    assert data[30:32] == bytes([0x91, 0x00]) and data[32:] == pack_prb(*prbs[0])
    beats = beats_from_bytes(data)
    assert len(beats) == 4
    assert [beat_fields(beat)[:2] for beat in beats] == [(0, 0xFFFF)] * 3 + [(1, 0x0FFF)]
    assert beats[0] & 0xFF == 0x02 and bytes_from_beats(beats) == data


def test_answer_layout():
    config = {"transaction": 0x0102, "count": 1, "size": 12, "destination": 0x0200_0000_0100,
              "source": 0x0200_0000_0F03, "commands": [Command(READ, 0x0000)]}
    data = answer_bytes(config, 3, [ID_VALUE])
    assert len(data) == 30
    assert data[0:6] == bytes.fromhex("020000000f03") and data[6:12] == bytes.fromhex("020000000100")
    assert data[12:22] == bytes([0xAE, 0xFE, 0x10, 0x20, 0, 12, 1, 2, 1, 3])
    assert data[22:30] == bytes([1, 0, 0, 0]) + ID_VALUE.to_bytes(4, "big")


# ordering

def four_lane_scenario(st_frame=0, starts=(200, 213, 229, 241), ppm=(100, -100, 37, -61), entries=((0, 1),)):
    scenario = Scenario(st_time_value(st_frame), starts, ppm)
    for index, (entry, eaxc) in enumerate(entries):
        scenario.config(0, gain_commands(entry, eaxc, unity(4)), at_ns=100 + 300 * index)
    return scenario


def send_all(scenario, rng, at_ns, eaxc, frame, symbol, start_prb=0, count=2, lanes=range(4), section_id=1):
    for lane in lanes:
        message = Message(eaxc, frame, 0, 0, symbol,
                          [Section(section_id, start_prb, [random_prb(rng) for _ in range(count)])])
        scenario.uplane(lane, message, at_ns=at_ns)


def emitted(model):
    return [(event["key"].frame, event["key"].symbol, event["key"].eaxc, event["key"].start_prb,
             tuple(event["lanes"])) for event in model.emissions]


def test_frame_wrap_order():
    rng = random.Random(10)
    scenario = four_lane_scenario()
    for step, frame in enumerate([252, 254, 255, 0, 1, 3]):
        send_all(scenario, rng, 1500 + 400 * step, 1, frame, 0)
    model = scenario.model()
    assert [key[0] for key in emitted(model)] == [252, 254, 255, 0, 1, 3]
    assert all(key[4] == (0, 1, 2, 3) for key in emitted(model))
    assert sum(model.counters()[f"LATE_DROPS_{lane}"] for lane in range(4)) == 0


def test_interleaved_eaxc_is_late():
    rng = random.Random(11)
    scenario = four_lane_scenario(entries=((0, 1), (1, 2)))
    send_all(scenario, rng, 1500, 1, 0, 0, 0)
    send_all(scenario, rng, 1800, 2, 0, 0, 0)
    send_all(scenario, rng, 4500, 1, 0, 0, 52, lanes=[0, 2])
    model = scenario.model()
    assert emitted(model) == [(0, 0, 1, 0, (0, 1, 2, 3)), (0, 0, 2, 0, (0, 1, 2, 3))]
    counters = model.counters()
    assert [counters[f"LATE_DROPS_{lane}"] for lane in range(4)] == [1, 0, 1, 0]


def test_missing_partner_not_waited_once_lane_moves_on():
    rng = random.Random(12)
    scenario = four_lane_scenario(entries=((0, 1), (1, 2)))
    send_all(scenario, rng, 1500, 1, 0, 0, lanes=[0, 1, 2])
    send_all(scenario, rng, 2000, 2, 0, 0)
    model = scenario.model()
    assert emitted(model) == [(0, 0, 1, 0, (0, 1, 2)), (0, 0, 2, 0, (0, 1, 2, 3))]
    assert model.counters()["WINDOW_EXPIRIES"] == 0


def test_window_expiry():
    rng = random.Random(13)
    scenario = four_lane_scenario()
    send_all(scenario, rng, 1500, 1, 0, 0, lanes=[0, 1, 2])
    send_all(scenario, rng, 5000, 1, 0, 1)
    model = scenario.model()
    assert emitted(model)[0] == (0, 0, 1, 0, (0, 1, 2))
    assert model.emissions[0]["reason"] == "expiry"
    first_commit = model.emissions[0]["cycle"] - 2125
    assert 1500 / 0.941 < first_commit < 1500 / 0.941 + 200
    assert model.counters()["WINDOW_EXPIRIES"] == 1


def test_lane_mask_does_not_wait():
    rng = random.Random(14)
    scenario = Scenario(st_time_value(0), (200, 213, 229, 241))
    scenario.config(0, gain_commands(0, 1, unity(4), mask=0x3), at_ns=100)
    send_all(scenario, rng, 1500, 1, 0, 0, lanes=[0, 1])
    model = scenario.model()
    assert emitted(model) == [(0, 0, 1, 0, (0, 1))]
    assert model.emissions[0]["reason"] == "complete"


def test_disabled_lane_not_waited():
    rng = random.Random(15)
    scenario = four_lane_scenario()
    scenario.config(0, [Command(WRITE, ADDRESS["LANE_ENABLE"], 0x7)], at_ns=500)
    send_all(scenario, rng, 1500, 1, 0, 0, lanes=[0, 1, 2])
    model = scenario.model()
    assert emitted(model) == [(0, 0, 1, 0, (0, 1, 2))]
    assert model.emissions[0]["reason"] == "complete"


@pytest.mark.parametrize("disabled", range(4))
@pytest.mark.parametrize("lead_ns", [0, 941])
def test_disabled_lane_never_combined(disabled, lead_ns):
    # the disabled lane sends alone first when lead_ns is set, about 1,000 core cycles before the others
    rng = random.Random(20 + disabled)
    access = (disabled + 1) % 4
    scenario = Scenario(st_time_value(0x40), (200, 213, 229, 241), (100, -100, 37, -61))
    scenario.config(access, gain_commands(0, 0x3900, unity(4)), at_ns=100)
    scenario.config(access, [Command(WRITE, ADDRESS["LANE_ENABLE"], 0xF & ~(1 << disabled)),
                             Command(WRITE, ADDRESS["LATE_WINDOW"], 400)], at_ns=500)
    send_all(scenario, rng, 1500, 0x3900, 0x40, 0, count=4, lanes=[disabled])
    send_all(scenario, rng, 1500 + lead_ns, 0x3900, 0x40, 0, count=4,
             lanes=[lane for lane in range(4) if lane != disabled])
    model = scenario.model()
    enabled = tuple(lane for lane in range(4) if lane != disabled)
    assert emitted(model) == [(0x40, 0, 0x3900, 0, enabled)]
    assert model.emissions[0]["reason"] == "complete"
    counters = model.counters()
    assert counters["WINDOW_EXPIRIES"] == 0 and counters["WINDOW_CUTS"] == 0
    for name in ("LATE_DROPS", "OVERFLOW_DROPS", "MISMATCH_DROPS"):
        assert [counters[f"{name}_{lane}"] for lane in range(4)] == [0, 0, 0, 0]
    assert counters[f"FRAMES_{disabled}"] == 1
    assert model.queues[disabled] == [] and not model.occupied[disabled]


def test_mismatch_against_lowest_partner():
    rng = random.Random(16)
    scenario = four_lane_scenario()
    send_all(scenario, rng, 1500, 1, 0, 0, lanes=[1, 2, 3], count=3)
    send_all(scenario, rng, 1700, 1, 0, 0, lanes=[0], count=2)
    model = scenario.model()
    assert emitted(model) == [(0, 0, 1, 0, (0,))]
    counters = model.counters()
    assert [counters[f"MISMATCH_DROPS_{lane}"] for lane in range(4)] == [0, 1, 1, 1]


def test_forgetting_after_long_idle():
    rng = random.Random(17)
    scenario = four_lane_scenario(st_frame=0x20)
    send_all(scenario, rng, 1500, 1, 0x20, 0)
    scenario.change_st(2500, st_time_value(0xC0))
    send_all(scenario, rng, 3500, 1, 0xBF, 0)
    send_all(scenario, rng, 3900, 1, 0xC0, 0)
    model = scenario.model()
    assert [key[0] for key in emitted(model)] == [0x20, 0xBF, 0xC0]
    assert sum(model.counters()[f"LATE_DROPS_{lane}"] for lane in range(4)) == 0


def test_commit_between_decision_and_pop():
    model = BlockModel([[IDLE_WORD]] * 4, [0] * 4, [0] * 4, st_time_value(0))
    model.registers.write(ADDRESS["GAIN_KEY_0"], (1 << 31) | (0xF << 16) | 1)
    prbs = [(0, [1] * 24)]

    def tag(lane, start_prb, slot):
        model.occupied[lane].add(slot)
        return Tag(lane, Key(0, 0, 0, 0, 1, start_prb), 1, 0, 0, 0, 0, 0, prbs, [slot])

    for lane in range(4):
        model.pending_tags[lane].append(tag(lane, 5, 0))
        model.insert_one(0, lane)
    model.merge_compare(1)
    model.merge_decide(2)
    model.pending_tags[1].append(tag(1, 3, 1))
    model.insert_one(3, 1)
    model.merge_pop(3)
    assert [len(queue) for queue in model.queues] == [0, 0, 0, 0]
    assert model.counters()["LATE_DROPS_1"] == 1
    model.pending_tags[1].append(tag(1, 4, 2))
    model.merge_compare(4)
    model.insert_one(4, 1)
    assert model.queues[1] == []
    model.merge_decide(5)
    model.merge_pop(6)
    for cycle in range(7, 40):
        model.reader_step(cycle)
    assert model.counters()["LATE_DROPS_1"] == 2
    assert [len(slots) for slots in model.occupied] == [0, 0, 0, 0]
    assert len(model.packets) == 1


def test_slot_cut():
    model = BlockModel([[IDLE_WORD]] * 4, [0] * 4, [0] * 4, st_time_value(0))
    model.registers.write(ADDRESS["GAIN_KEY_0"], (1 << 31) | (0xF << 16) | 1)
    model.pending_tags[0].append(Tag(0, Key(0, 0, 0, 0, 1, 0), 1, 0, 0, 0, 0, 0, [(0, [0] * 24)], [0]))
    model.insert_one(0, 0)
    model.occupied[2].update(range(100, 100 + 192))
    model.merge_compare(1)
    model.merge_decide(2)
    assert model.emissions == []
    model.occupied[2].add(99)
    model.merge_compare(4)
    model.merge_decide(5)
    assert model.emissions[0]["reason"] == "cut"
    assert model.counters()["WINDOW_CUTS"] == 1


def test_partner_slot_cut():
    model = BlockModel([[IDLE_WORD]] * 4, [0] * 4, [0] * 4, st_time_value(0))
    model.registers.write(ADDRESS["GAIN_KEY_0"], (1 << 31) | (0xF << 16) | 1)
    model.pending_tags[0].append(Tag(0, Key(0, 0, 0, 0, 1, 0), 1, 0, 0, 0, 0, 0, [(0, [0] * 24)], [0]))
    model.insert_one(0, 0)
    model.occupied[0].update(range(256 - CUT_SLOTS_HEAD))
    model.merge_compare(1)
    model.merge_decide(2)
    assert model.emissions == []
    model.occupied[0].add(256 - CUT_SLOTS_HEAD)
    model.merge_compare(4)
    model.merge_decide(5)
    assert model.emissions[0]["reason"] == "cut"
    assert model.stats["cuts"] == [(str(Key(0, 0, 0, 0, 1, 0)), ((0, "slots"),))]


def test_bad_fcs_config_changes_nothing():
    scenario = Scenario(st_time_value(0))
    scenario.config(1, [Command(WRITE, ADDRESS["LATE_WINDOW"], 100)], at_ns=100, bad_fcs=True)
    scenario.config(1, [Command(READ, ADDRESS["LATE_WINDOW"])], at_ns=400)
    model = scenario.model()
    assert len(model.answers) == 1
    assert bytes_from_beats(model.answers[0]["beats"])[-4:] == (2125).to_bytes(4, "big")
    assert model.counters()["FCS_ERRORS_1"] == 1 and model.counters()["FRAMES_1"] == 1


def test_back_to_back_config_dropped_while_held():
    scenario = Scenario(st_time_value(0))
    scenario.config(2, [Command(READ, 0)], at_ns=100)
    scenario.config(2, [Command(READ, 0)])
    model = scenario.model(strict=False)
    counters = model.counters()
    assert len(model.answers) + counters["CONFIG_DROPS_2"] == 2


@pytest.mark.parametrize("count", [1, 4])
def test_config_frame_is_minimum_size(count):
    scenario = Scenario(st_time_value(0))
    scenario.config(0, [Command(READ, 0)] * count, at_ns=100)
    frames = lane_receive(0, scenario.lanes[0].words)
    assert len(frames[0].data) == 64 and frames[0].status == "good"


def test_partner_inserted_during_compare_is_waited_for():
    model = BlockModel([[IDLE_WORD]] * 4, [0] * 4, [0] * 4, st_time_value(0))
    model.registers.write(ADDRESS["GAIN_KEY_0"], (1 << 31) | (0xF << 16) | 1)

    def tag(lane):
        model.occupied[lane].add(0)
        return Tag(lane, Key(0, 0, 0, 0, 1, 0), 1, 0, 0, 0, 0, 0, [(0, [1] * 24)], [0])

    for lane in range(3):
        model.pending_tags[lane].append(tag(lane))
        model.insert_one(0, lane)
    model.merge_compare(1)
    model.pending_tags[3].append(tag(3))
    model.insert_one(1, 3)
    model.merge_decide(2)
    model.merge_pop(3)
    assert model.emissions == []
    model.merge_compare(4)
    model.merge_decide(5)
    assert model.emissions[0]["lanes"] == [0, 1, 2, 3]


def test_configuration_served_in_turn():
    model = BlockModel([[IDLE_WORD]] * 4, [0] * 4, [0] * 4, st_time_value(0))
    config = {"transaction": 1, "count": 1, "size": 12, "destination": 1, "source": 2,
              "commands": [Command(READ, 0)], "valid": True}
    model.last_served = 1
    model.egress_free_at = 1000
    for lane in (0, 3, 2):
        model.on_config(0, lane, dict(config))
    model.on_config(0, 2, dict(config))
    for cycle in range(2000):
        while model.events and model.events[0][0] <= cycle:
            _, _, action, arguments = heapq.heappop(model.events)
            getattr(model, "on_" + action)(cycle, *arguments)
        model.control_step(cycle)
        model.egress_step(cycle)
    assert [answer["lane"] for answer in model.answers] == [2, 3, 0]
    assert model.counters()["CONFIG_DROPS_2"] == 1


# tag queue depth

def test_section_tags_follow_the_package():
    assert package_value("SECTION_TAGS", None) == SECTION_TAGS == 4


def test_cut_thresholds_follow_the_package():
    assert package_value("CUT_SLOTS", None) == CUT_SLOTS
    assert package_value("CUT_SLOTS_HEAD", None) == CUT_SLOTS_HEAD


def test_tag_cut_at_four():
    model = BlockModel([[IDLE_WORD]] * 4, [0] * 4, [0] * 4, st_time_value(0))
    model.registers.write(ADDRESS["GAIN_KEY_0"], (1 << 31) | (0xF << 16) | 1)

    def commit(cycle, start_prb):
        model.occupied[0].add(start_prb)
        model.pending_tags[0].append(Tag(0, Key(0, 0, 0, 0, 1, start_prb), 1, 0, 0, 0, 0, 0,
                                         [(0, [1] * 24)], [start_prb]))
        model.insert_one(cycle, 0)

    for start_prb in range(3):
        commit(start_prb, start_prb)
    model.merge_compare(3)
    model.merge_decide(4)
    assert model.emissions == []
    commit(5, 3)
    model.merge_compare(6)
    model.merge_decide(7)
    assert [(event["lanes"], event["reason"]) for event in model.emissions] == [([0], "cut")]
    assert model.stats["cuts"] == [(str(Key(0, 0, 0, 0, 1, 0)), ((0, "tags"),))]
    # the pop lands one cycle after the decision, so a tag that commits in between still finds no room
    commit(8, 4)
    model.merge_pop(8)
    counters = model.counters()
    assert counters["WINDOW_CUTS"] == 1 and counters["OVERFLOW_DROPS_0"] == 1
    assert len(model.queues[0]) == 3 and 4 not in model.occupied[0]


def test_five_section_message_cuts_the_window():
    rng = random.Random(18)
    scenario = four_lane_scenario(entries=((0, 1), (1, 2)))

    def send(lane, eaxc, count, at_ns):
        sections = [Section(0x10 + prb, prb, [random_prb(rng)]) for prb in range(count)]
        scenario.uplane(lane, Message(eaxc, 0, 0, 0, 0, sections), at_ns=at_ns)

    send(1, 1, 3, 1500)
    send(2, 1, 3, 1500)
    send(0, 1, 5, 1700)
    send(3, 1, 3, 2500)
    for lane in (1, 2, 3):
        send(lane, 2, 1, 2500)
    send(0, 2, 1, 3100)
    model = scenario.model()
    assert emitted(model) == [(0, 0, 1, 0, (0, 1, 2)), (0, 0, 1, 1, (0, 1, 2, 3)), (0, 0, 1, 2, (0, 1, 2, 3)),
                              (0, 0, 1, 3, (0,)), (0, 0, 2, 0, (0, 1, 2, 3))]
    assert [event["reason"] for event in model.emissions] == ["cut"] + ["complete"] * 4
    counters = model.counters()
    assert counters["FORMAT_DROPS_0"] == 1 and counters["LATE_DROPS_3"] == 1
    assert counters["WINDOW_CUTS"] == 1 and counters["WINDOW_EXPIRIES"] == 0
    assert sum(counters[f"OVERFLOW_DROPS_{lane}"] for lane in range(4)) == 0
    assert model.stats["full_queues"] == [1, 0, 0, 0]


def full_rate(sections, prbs, lag_ns, messages=12):
    # lanes 0 to 2 send back to back from 1 us, lane 3 starts lag_ns later
    rng = random.Random(19)
    scenario = Scenario(st_time_value(0), (100, 100, 100, 100))
    scenario.config(0, gain_commands(0, 1, unity(4)), at_ns=150)
    for lane in range(4):
        for index in range(messages):
            layout = [Section(4 * index + number, number * prbs, [random_prb(rng) for _ in range(prbs)])
                      for number in range(sections)]
            at_ns = 1000 + (lag_ns if lane == 3 else 0) if index == 0 else None
            scenario.uplane(lane, Message(1, 0, 0, 0, index, layout), at_ns=at_ns)
    model = scenario.model(strict=False)
    counters = model.counters()
    lost = sum(counters[f"{name}_{lane}"] for name in ("LATE_DROPS", "OVERFLOW_DROPS") for lane in range(4))
    return model, lost


@pytest.mark.parametrize("sections, prbs, carried_ns, lost_ns", [(1, 52, 1440, 1460), (1, 1, 80, 86),
                                                                 (3, 17, 460, 480)])
def test_capacity_against_skew(sections, prbs, carried_ns, lost_ns):
    model, lost = full_rate(sections, prbs, carried_ns)
    assert lost == 0 and model.counters()["WINDOW_CUTS"] == 0
    # a full queue whose head waits for no lane is noted, and it cuts nothing
    assert all(note.endswith("complete but also expired or cut") for note in model.notes)
    model, lost = full_rate(sections, prbs, lost_ns)
    assert lost > 0 and max(model.stats["max_tags"]) == SECTION_TAGS
    assert all(cause == "tags" for _, causes in model.stats["cuts"] for _, cause in causes)


def test_four_section_messages_fill_the_queue():
    model, lost = full_rate(4, 1, 0)
    assert lost == 0 and all(count > 0 for count in model.stats["full_queues"])
    model, lost = full_rate(4, 1, 40)
    assert model.counters()["WINDOW_CUTS"] == 12 and model.counters()["LATE_DROPS_3"] == 12
