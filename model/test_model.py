import os
import random

import aitne
import gen_cases
import ring
import xts
from aitne import EgressBeat, Status

# FIPS-197, Appendix C.3 (AES-256)
FIPS_KEY = bytes(range(32))
FIPS_PLAIN = bytes.fromhex("00112233445566778899aabbccddeeff")
FIPS_CIPHER = bytes.fromhex("8ea2b7ca516745bfeafc49904b496089")
FIPS_ROUND_KEY_14 = bytes.fromhex("24fc79ccbf0979e9371ac23c6d68de36")

# IEEE Std 1619, Annex B, vectors 10 to 14: ciphertext blocks 0, 1 and 31 of each data unit
IEEE_BLOCKS = {
    10: ("1c3b3a102f770386e4836c99e370cf9b", "ea00803f5e482357a4ae12d414a3e63b",
         "c4f36ffda9fcea70b9c6e693e148c151"),
    11: ("77a31251618a15e6b92d1d66dffe7b50", "b50bad552305ba0217a610688eff7e11",
         "a4f9e27b42af8100cb9d59cef9645803"),
    12: ("e387aaa58ba483afa7e8eb469778317e", "cf4cf573aa9d4eac23f2cdf914e4e200",
         "2263a1eef52dd6888c309f5a7d712826"),
    13: ("bf53d2dade78e822a4d949a9bc6766b0", "1b06a8ef70d26748c6a7fc36d80ae4c5",
         "4c82f335abb152c4a93411373aaa8220"),
    14: ("64497e5a831e4a932c09be3e5393376d", "aa599548b816031d224bbf50a818ed23",
         "d609d273ad5b0d59631c531f6a0a57b9"),
}

MASK128 = aitne.MASK128
rng = random.Random(2024)


def random_bytes(count):
    return bytes(rng.randrange(256) for _ in range(count))


def host_sectors(count, reftag, app_tag=0x0A0B):
    return [aitne.HostSector(random_bytes(4096), (reftag + k) & aitne.MASK32, app_tag) for k in range(count)]


def cipher_blocks(beats):
    return b"".join(b.data.to_bytes(16, "little") for b in beats if not b.sector_last)


def pi_fields(beat):
    raw = beat.data.to_bytes(16, "little")
    return int.from_bytes(raw[0:2], "big"), int.from_bytes(raw[2:4], "big"), int.from_bytes(raw[4:8], "big"), raw[8:]


def setup(slot=4, namespace=2, offset=0x100):
    key1, key2 = random_bytes(32), random_bytes(32)
    packets = aitne.load_keys(slot, key1, key2) + [aitne.Namespace(namespace, slot, offset)]
    return packets, xts.expand_key(key1), xts.expand_key(key2)


def write(tag, sectors, start, length, namespace=2, reftag=0, continuation=False):
    return aitne.Write(tag, length, aitne.host_payload(sectors, start, length), namespace, reftag, continuation)


# ciphers

def test_fips197_c3():
    round_keys = xts.expand_key(FIPS_KEY)
    assert round_keys[14] == FIPS_ROUND_KEY_14
    assert xts.encrypt_block(round_keys, FIPS_PLAIN) == FIPS_CIPHER


def test_ieee1619_vectors():
    k1, k2 = xts.expand_key(gen_cases.IEEE_KEY1), xts.expand_key(gen_cases.IEEE_KEY2)
    for number, blocks in IEEE_BLOCKS.items():
        cipher = xts.xts_encrypt(k1, k2, gen_cases.IEEE_UNITS[number], bytes(range(256)) * 2)
        assert [cipher[0:16].hex(), cipher[16:32].hex(), cipher[496:512].hex()] == list(blocks), number


def test_crc_check_value():
    assert xts.crc16_t10dif(b"123456789") == 0xD0DB
    assert xts.crc16_t10dif(b"56789", xts.crc16_t10dif(b"1234")) == 0xD0DB


def test_against_cryptography():
    from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes
    for _ in range(20):
        key = random_bytes(32)
        block = random_bytes(16)
        ecb = Cipher(algorithms.AES(key), modes.ECB()).encryptor()
        assert xts.encrypt_block(xts.expand_key(key), block) == ecb.update(block)
    for _ in range(4):
        key1, key2 = random_bytes(32), random_bytes(32)
        lba = rng.randrange(1 << 32)
        plain = random_bytes(4096)
        reference = Cipher(algorithms.AES(key1 + key2), modes.XTS(xts.data_unit(lba))).encryptor().update(plain)
        assert xts.xts_encrypt(xts.expand_key(key1), xts.expand_key(key2), lba, plain) == reference


