import functools
import heapq
import math
import re
from dataclasses import dataclass, field
from pathlib import Path

CORE_PERIOD_NS = 0.941
LANE_PERIOD_NS = 2.56

IDLE = 0x07
START = 0xFB
TERMINATE = 0xFD
ERROR = 0xFE
IDLE_WORD = (0xFF << 64) | 0x0707070707070707

MIN_FRAME = 64
MAX_FRAME = 1536
ETHERTYPE_ECPRI = 0xAEFE
ETHERTYPE_VLAN = 0x8100
MESSAGE_IQ = 0x00
MESSAGE_CONFIG = 0x20
COMP_HDR_BFP9 = 0x91
PRB_BYTES = 28

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "ulc_pkg.sv"


def package_value(name, default):
    # the tag depth follows the package, so that a new sizing reaches the cases
    if not PACKAGE.exists():
        return default
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", PACKAGE.read_text())
    if match is None:
        raise ValueError(f"{PACKAGE}: no localparam {name}")
    return int(match.group(1))


SECTION_TAGS = package_value("SECTION_TAGS", 4)
SLOTS = 256
CUT_SLOTS = 64
CUT_SLOTS_HEAD = 8
READ_INTERVAL = 8
MAX_SECTIONS = 4

ID_VALUE = 0x554C4301


# crc-32

def _crc_table():
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ 0xEDB88320 if value & 1 else value >> 1
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def crc32(data, value=0):
    value ^= 0xFFFFFFFF
    for byte in data:
        value = CRC_TABLE[(value ^ byte) & 0xFF] ^ (value >> 8)
    return value ^ 0xFFFFFFFF


def add_fcs(data):
    return bytes(data) + crc32(data).to_bytes(4, "little")


def fcs_ok(frame):
    return len(frame) >= 4 and crc32(frame[:-4]) == int.from_bytes(frame[-4:], "little")


# section keys

def signed8(value):
    value &= 0xFF
    return value - 256 if value >= 128 else value


@dataclass(frozen=True)
class Key:
    frame: int
    subframe: int
    slot: int
    symbol: int
    eaxc: int
    start_prb: int

    def rest(self):
        return (self.subframe, self.slot, self.symbol, self.eaxc, self.start_prb)

    def __str__(self):
        return (f"f{self.frame}.{self.subframe}.{self.slot}.{self.symbol}"
                f" e{self.eaxc:04x} p{self.start_prb}")


def key_compare(a, b):
    difference = signed8(a.frame - b.frame)
    if difference:
        return -1 if difference < 0 else 1
    if a.rest() == b.rest():
        return 0
    return -1 if a.rest() < b.rest() else 1


def key_less(a, b):
    return key_compare(a, b) < 0


def key_at_or_below(a, b):
    return key_compare(a, b) <= 0


def time_field(subframe, slot, symbol):
    return (subframe << 12) | (slot << 6) | symbol


def st_time_value(frame, subframe=0, slot=0, symbol=0):
    return (frame << 16) | time_field(subframe, slot, symbol)


def key_current(key_frame, st_frame):
    # a key stays known while st_time is at most 5 frames past it and at most 3 frames
    # behind it; one frame more than the accepted range, since st_time can move on
    # between a section's range check and its commit
    difference = signed8(st_frame - key_frame)
    return -3 <= difference <= 5


def frame_in_range(frame, st_frame):
    return -4 <= signed8(frame - st_frame) <= 3


# block floating point

def pack_prb(exponent, mantissas):
    assert len(mantissas) == 24
    bits = 0
    for value in mantissas:
        assert -256 <= value <= 255
        bits = (bits << 9) | (value & 0x1FF)
    return bytes([exponent & 0x0F]) + bits.to_bytes(27, "big")


def unpack_prb(data):
    assert len(data) == PRB_BYTES
    bits = int.from_bytes(data[1:], "big")
    mantissas = []
    for index in range(24):
        value = (bits >> (9 * (23 - index))) & 0x1FF
        mantissas.append(value - 512 if value & 0x100 else value)
    return data[0] & 0x0F, mantissas


def round_shift(value, shift):
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return -magnitude if value < 0 else magnitude


def combine_sums(parts):
    sums = [0] * 24
    for exponent, mantissas, gain in parts:
        for index, value in enumerate(mantissas):
            sums[index] += (value * gain) << exponent
    return sums


def recompress(sums):
    exponent = 15
    for candidate in range(16):
        if all(-256 <= (value >> (11 + candidate)) <= 255 for value in sums):
            exponent = candidate
            break
    mantissas = [max(-256, min(255, round_shift(value, 11 + exponent))) for value in sums]
    return exponent, mantissas


def combine_prb(parts):
    return recompress(combine_sums(parts))


# frame encoding

@dataclass
class Section:
    section_id: int
    start_prb: int
    prbs: list
    rb: int = 0
    sym_inc: int = 0
    comp_hdr: int = COMP_HDR_BFP9
    num_prb: int = None

    def count(self):
        return len(self.prbs) if self.num_prb is None else self.num_prb


@dataclass
class Message:
    eaxc: int
    frame: int
    subframe: int
    slot: int
    symbol: int
    sections: list
    filter_index: int = 0
    direction: int = 0
    version: int = 1
    seq_id: int = 0
    payload_size: int = None


