#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ulc_model import (  # noqa: E402
    ADDRESS, ETHERTYPE_ECPRI, GLOBAL_COUNTERS, HUB_MAC, LANE_COUNTERS, READ, RADIO_MAC, REGISTERS,
    SECTION_TAGS, WRITE,
    Command, Message, Scenario, Section, Timing, add_fcs, ethernet_frame, gain_commands, mac_commands,
    st_time_value)

GENERATOR = "model/make_cases.py"
OUT_DST = 0x02_11_22_33_44_55
OUT_SRC = 0x02_AA_BB_CC_DD_EE
ROUND_NS = 500
ROUND_LANE_NS = 40

# every case must give the same output under each of these
TIMINGS = [
    Timing(),
    Timing(commit_delay=6, prb_delay=5, loop_phase=1, lane_skew=(10, -10, 5, -5), take_delay=3, answer_delay=30),
    Timing(commit_delay=20, prb_delay=14, loop_phase=2, lane_skew=(-10, 10, -5, 5), answer_first=True,
           expiry_slack=100),
    Timing(commit_delay=12, loop_phase=0, lane_skew=(5, 5, -10, -10), lazy_control=True, expiry_slack=-100,
           answer_delay=40),
    Timing(commit_delay=8, loop_phase=1, lane_skew=(-8, 0, 8, 0), take_delay=2, answer_first=True,
           lazy_control=True),
]

# m_axis_tready low for 100 cycles in every 200
STALLS = Timing(stall_period=200, stall_length=100)


