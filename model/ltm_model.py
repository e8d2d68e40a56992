# =============================================================================
# ltm_model.py
# Bit-exact reference model of Prase-LTM
# =============================================================================

import math

# -----------------------------------------------------------------------------
# Beat codes, targets and register map
# -----------------------------------------------------------------------------

PIXEL    = 0
START    = 1
CONFIG   = 2
RESERVED = 3

ERROR_LINE      = 1
ERROR_TRUNCATED = 2
ERROR_OUTSIDE   = 4
ERROR_BAD_BEAT  = 8

TARGET_REGISTERS = 0
TARGET_LOG2_ALL  = 7
TARGET_EXP2_ALL  = 8

ADDRESS_WIDTH   = 0
ADDRESS_HEIGHT  = 1
ADDRESS_COMMAND = 2
ADDRESS_VC      = 8
ADDRESS_HC      = 16
ADDRESS_CURVE   = 32

VTAPS_HALF  = 6
TABLE_WORDS = 64
CURVE_WORDS = 16

RESET_WIDTH  = 512
RESET_HEIGHT = 2160
RESET_CURVE  = 1024


# -----------------------------------------------------------------------------
# Rounding and saturation
# -----------------------------------------------------------------------------

def shift_round(value, bits):
    # Python's >> floors, so signed values round half up the same way.
    return (value + (1 << (bits - 1))) >> bits


def clamp(value, low, high):
    return max(low, min(high, value))


def signed12(value):
    value &= 0xfff
    return value - 0x1000 if value & 0x800 else value


# -----------------------------------------------------------------------------
# Intensity
# -----------------------------------------------------------------------------

def intensity(r, g, b):
    return min(1023, shift_round(max(r, g, b), 2))


# -----------------------------------------------------------------------------
# Vertical filter
# -----------------------------------------------------------------------------

def vertical_sum(rows, vc):
    """rows holds the intensities of rows c-6 to c+6, vc holds vc0 to vc6."""
    centre = VTAPS_HALF
    total = vc[0] * rows[centre]
    for k in range(1, VTAPS_HALF + 1):
        total += vc[k] * (rows[centre + k] + rows[centre - k])
    return min(4095, shift_round(total, 6))


# -----------------------------------------------------------------------------
# Horizontal filter
# -----------------------------------------------------------------------------

def horizontal_sum(values, hc):
    """values holds V of columns x-h to x+h, hc holds hc0 to hch."""
    half = len(hc) - 1
    total = hc[0] * values[half]
    for d in range(1, half + 1):
        total += hc[d] * (values[half + d] + values[half - d])
    return min(1023, shift_round(total, 10))


# -----------------------------------------------------------------------------
# Weighting curve
# -----------------------------------------------------------------------------

def curve_word(base, slope):
    return ((slope & 0xfff) << 12) | (base & 0xfff)


def exponent(illum, curve):
    """curve holds the 16 register words, slope in 23:12 and base in 11:0."""
    word = curve[illum >> 6]
    base = word & 0xfff
    slope = signed12(word >> 12)
    fraction = illum & 0x3f
    return clamp(base + shift_round(slope * fraction, 6), 0, 4095)


# -----------------------------------------------------------------------------
# Channel
# -----------------------------------------------------------------------------

def table_word(base, slope):
    return ((base & 0xffff) << 12) | (slope & 0xfff)


def channel(x, g, log2_table, exp2_table):
    if x == 0:
        return 0

    # log2
    lead = x.bit_length() - 1
    q = (x << (11 - lead)) & 0x7ff
    index = q >> 5
    rest = q & 0x1f
    word = log2_table[index]
    m = min(65535, (word >> 12) + shift_round((word & 0xfff) * rest, 5))
    log_value = 4096 * (12 - lead) - shift_round(m, 4)

    # scale by the exponent
    y = shift_round(g * log_value, 10)
    n = y >> 12
    index = (y >> 6) & 0x3f
    rest = y & 0x3f

    # exp2
    word = exp2_table[index]
    e = max(0, (word >> 12) - shift_round((word & 0xfff) * rest, 6))
    return min(4095, shift_round(e, n + 3))


