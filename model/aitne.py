"""Block-level reference model of aitne_xts: packets in, egress beats and status words out."""

from collections import namedtuple
from dataclasses import dataclass, field

import xts

MASK32 = (1 << 32) - 1
MASK128 = (1 << 128) - 1
SECTOR_BLOCKS = 256
SECTOR_BYTES = 4096
PI_BYTES = 8
BEAT_BYTES = 32

TYPE_WRITE = 0x01
TYPE_KEY = 0x02
TYPE_NAMESPACE = 0x03

GOOD = 0
GUARD_ERROR = 1
REFTAG_ERROR = 2
KEY_NOT_LOADED = 3
KEY_CHANGED = 4
TRUNCATED = 5
NO_PARK = 6
PARK_LOST = 7
PACKET_ERROR = 8

ESCAPE_APP_TAG = 0xFFFF

Beat = namedtuple("Beat", "first last data")
EgressBeat = namedtuple("EgressBeat", "data mask tag first last sector_first sector_last")


class Status(namedtuple("Status", "tag code lba")):
    @property
    def word(self):
        return self.tag | self.code << 8 | self.lba << 16


class Reset:
    """Either reset, applied between two beats."""

    def __repr__(self):
        return "Reset()"


RESET = Reset()


# packet descriptions

def beats_of(payload):
    padded = payload + bytes(-len(payload) % BEAT_BYTES)
    return [int.from_bytes(padded[i:i + BEAT_BYTES], "little") for i in range(0, len(padded), BEAT_BYTES)]


def frame(header, data):
    beats = [Beat(True, not data, header)]
    beats += [Beat(False, i == len(data) - 1, word) for i, word in enumerate(data)]
    return beats


@dataclass
class Write:
    tag: int
    length: int
    payload: bytes = b""
    namespace: int = 0
    reftag: int = 0
    continuation: bool = False

    def header(self):
        return (TYPE_WRITE | (self.tag & 0x3F) << 8 | int(self.continuation) << 16
                | (self.namespace & 0xF) << 20 | (self.reftag & MASK32) << 32
                | (self.length & 0xFFFFFF) << 64)

    def encode(self):
        return frame(self.header(), beats_of(self.payload))


@dataclass
class KeySchedule:
    slot: int
    schedule: int
    round_keys: list
    beats: int = 8

    def header(self):
        return TYPE_KEY | (self.slot & 0x1F) << 8 | (self.schedule & 1) << 16

    def encode(self):
        keys = [int.from_bytes(k, "little") for k in self.round_keys] + [0]
        data = [keys[2 * i] | keys[2 * i + 1] << 128 for i in range(8)]
        data = (data + [0] * self.beats)[:self.beats]
        return frame(self.header(), data)


@dataclass
class Namespace:
    index: int
    key_slot: int
    offset: int
    extra_beats: int = 0

    def header(self):
        return (TYPE_NAMESPACE | (self.index & 0xF) << 8 | (self.key_slot & 0x1F) << 16
                | (self.offset & MASK32) << 32)

    def encode(self):
        return frame(self.header(), [0] * self.extra_beats)


@dataclass
class Raw:
    beats: list

    def encode(self):
        return list(self.beats)


def encode(packets):
    beats = []
    for packet in packets:
        if isinstance(packet, Reset):
            beats.append(RESET)
        else:
            beats += packet.encode()
    return beats


def decode(beats):
    """Group beats into (header, data beats); stray beats are dropped, a reset aborts a packet."""
    packets = []
    current = None
    for beat in beats:
        if isinstance(beat, Reset):
            current = None
            packets.append(RESET)
            continue
        if current is None:
            if not beat.first:
                continue
            current = (beat.data, [])
        else:
            current[1].append(beat.data)
        if beat.last:
            packets.append(current)
            current = None
    return packets


# host side payloads

def load_keys(slot, key1, key2):
    return [KeySchedule(slot, 0, xts.expand_key(key1)), KeySchedule(slot, 1, xts.expand_key(key2))]