def test_round_trace():
    round_keys = xts.expand_key(FIPS_KEY)
    trace = xts.encrypt_trace(round_keys, FIPS_PLAIN)
    assert len(trace) == 14
    assert trace[-1][1] == FIPS_CIPHER
    assert trace[0][0] == bytes(xts.SBOX[a ^ b] for a, b in zip(FIPS_PLAIN, round_keys[0]))


# packets

def test_header_layout():
    header = aitne.Write(0x2A, 0x000203, b"", 5, 0x12345678, True).encode()[0]
    raw = header.data.to_bytes(32, "little")
    assert header.first and header.last
    assert raw[:11].hex() == "012a5100785634120302" + "00"
    key = aitne.KeySchedule(0x13, 1, [bytes([r]) * 16 for r in range(15)]).encode()
    assert key[0].data == 0x011302 and len(key) == 9 and key[-1].last
    assert key[3].data.to_bytes(32, "little") == bytes([4]) * 16 + bytes([5]) * 16
    assert key[8].data.to_bytes(32, "little") == bytes([14]) * 16 + bytes(16)
    entry = aitne.Namespace(0xC, 0x1F, 0xCAFEF00D).encode()
    assert entry == [aitne.Beat(True, True, 0xCAFEF00D << 32 | 0x1F << 16 | 0xC << 8 | 3)]


def test_decode_framing():
    packets, _, _ = setup()
    beats = [aitne.Beat(False, True, 0x55)] + aitne.encode(packets)
    beats.insert(5, aitne.RESET)
    decoded = aitne.decode(beats)
    assert decoded[0] is aitne.RESET
    assert [d[0] & 0xFF for d in decoded[1:]] == [2, 3]
    assert len(decoded[1][1]) == 8


# block model

def test_good_write():
    packets, k1, k2 = setup(offset=0x100)
    host = host_sectors(2, 0x500)
    model = aitne.Aitne().run(packets + [write(7, host, 0, 512, reftag=0x500)])
    assert model.status == [Status(7, 0, 0x600), Status(7, 0, 0x601)]
    assert len(model.egress) == 514
    for k in range(2):
        sector = model.egress[257 * k:257 * (k + 1)]
        cipher = xts.xts_encrypt(k1, k2, 0x600 + k, host[k].plain)
        assert cipher_blocks(sector) == cipher
        assert [(b.first, b.last, b.sector_first, b.sector_last) for b in sector if
                b.first or b.last or b.sector_first or b.sector_last] == [(1, 0, 1, 0), (0, 1, 0, 1)]
        assert all(b.tag == 7 and b.mask == MASK128 for b in sector)
        assert pi_fields(sector[-1]) == (xts.crc16_t10dif(cipher), 0x0A0B, 0x600 + k, bytes(8))


def test_lba_wraps():
    host = host_sectors(2, 0xFFFFFFFF)
    packets, k1, k2 = setup(offset=2)
    model = aitne.Aitne().run(packets + [write(1, host, 0, 512, reftag=0xFFFFFFFF)])
    assert model.status == [Status(1, 0, 1), Status(1, 0, 2)]
    assert cipher_blocks(model.egress[:257]) == xts.xts_encrypt(k1, k2, 1, host[0].plain)


def test_guard_and_reftag_errors():
    packets, _, _ = setup()
    host = host_sectors(3, 0x10)
    host[0].guard = xts.crc16_t10dif(host[0].plain) ^ 1
    host[1].reftag = 0x99
    host[2].guard, host[2].reftag = 0, 0x98
    model = aitne.Aitne().run(packets + [write(2, host, 0, 768, reftag=0x10)])
    assert [s.code for s in model.status] == [1, 2, 2]
    cipher = cipher_blocks(model.egress[0:257])
    assert pi_fields(model.egress[256])[0] == xts.crc16_t10dif(cipher) ^ 0xFFFF


def test_key_not_loaded():
    key1 = random_bytes(32)
    packets = [aitne.KeySchedule(6, 0, xts.expand_key(key1)), aitne.Namespace(0, 6, 0)]
    model = aitne.Aitne().run(packets + [write(3, host_sectors(1, 9), 0, 256, 0, 9)])
    assert model.status == [Status(3, 3, 9)]
    assert all(b.mask == 0 for b in model.egress[:256])
    assert model.egress[256].mask == MASK128 ^ 0xFFFF