def section_bytes(section):
    word = ((section.section_id & 0xFFF) << 20) | (section.rb << 19) | (section.sym_inc << 18)
    word |= ((section.start_prb & 0x3FF) << 8) | (section.count() & 0xFF)
    data = word.to_bytes(4, "big") + bytes([section.comp_hdr, 0])
    for prb in section.prbs:
        data += prb if isinstance(prb, (bytes, bytearray)) else pack_prb(*prb)
    return data


def uplane_body(message):
    payload = message.eaxc.to_bytes(2, "big") + message.seq_id.to_bytes(2, "big")
    payload += bytes([(message.direction << 7) | (message.version << 4) | message.filter_index,
                      message.frame & 0xFF])
    payload += time_field(message.subframe, message.slot, message.symbol).to_bytes(2, "big")
    for section in message.sections:
        payload += section_bytes(section)
    size = len(payload) if message.payload_size is None else message.payload_size
    return bytes([0x10, MESSAGE_IQ]) + size.to_bytes(2, "big") + payload


@dataclass
class Command:
    op: int
    address: int
    data: int = 0


READ = 0x01
WRITE = 0x02


def config_body(transaction, commands, count=None, payload_size=None):
    count = len(commands) if count is None else count
    payload = transaction.to_bytes(2, "big") + bytes([count, 0])
    for command in commands:
        payload += bytes([command.op, 0]) + command.address.to_bytes(2, "big")
        payload += (command.data & 0xFFFFFFFF).to_bytes(4, "big")
    size = len(payload) if payload_size is None else payload_size
    return bytes([0x10, MESSAGE_CONFIG]) + size.to_bytes(2, "big") + payload


def mac_bytes(value):
    return value.to_bytes(6, "big")


def ethernet_frame(destination, source, ethertype, body, vlan=None, padding=0, fcs=True):
    data = mac_bytes(destination) + mac_bytes(source)
    if vlan is not None:
        data += ETHERTYPE_VLAN.to_bytes(2, "big") + vlan.to_bytes(2, "big")
    data += ethertype.to_bytes(2, "big") + body
    if len(data) < MIN_FRAME - 4:
        data += bytes(MIN_FRAME - 4 - len(data))
    data += bytes(padding)
    return add_fcs(data) if fcs else data


# pcs words

def pcs_word(data, control):
    value = 0
    for index, byte in enumerate(data):
        value |= byte << (8 * index)
    return (control << 64) | value


def split_word(word):
    control = (word >> 64) & 0xFF
    data = [(word >> (8 * index)) & 0xFF for index in range(8)]
    return data, control


def lane_period_ns(ppm):
    return LANE_PERIOD_NS / (1.0 + ppm * 1e-6)


class LaneWriter:
    def __init__(self, start_ns, ppm):
        self.start_ns = start_ns
        self.ppm = ppm
        self.period = lane_period_ns(ppm)
        self.words = []

    def time_of(self, line):
        return self.start_ns + line * self.period

    def line_at(self, time_ns):
        return max(0, math.ceil((time_ns - self.start_ns) / self.period))

    def now_ns(self):
        return self.time_of(len(self.words))

    def idle_until(self, time_ns):
        while len(self.words) < self.line_at(time_ns):
            self.words.append(IDLE_WORD)

    def idle(self, count):
        self.words.extend([IDLE_WORD] * count)

    def frame(self, data, error_byte=None, inter_frame_gap=12):
        start_line = len(self.words)
        self.words.append(pcs_word([START, 0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0xD5], 0x01))
        position = 0
        while True:
            chunk = list(data[position:position + 8])
            control = 0
            if error_byte is not None and position <= error_byte < position + 8:
                chunk[error_byte - position] = ERROR
                control |= 1 << (error_byte - position)
            if len(chunk) < 8:
                terminate = len(chunk)
                chunk.append(TERMINATE)
                chunk.extend([IDLE] * (8 - len(chunk)))
                control |= (0xFF << terminate) & 0xFF
                self.words.append(pcs_word(chunk, control))
                break
            self.words.append(pcs_word(chunk, control))
            position += 8
        gap = 8 - terminate
        while gap < inter_frame_gap:
            self.words.append(IDLE_WORD)
            gap += 8
        return start_line


# lane receiver

@dataclass
class LaneFrame:
    lane: int
    data: bytes
    byte_lines: list
    start_line: int
    end_line: int
    status: str
    parsed: object = None
    parse_cycle: int = 0
    slots: list = field(default_factory=list)
    counted: bool = False


def lane_receive(lane, words):
    frames = []
    in_frame = False
    data = bytearray()
    lines = []
    start_line = 0

    def finish(line, status):
        frames.append(LaneFrame(lane, bytes(data), list(lines), start_line, line, status))

    for line, word in enumerate(words):
        values, control = split_word(word)
        if not in_frame:
            if control & 1 and values[0] == START:
                in_frame = True
                data = bytearray()
                lines = []
                start_line = line
            continue
        ended = False
        for index in range(8):
            if control >> index & 1:
                if values[index] == TERMINATE:
                    if len(data) < MIN_FRAME:
                        status = "short"
                    elif not fcs_ok(bytes(data)):
                        status = "fcs"
                    else:
                        status = "good"
                    finish(line, status)
                else:
                    finish(line, "control")
                ended = True
                break
            data.append(values[index])
            lines.append(line)
            if len(data) > MAX_FRAME:
                finish(line, "long")
                ended = True
                break
        if ended:
            in_frame = False
    return frames


# frame parsing

@dataclass
class ParsedSection:
    index: int
    key: Key
    section_id: int
    rb: int
    sym_inc: int
    comp_hdr: int
    num_prb: int
    filter_index: int
    prbs: list
    header_end: int
    prb_ends: list
    status: str = "ok"
    entry: int = None