def standard_tables():
    """Return the standard (log2_table, exp2_table) as 28-bit words."""
    log_base = [math.floor(65536 * math.log2(1 + i / 64) + 0.5) for i in range(64)]
    log_base.append(65536)
    exp_base = [math.floor(32768 * 2 ** (-j / 64) + 0.5) for j in range(64)]
    exp_base.append(16384)
    log2_table = [table_word(log_base[i], log_base[i + 1] - log_base[i])
                  for i in range(64)]
    exp2_table = [table_word(exp_base[j], exp_base[j] - exp_base[j + 1])
                  for j in range(64)]
    return log2_table, exp2_table


# -----------------------------------------------------------------------------
# Frame arithmetic
# -----------------------------------------------------------------------------

def split_rgb(word):
    return (word >> 24) & 0xfff, (word >> 12) & 0xfff, word & 0xfff


def join_rgb(r, g, b):
    return (r << 24) | (g << 12) | b


def illumination(image, width, height, vc, hc):
    """Return A for every pixel of a raster list of RGB words."""
    # Clamped row and column indices stand for the twelve-copy row 0 write, the
    # flush rows and the line tags of the hardware.
    half = len(hc) - 1
    level = [intensity(*split_rgb(word)) for word in image]

    vertical = []
    for row in range(height):
        rows = [clamp(row + k, 0, height - 1) * width
                for k in range(-VTAPS_HALF, VTAPS_HALF + 1)]
        for column in range(width):
            vertical.append(vertical_sum([level[start + column] for start in rows], vc))

    result = []
    for row in range(height):
        line = vertical[row * width:(row + 1) * width]
        for column in range(width):
            values = [line[clamp(column + d, 0, width - 1)]
                      for d in range(-half, half + 1)]
            result.append(horizontal_sum(values, hc))
    return result


class TableNotLoaded(Exception):
    pass


def tone_map(image, width, height, vc, hc, curve, log2_tables, exp2_tables):
    """Return the output RGB words of one complete frame."""
    result = []
    for word, illum in zip(image, illumination(image, width, height, vc, hc)):
        g = exponent(illum, curve)
        out = []
        for colour, x in enumerate(split_rgb(word)):
            try:
                out.append(channel(x, g, log2_tables[colour], exp2_tables[colour]))
            except TypeError:
                raise TableNotLoaded("frame reads a table word that was never written")
        result.append(join_rgb(*out))
    return result


# -----------------------------------------------------------------------------
# Block model
# -----------------------------------------------------------------------------

class Frame:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = []

    def complete(self):
        return len(self.pixels) == self.width * self.height


