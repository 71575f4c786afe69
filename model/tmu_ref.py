#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field

MASK64 = (1 << 64) - 1
BASE_MASK = (1 << 58) - 1
PIPES = 4
SLOTS = 8
REQ_LANE_W = 48
RES_LANE_W = 40

OP_IDLE = 0
OP_SAMPLE = 1
OP_CONFIG = 2
OP_RESERVED = 3

KIND_BEAT = 0x01
KIND_RESULT = 0x02
KIND_RESET = 0x03
KIND_COUNT = 0x04
KIND_GAP = 0x05
KIND_WAIT = 0x06
KIND_WINDOW = 0x07
KIND_PROBE = 0x08
KIND_HOLD = 0x09
KIND_END = 0xFF

STANDARD_WEIGHTS = (0, 3, 5, 8)
PUNCH_WEIGHTS = (0, 4, 4, 8)


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


# REQUEST LANES

@dataclass(frozen=True)
class Lane:
    op: int
    tag: int
    slot: int
    u: int
    v: int


def parse_lane(req_data, index):
    word = bits(req_data, REQ_LANE_W * index + REQ_LANE_W - 1, REQ_LANE_W * index)
    return Lane(op=bits(word, 47, 46), tag=bits(word, 45, 39), slot=bits(word, 38, 36),
                v=bits(word, 35, 18), u=bits(word, 17, 0))


def pack_lane(lane):
    assert 0 <= lane.op < 4 and 0 <= lane.tag < 128 and 0 <= lane.slot < SLOTS
    assert 0 <= lane.u < (1 << 18) and 0 <= lane.v < (1 << 18)
    return (lane.op << 46) | (lane.tag << 39) | (lane.slot << 36) | (lane.v << 18) | lane.u


def pack_beat(lanes):
    assert len(lanes) == PIPES
    req_data = 0
    for index, lane in enumerate(lanes):
        req_data |= pack_lane(lane) << (REQ_LANE_W * index)
    return req_data


def is_config_beat(req_data):
    return bits(req_data, 47, 46) == OP_CONFIG


# DESCRIPTORS

@dataclass(frozen=True)
class Descriptor:
    base: int = 0
    log2_width: int = 3
    log2_height: int = 3
    clamp_u: bool = False
    clamp_v: bool = False

    @property
    def width(self):
        return 1 << self.log2_width

    @property
    def height(self):
        return 1 << self.log2_height

    def legal(self):
        return 3 <= self.log2_width <= 11 and 3 <= self.log2_height <= 11


RESET_DESCRIPTOR = Descriptor()


def parse_config(req_data):
    base = bits(req_data, 35, 0) | (bits(req_data, 69, 48) << 36)
    descriptor = Descriptor(base=base, log2_width=bits(req_data, 73, 70),
                            log2_height=bits(req_data, 77, 74),
                            clamp_u=bool(bits(req_data, 78, 78)), clamp_v=bool(bits(req_data, 79, 79)))
    return bits(req_data, 38, 36), descriptor


# Bits outside the decoded fields are don't-care. The generator fills them with junk to
# show that they are ignored, so the junk mask must leave every decoded field alone.
CONFIG_FIELD_MASK = ((1 << 80) - 1) & ~(((1 << 7) - 1) << 39)


def pack_config(slot, descriptor, junk=0):
    assert 0 <= slot < SLOTS and 0 <= descriptor.base <= BASE_MASK
    req_data = bits(descriptor.base, 35, 0)
    req_data |= slot << 36
    req_data |= OP_CONFIG << 46
    req_data |= bits(descriptor.base, 57, 36) << 48
    req_data |= descriptor.log2_width << 70
    req_data |= descriptor.log2_height << 74
    req_data |= int(descriptor.clamp_u) << 78
    req_data |= int(descriptor.clamp_v) << 79
    return req_data | (junk & ~CONFIG_FIELD_MASK & ((1 << 192) - 1))


# TEXEL COORDINATES AND LOW-RESOLUTION PAIR