@dataclass
class ParsedFrame:
    kind: str
    sections: list = field(default_factory=list)
    message_error: str = None
    config: dict = None
    ambiguous: list = field(default_factory=list)


def parse_frame(data):
    result = ParsedFrame("other")
    payload_end = len(data) - 4
    offset = 12
    ethertype = int.from_bytes(data[offset:offset + 2], "big")
    if ethertype == ETHERTYPE_VLAN:
        offset += 4
        ethertype = int.from_bytes(data[offset:offset + 2], "big")
    if ethertype != ETHERTYPE_ECPRI:
        return result
    header = offset + 2
    revision = data[header]
    message_type = data[header + 1]
    size = int.from_bytes(data[header + 2:header + 4], "big")
    if message_type not in (MESSAGE_IQ, MESSAGE_CONFIG):
        return result
    if revision != 0x10:
        result.ambiguous.append("ecpri revision or concatenation")
    start = header + 4
    end = start + size
    if message_type == MESSAGE_CONFIG:
        result.kind = "config"
        result.config = parse_config(data, start, size, payload_end)
        return result
    result.kind = "uplane"
    if end > payload_end:
        result.message_error = "short"
    if size < 8:
        result.ambiguous.append("payload size below the radio header")
        result.message_error = result.message_error or "size"
        return result
    eaxc = int.from_bytes(data[start:start + 2], "big")
    flags = data[start + 4]
    frame_id = data[start + 5]
    times = int.from_bytes(data[start + 6:start + 8], "big")
    direction = flags >> 7
    version = (flags >> 4) & 7
    filter_index = flags & 0x0F
    position = start + 8
    limit = min(end, payload_end)
    index = 0
    while position < end:
        if position + 6 > end:
            result.message_error = result.message_error or "size"
            break
        if position + 6 > limit:
            break
        word = int.from_bytes(data[position:position + 4], "big")
        count = word & 0xFF
        section = ParsedSection(
            index=index,
            key=Key(frame_id, times >> 12, (times >> 6) & 0x3F, times & 0x3F, eaxc, (word >> 8) & 0x3FF),
            section_id=word >> 20, rb=(word >> 19) & 1, sym_inc=(word >> 18) & 1,
            comp_hdr=data[position + 4], num_prb=count, filter_index=filter_index,
            prbs=[], header_end=position + 6, prb_ends=[])
        position += 6
        for _ in range(count):
            if position + PRB_BYTES > limit:
                break
            section.prbs.append(unpack_prb(data[position:position + PRB_BYTES]))
            section.prb_ends.append(position + PRB_BYTES - 1)
            position += PRB_BYTES
        if index >= MAX_SECTIONS:
            section.status = "format"
        elif section.comp_hdr != COMP_HDR_BFP9 or count == 0 or direction != 0 or version != 1:
            section.status = "format"
        result.sections.append(section)
        index += 1
        if len(section.prbs) < count:
            if position + PRB_BYTES > end:
                result.message_error = result.message_error or "size"
            break
    if not result.sections and result.message_error is None:
        result.ambiguous.append("message without sections")
    return result


def parse_config(data, start, size, payload_end):
    config = {"transaction": int.from_bytes(data[start:start + 2], "big"),
              "count": data[start + 2], "size": size, "commands": [], "valid": True,
              "destination": int.from_bytes(data[0:6], "big"),
              "source": int.from_bytes(data[6:12], "big")}
    count = config["count"]
    if not 1 <= count <= 4 or size != 4 + 8 * count or start + size > payload_end:
        config["valid"] = False
        return config
    for index in range(count):
        position = start + 4 + 8 * index
        operation = data[position]
        if operation not in (READ, WRITE):
            config["valid"] = False
        config["commands"].append(Command(operation, int.from_bytes(data[position + 2:position + 4], "big"),
                                          int.from_bytes(data[position + 4:position + 8], "big")))
    return config


# registers

LANE_COUNTERS = ["FRAMES", "FCS_ERRORS", "LATE_DROPS", "OVERFLOW_DROPS", "MISMATCH_DROPS",
                 "FORMAT_DROPS", "CONFIG_DROPS", "EB_STATUS"]
GLOBAL_COUNTERS = ["SECTIONS_OUT", "PRBS_OUT", "WINDOW_EXPIRIES", "WINDOW_CUTS", "EAXC_MISSES"]


def register_map():
    registers = {0x0000: ("ID", 0, ID_VALUE), 0x0004: ("LANE_ENABLE", 0xF, 0xF),
                 0x0008: ("LATE_WINDOW", 0xFFF, 2125),
                 0x0010: ("OUT_DST_MAC_HI", 0xFFFF, 0), 0x0014: ("OUT_DST_MAC_LO", 0xFFFFFFFF, 0),
                 0x0018: ("OUT_SRC_MAC_HI", 0xFFFF, 0), 0x001C: ("OUT_SRC_MAC_LO", 0xFFFFFFFF, 0)}
    for entry in range(16):
        registers[0x0100 + 16 * entry] = (f"GAIN_KEY_{entry}", 0x800FFFFF, 0x000F0000)
        registers[0x0104 + 16 * entry] = (f"GAIN_01_{entry}", 0x0FFF0FFF, 0x08000800)
        registers[0x0108 + 16 * entry] = (f"GAIN_23_{entry}", 0x0FFF0FFF, 0x08000800)
    for lane in range(4):
        for index, name in enumerate(LANE_COUNTERS):
            registers[0x0200 + 32 * lane + 4 * index] = (f"{name}_{lane}", "counter", 0)
        registers[0x0314 + 4 * lane] = (f"OTHER_FRAMES_{lane}", "counter", 0)
    for index, name in enumerate(GLOBAL_COUNTERS):
        registers[0x0300 + 4 * index] = (name, "counter", 0)
    return registers


