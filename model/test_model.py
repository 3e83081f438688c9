import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fbd_model import (  # noqa: E402
    FLAG_AXI, FLAG_HEADER_SIZE, FLAG_MISALIGNED, FLAG_OVERRUN, FLAG_RAW_SIZE, FLAG_WIDTH,
    FORMAT_RGB101010A2, FORMAT_RGBA8888, MODE_BASE, MODE_MIDPOINT, MODE_PLANE, MODE_RAW,
    MODE_SPARE, REG_HEADER_BASE, REG_LAYOUT, REG_PAYLOAD_BASE, REG_QTABLE_HIGH, REG_QTABLE_LOW,
    REVISION_BASE, REVISION_ECO, CommandModel, Header, config_command, decode_superblock,
    dequantize, layout_value, pack_pixel, superblock_command, unpack_pixel,
)
from fbd_encoder import (  # noqa: E402
    ALL_MODES, MemoryImage, SubBlock, Superblock, bad_raw_superblock, encode_pixels,
    fit_subblock, overrun_superblock, short_superblock, sized_superblock, small_superblock,
    solid_superblock, wide_width_superblock,
)
from fbd_cache_model import HeaderCacheModel  # noqa: E402
from gen_vectors import check_case, smooth_pixels  # noqa: E402
import gen_eco_vectors  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join(ROOT, "tests", "cases")
ECO_CASES = os.path.join(ROOT, "eco", "cases")


def decode(superblock, fmt=FORMAT_RGBA8888, qtable=0, revision=REVISION_BASE):
    return decode_superblock(superblock.header().pack(), superblock.payload(), fmt, qtable,
                             revision)


def flat_block(mode=MODE_BASE, base=0):
    return SubBlock(mode=mode, base=base)


class RoundTrip(unittest.TestCase):
    def test_lossless_every_mode_and_format(self):
        rng = random.Random(1)
        for fmt in (FORMAT_RGBA8888, FORMAT_RGB101010A2):
            for mode in (MODE_BASE, MODE_PLANE, MODE_RAW, MODE_SPARE, None):
                pixels = smooth_pixels(rng, fmt)
                modes = None if mode is None else [mode] * 16
                superblock = encode_pixels(pixels, fmt, qtable=0, modes=modes)
                decoded = decode(superblock, fmt)
                self.assertEqual(decoded.flags, set(), (fmt, mode))
                self.assertEqual(decoded.pixels, pixels, (fmt, mode))

    def test_mixed_modes(self):
        rng = random.Random(2)
        for fmt in (FORMAT_RGBA8888, FORMAT_RGB101010A2):
            pixels = smooth_pixels(rng, fmt)
            modes = [MODE_BASE, MODE_PLANE, MODE_RAW, MODE_SPARE] * 4
            decoded = decode(encode_pixels(pixels, fmt, modes=modes), fmt)
            self.assertEqual(decoded.pixels, pixels)

    def test_lossy_stays_close(self):
        rng = random.Random(3)
        qtable = 0x3333333333333333
        pixels = smooth_pixels(rng, FORMAT_RGBA8888)
        superblock = encode_pixels(pixels, FORMAT_RGBA8888, qtable, modes=[MODE_PLANE] * 16)
        decoded = decode(superblock, FORMAT_RGBA8888, qtable)
        self.assertEqual(decoded.flags, set())
        for original, result in zip(pixels, decoded.pixels):
            for c in range(4):
                self.assertLessEqual(abs(((original >> 8 * c) & 255) - ((result >> 8 * c) & 255)), 4)

    def test_sized_superblocks(self):
        rng = random.Random(4)
        for words in range(1, 33):
            for widest in (False, True):
                superblock = sized_superblock(rng, words, widest=widest)
                decoded = decode(superblock, rng.randrange(2), rng.getrandbits(64))
                self.assertEqual(decoded.words, words)
                self.assertEqual(decoded.flags, set())

    def test_widest_plane_subblock(self):
        block = SubBlock(mode=MODE_PLANE, widths=(11, 11, 11, 11))
        self.assertEqual(block.content()[1], 820)
        self.assertEqual(block.size(), 103)
        self.assertEqual(SubBlock(mode=MODE_BASE, widths=(11, 11, 11, 11)).size(), 95)