@dataclass(frozen=True)
class Axis:
    texel0: int      # after wrap or clamp
    texel1: int
    fraction: int    # 0..127
    block0: int      # low-resolution pair, b mod blocks and (b + 1) mod blocks
    block1: int
    weight0: int     # 0..4, weight of block1 in the upscale of texel0
    weight1: int
    select0: int     # 0 when texel0 lies in block0, 1 in block1
    select1: int


def axis_taps(coord, log2_size, clamp):
    size = 1 << log2_size
    blocks = size >> 2
    x = coord - 64
    texel0 = x >> 7
    fraction = x & 127
    texel1 = texel0 + 1
    if clamp:
        texel0 = min(max(texel0, 0), size - 1)
        texel1 = min(max(texel1, 0), size - 1)
    else:
        texel0 &= size - 1
        texel1 &= size - 1

    low = (texel0 - 2) >> 2
    block0 = low % blocks
    block1 = (low + 1) % blocks
    weight0 = (texel0 - 2 - 4 * low) % size
    weight1 = (texel1 - 2 - 4 * low) % size
    assert 0 <= weight0 <= 3 and 0 <= weight1 <= 4

    selects = []
    for texel, weight in ((texel0, weight0), (texel1, weight1)):
        own = texel >> 2
        assert own in (block0, block1)
        select = 0 if own == block0 else 1
        assert select == int(weight >= 2)
        selects.append(select)
    return Axis(texel0, texel1, fraction, block0, block1, weight0, weight1, selects[0], selects[1])


# GROUP ADDRESSING

def twiddle(gx, gy, log2_width, log2_height):
    interleaved = min(log2_width, log2_height) - 3
    address = 0
    for i in range(interleaved):
        address |= ((gy >> i) & 1) << (2 * i)
        address |= ((gx >> i) & 1) << (2 * i + 1)
    return address | (((gx | gy) >> interleaved) << (2 * interleaved))


def group_address(descriptor, gx, gy):
    assert 0 <= gx < descriptor.width >> 3 and 0 <= gy < descriptor.height >> 3
    offset = twiddle(gx, gy, descriptor.log2_width, descriptor.log2_height)
    return (descriptor.base + offset) & BASE_MASK


def group_key(slot, gx, gy):
    return (slot << 16) | (gy << 8) | gx


def cache_set(gx, gy):
    return ((gy & 7) << 3) | (gx & 7)


def parity_bank(bx, by):
    return 2 * (bx & 1) + (by & 1)


# FILL CONTENT