REGISTERS = register_map()
ADDRESS = {name: address for address, (name, _, _) in REGISTERS.items()}


class RegisterFile:
    def __init__(self):
        self.values = {address: reset for address, (_, _, reset) in REGISTERS.items()}
        self.eb_peak = [0] * 4

    def __getitem__(self, name):
        return self.values[ADDRESS[name]]

    def count(self, name, amount=1):
        address = ADDRESS[name]
        self.values[address] = (self.values[address] + amount) & 0xFFFFFFFF

    def read(self, address):
        if address not in REGISTERS:
            return 0
        name = REGISTERS[address][0]
        if name.startswith("EB_STATUS"):
            return self.values[address] | self.eb_peak[int(name[-1])]
        return self.values[address]

    def write(self, address, data):
        if address not in REGISTERS:
            return
        name, mask, _ = REGISTERS[address]
        if name == "ID":
            return
        if mask == "counter":
            self.values[address] = 0
        else:
            self.values[address] = data & mask

    def gain_entry(self, entry):
        key = self.values[0x0100 + 16 * entry]
        gains01 = self.values[0x0104 + 16 * entry]
        gains23 = self.values[0x0108 + 16 * entry]
        return {"valid": key >> 31 & 1, "mask": (key >> 16) & 0xF, "eaxc": key & 0xFFFF,
                "gains": [gains01 & 0xFFF, gains01 >> 16 & 0xFFF, gains23 & 0xFFF, gains23 >> 16 & 0xFFF]}

    def lookup(self, eaxc):
        for entry in range(16):
            fields = self.gain_entry(entry)
            if fields["valid"] and fields["eaxc"] == eaxc:
                return entry
        return None

    def mac(self, prefix):
        return (self[f"{prefix}_HI"] << 32) | self[f"{prefix}_LO"]


# output beats

def beats_from_bytes(data):
    beats = []
    for offset in range(0, len(data), 16):
        chunk = data[offset:offset + 16]
        last = offset + 16 >= len(data)
        keep = (1 << len(chunk)) - 1
        value = int.from_bytes(chunk, "little")
        beats.append((int(last) << 144) | (keep << 128) | value)
    return beats


def beat_fields(beat):
    keep = (beat >> 128) & 0xFFFF
    length = bin(keep).count("1")
    return beat >> 144 & 1, keep, (beat & ((1 << 128) - 1)).to_bytes(16, "little")[:length]


def bytes_from_beats(beats):
    return b"".join(beat_fields(beat)[2] for beat in beats)


def data_packet_bytes(destination, source, tag, sequence, prbs):
    word = (tag.section_id << 20) | (tag.rb << 19) | (tag.sym_inc << 18) | (tag.key.start_prb << 8) | tag.num_prb
    data = mac_bytes(destination) + mac_bytes(source) + ETHERTYPE_ECPRI.to_bytes(2, "big")
    data += bytes([0x10, MESSAGE_IQ]) + (14 + PRB_BYTES * tag.num_prb).to_bytes(2, "big")
    data += tag.key.eaxc.to_bytes(2, "big") + bytes([sequence & 0xFF, 0x80])
    data += bytes([0x10 | tag.filter_index, tag.key.frame])
    data += time_field(tag.key.subframe, tag.key.slot, tag.key.symbol).to_bytes(2, "big")
    data += word.to_bytes(4, "big") + bytes([COMP_HDR_BFP9, 0])
    assert len(data) == 32
    for exponent, mantissas in prbs:
        data += pack_prb(exponent, mantissas)
    return data


def answer_bytes(config, lane, results):
    data = mac_bytes(config["source"]) + mac_bytes(config["destination"])
    data += ETHERTYPE_ECPRI.to_bytes(2, "big") + bytes([0x10, MESSAGE_CONFIG])
    data += config["size"].to_bytes(2, "big")
    data += config["transaction"].to_bytes(2, "big") + bytes([config["count"], lane])
    for command, value in zip(config["commands"], results):
        data += bytes([command.op, 0]) + command.address.to_bytes(2, "big") + value.to_bytes(4, "big")
    return data


def answer_masks(config, beats):
    # bits 3:0 of EB_STATUS (peak fill) depend on the clock phases and are not compared
    data_mask = bytearray(b"\xff" * (len(beats) * 16))
    for index, command in enumerate(config["commands"]):
        name = REGISTERS.get(command.address, ("",))[0]
        if name.startswith("EB_STATUS"):
            data_mask[22 + 8 * index + 7] &= 0xF0
    masks = []
    for index, beat in enumerate(beats):
        value = int.from_bytes(data_mask[16 * index:16 * index + 16], "little")
        masks.append((((1 << 17) - 1) << 128) | value)
    return masks


# block model

@dataclass
class Tag:
    lane: int
    key: Key
    num_prb: int
    section_id: int
    filter_index: int
    rb: int
    sym_inc: int
    entry: int
    prbs: list
    slots: list
    inserted: int = 0