class LtmModel:
    """Beat-level model of the block. Tables start unwritten and survive reset()."""

    def __init__(self, htaps):
        if htaps % 2 == 0 or not 9 <= htaps <= 21:
            raise ValueError("HTAPS must be odd, 9 to 21")
        self.htaps = htaps
        self.half = (htaps - 1) // 2
        self.log2_tables = [[None] * TABLE_WORDS for _ in range(3)]
        self.exp2_tables = [[None] * TABLE_WORDS for _ in range(3)]
        self.reset()

    def reset(self):
        self.width = RESET_WIDTH
        self.height = RESET_HEIGHT
        self.vc = [0] * (VTAPS_HALF + 1)
        self.hc = [0] * (self.half + 1)
        self.curve = [RESET_CURVE] * CURVE_WORDS
        self.status_error = 0
        self.packet_open = False
        self.target = 0
        self.address = 0
        self.frame = None

    # beats in transfer order
    def process(self, beats):
        """Return (output beats, status_error, [(W, H) of each output frame])."""
        outputs = []
        geometries = []
        for tuser, tlast, tdata in beats:
            self.beat(tuser, tlast, tdata, outputs, geometries)
        return outputs, self.status_error, geometries

    def beat(self, tuser, tlast, tdata, outputs, geometries):
        if self.packet_open and tuser != CONFIG:
            self.packet_open = False
            self.status_error |= ERROR_BAD_BEAT

        # frame state
        if self.frame is not None:
            if tuser == PIXEL:
                self.add_pixel(tlast, tdata, outputs, geometries)
                return
            if tuser == RESERVED:
                self.status_error |= ERROR_BAD_BEAT
                return
            self.status_error |= ERROR_TRUNCATED
            self.fill()
            self.finish(outputs, geometries)

        # idle state
        if tuser == START:
            self.frame = Frame(self.width, self.height)
            self.add_pixel(tlast, tdata, outputs, geometries)
        elif tuser == PIXEL:
            self.status_error |= ERROR_OUTSIDE
        elif tuser == CONFIG:
            self.config_beat(tlast, tdata)
        else:
            self.status_error |= ERROR_BAD_BEAT

    # frames
    def add_pixel(self, tlast, tdata, outputs, geometries):
        frame = self.frame
        column = len(frame.pixels) % frame.width
        if bool(tlast) != (column == frame.width - 1):
            self.status_error |= ERROR_LINE
        frame.pixels.append(tdata & 0xfffffffff)
        if frame.complete():
            self.finish(outputs, geometries)

    def fill(self):
        frame = self.frame
        missing = frame.width * frame.height - len(frame.pixels)
        frame.pixels.extend([frame.pixels[-1]] * missing)

    def finish(self, outputs, geometries):
        frame = self.frame
        self.frame = None
        words = tone_map(frame.pixels, frame.width, frame.height, self.vc, self.hc,
                         self.curve, self.log2_tables, self.exp2_tables)
        for index, word in enumerate(words):
            column = index % frame.width
            tuser = START if index == 0 else PIXEL
            outputs.append((tuser, int(column == frame.width - 1), word))
        geometries.append((frame.width, frame.height))

    # configuration packets
    def config_beat(self, tlast, tdata):
        if not self.packet_open:
            self.target = (tdata >> 32) & 0xf
            self.address = tdata & 0xff
            if self.target > TARGET_EXP2_ALL:
                self.status_error |= ERROR_BAD_BEAT
            self.packet_open = not tlast
            return

        if self.target <= TARGET_EXP2_ALL:
            self.write(self.target, self.address, tdata & 0xfffffff)
        self.address += 1
        if tlast:
            self.packet_open = False

    def write(self, target, address, data):
        if target == TARGET_REGISTERS:
            self.write_register(address, data)
            return
        if address >= TABLE_WORDS:
            self.status_error |= ERROR_BAD_BEAT
            return
        if target == TARGET_LOG2_ALL:
            for table in self.log2_tables:
                table[address] = data
        elif target == TARGET_EXP2_ALL:
            for table in self.exp2_tables:
                table[address] = data
        elif target % 2:
            self.log2_tables[(target - 1) // 2][address] = data
        else:
            self.exp2_tables[(target - 1) // 2][address] = data

    def write_register(self, address, data):
        if address == ADDRESS_WIDTH:
            value = data & 0x3ff
            if value % 2 == 0 and 32 <= value <= 512:
                self.width = value
            else:
                self.status_error |= ERROR_BAD_BEAT
        elif address == ADDRESS_HEIGHT:
            value = data & 0x1fff
            if 16 <= value <= 4096:
                self.height = value
            else:
                self.status_error |= ERROR_BAD_BEAT
        elif address == ADDRESS_COMMAND:
            if data & 1:
                self.status_error = 0
        elif ADDRESS_VC <= address <= ADDRESS_VC + VTAPS_HALF:
            self.vc[address - ADDRESS_VC] = data & 0xff
        elif ADDRESS_HC <= address <= ADDRESS_HC + self.half:
            self.hc[address - ADDRESS_HC] = data & 0xff
        elif ADDRESS_CURVE <= address < ADDRESS_CURVE + CURVE_WORDS:
            self.curve[address - ADDRESS_CURVE] = data & 0xffffff
        else:
            self.status_error |= ERROR_BAD_BEAT


def run(beats, htaps):
    """Model a stream from reset, with tables unwritten."""
    return LtmModel(htaps).process(beats)