def splitmix64(value):
    z = (value + 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def fill_block(address, bank):
    return splitmix64((address * 4 + bank) & MASK64)


def fill_data(address):
    data = 0
    for bank in range(4):
        data |= fill_block(address, bank) << (64 * bank)
    return data


def texture_block(descriptor, bx, by):
    return fill_block(group_address(descriptor, bx >> 1, by >> 1), parity_bank(bx, by))


# BLOCK UNPACK

def expand(value, width):
    if width == 5:
        return value
    if width == 4:
        return (value << 1) | (value >> 3)
    if width == 3:
        return (value << 2) | (value >> 1)
    raise ValueError(width)


def unpack(block):
    """Colour A and colour B of a block as (alpha 0..15, red, green, blue 0..31)."""
    if bits(block, 47, 47):
        colour_a = (15, bits(block, 46, 42), bits(block, 41, 37), expand(bits(block, 36, 33), 4))
    else:
        colour_a = (bits(block, 46, 44) << 1, expand(bits(block, 43, 40), 4),
                    expand(bits(block, 39, 36), 4), expand(bits(block, 35, 33), 3))
    if bits(block, 63, 63):
        colour_b = (15, bits(block, 62, 58), bits(block, 57, 53), bits(block, 52, 48))
    else:
        colour_b = (bits(block, 62, 60) << 1, expand(bits(block, 59, 56), 4),
                    expand(bits(block, 55, 52), 4), expand(bits(block, 51, 48), 4))
    return colour_a, colour_b


def modulation_bits(block, column, row):
    position = 4 * row + column
    return bits(block, 2 * position + 1, 2 * position)


def punch_through(block):
    return bits(block, 32, 32) == 1


# UPSCALE, MODULATION, FILTER

def upscale(colours, wx, wy):
    """colours = (c00, c10, c01, c11), each (a, r, g, b); result per channel, RGB 0..496, alpha 0..240."""
    c00, c10, c01, c11 = colours
    factors = ((4 - wx) * (4 - wy), wx * (4 - wy), (4 - wx) * wy, wx * wy)
    return tuple(sum(f * c[channel] for f, c in zip(factors, (c00, c10, c01, c11)))
                 for channel in range(4))


def modulate(colour_a, colour_b, modulation, punch):
    weight = (PUNCH_WEIGHTS if punch else STANDARD_WEIGHTS)[modulation]
    blend = [pa * (8 - weight) + pb * weight for pa, pb in zip(colour_a, colour_b)]
    alpha = (blend[0] >> 3) + (blend[0] >> 7)
    if punch and modulation == 2:
        alpha = 0
    red, green, blue = ((c >> 4) + (c >> 9) for c in blend[1:])
    return (alpha, red, green, blue)


def bilinear(t00, t10, t01, t11, fu, fv):
    result = []
    for channel in range(4):
        h0 = t00[channel] * (128 - fu) + t10[channel] * fu
        h1 = t01[channel] * (128 - fu) + t11[channel] * fu
        r = h0 * (128 - fv) + h1 * fv
        result.append((r + 8192) >> 14)
    return tuple(result)


def argb_word(channels):
    alpha, red, green, blue = channels
    assert all(0 <= c <= 255 for c in channels)
    return (alpha << 24) | (red << 16) | (green << 8) | blue


# ONE SAMPLE

@dataclass
class Sample:
    descriptor: Descriptor
    u: int
    v: int
    x: Axis = None
    y: Axis = None
    blocks: tuple = ()            # n00, n10, n01, n11 as 64-bit words
    block_coords: tuple = ()      # (bx, by) of n00, n10, n01, n11
    texels: tuple = ()            # t00, t10, t01, t11 as (a, r, g, b)
    modulation: tuple = ()
    punch: tuple = ()
    argb: int = 0
    groups: list = field(default_factory=list)   # distinct (gx, gy) in first-use order


def sample(descriptor, u, v, fetch=None):
    if not descriptor.legal():
        raise ValueError("reserved texture size %r" % (descriptor,))
    if (descriptor.clamp_u and u >= descriptor.width * 128) or (descriptor.clamp_v and v >= descriptor.height * 128):
        raise ValueError("clamped coordinate beyond the texture, result not specified")
    fetch = fetch or (lambda bx, by: texture_block(descriptor, bx, by))
    result = Sample(descriptor, u, v)
    x = axis_taps(u, descriptor.log2_width, descriptor.clamp_u)
    y = axis_taps(v, descriptor.log2_height, descriptor.clamp_v)
    result.x, result.y = x, y

    coords = ((x.block0, y.block0), (x.block1, y.block0), (x.block0, y.block1), (x.block1, y.block1))
    blocks = tuple(fetch(bx, by) for bx, by in coords)
    result.block_coords, result.blocks = coords, blocks
    for bx, by in coords:
        if (bx >> 1, by >> 1) not in result.groups:
            result.groups.append((bx >> 1, by >> 1))

    unpacked = [unpack(block) for block in blocks]
    colours_a = tuple(c[0] for c in unpacked)
    colours_b = tuple(c[1] for c in unpacked)

    # texel (i, j): column i from x, row j from y
    texels, modulation, punch = [], [], []
    for j in (0, 1):
        for i in (0, 1):
            wx = (x.weight0, x.weight1)[i]
            wy = (y.weight0, y.weight1)[j]
            column = ((x.texel0, x.texel1)[i]) & 3
            row = ((y.texel0, y.texel1)[j]) & 3
            own = blocks[(x.select0, x.select1)[i] + 2 * (y.select0, y.select1)[j]]
            m = modulation_bits(own, column, row)
            p = punch_through(own)
            texels.append(modulate(upscale(colours_a, wx, wy), upscale(colours_b, wx, wy), m, p))
            modulation.append(m)
            punch.append(p)
    result.texels, result.modulation, result.punch = tuple(texels), tuple(modulation), tuple(punch)
    result.argb = argb_word(bilinear(*texels, x.fraction, y.fraction))
    return result


# PORT LEVEL

def pack_result_lane(tag, argb):
    return (1 << 39) | (tag << 32) | argb


@dataclass
class LaneResult:
    lane: int
    slot: int
    sample: Sample
    addresses: list


class Tmu:
    def __init__(self):
        self.reset()

    def reset(self):
        self.slots = [RESET_DESCRIPTOR] * SLOTS
        self.addresses = set()
        self.last = []

    def beat(self, req_data):
        """Return the result beat of a request beat, or None for a configuration beat."""
        self.last = []
        if is_config_beat(req_data):
            slot, descriptor = parse_config(req_data)
            self.slots[slot] = descriptor
            return None
        res_data = 0
        for index in range(PIPES):
            lane = parse_lane(req_data, index)
            if lane.op != OP_SAMPLE:
                continue
            descriptor = self.slots[lane.slot]
            detail = sample(descriptor, lane.u, lane.v)
            addresses = [group_address(descriptor, gx, gy) for gx, gy in detail.groups]
            self.addresses.update(addresses)
            self.last.append(LaneResult(index, lane.slot, detail, addresses))
            res_data |= pack_result_lane(lane.tag, detail.argb) << (RES_LANE_W * index)
        return res_data


# CASE FILES

def read_case_text(text):
    words = []
    for line in text.splitlines():
        value = line.split("//")[0].strip()
        if value:
            words.append(int(value, 16))
    return words


def read_case(path):
    with open(path) as handle:
        return read_case_text(handle.read())


def word_fields(word):
    return bits(word, 255, 248), bits(word, 247, 192), bits(word, 191, 0)


def replay(words, trace=None):
    """Check every expected word of a case against the model. Returns a list of mismatch strings."""
    tmu = Tmu()
    errors = []
    pending = None
    for number, word in enumerate(words):
        kind, aux, payload = word_fields(word)
        if kind == KIND_BEAT:
            pending = tmu.beat(payload)
            if trace and pending is not None:
                trace(number, payload, tmu.last)
        elif kind == KIND_RESULT:
            if pending is None:
                errors.append("word %d: expected result with no beat before it" % number)
            elif payload != pending:
                errors.append("word %d: file %040x, model %040x" % (number, payload, pending))
            pending = None
        elif kind == KIND_RESET:
            tmu.reset()
            pending = None
        elif kind == KIND_COUNT:
            address = bits(payload, 57, 0)
            seen = address in tmu.addresses
            if (aux & 0xFFFF > 0) != seen:
                errors.append("word %d: count %d for %x, model has it %s" %
                              (number, aux & 0xFFFF, address, "used" if seen else "unused"))
        elif kind == KIND_END:
            return errors
    errors.append("no end word")
    return errors


def print_trace(number, req_data, lanes):
    for entry in lanes:
        s = entry.sample
        d = s.descriptor
        print("word %d lane %d slot %d  %dx%d %s/%s base %x  u %d+%d/128 v %d+%d/128" %
              (number, entry.lane, entry.slot, d.width, d.height, "clamp" if d.clamp_u else "wrap",
               "clamp" if d.clamp_v else "wrap", d.base, s.u >> 7, s.u & 127, s.v >> 7, s.v & 127))
        print("  x %s" % (s.x,))
        print("  y %s" % (s.y,))
        for name, coords, block in zip(("n00", "n10", "n01", "n11"), s.block_coords, s.blocks):
            print("  %s block %-10s %016x" % (name, coords, block))
        for name, texel, m, p in zip(("t00", "t10", "t01", "t11"), s.texels, s.modulation, s.punch):
            print("  %s argb %s m %d %s" % (name, texel, m, "punch" if p else "standard"))
        print("  result %08x  groups %s" % (s.argb, " ".join("%x" % a for a in entry.addresses)))


# SELF-TEST

def selftest():
    failures = []
    try:
        hand_worked_cases(failures)
    except Exception as error:
        failures.append("stopped by %s: %s" % (type(error).__name__, error))
    for line in failures:
        print("FAIL " + line)
    print("selftest: %d failures" % len(failures))
    return not failures


def hand_worked_cases(failures):
    def check(name, got, want):
        if got != want:
            failures.append("%s: got %r, want %r" % (name, got, want))

    # splitmix64 from a zero state and from one step of the golden gamma
    check("splitmix64(0)", splitmix64(0), 0xE220A8397B1DCDAF)
    check("splitmix64(gamma)", splitmix64(0x9E3779B97F4A7C15), 0x6E789E6AA1B965F4)
    check("fill block 0 of group 0", fill_block(0, 0), 0xE220A8397B1DCDAF)

    # request lane and configuration beat layout
    lane = Lane(op=1, tag=0x55, slot=5, u=0x2A5A5, v=0x15A5A)
    check("lane pack", pack_lane(lane), 0x6AD5696AA5A5)
    check("lane parse", parse_lane(pack_lane(lane) << 96, 2), lane)
    config = pack_config(6, Descriptor(base=0x2FEDCBA98765432, log2_width=11, log2_height=4,
                                       clamp_u=True, clamp_v=False), junk=(1 << 192) - 1)
    check("config low lane", bits(config, 79, 0), 0x52EFEDCBBFEA98765432)
    check("config parse", parse_config(config),
          (6, Descriptor(0x2FEDCBA98765432, 11, 4, True, False)))
    check("config beat", is_config_beat(config), True)

    # twiddle: square, wide and tall
    check("twiddle 32x32 (3,1)", twiddle(3, 1, 5, 5), 0b1011)
    check("twiddle 2048x16 (5,1)", twiddle(5, 1, 11, 4), 0b1011)
    check("twiddle 8x2048 (0,200)", twiddle(0, 200, 3, 11), 200)
    check("twiddle 64x256 (7,31)", twiddle(7, 31, 6, 8), 0xFF)
    check("base wraps at 58 bits", group_address(Descriptor(BASE_MASK, 4, 4), 1, 1), 2)

    # interior sample: u = 21.5 is x = 2688, texel 21 exactly, pair (4, 5)
    check("interior axis", axis_taps(21 * 128 + 64, 6, False), Axis(21, 22, 0, 4, 5, 3, 4, 1, 1))

    # clamped and wrapped right edge of a 64-texel axis at u = 63.75
    check("clamp right", axis_taps(63 * 128 + 96, 6, True), Axis(63, 63, 32, 15, 0, 1, 1, 0, 0))
    check("wrap right", axis_taps(63 * 128 + 96, 6, False), Axis(63, 0, 32, 15, 0, 1, 2, 0, 1))

    # clamped and wrapped left edge at u = 0.25
    check("clamp left", axis_taps(32, 6, True), Axis(0, 0, 96, 15, 0, 2, 2, 1, 1))
    check("wrap left", axis_taps(32, 6, False), Axis(63, 0, 96, 15, 0, 1, 2, 0, 1))

    # top of the range of a 2048 axis, u = 2048 - 1/128
    check("2048 clamp top", axis_taps(0x3FFFF, 11, True), Axis(2047, 2047, 63, 511, 0, 1, 1, 0, 0))
    check("2048 wrap top", axis_taps(0x3FFFF, 11, False), Axis(2047, 0, 63, 511, 0, 1, 2, 0, 1))

    # 8-texel axis, both texels in the one group
    check("8 wrap", axis_taps(7 * 128 + 64, 3, False), Axis(7, 0, 0, 1, 0, 1, 2, 0, 1))

    # unpack: colour A translucent ARGB3443 (5, 9, 4, 5), colour B opaque RGB555 (31, 0, 16)
    block = (1 << 63) | (31 << 58) | (0 << 53) | (16 << 48)
    block |= (0 << 47) | (5 << 44) | (9 << 40) | (4 << 36) | (5 << 33)
    check("unpack", unpack(block), ((10, 19, 8, 22), (15, 31, 0, 16)))
    opaque_a = (1 << 47) | (17 << 42) | (3 << 37) | (12 << 33)
    translucent_b = (6 << 60) | (1 << 56) | (14 << 52) | (8 << 48)
    check("unpack opaque A", unpack(opaque_a)[0], (15, 17, 3, 25))
    check("unpack translucent B", unpack(translucent_b)[1], (12, 2, 29, 17))

    # upscale at weights (1, 3) with only n10 carrying red: 31 * 1 * (4 - 3)
    colours = ((0, 0, 0, 0), (15, 31, 0, 0), (0, 0, 0, 0), (0, 0, 0, 0))
    check("upscale", upscale(colours, 1, 3), (15, 31, 0, 0))
    check("upscale flat", upscale(((15, 31, 31, 31),) * 4, 2, 3), (240, 496, 496, 496))

    # blend of the block above with itself, m = 1 standard: w = 3
    pa, pb = (160, 304, 128, 352), (240, 496, 0, 256)
    check("blend standard m1", modulate(pa, pb, 1, False), (201, 193, 41, 162))
    check("blend punch m2", modulate(pa, pb, 2, True), (0, 206, 33, 156))
    check("blend full range", modulate((240, 496, 496, 496), (0, 0, 0, 0), 0, False), (255, 255, 255, 255))

    # filter: a half step between 255 and 0 rounds to 128
    check("filter", bilinear((255,) * 4, (0,) * 4, (0,) * 4, (0,) * 4, 64, 0), (128,) * 4)
    check("filter corner", bilinear((0,) * 4, (0,) * 4, (0,) * 4, (255,) * 4, 127, 127), (251,) * 4)

    # whole sample on a texture made of that one block: texel (1, 2) of the block at fu = fv = 0
    # has modulation m = 1 and decodes to the m = 1 blend above
    flat = block | (1 << (2 * (4 * 2 + 1)))
    texel = sample(Descriptor(0, 5, 5), 5 * 128 + 64, 6 * 128 + 64, lambda bx, by: flat)
    check("flat texel", texel.argb, argb_word((201, 193, 41, 162)))
    check("flat texel groups", texel.groups, [(0, 0), (0, 1)])

    # result lane and a port-level beat on reset slots (8x8 at base 0, wrap)
    check("result lane", pack_result_lane(0x7F, 0x12345678), 0xFF12345678)
    tmu = Tmu()
    beat = pack_beat([Lane(1, 3, 0, 64, 64), Lane(0, 1, 0, 0, 0), Lane(3, 2, 0, 0, 0), Lane(2, 4, 0, 0, 0)])
    result = tmu.beat(beat)
    expected = sample(RESET_DESCRIPTOR, 64, 64).argb
    check("reset slot beat", result, pack_result_lane(3, expected))
    check("reset slot addresses", tmu.addresses, {0})
    check("config beat result", tmu.beat(pack_config(0, Descriptor(0x40, 6, 6))), None)
    check("slot written", tmu.slots[0], Descriptor(0x40, 6, 6))

    # block (3, 0) of a 16x16 texture at base 1 is bank 2 of group address 3
    check("fill order", texture_block(Descriptor(1, 4, 4), 3, 0), splitmix64(4 * (1 + 2) + 2))


def main():
    parser = argparse.ArgumentParser(description="TMU reference model")
    parser.add_argument("--selftest", action="store_true", help="run the hand-worked cases")
    parser.add_argument("--check", metavar="HEX", nargs="*", default=[],
                        help="replay case files and compare their expected results")
    parser.add_argument("--trace", metavar="HEX", help="print the decode of every sample of a case file")
    args = parser.parse_args()
    if not (args.selftest or args.check or args.trace):
        parser.error("nothing to do")

    ok = True
    if args.selftest:
        ok = selftest() and ok
    for path in args.check:
        errors = replay(read_case(path))
        for line in errors[:20]:
            print("%s: %s" % (path, line))
        print("%s: %s" % (path, "ok" if not errors else "%d mismatches" % len(errors)))
        ok = ok and not errors
    if args.trace:
        errors = replay(read_case(args.trace), trace=print_trace)
        ok = ok and not errors
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