@dataclass
class Timing:
    commit_delay: int = 10
    prb_delay: int = 8
    loop_phase: int = 0
    lane_skew: tuple = (0, 0, 0, 0)
    take_delay: int = 1
    answer_delay: int = 0
    answer_first: bool = False
    lazy_control: bool = False
    expiry_slack: int = 0
    stall_period: int = 0
    stall_length: int = 0


class Ambiguous(Exception):
    pass


def by_key(tag):
    return functools.cmp_to_key(key_compare)(tag.key)


class BlockModel:
    def __init__(self, lane_words, lane_starts_ns, lane_ppm, st_time, st_changes=(), timing=None,
                 strict=True):
        self.timing = timing or Timing()
        self.strict = strict
        self.registers = RegisterFile()
        self.st_time = st_time
        self.st_schedule = sorted((self.cycle_of(time_ns), value) for time_ns, value in st_changes)
        self.lane_starts = lane_starts_ns
        self.lane_periods = [lane_period_ns(ppm) for ppm in lane_ppm]

        self.queues = [[] for _ in range(4)]
        self.occupied = [set() for _ in range(4)]
        self.write_pointer = [0] * 4
        self.progress = [None] * 4
        self.last_emitted = None
        self.pending_tags = [[] for _ in range(4)]
        self.in_flight = [0] * 4
        self.snapshot = None
        self.progress_snapshot = None
        self.pops = []

        self.descriptor = None
        self.reader = None
        self.last_read = -READ_INTERVAL
        self.sequence = [0] * 16
        self.egress_free_at = 0
        self.data_ready = []
        self.answer_ready = None

        self.held = [None] * 4
        self.control_busy = False
        self.last_served = 3
        self.last_config_change = -10 ** 9

        self.packets = []
        self.answers = []
        self.emissions = []
        self.notes = []
        self.stats = {"min_free_slots": [SLOTS] * 4, "max_tags": [0] * 4, "full_queues": [0] * 4,
                      "late": [], "reasons": {}, "cuts": []}
        self.events = []
        self.event_count = 0
        self.frames = [lane_receive(lane, words) for lane, words in enumerate(lane_words)]
        for lane, frames in enumerate(self.frames):
            for frame in frames:
                self.push(self.line_cycle(lane, frame.start_line + 1) + self.timing.prb_delay, "parse", frame)

    # time

    def cycle_of(self, time_ns):
        return math.ceil(time_ns / CORE_PERIOD_NS - 1e-9)

    def line_cycle(self, lane, line):
        time_ns = self.lane_starts[lane] + line * self.lane_periods[lane]
        return self.cycle_of(time_ns) + self.timing.lane_skew[lane]

    def push(self, cycle, action, *arguments):
        heapq.heappush(self.events, (cycle, self.event_count, action, arguments))
        self.event_count += 1

    def flag(self, message):
        self.notes.append(message)
        if self.strict:
            raise Ambiguous(message)

    def lane_active(self, lane):
        return self.registers["LANE_ENABLE"] >> lane & 1

    # parser

    def on_parse(self, cycle, frame):
        lane = frame.lane
        good = frame.status == "good"
        parsed = parse_frame(frame.data) if len(frame.data) >= 18 else ParsedFrame("other")
        for note in parsed.ambiguous:
            self.flag(f"lane {lane} line {frame.start_line}: {note}")
        frame.parsed = parsed
        frame.parse_cycle = cycle
        frame.counted = parsed.kind == "uplane"
        self.in_flight[lane] += frame.counted
        if parsed.kind == "uplane":
            st_frame = self.st_time >> 16
            for section in parsed.sections:
                if section.status == "ok" and not frame_in_range(section.key.frame, st_frame):
                    section.status = "format"
                if section.status == "ok":
                    section.entry = self.registers.lookup(section.key.eaxc)
                    if section.entry is None:
                        section.status = "miss"
                if not good and section.status != "ok":
                    self.flag(f"lane {lane} line {frame.start_line}: format drop or miss in a bad frame")
                if section.status == "ok" and len(section.prbs) == section.num_prb:
                    first = self.line_cycle(lane, frame.byte_lines[section.header_end - 1])
                    self.push(first + self.timing.prb_delay, "section", frame, section)
                    for index, byte in enumerate(section.prb_ends):
                        prb_cycle = self.line_cycle(lane, frame.byte_lines[byte]) + self.timing.prb_delay
                        self.push(prb_cycle, "prb", frame, section, index)
        end = self.line_cycle(lane, frame.end_line) + self.timing.commit_delay
        self.push(end, "frame_end", frame)

    def on_section(self, cycle, frame, section):
        section.first_slot = self.write_pointer[frame.lane]
        section.slots = []
        section.overflow = False

    def on_prb(self, cycle, frame, section, index):
        lane = frame.lane
        slot = self.write_pointer[lane]
        if section.overflow or slot in self.occupied[lane]:
            section.overflow = True
        else:
            self.occupied[lane].add(slot)
            section.slots.append(slot)
            frame.slots.append(slot)
            self.write_pointer[lane] = (slot + 1) % SLOTS
        if index == section.num_prb - 1 and section.overflow:
            for slot in section.slots:
                self.occupied[lane].discard(slot)
                frame.slots.remove(slot)
            self.write_pointer[lane] = section.first_slot
            section.status = "overflow"

    def on_frame_end(self, cycle, frame):
        lane = frame.lane
        registers = self.registers
        parsed = frame.parsed
        self.in_flight[lane] -= frame.counted
        if frame.status != "good":
            registers.count(f"FCS_ERRORS_{lane}")
            if any(section.status == "overflow" for section in parsed.sections):
                self.flag(f"lane {lane}: overflow in a bad frame")
            self.release_slots(lane, frame.slots)
            return
        registers.count(f"FRAMES_{lane}")
        if parsed.kind == "other":
            registers.count(f"OTHER_FRAMES_{lane}")
            return
        if parsed.kind == "config":
            self.on_config(cycle, lane, parsed.config)
            return
        if parsed.message_error is not None:
            if any(section.status != "ok" for section in parsed.sections):
                self.flag(f"lane {lane} line {frame.start_line}: section drop inside a dropped message")
            registers.count(f"FORMAT_DROPS_{lane}")
            self.release_slots(lane, frame.slots)
            return
        if self.last_config_change > frame.parse_cycle - 4:
            self.flag(f"lane {lane} line {frame.start_line}: configuration changed while the frame was parsed")
        for section in parsed.sections:
            if section.status == "format":
                registers.count(f"FORMAT_DROPS_{lane}")
            elif section.status == "miss":
                registers.count("EAXC_MISSES")
            elif section.status == "overflow":
                registers.count(f"OVERFLOW_DROPS_{lane}")
            else:
                self.pending_tags[lane].append(Tag(
                    lane, section.key, section.num_prb, section.section_id, section.filter_index,
                    section.rb, section.sym_inc, section.entry, section.prbs, section.slots))

    # reorder buffer

    def release_slots(self, lane, slots):
        for slot in slots:
            self.occupied[lane].discard(slot)

    def insert_one(self, cycle, lane):
        tag = self.pending_tags[lane].pop(0)
        queue = self.queues[lane]
        if self.progress[lane] is None or key_less(self.progress[lane], tag.key):
            self.progress[lane] = tag.key
        if self.last_emitted is not None and key_at_or_below(tag.key, self.last_emitted):
            self.registers.count(f"LATE_DROPS_{lane}")
            self.stats["late"].append((lane, str(tag.key), "commit"))
            self.release_slots(lane, tag.slots)
            return
        if len(queue) >= SECTION_TAGS:
            self.registers.count(f"OVERFLOW_DROPS_{lane}")
            self.release_slots(lane, tag.slots)
            return
        tag.inserted = cycle
        queue.append(tag)
        queue.sort(key=by_key)
        self.stats["max_tags"][lane] = max(self.stats["max_tags"][lane], len(queue))
        if len(queue) == SECTION_TAGS:
            self.stats["full_queues"][lane] += 1

    # merge

    def merge_compare(self, cycle):
        # progress is sampled with the heads, or a tag inserted in this cycle would be
        # neither a partner nor waited for
        self.snapshot = [queue[0] if queue else None for queue in self.queues]
        self.progress_snapshot = list(self.progress)

    def merge_decide(self, cycle):
        heads = self.snapshot
        self.snapshot = None
        if heads is None:
            return

        # a disabled lane's head is dropped uncounted and takes no part in the decision
        for lane, head in enumerate(heads):
            if head is not None and not self.lane_active(lane):
                self.pops.append((lane, head, True))
        heads = [head if self.lane_active(lane) else None for lane, head in enumerate(heads)]
        if not any(heads):
            return
        registers = self.registers
        late = [head is not None and self.last_emitted is not None and key_at_or_below(head.key, self.last_emitted)
                for head in heads]
        if any(late):
            for lane, head in enumerate(heads):
                if late[lane]:
                    registers.count(f"LATE_DROPS_{lane}")
                    self.stats["late"].append((lane, str(head.key), "head"))
                    self.pops.append((lane, head, True))
            return
        candidate = min((head for head in heads if head is not None), key=by_key)
        partners = [lane for lane, head in enumerate(heads) if head is not None and head.key == candidate.key]
        reference = heads[partners[0]]
        kept = []
        for lane in partners:
            head = heads[lane]
            if (head.num_prb, head.section_id, head.filter_index) != \
                    (reference.num_prb, reference.section_id, reference.filter_index):
                registers.count(f"MISMATCH_DROPS_{lane}")
                self.pops.append((lane, head, True))
            else:
                kept.append(lane)
        mask = registers.gain_entry(reference.entry)["mask"]
        progress = self.progress_snapshot
        waited = [lane for lane in range(4)
                  if self.lane_active(lane) and mask >> lane & 1 and lane not in partners
                  and (progress[lane] is None or key_less(progress[lane], candidate.key))]
        window = registers["LATE_WINDOW"] + self.timing.expiry_slack
        expired = any(cycle - heads[lane].inserted >= window for lane in kept)
        causes = []
        for lane in range(4):
            if not self.lane_active(lane):
                continue
            free_slots = SLOTS - len(self.occupied[lane])
            free_tags = SECTION_TAGS - len(self.queues[lane])
            if free_tags == 0:
                causes.append((lane, "tags"))
            threshold = CUT_SLOTS_HEAD if lane in partners else CUT_SLOTS
            if free_slots < threshold:
                causes.append((lane, "slots"))
        cut = bool(causes)
        if self.descriptor is not None or (waited and not (expired or cut)):
            return
        if not waited and (expired or cut):
            self.flag(f"cycle {cycle}: {candidate.key} complete but also expired or cut")
        if expired and cut:
            self.flag(f"cycle {cycle}: {candidate.key} both expired and cut")
        reason = "complete"
        if waited:
            reason = "expiry" if expired else "cut"
            registers.count("WINDOW_EXPIRIES" if expired else "WINDOW_CUTS")
            if not expired:
                self.stats["cuts"].append((str(candidate.key), tuple(causes)))
        self.stats["reasons"][reason] = self.stats["reasons"].get(reason, 0) + 1
        self.last_emitted = candidate.key
        registers.count("SECTIONS_OUT")
        registers.count("PRBS_OUT", reference.num_prb)
        for lane in kept:
            self.pops.append((lane, heads[lane], False))
        self.descriptor = {"reference": reference, "partners": [heads[lane] for lane in kept]}
        self.emissions.append({"cycle": cycle, "key": candidate.key, "lanes": kept, "reason": reason,
                               "waited": waited})

    def merge_pop(self, cycle):
        for lane, tag, drop in self.pops:
            if tag in self.queues[lane]:
                self.queues[lane].remove(tag)
            if drop:
                self.release_slots(lane, tag.slots)
        self.pops = []

    # reader, combine and egress

    def stalled(self, cycle):
        timing = self.timing
        return timing.stall_period and cycle % timing.stall_period < timing.stall_length

    def reader_step(self, cycle):
        if self.stalled(cycle):
            if self.reader is not None:
                self.reader["reads"] = [(when + 1, index) for when, index in self.reader["reads"]]
            return
        if self.reader is not None:
            reads = self.reader["reads"]
            if reads[0][0] == cycle:
                _, index = reads.pop(0)
                for tag in self.reader["partners"]:
                    self.occupied[tag.lane].discard(tag.slots[index])
                self.last_read = cycle
            if not reads:
                self.reader = None
        if self.reader is None and self.descriptor is not None:
            descriptor = self.descriptor
            self.descriptor = None
            reference = descriptor["reference"]
            first = max(cycle + self.timing.take_delay, self.last_read + READ_INTERVAL)
            reads = [(first + READ_INTERVAL * index, index) for index in range(reference.num_prb)]
            self.reader = {"partners": descriptor["partners"], "reads": reads}
            beats = self.build_packet(reference, descriptor["partners"])
            self.data_ready.append((cycle + 2, reads[-1][0] + 14, len(beats)))

    def build_packet(self, reference, partners):
        registers = self.registers
        gains = registers.gain_entry(reference.entry)["gains"]
        prbs = []
        for index in range(reference.num_prb):
            parts = [(tag.prbs[index][0], tag.prbs[index][1], gains[tag.lane]) for tag in partners]
            prbs.append(combine_prb(parts))
        sequence = self.sequence[reference.entry]
        self.sequence[reference.entry] = (sequence + 1) & 0xFF
        data = data_packet_bytes(registers.mac("OUT_DST_MAC"), registers.mac("OUT_SRC_MAC"), reference,
                                 sequence, prbs)
        beats = beats_from_bytes(data)
        self.packets.append(beats)
        return beats

    def egress_step(self, cycle):
        if cycle < self.egress_free_at or self.stalled(cycle):
            return
        data = self.data_ready[0] if self.data_ready and self.data_ready[0][0] <= cycle else None
        answer = self.answer_ready if self.answer_ready and self.answer_ready["ready"] <= cycle else None
        if answer is not None and (data is None or self.timing.answer_first):
            beats = len(answer["beats"])
            self.egress_free_at = cycle + beats
            self.answer_ready = None
            self.push(cycle + beats, "answer_accepted", answer["lane"])
        elif data is not None:
            self.data_ready.pop(0)
            _, last_beat, beats = data
            self.egress_free_at = max(cycle + beats, last_beat + 1)

    # control

    def on_config(self, cycle, lane, config):
        if not config["valid"] or self.held[lane] is not None:
            self.registers.count(f"CONFIG_DROPS_{lane}")
            return
        self.held[lane] = {"config": config, "cycle": cycle}

    def on_answer_accepted(self, cycle, lane):
        self.held[lane] = None
        self.control_busy = False

    def control_step(self, cycle):
        if self.control_busy:
            return
        if self.timing.lazy_control and (cycle < self.egress_free_at or self.data_ready):
            return
        for offset in range(1, 5):
            lane = (self.last_served + offset) % 4
            if self.held[lane] is not None:
                break
        else:
            return
        self.control_busy = True
        self.last_served = lane
        config = self.held[lane]["config"]
        results = []
        for command in config["commands"]:
            if command.op == WRITE:
                self.check_config_write(cycle, command.address)
                self.registers.write(command.address, command.data)
            results.append(self.registers.read(command.address))
        beats = beats_from_bytes(answer_bytes(config, lane, results))
        self.answers.append({"beats": beats, "masks": answer_masks(config, beats), "lane": lane,
                             "cycle": cycle, "transaction": config["transaction"]})
        ready = cycle + 2 + len(config["commands"]) + self.timing.answer_delay
        self.answer_ready = {"ready": ready, "beats": beats, "lane": lane}

    def check_config_write(self, cycle, address):
        name = REGISTERS.get(address, ("",))[0]
        if name.startswith("GAIN"):
            entry = int(name.rsplit("_", 1)[1])
            if name.startswith("GAIN_KEY"):
                self.last_config_change = cycle
            if entry in self.live_entries():
                self.flag(f"cycle {cycle}: {name} written while its sections are in flight")
        elif name.startswith(("LANE_ENABLE", "LATE_WINDOW", "OUT_")):
            self.last_config_change = cycle
            if self.live_entries() or self.data_ready or any(self.in_flight):
                self.flag(f"cycle {cycle}: {name} written during traffic")

    def live_entries(self):
        tags = [tag for queue in self.queues for tag in queue]
        tags += [tag for pending in self.pending_tags for tag in pending]
        if self.descriptor is not None:
            tags += self.descriptor["partners"]
        if self.reader is not None:
            tags += self.reader["partners"]
        return {tag.entry for tag in tags}

    # main loop

    def update_st(self, cycle):
        while self.st_schedule and self.st_schedule[0][0] <= cycle:
            self.st_time = self.st_schedule.pop(0)[1]
            if any(self.in_flight) or any(self.queues) or any(self.pending_tags):
                self.flag(f"cycle {cycle}: st_time changes during traffic")
        st_frame = self.st_time >> 16
        if self.last_emitted is not None and not key_current(self.last_emitted.frame, st_frame):
            self.last_emitted = None
        for lane in range(4):
            if self.progress[lane] is not None and not key_current(self.progress[lane].frame, st_frame):
                self.progress[lane] = None

    def busy(self):
        return (self.events or any(self.queues) or any(self.pending_tags) or self.reader is not None
                or self.descriptor is not None or self.data_ready or self.answer_ready is not None
                or any(held is not None for held in self.held) or self.pops or self.st_schedule)

    def run(self):
        cycle = 0
        while self.busy():
            self.update_st(cycle)
            while self.events and self.events[0][0] <= cycle:
                _, _, action, arguments = heapq.heappop(self.events)
                getattr(self, "on_" + action)(cycle, *arguments)
            phase = (cycle - self.timing.loop_phase) % 3
            if phase == 0:
                self.merge_compare(cycle)
            for lane in range(4):
                if self.pending_tags[lane]:
                    self.insert_one(cycle, lane)
            if phase == 1:
                self.merge_decide(cycle)
            elif phase == 2:
                self.merge_pop(cycle)
            self.reader_step(cycle)
            self.control_step(cycle)
            self.egress_step(cycle)
            for lane in range(4):
                if self.lane_active(lane):
                    free = SLOTS - len(self.occupied[lane])
                    self.stats["min_free_slots"][lane] = min(self.stats["min_free_slots"][lane], free)
            cycle += 1
        self.end_cycle = cycle
        return self

    def counters(self):
        return {name: self.registers.values[address]
                for address, (name, mask, _) in REGISTERS.items() if mask == "counter"}