def test_split_sector_matches_whole():
    packets, _, _ = setup()
    host = host_sectors(2, 0x20)
    whole = aitne.Aitne().run(packets + [write(9, host, 0, 512, reftag=0x20)])
    parts = [write(9, host, 0, 300, reftag=0x20), write(9, host[1:], 44, 1, continuation=True),
             write(9, host[1:], 45, 211, continuation=True)]
    split = aitne.Aitne().run(packets + parts)
    assert [b.data for b in split.egress] == [b.data for b in whole.egress]
    assert split.status == whole.status
    marks = [(i, b.first, b.last, b.sector_first, b.sector_last) for i, b in enumerate(split.egress)
             if b.first or b.last]
    assert marks == [(0, 1, 0, 1, 0), (256, 0, 1, 0, 1), (257, 1, 0, 1, 0), (300, 0, 1, 0, 0),
                     (301, 1, 1, 0, 0), (302, 1, 0, 0, 0), (513, 0, 1, 0, 1)]


def test_key_changed():
    packets, k1, k2 = setup()
    host = host_sectors(1, 0x30)
    new_key1 = random_bytes(32)
    stream = packets + [write(5, host, 0, 100, reftag=0x30), aitne.KeySchedule(4, 0, xts.expand_key(new_key1)),
                        write(5, host, 100, 156, continuation=True)]
    model = aitne.Aitne().run(stream)
    assert model.status == [Status(5, 4, 0x130)]
    tweak = xts.first_tweak(k2, 0x130)
    for _ in range(100):
        tweak = xts.mul_alpha(tweak)
    expected = xts.encrypt_with_tweak(xts.expand_key(new_key1), tweak, host[0].plain[1600:1616])
    assert model.egress[100].data == int.from_bytes(expected, "little")


def test_truncated_open_sector():
    packets, k1, k2 = setup()
    host = host_sectors(2, 0x40)
    good = write(8, host, 0, 512, reftag=0x40)
    good.payload = good.payload[:4104 + 120]
    model = aitne.Aitne().run(packets + [good])
    assert model.status == [Status(8, 0, 0x140), Status(8, 5, 0x141)]
    received = aitne.host_payload(host, 0, 512)[4104:4104 + 4224 - 4104]
    plain = received + bytes(4096 - len(received))
    cipher = xts.xts_encrypt(k1, k2, 0x141, plain)
    assert cipher_blocks(model.egress[257:]) == cipher
    assert pi_fields(model.egress[-1]) == (xts.crc16_t10dif(cipher) ^ 0xFFFF, 0, 0x141, bytes(8))


def test_truncated_without_open_sector():
    packets, _, _ = setup()
    host = host_sectors(5, 0x50)
    cut = write(4, host, 0, 1280, reftag=0x50)
    cut.payload = cut.payload[:4 * 4104]
    empty = aitne.Write(6, 256, b"", 2, 0x60)
    model = aitne.Aitne().run(packets + [cut, empty])
    assert [s.code for s in model.status] == [0, 0, 0, 0, 5, 5]
    assert model.status[-2:] == [Status(4, 5, 0), Status(6, 5, 0)]
    assert len(model.egress) == 4 * 257


def test_no_park_and_park_lost():
    packets, _, _ = setup()
    host = host_sectors(2, 0x70)
    stream = packets + [write(11, host, 0, 10, reftag=0x70), write(11, host[1:], 0, 256, reftag=0x71),
                        write(11, host, 10, 246, continuation=True), write(12, host, 0, 5, continuation=True)]
    model = aitne.Aitne().run(stream)
    assert model.status == [Status(11, 7, 0), Status(11, 0, 0x171), Status(11, 6, 0), Status(12, 6, 0)]
    assert len(model.egress) == 10 + 257


def test_packet_errors():
    packets, _, _ = setup()
    host = host_sectors(1, 0x80)
    long_write = write(13, host, 0, 256, reftag=0x80)
    long_write.payload += bytes(70)
    short_key = aitne.KeySchedule(20, 0, xts.expand_key(bytes(32)), beats=7)
    long_key = aitne.KeySchedule(20, 1, xts.expand_key(bytes(32)), beats=9)
    stream = packets + [aitne.Raw([aitne.Beat(True, True, 0x1307)]), aitne.Write(14, 0, b"", 2, 1),
                        short_key, long_key, aitne.Namespace(2, 20, 0, extra_beats=1), long_write]
    model = aitne.Aitne().run(stream)
    assert model.status == [Status(0, 8, 0), Status(14, 8, 0), Status(0, 8, 0), Status(0, 8, 0),
                            Status(0, 8, 0), Status(13, 0, 0x180), Status(13, 8, 0)]
    assert (20, 0) not in model.loaded and (20, 1) not in model.loaded
    assert model.namespaces[2] == (4, 0x100)