class Case:
    def __init__(self, name, summary, st_time, starts, ppm, seed):
        self.name = name
        self.summary = summary
        self.scenario = Scenario(st_time, starts, ppm)
        self.rng = random.Random(seed)
        self.extra_params = []
        self.full_queues = [0] * 4
        self.tag_cuts = 0
        self.tolerates_stalls = True

    def prbs(self, count):
        result = []
        for _ in range(count):
            base = self.rng.randrange(13)
            result.append((base + self.rng.randrange(4),
                           [self.rng.randint(-256, 255) for _ in range(24)]))
        return result

    def section(self, section_id, start_prb, count, **options):
        return Section(section_id, start_prb, self.prbs(count), **options)

    def uplane(self, lane, message, at_ns=None, **options):
        return self.scenario.uplane(lane, message, at_ns=at_ns, **options)

    def message(self, eaxc, frame, symbol, sections, slot=0, subframe=0, **options):
        return Message(eaxc, frame, subframe, slot, symbol, sections, **options)

    def all_lanes(self, at_ns, eaxc, frame, symbol, layout, lanes=range(4), slot=0, subframe=0, **options):
        # layout is a list of (sectionId, startPrbu, numPrbu), with fresh data on every lane
        for lane in lanes:
            sections = [self.section(section_id, start, count) for section_id, start, count in layout]
            self.uplane(lane, self.message(eaxc, frame, symbol, sections, slot, subframe, **options), at_ns)

    def configure(self, lane, commands, at_ns, spacing_ns=400):
        for index in range(0, len(commands), 4):
            self.scenario.config(lane, commands[index:index + 4], at_ns=at_ns)
            at_ns += spacing_ns
        return at_ns

    def rounds(self, commands, at_ns):
        # messages go to lanes 0 to 3 in turn, so that they are served in the order sent
        messages = [commands[index:index + 4] for index in range(0, len(commands), 4)]
        for index, message in enumerate(messages):
            round_index, lane = divmod(index, 4)
            self.scenario.config(lane, message, at_ns=at_ns + ROUND_NS * round_index + ROUND_LANE_NS * lane)
        return at_ns + ROUND_NS * ((len(messages) + 3) // 4)

    def read_back(self, at_ns, names=()):
        # frame counters count the messages themselves, so they are read alone at the end
        counters = [f"{name}_{lane}" for lane in range(4) for name in LANE_COUNTERS if name != "FRAMES"]
        counters += GLOBAL_COUNTERS + [f"OTHER_FRAMES_{lane}" for lane in range(4)] + list(names)
        at_ns = self.rounds([Command(READ, ADDRESS[name]) for name in counters], at_ns)
        frames = [Command(READ, ADDRESS[f"FRAMES_{lane}"]) for lane in range(4)]
        self.scenario.config(0, frames, at_ns=at_ns)
        return at_ns + ROUND_NS


def common_setup(case, entries):
    at_ns = max(case.scenario.starts_ns) + 40
    commands = mac_commands(OUT_DST, OUT_SRC)
    for entry in entries:
        commands += gain_commands(*entry)
    return case.rounds(commands, at_ns)


# cases

def workload():
    case = Case("workload",
                ["sustained full lane rate on four lanes, 52-PRB sections at distinct ppm offsets and phases",
                 "gains configured through lane 0 first, counters and EB_STATUS read at the end"],
                st_time_value(10), (100, 137, 181, 220), (100, -100, 37, -61), seed=1)
    case.tolerates_stalls = False
    eaxcs = [0x0000, 0x0001, 0x0010, 0x0011]
    gains = [(0x800, 0x6A0, 0x9C4, 0x400), (0x5A8, 0x800, 0x5A8, 0x800), (0xFFF, 0x100, 0x800, 0x200),
             (0x123, 0x456, 0x789, 0xABC)]
    commands = mac_commands(OUT_DST, OUT_SRC)
    for entry, (eaxc, gain) in enumerate(zip(eaxcs, gains)):
        commands += gain_commands(entry, eaxc, gain)
    at_ns = case.configure(0, commands, max(case.scenario.starts_ns) + 40, spacing_ns=300)
    at_ns += 3000
    for index in range(64):
        symbol_count, eaxc_index = divmod(index, 4)
        slot, symbol = divmod(symbol_count, 14)
        for lane in range(4):
            section = case.section((0x100 + index) & 0xFFF, 0, 52)
            message = case.message(eaxcs[eaxc_index], 10, symbol, [section], slot=slot, seq_id=index)
            case.uplane(lane, message, at_ns if index == 0 else None)
    at_ns = case.scenario.end_ns() + 1500
    case.read_back(at_ns)
    return case


def order():
    case = Case("order",
                ["frame wrap 255 to 0 with the uplink behind st_time, three sections in a message,",
                 "PRACH filterIndex 3, partner subsets, interleaved eAxC and a repeated section dropped late"],
                st_time_value(0), (120, 131, 149, 163), (-40, 25, 80, -95), seed=2)
    at_ns = common_setup(case, [(0, 0x0000, (0x800, 0x700, 0x600, 0x500)),
                                (1, 0x0001, (0x400, 0x800, 0xC00, 0xFFF)),
                                (2, 0x0002, (0x800, 0x800, 0x800, 0x800))])
    step = 600
    at_ns += 200
    # three sections in one message, frameId 252 is 4 behind
    case.all_lanes(at_ns, 0x0000, 252, 12, [(0x011, 0, 3), (0x012, 3, 5), (0x014, 9, 10)],
                   slot=1, subframe=9)
    at_ns += step
    # rb and symInc differ, lane 0 is the reference
    for lane in range(4):
        section = case.section(0x021, 0, 6, rb=int(lane % 2 == 0), sym_inc=int(lane == 0))
        case.uplane(lane, case.message(0x0000, 254, 13, [section], slot=1, subframe=9), at_ns)
    at_ns += step
    # lane 3 has no eAxC 0 section, its eAxC 1 section releases the others
    case.all_lanes(at_ns, 0x0000, 255, 13, [(0x031, 0, 4)], lanes=[0, 1, 2], slot=1, subframe=9)
    case.all_lanes(None, 0x0001, 255, 13, [(0x032, 0, 4)], lanes=[0, 1, 2], slot=1, subframe=9)
    case.all_lanes(at_ns, 0x0001, 255, 13, [(0x032, 0, 4)], lanes=[3], slot=1, subframe=9)
    at_ns += step
    case.all_lanes(at_ns, 0x0000, 0, 0, [(0x041, 0, 4)])
    case.all_lanes(None, 0x0001, 0, 0, [(0x042, 0, 4)])
    at_ns += 2600
    # (eAxC 0, PRB 52) after (eAxC 1, PRB 0) has left, and a repeat of (eAxC 1, PRB 0)
    case.all_lanes(at_ns, 0x0000, 0, 0, [(0x043, 52, 4)], lanes=[0, 2])
    case.all_lanes(at_ns, 0x0001, 0, 0, [(0x042, 0, 4)], lanes=[1])
    at_ns += step
    case.all_lanes(at_ns, 0x0002, 0, 1, [(0xFFF, 0, 12)], filter_index=3)
    at_ns += step
    # a section from lane 1 alone
    case.all_lanes(at_ns, 0x0000, 1, 2, [(0x051, 0, 2)], lanes=[1])
    case.all_lanes(at_ns, 0x0001, 1, 2, [(0x052, 0, 2)])
    at_ns += step
    case.all_lanes(at_ns, 0x0000, 3, 0, [(0x061, 0, 2), (0x062, 20, 30)])
    at_ns += step
    for symbol in (3, 4):
        case.all_lanes(at_ns if symbol == 3 else None, 0x0000, 3, symbol, [(0x070 + symbol, 0, 3)])
        case.all_lanes(None, 0x0001, 3, symbol, [(0x078 + symbol, 0, 3)])
    at_ns = case.scenario.end_ns() + 1000
    case.read_back(at_ns)
    return case


def gains():
    case = Case("gains",
                ["gain table: eAxCs that differ above bit 3, extreme gains, a miss, shadowed entries,",
                 "a lane mask of lanes 0 and 1 (emitted without waiting), sequence number wrap on entry 0"],
                st_time_value(100), (90, 97, 104, 111), (0, 55, -55, 99), seed=3)
    case.tolerates_stalls = False
    entries = [(0, 0x0000, (0x800, 0x400, 0x200, 0x100)),
               (1, 0x0010, (0xFFF, 0xFFF, 0xFFF, 0xFFF)),
               (2, 0x0100, (0x000, 0x800, 0x000, 0x123)),
               (3, 0x1000, (0x001, 0x7FF, 0x801, 0xABC)),
               (4, 0x0020, (0x900, 0x700, 0x800, 0x800), 0x3),
               (5, 0x0030, (0x111, 0x111, 0x111, 0x111), 0xF, 0),
               (6, 0x0030, (0x234, 0x345, 0x456, 0x567)),
               (7, 0x0040, (0xFFF, 0x000, 0xFFF, 0x000)),
               (8, 0x0040, (0x800, 0x800, 0x800, 0x800)),
               (9, 0x8000, (0x800, 0x801, 0x7FF, 0x800))]
    at_ns = common_setup(case, entries) + 200
    step = 600
    extremes = [(15, [-256] * 24), (15, [255] * 24), (0, [0] * 24), (15, [-256, 255] * 12)]
    for eaxc in (0x0000, 0x0010, 0x0100, 0x1000):
        for lane in range(4):
            section = case.section(0x001, 0, 4)
            if eaxc == 0x0010:
                section = Section(0x001, 0, list(extremes))
            case.uplane(lane, case.message(eaxc, 100, 0, [section]), at_ns if eaxc == 0 else None)
    at_ns += step + 400
    for eaxc in (0x0030, 0x0040, 0x0050, 0x8000):
        case.all_lanes(at_ns if eaxc == 0x0030 else None, eaxc, 100, 1, [(0x002, 4, 3)])
    at_ns += step + 400
    case.all_lanes(at_ns, 0x0020, 100, 2, [(0x003, 0, 8)], lanes=[0, 1])
    at_ns += 1200
    symbol = 3
    for index in range(87):
        slot, symbol_in_slot = divmod(symbol + index, 14)
        layout = [(0x100 + 3 * index + prb, prb, 1) for prb in range(3)]
        case.all_lanes(at_ns + 64 * index, 0x0000, 100, symbol_in_slot, layout, slot=slot)
    at_ns = case.scenario.end_ns() + 1000
    case.read_back(at_ns)
    return case


def errors():
    case = Case("errors",
                ["bad FCS, /E/, long and short frames, other EtherTypes and message types, each format drop,",
                 "mismatches, configuration with a bad FCS or a bad format, one tag cut and one window expiry"],
                st_time_value(50), (150, 163, 171, 190), (10, -20, 30, -40), seed=4)
    at_ns = common_setup(case, [(0, 0x0001, (0x800, 0x800, 0x800, 0x800)),
                                (1, 0x0002, (0x700, 0x900, 0xA00, 0x600))]) + 200
    step = 700
    scenario = case.scenario

    def good(lane, symbol, layout, start=None, eaxc=0x0001, fields=None, **options):
        sections = [case.section(section_id, prb, count) for section_id, prb, count in layout]
        message = case.message(eaxc, 50, symbol, sections, **(fields or {}))
        return case.uplane(lane, message, start, **options)

    def close(symbol, lanes=range(4), start=None):
        # a later key on every lane, so that the sections of the round leave before the next
        for lane in lanes:
            good(lane, symbol, [(0x1F0 + symbol, 0, 1)], start, eaxc=0x0002)

    # bad fcs
    for lane in range(4):
        good(lane, 1, [(0x101, 0, 8)], at_ns, bad_fcs=lane == 3)
    close(1)
    at_ns += step
    # /E/ in the middle of lane 2's frame
    for lane in range(4):
        good(lane, 2, [(0x102, 0, 8)], at_ns, error_byte=100 if lane == 2 else None)
    close(2)
    at_ns += step
    # 1,536 bytes are accepted, 1,537 are too long
    for lane in range(4):
        good(lane, 3, [(0x103, 0, 53)], at_ns, padding={0: 16, 1: 17}.get(lane, 0))
    close(3)
    at_ns += step + 300
    # a short frame, frames of other types, and a tagged U-plane frame
    scenario.send(0, add_fcs(ethernet_frame(HUB_MAC, RADIO_MAC, 0x0800, bytes(45), fcs=False)[:59]), at_ns)
    scenario.send(1, ethernet_frame(HUB_MAC, RADIO_MAC + 1, 0x0800, bytes(46)), at_ns)
    other_type = bytes([0x10, 0x02, 0x00, 0x0C]) + bytes(12)
    scenario.send(2, ethernet_frame(HUB_MAC, RADIO_MAC + 2, ETHERTYPE_ECPRI, other_type), at_ns)
    scenario.send(3, ethernet_frame(HUB_MAC, RADIO_MAC + 3, 0x0800, bytes(46), vlan=0x0005), at_ns)
    for lane in range(4):
        good(lane, 4, [(0x104, 0, 2)], vlan=0x0007 if lane == 3 else None)
    close(4)
    at_ns += step
    # frameId out of range on lanes 0 and 1, a bad udCompHdr and a numPrbu of 0
    layout = [(0x105, 0, 2), (0x106, 2, 2), (0x107, 4, 2)]
    for lane, frame in ((0, 54), (1, 45)):
        sections = [case.section(*fields) for fields in layout]
        case.uplane(lane, case.message(0x0001, frame, 5, sections), at_ns)
    sections = [case.section(*fields) for fields in layout]
    sections[1].comp_hdr = 0x81
    case.uplane(2, case.message(0x0001, 50, 5, sections), at_ns)
    sections = [case.section(*fields) for fields in layout]
    sections[1] = Section(0x106, 2, [], num_prb=0)
    case.uplane(3, case.message(0x0001, 50, 5, sections), at_ns)
    close(5)
    at_ns += step
    # a wrong dataDirection and a wrong payloadVersion
    for lane in range(4):
        good(lane, 6, [(0x110, 0, 1), (0x111, 1, 1)], at_ns, fields={"direction": 1} if lane == 1 else None)
        good(lane, 6, [(0x114, 4, 1)], fields={"version": 2} if lane == 2 else None)
    close(6)
    at_ns += step
    # payload size disagrees on lane 3, lane 0's frame ends before its payload
    for lane in range(4):
        sections = [case.section(0x120, 0, 3), case.section(0x121, 3, 3)]
        message = case.message(0x0001, 50, 7, sections)
        if lane == 3:
            message.payload_size = 8 + 2 * (6 + 28 * 3) - 10
        if lane == 0:
            message.payload_size = 8 + 3 * (6 + 28 * 3)
        case.uplane(lane, message, at_ns)
    close(7)
    at_ns += step
    # mismatches: sectionId on lane 2, lane 0 against all others, filterIndex on lane 3.
    # lane 0 comes first because the reference is the lowest partner present at each decision.
    for lane in range(4):
        good(lane, 8, [(0x131 if lane != 2 else 0x139, 0, 4)], at_ns + (150 if lane else 0))
        good(lane, 8, [(0x132, 10, 5 if lane == 0 else 6)])
        sections = [case.section(0x133, 20, 4)]
        case.uplane(lane, case.message(0x0001, 50, 8, sections, filter_index=1 if lane == 3 else 0))
    close(8, start=at_ns + 600)
    at_ns += step + 300
    # configuration that must change nothing
    scenario.config(1, [Command(WRITE, ADDRESS["LATE_WINDOW"], 100)], at_ns=at_ns, bad_fcs=True)
    scenario.config(2, [Command(WRITE, ADDRESS["LATE_WINDOW"], 200)], at_ns=at_ns, count=0)
    scenario.config(2, [Command(WRITE, ADDRESS["LATE_WINDOW"], 300)] * 5)
    scenario.config(2, [Command(WRITE, ADDRESS["LATE_WINDOW"], 400)] * 2, payload_size=28)
    scenario.config(3, [Command(WRITE, ADDRESS["LANE_ENABLE"], 0), Command(3, ADDRESS["LATE_WINDOW"], 500)],
                    at_ns=at_ns)
    scenario.config(0, gain_commands(1, 0x0002, (0, 0, 0, 0)), at_ns=at_ns, bad_fcs=True)
    at_ns += step
    # lane 0's message of five fills its queue while lane 3 is behind, so the window is cut and lane 3's
    # first section is late. The fifth section is a format drop.
    layout = [(0x150 + prb, prb, 1) for prb in range(5)]
    good(1, 9, layout[:3], at_ns)
    good(2, 9, layout[:3], at_ns)
    good(0, 9, layout, at_ns + 200)
    good(3, 9, layout[:3], at_ns + 1000)
    close(9, lanes=[1, 2, 3], start=at_ns + 1000)
    close(9, lanes=[0], start=at_ns + 1600)
    case.full_queues = [1, 0, 0, 0]
    case.tag_cuts = 1
    at_ns += 2200
    # lane 3 loses its frame and stays silent, so the others leave on the window
    for lane in range(4):
        good(lane, 10, [(0x140, 0, 6)], at_ns, eaxc=0x0002, bad_fcs=lane == 3)
    at_ns = case.scenario.end_ns() + 3200
    case.read_back(at_ns, names=["LATE_WINDOW", "LANE_ENABLE", "GAIN_01_1", "GAIN_23_1"])
    return case


def config():
    case = Case("config",
                ["every register written with all bits set or a pattern, and read back, messages from",
                 "all four lanes, served in turn after the lane served last, and a second message dropped"],
                st_time_value(200), (110, 125, 140, 155), (-100, 100, 0, 50), seed=5)
    rng = case.rng
    writes = [Command(WRITE, ADDRESS["ID"], 0), Command(WRITE, ADDRESS["LANE_ENABLE"], 0xFFFFFFF5),
              Command(WRITE, ADDRESS["LATE_WINDOW"], 0xFFFFFFFF)]
    writes += [Command(WRITE, ADDRESS[name], value) for name, value in
               (("OUT_DST_MAC_HI", 0xFFFF0211), ("OUT_DST_MAC_LO", 0x22334455),
                ("OUT_SRC_MAC_HI", 0xABCD02AA), ("OUT_SRC_MAC_LO", 0xBBCCDDEE))]
    for entry in range(16):
        key = 0xFFFFFFFF if entry == 15 else rng.getrandbits(32) & 0x7FFFFFFF | (entry << 8)
        if entry == 0:
            key = 0x8002_1234
        writes += [Command(WRITE, 0x0100 + 16 * entry, key),
                   Command(WRITE, 0x0104 + 16 * entry, 0xFFFFFFFF if entry == 15 else rng.getrandbits(32)),
                   Command(WRITE, 0x0108 + 16 * entry, 0xFFFFFFFF if entry == 15 else rng.getrandbits(32))]
    for address, (name, mask, _) in sorted(REGISTERS.items()):
        if mask == "counter" and not name.startswith("FRAMES"):
            writes.append(Command(WRITE, address, rng.getrandbits(32)))
    for address in (0x000C, 0x010C, 0x0400, 0xFFFC):
        writes.append(Command(WRITE, address, 0xFFFFFFFF))
    writes += [Command(WRITE, ADDRESS["LANE_ENABLE"], 0xF), Command(WRITE, ADDRESS["LATE_WINDOW"], 2125)]
    at_ns = case.rounds(writes, max(case.scenario.starts_ns) + 40)
    case.scenario.config(0, [Command(WRITE, ADDRESS[f"FRAMES_{lane}"], lane) for lane in range(4)], at_ns=at_ns)
    at_ns += ROUND_NS
    # lane 1 is served last, then lanes 2, 0 and 3 arrive in that order while the output is busy
    case.scenario.config(1, [Command(READ, ADDRESS["ID"])], at_ns=at_ns)
    at_ns += ROUND_NS
    end = case.uplane(1, case.message(0x1234, 200, 0, [case.section(0x001, 0, 52)]), at_ns)
    for offset, lane in ((60, 2), (120, 0), (180, 3)):
        value = 0x0100_0100 * (lane + 1)
        case.scenario.config(lane, [Command(READ, ADDRESS["GAIN_23_14"]),
                                    Command(WRITE, ADDRESS["GAIN_23_14"], value),
                                    Command(WRITE, ADDRESS["GAIN_01_14"], value)], at_ns=end + offset)
    at_ns = end + 1000
    # the second message on lane 0 arrives while the first is held
    end = case.uplane(1, case.message(0x1234, 200, 1, [case.section(0x002, 0, 52)]), at_ns)
    case.scenario.config(0, [Command(READ, ADDRESS["LATE_WINDOW"])], at_ns=end + 60)
    case.scenario.config(0, [Command(WRITE, ADDRESS["LATE_WINDOW"], 1000)])
    at_ns = end + 1000
    reads = [Command(READ, address) for address, (name, _, _) in sorted(REGISTERS.items())
             if not name.startswith("FRAMES")]
    reads += [Command(READ, address) for address in (0x000C, 0x010C, 0x0400, 0xFFFC)]
    at_ns = case.rounds(reads, at_ns)
    case.scenario.config(0, [Command(READ, ADDRESS[f"FRAMES_{lane}"]) for lane in range(4)], at_ns=at_ns)
    return case


def idle_recovery():
    st_first = st_time_value(0x20)
    st_second = st_time_value(0xC0)
    change_ns = 4000
    case = Case("idle_recovery",
                ["sections at frameId 0x20, then st_time jumps 160 frames ahead (params 11 and 12), which",
                 "must forget the last emitted key and the lanes' progress, so the new frames are emitted"],
                st_first, (130, 150, 170, 190), (30, -30, 70, -70), seed=6)
    at_ns = common_setup(case, [(0, 0x0007, (0x800, 0x800, 0x800, 0x800)),
                                (1, 0x0008, (0x400, 0x400, 0x400, 0x400))]) + 200
    for frame, symbol in ((0x1F, 13), (0x20, 0), (0x20, 1)):
        case.all_lanes(at_ns, 0x0007, frame, symbol, [(0x200 + symbol, 0, 6)])
        case.all_lanes(None, 0x0008, frame, symbol, [(0x210 + symbol, 0, 6)])
        at_ns += 600
    case.scenario.change_st(change_ns, st_second)
    case.extra_params = [(st_second, "second st_time"), (change_ns, "time of the st_time change in ns")]
    at_ns = change_ns + 1000
    case.all_lanes(at_ns, 0x0007, 0xBF, 13, [(0x300, 0, 6)], lanes=[0, 1, 2])
    case.all_lanes(at_ns, 0x0008, 0xBF, 13, [(0x310, 0, 6)])
    at_ns += 600
    for frame, symbol in ((0xC0, 0), (0xC1, 0)):
        case.all_lanes(at_ns, 0x0007, frame, symbol, [(0x320 + symbol, 0, 6)])
        case.all_lanes(None, 0x0008, frame, symbol, [(0x330 + symbol, 0, 6)])
        at_ns += 600
    at_ns = case.scenario.end_ns() + 1000
    case.read_back(at_ns)
    return case


CASES = [workload, order, gains, errors, config, idle_recovery]


# checks and output

def outcome(model):
    counters = model.counters()
    for lane in range(4):
        counters[f"EB_STATUS_{lane}"] &= ~0xF
    answers = [[beat & mask for beat, mask in zip(answer["beats"], answer["masks"])] for answer in model.answers]
    emissions = [(str(event["key"]), tuple(event["lanes"]), event["reason"]) for event in model.emissions]
    return {"packets": model.packets, "answers": answers, "counters": counters, "emissions": emissions}


def check(case):
    models = [case.scenario.model(timing) for timing in TIMINGS]
    reference = outcome(models[0])
    for timing, model in zip(TIMINGS[1:], models[1:]):
        other = outcome(model)
        for part in reference:
            if other[part] != reference[part]:
                raise SystemExit(f"{case.name}: {part} depends on the timing ({timing})")
    if case.tolerates_stalls:
        stalled = case.scenario.model(STALLS)
        if outcome(stalled) != reference:
            raise SystemExit(f"{case.name}: the outcome changes while m_axis_tready is low half the time")
        models.append(stalled)
    base = models[0]
    if min(min(model.stats["min_free_slots"]) for model in models) < 64 + 24:
        raise SystemExit(f"{case.name}: free slots come within 24 of the cut")
    # a full queue cuts every window, so a queue may fill only where the case means to cut
    for model in models:
        if model.stats["full_queues"] != case.full_queues:
            raise SystemExit(f"{case.name}: queues of {SECTION_TAGS} sections {model.stats['full_queues']}, "
                             f"expected {case.full_queues}")
        tag_cuts = sum(any(cause == "tags" for _, cause in causes) for _, causes in model.stats["cuts"])
        if tag_cuts != case.tag_cuts or len(model.stats["cuts"]) != case.tag_cuts:
            raise SystemExit(f"{case.name}: {tag_cuts} tag cuts of {len(model.stats['cuts'])} cuts, "
                             f"expected {case.tag_cuts}")
    for line_count in (len(words) for words in (writer.words for writer in case.scenario.lanes)):
        if line_count > 25000:
            raise SystemExit(f"{case.name}: lane file of {line_count} lines")
    return base


def header(case, what):
    lines = [f"// generated by {GENERATOR}", f"// case {case.name}: {case.summary[0]}"]
    lines += [f"// {line}" for line in case.summary[1:]]
    lines.append(f"// {what}")
    return lines


def write_lines(path, lines):
    path.write_text("\n".join(lines) + "\n")


def write(case, model, folder):
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.hex"):
        stale.unlink()
    scenario = case.scenario
    for lane, writer in enumerate(scenario.lanes):
        lines = header(case, f"lane {lane}: {{rxc, rxd}} per rx_clk{lane} cycle")
        lines += [f"{word:018x}" for word in writer.words]
        write_lines(folder / f"lane{lane}.hex", lines)
    lines = header(case, "data packet beats: {tlast, tkeep, tdata}")
    lines += [f"{beat:037x}" for packet in model.packets for beat in packet]
    write_lines(folder / "expected.hex", lines)
    lines = header(case, "configuration answer beats: {tlast, tkeep, tdata}")
    lines += [f"{beat:037x}" for answer in model.answers for beat in answer["beats"]]
    write_lines(folder / "answers.hex", lines)
    lines = header(case, "compare mask of each answers.hex line, a 0 bit is printed and not compared")
    lines += [f"{mask:037x}" for answer in model.answers for mask in answer["masks"]]
    write_lines(folder / "masks.hex", lines)
    params = [(scenario.st_time, "st_time")]
    params += [(round(start), f"lane {lane} start in ns") for lane, start in enumerate(scenario.starts_ns)]
    params += [(ppm & 0xFFFFFFFF, f"lane {lane} offset in ppm") for lane, ppm in enumerate(scenario.ppm)]
    params += [(len(model.packets), "data packets"), (len(model.answers), "configuration answers")]
    params += case.extra_params
    lines = header(case, "parameters")
    for index, (value, name) in enumerate(params):
        lines += [f"// {index}: {name}", f"{value:08x}"]
    write_lines(folder / "params.hex", lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    for build in CASES:
        if arguments.only and build.__name__ not in arguments.only:
            continue
        case = build()
        model = check(case)
        folder = Path(arguments.out) / case.name
        write(case, model, folder)
        size = sum(path.stat().st_size for path in folder.glob("*.hex"))
        counters = model.counters()
        print(f"{case.name}: {len(model.packets)} packets, {len(model.answers)} answers, "
              f"{model.end_cycle} core cycles, {size / 1e6:.2f} MB, "
              f"lines {[len(writer.words) for writer in case.scenario.lanes]}, "
              f"min free slots {min(model.stats['min_free_slots'])}, max tags {max(model.stats['max_tags'])}, "
              f"reasons {model.stats['reasons']}")
        print("  " + ", ".join(f"{name}={value}" for name, value in counters.items()
                               if value and not name.startswith("EB_STATUS")))


if __name__ == "__main__":
    main()