# scenarios

HUB_MAC = 0x02_00_00_00_01_00
MANAGER_MAC = 0x02_00_00_00_0F_00
RADIO_MAC = 0x02_00_00_00_0A_00


def random_prb(rng, exponents=range(16)):
    return rng.choice(list(exponents)), [rng.randint(-256, 255) for _ in range(24)]


def gain_commands(entry, eaxc, gains, mask=0xF, valid=1):
    base = 0x0100 + 16 * entry
    return [Command(WRITE, base, (valid << 31) | (mask << 16) | eaxc),
            Command(WRITE, base + 4, (gains[1] << 16) | gains[0]),
            Command(WRITE, base + 8, (gains[3] << 16) | gains[2])]


def mac_commands(destination, source):
    return [Command(WRITE, ADDRESS["OUT_DST_MAC_HI"], destination >> 32),
            Command(WRITE, ADDRESS["OUT_DST_MAC_LO"], destination & 0xFFFFFFFF),
            Command(WRITE, ADDRESS["OUT_SRC_MAC_HI"], source >> 32),
            Command(WRITE, ADDRESS["OUT_SRC_MAC_LO"], source & 0xFFFFFFFF)]


class Scenario:
    def __init__(self, st_time, starts_ns=(200, 200, 200, 200), ppm=(0, 0, 0, 0)):
        self.st_time = st_time
        self.starts_ns = list(starts_ns)
        self.ppm = list(ppm)
        self.lanes = [LaneWriter(start, offset) for start, offset in zip(starts_ns, ppm)]
        self.st_changes = []
        self.transaction = 0

    def send(self, lane, data, at_ns=None, error_byte=None):
        writer = self.lanes[lane]
        if at_ns is not None:
            writer.idle_until(at_ns)
        writer.frame(data, error_byte=error_byte)
        return writer.now_ns()

    def uplane(self, lane, message, at_ns=None, vlan=None, padding=0, bad_fcs=False, error_byte=None):
        data = ethernet_frame(HUB_MAC, RADIO_MAC + lane, ETHERTYPE_ECPRI, uplane_body(message),
                              vlan=vlan, padding=padding)
        if bad_fcs:
            data = data[:-1] + bytes([data[-1] ^ 0x01])
        return self.send(lane, data, at_ns, error_byte)

    def config(self, lane, commands, at_ns=None, count=None, payload_size=None, bad_fcs=False):
        self.transaction += 1
        body = config_body(self.transaction, commands, count=count, payload_size=payload_size)
        data = ethernet_frame(HUB_MAC, MANAGER_MAC + lane, ETHERTYPE_ECPRI, body)
        if bad_fcs:
            data = data[:-1] + bytes([data[-1] ^ 0x80])
        return self.send(lane, data, at_ns)

    def change_st(self, time_ns, value):
        self.st_changes.append((time_ns, value))

    def end_ns(self):
        return max(writer.now_ns() for writer in self.lanes)

    def model(self, timing=None, strict=True):
        words = [writer.words for writer in self.lanes]
        return BlockModel(words, self.starts_ns, self.ppm, self.st_time, self.st_changes,
                          timing=timing, strict=strict).run()