def test_namespace_order():
    packets, _, _ = setup(offset=100)
    host = host_sectors(1, 0)
    stream = packets + [write(1, host, 0, 256), aitne.Namespace(2, 4, 200), write(2, host, 0, 256)]
    model = aitne.Aitne().run(stream)
    assert model.status == [Status(1, 0, 100), Status(2, 0, 200)]


def test_reset_clears_state():
    packets, _, _ = setup()
    host = host_sectors(1, 0x90)
    stream = packets + [write(3, host, 0, 40, reftag=0x90), aitne.RESET, write(3, host, 40, 216, continuation=True),
                        write(4, host, 0, 256, 2, 0x90)]
    model = aitne.Aitne().run(stream)
    assert model.status == [aitne.RESET, Status(3, 6, 0), Status(4, 3, 0x90)]
    assert model.egress[40] is aitne.RESET
    assert model.generation[4] == 0 and not model.loaded and not model.parks


# application tag escape

ESCAPE = aitne.ESCAPE_APP_TAG


def test_escape_skips_checks():
    packets, k1, k2 = setup()
    host = host_sectors(3, 0x10, ESCAPE)
    host[0].guard = xts.crc16_t10dif(host[0].plain) ^ 1
    host[1].reftag = 0x99
    host[2].guard, host[2].reftag = 0, 0x98
    stream = packets + [write(2, host, 0, 768, reftag=0x10)]
    model = aitne.Aitne().run(stream)
    assert model.status == [Status(2, 0, 0x110 + k) for k in range(3)]
    for k in range(3):
        sector = model.egress[257 * k:257 * (k + 1)]
        cipher = xts.xts_encrypt(k1, k2, 0x110 + k, host[k].plain)
        assert cipher_blocks(sector) == cipher
        assert pi_fields(sector[-1]) == (xts.crc16_t10dif(cipher), ESCAPE, 0x110 + k, bytes(8))
        assert sector[-1].mask == MASK128
    assert [s.code for s in aitne.Aitne(escape=False).run(stream).status] == [1, 2, 2]


def test_escape_split_sector_with_failing_partial_crc():
    packets, k1, k2 = setup()
    host = host_sectors(1, 0x20, ESCAPE)
    host[0].guard = xts.crc16_t10dif(host[0].plain)
    plain = bytearray(host[0].plain)
    plain[50] ^= 0x40
    host[0].plain = bytes(plain)
    stream = packets + [write(9, host, 0, 100, reftag=0x20), write(9, host, 100, 1, continuation=True),
                        write(9, host, 101, 155, continuation=True)]
    model = aitne.Aitne().run(stream)
    assert model.status == [Status(9, 0, 0x120)]
    cipher = xts.xts_encrypt(k1, k2, 0x120, host[0].plain)
    assert cipher_blocks(model.egress) == cipher
    assert pi_fields(model.egress[-1]) == (xts.crc16_t10dif(cipher), ESCAPE, 0x120, bytes(8))
    assert aitne.Aitne(escape=False).run(stream).status == [Status(9, 1, 0x120)]


def test_escape_taken_from_last_part_only():
    packets, _, _ = setup()
    host = host_sectors(2, 0x28, ESCAPE)
    host[0].guard = 0
    host[1].app_tag = 0x0A0B
    host[1].guard = xts.crc16_t10dif(host[1].plain) ^ 0x8000
    stream = packets + [write(10, host, 0, 300, reftag=0x28), write(10, host[1:], 44, 212, continuation=True)]
    model = aitne.Aitne().run(stream)
    assert model.status == [Status(10, 0, 0x128), Status(10, 1, 0x129)]
    assert [pi_fields(b)[1] for b in model.egress if b.sector_last] == [ESCAPE, 0x0A0B]


def test_escape_not_for_truncated_sector():
    packets, k1, k2 = setup()
    host = host_sectors(3, 0x40, ESCAPE)
    cut = write(8, host, 0, 512, reftag=0x40)
    cut.payload = cut.payload[:4104 + 120]
    stream = packets + [cut, write(6, host[2:], 0, 30, reftag=0x42), aitne.Write(6, 226, b"", continuation=True)]
    model = aitne.Aitne().run(stream)
    assert model.status == [Status(8, 0, 0x140), Status(8, 5, 0x141), Status(6, 5, 0x142)]
    received = aitne.host_payload(host, 0, 512)[4104:4224]
    cipher = xts.xts_encrypt(k1, k2, 0x141, received + bytes(4096 - len(received)))
    assert pi_fields(model.egress[513]) == (xts.crc16_t10dif(cipher) ^ 0xFFFF, 0, 0x141, bytes(8))
    cipher = xts.xts_encrypt(k1, k2, 0x142, host[2].plain[:480] + bytes(4096 - 480))
    assert pi_fields(model.egress[-1]) == (xts.crc16_t10dif(cipher) ^ 0xFFFF, 0, 0x142, bytes(8))