class Formulas(unittest.TestCase):
    def test_plane_by_hand(self):
        # Field positions written out here, apart from the encoder
        residuals = [[0, 0, 0, 0] for _ in range(16)]
        residuals[0] = [-8, 7, -8, 0]
        residuals[11] = [5, -3, 0, 1]
        bits = 4 | (4 << 4) | (4 << 8) | (4 << 12) | (5 << 16)
        bits |= (100 | (200 << 8) | (10 << 16) | (250 << 24)) << 20
        bits |= (3 | (0xFB << 8) | (0 << 16) | (1 << 24)) << 52
        bits |= (0xFE | (4 << 8) | (7 << 16) | (0 << 24)) << 84
        position = 116
        for p in range(16):
            for c in range(4):
                bits |= (residuals[p][c] & 15) << position
                position += 4
        length_bytes = -(-position // 8)
        header = Header(offset=0, modes=[MODE_PLANE] + [MODE_BASE] * 15,
                        sizes=[length_bytes] + [7] * 15)
        words = [(bits >> (256 * k)) & ((1 << 256) - 1) for k in range(header.words)]
        qtable = 2 << 20                               # entry 5 shifts by 2
        decoded = decode_superblock(header.pack(), words, FORMAT_RGBA8888, qtable)
        self.assertEqual(decoded.flags, set())

        # Pixel (3, 2): 100+9-4+20, 200-15+8-12, 10+0+14+0, 250+3+0+4 clamped
        self.assertEqual(decoded.pixels[16 * 2 + 3], 125 | (181 << 8) | (24 << 16) | (255 << 24))
        # Pixel (0, 0): 100-32, 200+28, 10-32 clamped, 250
        self.assertEqual(decoded.pixels[0], 68 | (228 << 8) | (0 << 16) | (250 << 24))
        # Pixel (1, 1) has no residual: 100+3-2, 200-5+4, 10+0+7, 250+1+0
        self.assertEqual(decoded.pixels[17], 101 | (199 << 8) | (17 << 16) | (251 << 24))

    def test_base_by_hand_rgb101010a2(self):
        residuals = [[0, 0, 0, 0] for _ in range(16)]
        residuals[0] = [3, -1, -64, 1]
        residuals[5] = [-2, 4, 10, 0]
        block = SubBlock(mode=MODE_BASE, widths=(3, 4, 7, 2), qindex=9,
                         base=pack_pixel([1000, 5, 512, 3], FORMAT_RGB101010A2),
                         residuals=residuals)
        superblock = Superblock([block] + [flat_block() for _ in range(15)])
        qtable = 3 << 36                               # entry 9 shifts by 3
        decoded = decode(superblock, FORMAT_RGB101010A2, qtable)
        self.assertEqual(decoded.flags, set())
        # Pixel (0, 0): 1000+24 and 3+8 clamp high, 5-8 and 512-512 give 0
        self.assertEqual(decoded.pixels[0], pack_pixel([1023, 0, 0, 3], FORMAT_RGB101010A2))
        self.assertEqual(decoded.pixels[0], 1023 | (3 << 30))
        # Pixel (1, 1): 1000-16, 5+32, 512+80, 3
        self.assertEqual(decoded.pixels[17], pack_pixel([984, 37, 592, 3], FORMAT_RGB101010A2))

    def test_raw_and_beats(self):
        pixels = list(range(0x1000, 0x1100))
        superblock = encode_pixels(pixels, FORMAT_RGBA8888, modes=[MODE_RAW] * 16)
        decoded = decode(superblock)
        self.assertEqual(decoded.pixels, pixels)
        beats = decoded.beats()
        self.assertEqual(len(beats), 128)
        self.assertEqual(beats[0], 0x1000 | (0x1001 << 32))
        self.assertEqual(beats[9], 0x1012 | (0x1013 << 32))      # row 1, columns 2 and 3
        self.assertEqual(beats[127], 0x10FE | (0x10FF << 32))


class ErrorRules(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(5)

    def test_total_size(self):
        exact = sized_superblock(self.rng, 32, total=1024)
        self.assertEqual(decode(exact).flags, set())
        over = overrun_superblock(self.rng, excess=1)
        self.assertEqual(sum(over.declared_sizes()), 1025)
        self.assertIn(FLAG_HEADER_SIZE, decode(over).flags)

    def test_width(self):
        good = sized_superblock(self.rng, 12, modes=(MODE_BASE,))
        good.subblocks[3].widths = (11, 0, 0, 0)
        good.sizes = None
        self.assertNotIn(FLAG_WIDTH, decode(good).flags)
        bad = wide_width_superblock(self.rng)
        self.assertEqual(decode(bad).flags, {FLAG_WIDTH})

    def test_width_clamp_reads_eleven_bits(self):
        residuals = [[-1000, 0, 0, 0]] + [[0, 0, 0, 0] for _ in range(15)]
        wide = SubBlock(mode=MODE_BASE, widths=(15, 0, 0, 0), base=0, residuals=residuals)
        eleven = SubBlock(mode=MODE_BASE, widths=(11, 0, 0, 0), base=0, residuals=residuals)
        first = decode(Superblock([wide] + [flat_block() for _ in range(15)]))
        second = decode(Superblock([eleven] + [flat_block() for _ in range(15)]))
        self.assertEqual(first.flags, {FLAG_WIDTH})
        self.assertEqual(first.pixels, second.pixels)
        self.assertEqual(first.lengths, second.lengths)

    def test_raw_size(self):
        for mode in (MODE_RAW, MODE_SPARE):
            blocks = [SubBlock(mode=mode, pixels=[7] * 16)] + [flat_block() for _ in range(15)]
            self.assertEqual(decode(Superblock(blocks)).flags, set())
            sizes = [64 + 1] + [7] * 15
            self.assertEqual(decode(Superblock(blocks, sizes=sizes)).flags, {FLAG_RAW_SIZE})
        self.assertIn(FLAG_RAW_SIZE, decode(bad_raw_superblock(self.rng)).flags)

    def test_bits_past_w(self):
        self.assertEqual(decode(sized_superblock(self.rng, 10)).flags, set())
        self.assertIn(FLAG_OVERRUN, decode(short_superblock(self.rng)).flags)
        zero = decode_superblock(0, [], FORMAT_RGBA8888, 0)
        self.assertEqual(zero.words, 0)
        self.assertEqual(zero.flags, {FLAG_OVERRUN})
        self.assertEqual(set(zero.pixels), {0})

    def test_overlap_is_legal(self):
        for words in (1, 2, 3):
            self.assertEqual(decode(small_superblock(self.rng, words)).flags, set())
        solid = decode(solid_superblock(self.rng, FORMAT_RGBA8888))
        self.assertEqual((solid.words, solid.flags), (1, set()))
        self.assertEqual(len(set(solid.pixels)), 1)

    def test_offset_clamp(self):
        # A sub-block that starts at byte 1024 always runs past W
        sizes = [64] * 16
        blocks = [SubBlock(mode=MODE_RAW) for _ in range(16)]
        self.assertEqual(decode(Superblock(blocks, sizes=sizes)).flags, set())
        sizes[14] = 255
        decoded = decode(Superblock(blocks, sizes=sizes))
        self.assertEqual(decoded.offsets[15], 1024)
        self.assertIn(FLAG_OVERRUN, decoded.flags)


class CommandStream(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(6)
        self.memory = MemoryImage()
        self.errors = set()
        self.model = CommandModel(self.memory.read,
                                  lambda address: MemoryImage.alias(address) in self.errors)
        self.superblock = sized_superblock(self.rng, 6)

    def configure(self, layer, header_base, payload_base, pitch, fmt=0):
        for register, value in ((REG_HEADER_BASE, header_base), (REG_PAYLOAD_BASE, payload_base),
                                (REG_LAYOUT, layout_value(pitch, fmt))):
            self.assertIsNone(self.model.step(config_command(layer, register, value)))

    def place(self, header_word, payload_word, offset):
        self.memory.write(header_word, self.superblock.header(offset).pack())
        for k, word in enumerate(self.superblock.payload()):
            self.memory.write(payload_word + k, word)

    def request(self, layer, x, y, tag=0x1234):
        return self.model.step(superblock_command(layer, tag, x, y))

    def test_addresses_and_links(self):
        self.configure(2, 0x12_3450_0000, 0x45_6780_0040, 120)
        self.place((0x12_3450_0000 >> 5) + 3 * 120 + 7, (0x45_6780_0040 >> 5) + 100, 100)
        result = self.request(2, 7, 3, tag=0xBEEF)
        self.assertEqual(result.index, 367)
        self.assertEqual(result.header_address, 0x12_3450_0000 + 367 * 32)
        self.assertEqual(result.payload_word, (0x45_6780_0040 >> 5) + 100)
        self.assertEqual((result.tag, result.link, result.flags), (0xBEEF, 0, set()))
        self.model.step(0x3 << 60)
        self.model.step(config_command(2, 9, 0))
        self.assertEqual([self.request(2, 0, 0).link for _ in range(5)], [1, 2, 3, 0, 1])

    def test_wraps(self):
        self.configure(1, (1 << 40) - 256, (1 << 40) - 32, 4)
        result = self.request(1, 1, 2)
        self.assertEqual(result.index, 9)
        self.assertEqual(result.header_address, 9 * 32 - 256)
        self.memory.write(1, self.superblock.header(3).pack())
        result = self.request(1, 1, 2)
        self.assertEqual(result.payload_word, 2)
        self.assertEqual(result.index, 9)

    def test_misaligned_bases(self):
        self.configure(0, 0x100, 0x2000, 8)
        self.place(0x100 >> 5, 0x2000 >> 5, 0)
        self.assertEqual(self.request(0, 0, 0).flags, set())
        self.model.step(config_command(0, REG_HEADER_BASE, 0x140))
        result = self.request(0, 0, 0)
        self.assertEqual(result.flags, {FLAG_MISALIGNED})
        self.assertEqual(result.header_address, 0x100)
        self.model.step(config_command(0, REG_PAYLOAD_BASE, 0x2000))
        self.assertEqual(self.request(0, 0, 0).flags, {FLAG_MISALIGNED})
        self.model.step(config_command(0, REG_HEADER_BASE, 0x100))
        self.assertEqual(self.request(0, 0, 0).flags, set())
        self.model.step(config_command(0, REG_PAYLOAD_BASE, 0x2008))
        result = self.request(0, 0, 0)
        self.assertEqual(result.flags, {FLAG_MISALIGNED})
        self.assertEqual(result.payload_word, 0x2000 >> 5)
        self.assertEqual(self.request(1, 0, 0).flags - {FLAG_OVERRUN}, set())

    def test_axi_errors(self):
        self.configure(0, 0x100, 0x2000, 8)
        self.place(0x100 >> 5, 0x2000 >> 5, 0)
        words = self.superblock.words
        self.errors = {(0x2000 >> 5) + words}
        self.assertEqual(self.request(0, 0, 0).flags, set())
        self.errors = {(0x2000 >> 5) + words - 1}
        self.assertEqual(self.request(0, 0, 0).flags, {FLAG_AXI})
        self.errors = {(0x100 >> 5) + 1}
        self.assertEqual(self.request(0, 0, 0).flags, set())
        self.errors = {0x100 >> 5}
        result = self.request(0, 0, 0)
        self.assertEqual(result.flags, {FLAG_AXI})
        self.assertEqual(result.words, words)

    def test_configuration_registers(self):
        self.model.step(config_command(4, REG_QTABLE_LOW, 0xFF_8765_4321))
        self.model.step(config_command(4, REG_QTABLE_HIGH, 0xFEDC_BA98))
        self.model.step(config_command(4, REG_LAYOUT, 0xFF_FFFF_FFFF))
        self.model.step(config_command(4, 5, 0x1234))
        layer = self.model.layers[4]
        self.assertEqual(layer.qtable, 0xFEDC_BA98_8765_4321)
        self.assertEqual((layer.pitch, layer.format), (0xFFF, 1))
        self.assertEqual((layer.header_base, layer.payload_base), (0, 0))


class HeaderFills(unittest.TestCase):
    PITCH = 200
    BASE = 0x100000                    # header word address, group aligned

    def setUp(self):
        self.cache = HeaderCacheModel()

    def request(self, x, y, layer=3):
        index = y * self.PITCH + x
        hit, fills = self.cache.request(layer, index, y, self.PITCH, self.BASE + index)
        return hit, [address - self.BASE // 8 for address in fills]

    def test_row_start_fetches_group_next_and_next_row(self):
        self.assertEqual(self.request(8, 2), (False, [51, 52, 76, 77]))
        self.assertEqual(self.request(9, 2), (True, []))

    def test_next_group_skipped_when_fetched_for_the_row(self):
        self.request(8, 2)
        self.assertEqual(self.request(8, 3), (True, [101, 102]))

    def test_raster_of_a_window_misses_only_at_its_start(self):
        misses = 0
        for y in range(2, 6):
            for x in range(21, 61):
                hit, _ = self.request(x, y)
                misses += not hit
        self.assertEqual(misses, 1)

    def test_group_left_by_the_scan_is_released(self):
        # Group 76 keeps its protection until the scan leaves it, then two fills share its sets
        for x, y in ((8, 2), (8, 3), (72, 3), (136, 3)):
            self.request(x, y)
        self.assertEqual(self.request(72, 3), (True, [85]))

    def test_protected_group_survives_the_row_fills(self):
        # Two demand fills into the sets of the protected next-row group 76
        self.request(8, 2)
        self.request(72, 2)
        self.request(136, 2)
        self.assertEqual(self.request(8, 3)[0], True)

    def test_other_layer_releases_protection(self):
        self.request(8, 2)
        self.request(0, 0, layer=4)
        self.request(72, 2)
        self.request(136, 2)
        self.assertEqual(self.request(8, 3)[0], False)

    def test_invalidate_drops_lines_and_tracking(self):
        self.request(8, 2)
        self.cache.invalidate()
        self.assertEqual(self.request(9, 2), (False, [51, 52, 76, 77]))

    def test_hit_makes_the_other_way_the_victim(self):
        # Group 0 and group 8 share sets 0 to 7, and the hit on group 0 leaves group 8 to go
        self.PITCH = 96
        for x in (0, 64, 0):
            self.request(x, 0)
        self.request(128, 0)
        self.assertEqual(self.request(0, 0)[0], True)
        self.assertEqual(self.request(64, 0)[0], False)

    def test_error_beat_keeps_the_group_out(self):
        self.cache = HeaderCacheModel(lambda address: address == self.BASE + 8 * 52 + 3)
        self.request(8, 2)
        self.assertEqual(self.request(16, 2), (False, [52, 53]))


class MidpointMode(unittest.TestCase):
    IDENTITY = 0xFEDCBA9876543210      # entry i shifts by i
    LIMITS = {FORMAT_RGBA8888: [255, 255, 255, 255], FORMAT_RGB101010A2: [1023, 1023, 1023, 3]}

    def one_block(self, block, sizes=None):
        blocks = [block] + [SubBlock(mode=MODE_BASE, revision=REVISION_ECO) for _ in range(15)]
        return Superblock(blocks, sizes=sizes)

    def test_dequantize_by_hand(self):
        # The middle of [r * 2^q, (r + 1) * 2^q - 1], rounded up, for either sign of r
        self.assertEqual(dequantize(5, 0, True), 5)
        self.assertEqual(dequantize(5, 1, True), 11)
        self.assertEqual(dequantize(-1, 3, True), -4)
        self.assertEqual(dequantize(-3, 2, True), -10)
        self.assertEqual(dequantize(-1, 11, True), -1024)
        self.assertEqual(dequantize(-3, 2, False), -12)
        for shift in range(1, 12):
            for residual in (-1024, -2, -1, 0, 1, 1023):
                low = residual << shift
                high = low + (1 << shift) - 1
                if -2048 <= low <= 2047:
                    self.assertEqual(dequantize(residual, shift, True), (low + high + 1) // 2)

    def test_dequantize_limits(self):
        # Past 12 signed bits the value is limited first, and steps of 12 to 15 have no midpoint
        self.assertEqual(dequantize(1023, 5, True), 2047)
        self.assertEqual(dequantize(-1024, 5, True), -2048 + 16)
        self.assertEqual(dequantize(-2, 11, True), -2048 + 1024)
        self.assertEqual(dequantize(0, 12, True), 0)
        self.assertEqual(dequantize(-1, 12, True), -2048)
        self.assertEqual(dequantize(1, 15, True), 2047)
        self.assertEqual(dequantize(-1024, 15, True), -2048)
        self.assertEqual(dequantize(-1024, 15, False), -(1024 << 15))

    def test_plane_by_hand_rgba8888(self):
        # Widths 4, q = 3 (entry 2 of the table): midpoint 4
        residuals = [[0, 0, 0, 0] for _ in range(16)]
        residuals[0] = [-8, 7, -1, 0]
        residuals[6] = [2, -3, 5, -8]
        block = SubBlock(mode=MODE_MIDPOINT, widths=(4, 4, 4, 4), qindex=2,
                         base=pack_pixel([100, 200, 30, 250], FORMAT_RGBA8888),
                         gx=(3, -5, 0, 1), gy=(-2, 4, 7, 0), residuals=residuals,
                         revision=REVISION_ECO)
        qtable = 3 << 8
        decoded = decode(self.one_block(block), FORMAT_RGBA8888, qtable, REVISION_ECO)
        self.assertEqual(decoded.flags, set())
        # Pixel (0, 0): 100-64+4, 200+56+4 clamped, 30-8+4, 250+0+4
        self.assertEqual(decoded.pixels[0], pack_pixel([40, 255, 26, 254], FORMAT_RGBA8888))
        # Pixel (2, 1): 100+6-2+16+4, 200-10+4-24+4, 30+0+7+40+4, 250+2+0-64+4
        self.assertEqual(decoded.pixels[16 + 2], pack_pixel([124, 174, 81, 192], FORMAT_RGBA8888))
        # Pixel (1, 0) has a zero residual and still gets the midpoint: 100+3+4, 200-5+4, 34, 255
        self.assertEqual(decoded.pixels[1], pack_pixel([107, 199, 34, 255], FORMAT_RGBA8888))

    def test_plane_by_hand_rgb101010a2(self):
        # Widths 11, 11, 6, 2 at q = 5 (entry 5 of the identity table): midpoint 16
        residuals = [[0, 0, 0, 0] for _ in range(16)]
        residuals[0] = [-1024, 1023, -32, 1]
        residuals[15] = [3, -1, 31, -2]
        block = SubBlock(mode=MODE_MIDPOINT, widths=(11, 11, 6, 2), qindex=5,
                         base=pack_pixel([512, 0, 1023, 2], FORMAT_RGB101010A2),
                         gx=(-128, 127, 1, 0), gy=(10, -10, 0, 0), residuals=residuals,
                         revision=REVISION_ECO)
        decoded = decode(self.one_block(block), FORMAT_RGB101010A2, self.IDENTITY, REVISION_ECO)
        self.assertEqual(decoded.flags, set())
        # Pixel (0, 0): 512-2048+16 low, 0+2047 high, 1023-1024+16, 2+32+16 high
        self.assertEqual(decoded.pixels[0], pack_pixel([0, 1023, 15, 3], FORMAT_RGB101010A2))
        # Pixel (3, 3): 512-384+30+96+16, 0+381-30-32+16, 1023+3+992+16 high, 2-64+16 low
        self.assertEqual(decoded.pixels[16 * 3 + 3], pack_pixel([270, 335, 1023, 0],
                                                                FORMAT_RGB101010A2))

    def test_every_step_against_mode_01(self):
        # Equal fields in modes 01 and 11 differ by the midpoint wherever neither clamps
        residuals = [[(-1) ** p * p, 0, 1 - p % 3, -(p % 2)] for p in range(16)]
        for fmt, limits in self.LIMITS.items():
            base = pack_pixel([limit // 2 for limit in limits], fmt)
            for shift in range(16):
                fields = dict(widths=(6, 1, 3, 2), qindex=shift, base=base, gx=(1, 0, -1, 0),
                              gy=(0, 1, 0, 0), residuals=residuals, revision=REVISION_ECO)
                plane = decode(self.one_block(SubBlock(mode=MODE_PLANE, **fields)), fmt,
                               self.IDENTITY, REVISION_ECO)
                midpoint = decode(self.one_block(SubBlock(mode=MODE_MIDPOINT, **fields)), fmt,
                                  self.IDENTITY, REVISION_ECO)
                self.assertEqual(midpoint.flags, set())
                half = (1 << shift) >> 1 if shift <= 11 else 0
                for p in range(16):
                    pixel = 16 * (p // 4) + p % 4
                    low = unpack_pixel(plane.pixels[pixel], fmt)
                    high = unpack_pixel(midpoint.pixels[pixel], fmt)
                    for c in range(4):
                        if 0 < low[c] < limits[c]:
                            self.assertEqual(high[c], min(low[c] + half, limits[c]),
                                             (fmt, shift, p, c))

    def test_saturation(self):
        # The largest plane term meets a residual limited at -2048 and its midpoint
        for fmt, limits in self.LIMITS.items():
            top = [limits[0], limits[1], limits[2], limits[3]]
            for shift, residual, limited in ((10, -3, -2048), (11, -2, -2048), (11, -1, -2048),
                                             (12, 0, 0), (15, 0, 0), (12, -1, -2048),
                                             (15, 1, 2047), (9, -5, -2048), (1, -1, -2)):
                residuals = [[residual] * 4 for _ in range(16)]
                block = SubBlock(mode=MODE_MIDPOINT, widths=(4, 4, 4, 4), qindex=shift,
                                 base=pack_pixel(top, fmt), gx=(127,) * 4, gy=(127,) * 4,
                                 residuals=residuals, revision=REVISION_ECO)
                decoded = decode(self.one_block(block), fmt, self.IDENTITY, REVISION_ECO)
                half = (1 << shift) >> 1 if shift <= 11 else 0
                plane = [b + 127 * 6 for b in top]
                expected = [max(0, min(limit, value + (limited | half)))
                            for limit, value in zip(limits, plane)]
                self.assertEqual(unpack_pixel(decoded.pixels[16 * 3 + 3], fmt), expected,
                                 (fmt, shift, residual))

    def test_base_revision_reads_raw(self):
        # Pixel 0 read as leading fields: widths 1, 3, 4 and 1, quantizer index 2
        block = SubBlock(mode=MODE_SPARE, pixels=[0x00021431] + list(range(1, 16)))
        superblock = self.one_block(block)
        base = decode(superblock, FORMAT_RGBA8888, 0, REVISION_BASE)
        self.assertEqual(base.flags, set())
        self.assertEqual(base.pixels[:4], [0x00021431, 1, 2, 3])
        self.assertEqual(base.lengths[0], 512)
        eco = decode(superblock, FORMAT_RGBA8888, 0, REVISION_ECO)
        self.assertEqual(eco.lengths[0], 116 + 16 * 9)

    def test_size_check_by_revision(self):
        block = SubBlock(mode=MODE_MIDPOINT, widths=(3, 3, 3, 3), revision=REVISION_ECO)
        for size in (0, 40, 64, 65, 96):
            sizes = [size] + [7] * 15
            superblock = self.one_block(block, sizes)
            eco = decode(superblock, FORMAT_RGBA8888, 0, REVISION_ECO)
            self.assertNotIn(FLAG_RAW_SIZE, eco.flags, size)
            base = decode(superblock, FORMAT_RGBA8888, 0, REVISION_BASE)
            self.assertEqual(FLAG_RAW_SIZE in base.flags, size != 64, size)

    def test_width_clamp(self):
        residuals = [[-1000, 0, 0, 0]] + [[0, 0, 0, 0] for _ in range(15)]
        wide = SubBlock(mode=MODE_MIDPOINT, widths=(14, 0, 0, 0), residuals=residuals,
                        revision=REVISION_ECO)
        eleven = SubBlock(mode=MODE_MIDPOINT, widths=(11, 0, 0, 0), residuals=residuals,
                          revision=REVISION_ECO)
        first = decode(self.one_block(wide), revision=REVISION_ECO)
        second = decode(self.one_block(eleven), revision=REVISION_ECO)
        self.assertEqual(first.flags, {FLAG_WIDTH})
        self.assertEqual(second.flags, set())
        self.assertEqual((first.pixels, first.lengths), (second.pixels, second.lengths))
        self.assertEqual(first.lengths[0], 116 + 16 * 11)

    def test_encoder_round_trip(self):
        rng = random.Random(7)
        for fmt in (FORMAT_RGBA8888, FORMAT_RGB101010A2):
            pixels = smooth_pixels(rng, fmt)
            lossless = encode_pixels(pixels, fmt, 0, [MODE_MIDPOINT] * 16,
                                     revision=REVISION_ECO)
            self.assertEqual(decode(lossless, fmt, 0, REVISION_ECO).pixels, pixels)
            for shift in (1, 2, 3):
                qtable = int(f"{shift:x}" * 16, 16)
                superblock = encode_pixels(pixels, fmt, qtable, [MODE_MIDPOINT] * 16,
                                           revision=REVISION_ECO)
                decoded = decode(superblock, fmt, qtable, REVISION_ECO)
                self.assertEqual(decoded.flags, set())
                for original, result in zip(pixels, decoded.pixels):
                    for a, b in zip(unpack_pixel(original, fmt), unpack_pixel(result, fmt)):
                        self.assertLessEqual(abs(a - b), 1 << (shift - 1), (fmt, shift))

    def test_truncating_encoder(self):
        pixels = [pack_pixel([9, 9, 9, 9], FORMAT_RGBA8888)] * 15 + \
            [pack_pixel([21, 9, 9, 9], FORMAT_RGBA8888)]
        block = fit_subblock(pixels, FORMAT_RGBA8888, MODE_MIDPOINT, qtable=3, qindex=0,
                             revision=REVISION_ECO)
        # Errors 0 and 12 at q = 3 truncate to 0 and 1 and decode to 4 and 12
        self.assertEqual(block.residuals[15][0] - block.residuals[0][0], 1)

    def test_sized_superblocks(self):
        rng = random.Random(8)
        for words in range(1, 33):
            superblock = sized_superblock(rng, words, modes=ALL_MODES, widest=words >= 12,
                                          revision=REVISION_ECO)
            decoded = decode(superblock, rng.randrange(2), rng.getrandbits(64), REVISION_ECO)
            self.assertEqual(decoded.words, words)
            self.assertEqual(decoded.flags, set())

    def test_command_model_revision(self):
        with self.assertRaises(ValueError):
            CommandModel(lambda address: 0, revision="mode11")
        self.assertEqual(CommandModel(lambda address: 0).revision, REVISION_BASE)


class Vectors(unittest.TestCase):
    def test_committed_cases_decode_again(self):
        for name in ("resets", "config", "errors"):
            self.assertEqual(check_case(os.path.join(CASES, name)), [], name)

    def test_committed_eco_cases_decode_again(self):
        for name in ("random", "resets"):
            self.assertEqual(gen_eco_vectors.check_case(os.path.join(ECO_CASES, name)), [], name)


if __name__ == "__main__":
    unittest.main()