@dataclass
class HostSector:
    plain: bytes
    reftag: int
    app_tag: int = 0
    guard: int = None

    def pi(self):
        guard = xts.crc16_t10dif(self.plain) if self.guard is None else self.guard
        return guard.to_bytes(2, "big") + self.app_tag.to_bytes(2, "big") + self.reftag.to_bytes(4, "big")


def segments(start_index, length):
    """Per sector touched: (first block index, block count, PI follows)."""
    parts = []
    index = start_index
    while length:
        count = min(SECTOR_BLOCKS - index, length)
        parts.append((index, count, index + count == SECTOR_BLOCKS))
        length -= count
        index = 0
    return parts


def payload_bytes(start_index, length):
    return sum(16 * count + PI_BYTES * has_pi for _, count, has_pi in segments(start_index, length))


def data_beat_count(start_index, length):
    return -(-payload_bytes(start_index, length) // BEAT_BYTES)


def host_payload(sectors, start_index, length):
    out = bytearray()
    for k, (index, count, has_pi) in enumerate(segments(start_index, length)):
        out += sectors[k].plain[16 * index:16 * (index + count)]
        if has_pi:
            out += sectors[k].pi()
    return bytes(out)


# block model

@dataclass
class Sector:
    tag: int
    slot: int
    lba: int
    reftag: int
    generation: int
    tweak: bytes
    index: int = 0
    plain_crc: int = 0
    cipher_crc: int = 0
    codes: set = field(default_factory=set)


class Aitne:
    def __init__(self, escape=True):
        self.escape = escape
        self.key_store = {}
        self.egress = []
        self.status = []
        self.log = []
        self.clear()

    def clear(self):
        self.loaded = set()
        self.generation = [0] * 32
        self.namespaces = [(0, 0)] * 16
        self.parks = {}

    def run(self, packets):
        return self.run_beats(encode(packets))

    def run_beats(self, beats):
        for packet in decode(beats):
            if isinstance(packet, Reset):
                self.clear()
                self.egress.append(RESET)
                self.status.append(RESET)
                self.log.append(("reset",))
            else:
                self.packet(*packet)
        return self

    def packet(self, header, data):
        kind = header & 0xFF
        if kind == TYPE_WRITE:
            self.write(header, data)
        elif kind == TYPE_KEY:
            self.key_schedule(header, data)
        elif kind == TYPE_NAMESPACE:
            self.namespace(header, data)
        else:
            self.status_only(0, PACKET_ERROR)

    def status_only(self, tag, code):
        self.status.append(Status(tag, code, 0))
        self.log.append(("status", tag, code))

    # configuration

    def key_schedule(self, header, data):
        slot = header >> 8 & 0x1F
        schedule = header >> 16 & 1
        if len(data) != 8:
            self.status_only(0, PACKET_ERROR)
            return
        self.key_store[slot, schedule] = [(data[r // 2] >> 128 * (r % 2) & MASK128).to_bytes(16, "little")
                                          for r in range(15)]
        self.loaded.add((slot, schedule))
        if schedule == 0:
            self.generation[slot] = (self.generation[slot] + 1) & 0xFF
        self.log.append(("key", slot, schedule))

    def namespace(self, header, data):
        if data:
            self.status_only(0, PACKET_ERROR)
            return
        self.namespaces[header >> 8 & 0xF] = (header >> 16 & 0x1F, header >> 32 & MASK32)
        self.log.append(("namespace",))

    # write commands

    def new_sector(self, tag, slot, lba, reftag):
        lba &= MASK32
        k2 = self.key_store.get((slot, 1))
        tweak = xts.first_tweak(k2, lba) if k2 else None
        return Sector(tag, slot, lba & MASK32, reftag & MASK32, self.generation[slot], tweak)

    def write(self, header, data):
        tag = header >> 8 & 0x3F
        continuation = header >> 16 & 1
        length = header >> 64 & 0xFFFFFF
        if length == 0:
            self.status_only(tag, PACKET_ERROR)
            return

        if continuation:
            sector = self.parks.pop(tag, None)
            if sector is None:
                self.status_only(tag, NO_PARK)
                return
            if self.generation[sector.slot] != sector.generation:
                sector.codes.add(KEY_CHANGED)
            slot, lba, reftag, start = sector.slot, sector.lba, sector.reftag, sector.index
        else:
            if self.parks.pop(tag, None) is not None:
                self.status_only(tag, PARK_LOST)
            slot, offset = self.namespaces[header >> 20 & 0xF]
            reftag = header >> 32 & MASK32
            lba = reftag + offset
            sector, start = None, 0

        expected = data_beat_count(start, length)
        stream = b"".join(word.to_bytes(BEAT_BYTES, "little") for word in data[:expected])
        truncated = len(data) < expected
        self.log.append(("write", tag, bool(continuation), start, length, len(data)))

        position = 0
        for k, (index, count, has_pi) in enumerate(segments(start, length)):
            if sector is None:
                sector = self.new_sector(tag, slot, lba + k, reftag + k)
            size = 16 * count + PI_BYTES * has_pi
            if truncated and position + size > len(stream):
                received = stream[position:]
                if not received and sector.index == 0:
                    self.status_only(tag, TRUNCATED)
                    return
                rest = 16 * (SECTOR_BLOCKS - index)
                filled = received + bytes(rest + PI_BYTES - len(received))
                sector.codes.add(TRUNCATED)
                self.feed(sector, filled[:rest], filled[rest:])
                return
            chunk = stream[position:position + size]
            position += size
            self.feed(sector, chunk[:16 * count], chunk[16 * count:] if has_pi else None)
            if has_pi:
                sector = None

        if sector is not None:
            self.parks[tag] = sector
        if len(data) > expected:
            self.status_only(tag, PACKET_ERROR)

    def feed(self, sector, plain, pi):
        """One part of a sector: its blocks, and the PI if the part ends the sector."""
        if (sector.slot, 0) not in self.loaded or (sector.slot, 1) not in self.loaded:
            sector.codes.add(KEY_NOT_LOADED)
        k1 = self.key_store.get((sector.slot, 0))
        count = len(plain) // 16
        for i in range(count):
            block = plain[16 * i:16 * i + 16]
            sector.plain_crc = xts.crc16_t10dif(block, sector.plain_crc)
            if k1 is None or sector.tweak is None:
                cipher, mask = 0, 0
                sector.cipher_crc = None
                sector.tweak = None
            else:
                cipher = xts.encrypt_with_tweak(k1, sector.tweak, block)
                mask = MASK128
                sector.tweak = xts.mul_alpha(sector.tweak)
                if sector.cipher_crc is not None:
                    sector.cipher_crc = xts.crc16_t10dif(cipher, sector.cipher_crc)
                cipher = int.from_bytes(cipher, "little")
            self.egress.append(EgressBeat(cipher, mask, sector.tag, i == 0, i == count - 1 and pi is None,
                                          sector.index == 0, False))
            sector.index += 1
        if pi is None:
            return

        host_guard = int.from_bytes(pi[0:2], "big")
        app_tag = int.from_bytes(pi[2:4], "big")
        host_reftag = int.from_bytes(pi[4:8], "big")
        escaped = self.escape and app_tag == ESCAPE_APP_TAG
        if host_guard != sector.plain_crc and not escaped:
            sector.codes.add(GUARD_ERROR)
        if host_reftag != sector.reftag and not escaped:
            sector.codes.add(REFTAG_ERROR)
        code = max(sector.codes, default=GOOD)
        guard = 0 if sector.cipher_crc is None else sector.cipher_crc ^ (0xFFFF if code else 0)
        beat = guard.to_bytes(2, "big") + app_tag.to_bytes(2, "big") + sector.lba.to_bytes(4, "big") + bytes(8)
        mask = (MASK128 ^ 0xFFFF) if sector.cipher_crc is None else MASK128
        self.egress.append(EgressBeat(int.from_bytes(beat, "little"), mask, sector.tag, count == 0, True,
                                      False, True))
        self.status.append(Status(sector.tag, code, sector.lba))