def test_escape_key_not_loaded():
    packets, k1, k2 = setup()
    host = host_sectors(1, 0x50, ESCAPE)
    host[0].guard, host[0].reftag = 0, 0x51
    stream = packets + [aitne.RESET, aitne.Namespace(2, 4, 0x100), write(3, host, 0, 256, reftag=0x50)]
    model = aitne.Aitne().run(stream)
    assert model.status == [aitne.RESET, Status(3, 3, 0x150)]
    cipher = xts.xts_encrypt(k1, k2, 0x150, host[0].plain)
    assert cipher_blocks(model.egress[1:]) == cipher
    assert pi_fields(model.egress[-1]) == (xts.crc16_t10dif(cipher) ^ 0xFFFF, ESCAPE, 0x150, bytes(8))


def test_escape_key_changed():
    packets, _, _ = setup()
    host = host_sectors(1, 0x30, ESCAPE)
    host[0].guard = 0
    new_key1 = xts.expand_key(random_bytes(32))
    stream = packets + [write(5, host, 0, 100, reftag=0x30), aitne.KeySchedule(4, 0, new_key1),
                        write(5, host, 100, 156, continuation=True)]
    model = aitne.Aitne().run(stream)
    assert model.status == [Status(5, 4, 0x130)]
    cipher = cipher_blocks(model.egress)
    assert pi_fields(model.egress[-1]) == (xts.crc16_t10dif(cipher) ^ 0xFFFF, ESCAPE, 0x130, bytes(8))


def test_escape_needs_every_bit():
    packets, _, _ = setup()
    host = host_sectors(16, 0x60)
    for bit, sector in enumerate(host):
        sector.app_tag = ESCAPE ^ 1 << bit
        sector.guard = xts.crc16_t10dif(sector.plain) ^ 0x0100
    model = aitne.Aitne().run(packets + [write(12, host, 0, 16 * 256, reftag=0x60)])
    assert [s.code for s in model.status] == [1] * 16
    assert [pi_fields(b)[1] for b in model.egress if b.sector_last] == [ESCAPE ^ 1 << bit for bit in range(16)]


# ring

def test_ring_schedule():
    visits, reads = ring.schedule_of(50, 0x15, 1)
    assert visits[0] == (1, 0, 51, 52) and visits[4] == (5, 4, 59, 60) and visits[13] == (14, 3, 77, 78)
    assert reads[0] == (4, 48, 0x15 << 3 | 1 << 2 | 2, 2)
    assert reads[5] == (4, 58, 0xAC, 0) and reads[10] == (4, 68, 0xAD, 1) and reads[14] == (3, 76, 0xAE, 2)
    for visit, (stage, edge, address, lap) in enumerate(reads):
        assert ring.stored_round_key(stage, lap) == visit
        assert stage == (4 if visit == 0 else (visit - 1) % 5)


def test_sustained_period():
    model = ring.Ring(ring.sustained_packets(12)).run()
    model.check()
    period, count = model.sector_period()
    assert count >= 8 and period == 771
    loads = [b.load for b in model.blocks]
    assert all(b - a == 3 for a, b in zip(loads[600:], loads[601:2000]))


def test_resume_latency():
    worst, best, runs = ring.resume_sweep([(300, 100), (301, 1, 50)], range(1, 4), range(1, 5))
    assert (worst, best) == (6, 4)


def test_key_load_waits_for_ring():
    packets = ring.split_packets(20) + aitne.load_keys(5, bytes(32), bytes(32))
    model = ring.Ring(packets).run()
    model.check()
    last = max(b.load for b in model.blocks)
    writes = model.key_writes[-30:]
    assert min(edge for _, edge, _, _ in writes) > last + 29
    assert sorted((stage, address & 3) for stage, _, address, _ in writes[:15]) == sorted(
        [(4, 2)] + [((r - 1) % 5, (r - 1) // 5) for r in range(1, 15)])


# generated vectors

def test_cases_up_to_date():
    for name, make in gen_cases.FILES.items():
        with open(os.path.join(gen_cases.CASES, name)) as handle:
            assert handle.read().splitlines() == make(), name
