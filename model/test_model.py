#!/usr/bin/env python3
# =============================================================================
# test_model.py
# Self-test of the Prase-LTM reference model
# =============================================================================

import sys

import ltm_model as m

HTAPS = 13
failures = []


def check(condition, text):
    if not condition:
        failures.append(text)


# -----------------------------------------------------------------------------
# Arithmetic figures
# -----------------------------------------------------------------------------

def test_intensity():
    for value in (4095, 4094, 4093):
        check(m.intensity(value, 0, 0) == 1023, f"intensity of {value} is not 1023")
        check(m.intensity(0, value, 17) == 1023, f"intensity of G {value} is not 1023")
    check(m.intensity(0, 0, 0) == 0, "intensity of black is not 0")
    check(m.intensity(5, 1, 2) == 1, "intensity of 5 is not 1")
    check(m.intensity(6, 0, 0) == 2, "intensity of 6 does not round up")


def test_flat_filters():
    vc = [44, 37, 29, 19, 11, 6, 4]
    hc = [42, 38, 30, 20, 11, 6, 2]
    check(vc[0] + 2 * sum(vc[1:]) == 256 and hc[0] + 2 * sum(hc[1:]) == 256,
          "test coefficients do not sum to 256")
    for level in (0, 1, 2, 511, 1000, 1023):
        v = m.vertical_sum([level] * 13, vc)
        check(v == 4 * level, f"flat V of I = {level} is {v}")
        a = m.horizontal_sum([v] * HTAPS, hc)
        check(a == level, f"flat A of I = {level} is {a}")


def test_saturation():
    sum257 = [45, 37, 29, 19, 11, 6, 4]
    all255 = [255] * 7
    check(m.vertical_sum([1023] * 13, sum257) == 4095, "V with sum 257 does not saturate")
    check(m.vertical_sum([1023] * 13, all255) == 4095, "V with all 255 does not saturate")
    check(m.horizontal_sum([4095] * HTAPS, sum257) == 1023, "A with sum 257 does not saturate")
    check(m.horizontal_sum([4095] * HTAPS, all255) == 1023, "A with all 255 does not saturate")
    sum255 = [43, 37, 29, 19, 11, 6, 4]
    check(m.vertical_sum([1023] * 13, sum255) == 4076, "V with sum 255 is wrong")
    check(m.horizontal_sum([4095] * HTAPS, sum255) == 1020, "A with sum 255 is wrong")


def test_curve():
    flat = [m.RESET_CURVE] * 16
    check(all(m.exponent(a, flat) == 1024 for a in range(1024)), "reset curve is not 1.0")
    falling = [m.curve_word(0, -2048)] * 16
    check(m.exponent(63, falling) == 0, "curve does not clamp at 0")
    rising = [m.curve_word(4095, 2047)] * 16
    check(m.exponent(1023, rising) == 4095, "curve does not clamp at 4095")
    ramp = [m.curve_word(512 + 64 * s, -64) for s in range(16)]
    check(m.exponent(5 * 64 + 32, ramp) == 512 + 320 - 32, "negative slope is wrong")
    check(m.exponent(5 * 64 + 1, ramp) == 512 + 320 - 1, "signed rounding is wrong")


def test_channel():
    log2_table, exp2_table = m.standard_tables()
    check(all(abs(m.channel(x, 1024, log2_table, exp2_table) - x) <= 2
              for x in range(4096)), "g = 1.0 is not within 2 LSB")
    check(all(m.channel(0, g, log2_table, exp2_table) == 0 for g in range(0, 4096, 7)),
          "x = 0 does not give 0")

    # n = y >> 12 is at least 14 from g = 1195 at x = 1 and g = 1304 at x = 2
    check(all(m.channel(1, g, log2_table, exp2_table) == 0 for g in range(1195, 4096)),
          "n >= 14 does not give 0 at x = 1")
    check(all(m.channel(2, g, log2_table, exp2_table) == 0 for g in range(1304, 4096)),
          "n >= 14 does not give 0 at x = 2")
    check(m.channel(4095, 0, log2_table, exp2_table) == 4095, "g = 0 does not give 4095")
    check(m.channel(1024, 512, log2_table, exp2_table) == 2048, "square root of 1/4 is wrong")


def test_tables():
    log2_table, exp2_table = m.standard_tables()
    check(log2_table[0] == (0 << 12 | 1466), "log2 word 0 is wrong")
    check(exp2_table[0] == (32768 << 12 | 353), "exp2 word 0 is wrong")
    check(log2_table[32] >> 12 == 38336, "log2 base 32 is wrong")
    check(exp2_table[32] >> 12 == 23170, "exp2 base 32 is wrong")
    check((log2_table[63] >> 12) + (log2_table[63] & 0xfff) == 65536, "log2 end is wrong")
    check((exp2_table[63] >> 12) - (exp2_table[63] & 0xfff) == 16384, "exp2 end is wrong")


# -----------------------------------------------------------------------------
# Beats
# -----------------------------------------------------------------------------

def packet(target, start, words):
    beats = [(m.CONFIG, int(not words), target << 32 | start)]
    beats += [(m.CONFIG, int(i == len(words) - 1), w) for i, w in enumerate(words)]
    return beats


def frame(width, height, pixels, last_pixel=None):
    beats = []
    for index in range(width * height if last_pixel is None else last_pixel + 1):
        column = index % width
        tuser = m.START if index == 0 else m.PIXEL
        beats.append((tuser, int(column == width - 1), pixels(index)))
    return beats


def setup(width=32, height=16):
    log2_table, exp2_table = m.standard_tables()
    return (packet(0, 0, [width, height])
            + packet(0, 8, [44, 37, 29, 19, 11, 6, 4])
            + packet(0, 16, [42, 38, 30, 20, 11, 6, 2])
            + packet(7, 0, log2_table) + packet(8, 0, exp2_table))


def test_passthrough_frame():
    pixels = lambda i: m.join_rgb((i * 7) % 4096, (i * 13) % 4096, (i * 29) % 4096)
    outputs, status, frames = m.run(setup() + frame(32, 16, pixels), HTAPS)
    check(status == 0, "clean frame sets status_error")
    check(frames == [(32, 16)], "clean frame geometry is wrong")
    check(len(outputs) == 512, "clean frame pixel count is wrong")
    check(outputs[0][0] == m.START and all(o[0] == m.PIXEL for o in outputs[1:]),
          "TUSER of the output is wrong")
    check(all(o[1] == int(i % 32 == 31) for i, o in enumerate(outputs)),
          "TLAST of the output is wrong")
    check(all(all(abs(a - b) <= 2 for a, b in zip(m.split_rgb(o[2]), m.split_rgb(pixels(i))))
              for i, o in enumerate(outputs)), "reset curve does not pass the input")


def test_register_faults():
    model = m.LtmModel(HTAPS)
    check((model.width, model.height) == (512, 2160), "geometry reset values are wrong")
    for address, value in ((0, 33), (0, 30), (0, 514), (1, 15), (1, 4097), (3, 0), (15, 0),
                           (16 + 7, 0), (48, 0)):
        model.reset()
        model.process(packet(0, address, [value]))
        check(model.status_error == m.ERROR_BAD_BEAT, f"address {address} value {value} passes")
        check((model.width, model.height) == (512, 2160), "bad value was written")
    model.reset()
    model.process(packet(0, 0, [0x4000 | 64, 16]))
    check(model.width == 64 and model.status_error == 0, "bits above the field are not ignored")
    model.process(packet(7, 63, [1, 2]))
    check(model.status_error == m.ERROR_BAD_BEAT and model.log2_tables[2][63] == 1,
          "table address 64 is wrong")
    model.process(packet(0, 2, [1]))
    check(model.status_error == 0, "clear command fails")
    model.process(packet(9, 0, [1, 2, 3]))
    check(model.status_error == m.ERROR_BAD_BEAT, "reserved target passes")
    model.process(packet(0, 1, [16, 1, 0]))
    check(model.status_error == m.ERROR_BAD_BEAT, "fault after clear is lost")
    model.process(packet(0, 1, [4097, 1]))
    check(model.status_error == 0, "clear after fault does not clear")
    model.process(packet(0, 254, [1, 2, 3]))
    check(model.status_error == m.ERROR_BAD_BEAT, "address wraps past 255")


def test_frame_faults():
    pixels = lambda i: m.join_rgb(i % 4096, 100, 4095)
    base = setup()

    beats = frame(32, 16, pixels)
    beats[40] = (m.PIXEL, 1, beats[40][2])
    _, status, _ = m.run(base + beats, HTAPS)
    check(status == m.ERROR_LINE, "early TLAST passes")

    beats = frame(32, 16, pixels)
    beats[63] = (m.PIXEL, 0, beats[63][2])
    _, status, _ = m.run(base + beats, HTAPS)
    check(status == m.ERROR_LINE, "late TLAST passes")

    cut = frame(32, 16, pixels, last_pixel=100)
    outputs, status, frames = m.run(base + cut + frame(32, 16, pixels), HTAPS)
    check(status == m.ERROR_TRUNCATED and frames == [(32, 16)] * 2, "start of frame cut fails")
    check(all(o[2] == pixels(100) for o in outputs[101:512]), "fill is not the last pixel")

    single = frame(32, 16, pixels, last_pixel=0)
    outputs, status, frames = m.run(base + single + packet(0, 2, [0]), HTAPS)
    check(status == m.ERROR_TRUNCATED and len(outputs) == 512, "packet cut fails")

    stray = [(m.PIXEL, 0, 5)]
    _, status, _ = m.run(base + frame(32, 16, pixels) + stray, HTAPS)
    check(status == m.ERROR_OUTSIDE, "pixel outside a frame passes")

    beats = frame(32, 16, pixels)
    outputs, status, _ = m.run(base + beats[:70] + [(m.RESERVED, 0, 0)] + beats[70:], HTAPS)
    check(status == m.ERROR_BAD_BEAT and len(outputs) == 512, "reserved code in a frame fails")

    broken = packet(0, 32, [m.curve_word(100, 0), m.curve_word(100, 0)])[:-1]
    outputs, status, _ = m.run(base + broken + frame(32, 16, pixels), HTAPS)
    check(status == m.ERROR_BAD_BEAT and len(outputs) == 512, "broken packet fails")


def test_reset_keeps_tables():
    model = m.LtmModel(HTAPS)
    model.process(setup())
    model.reset()
    check(model.vc == [0] * 7 and model.curve == [1024] * 16, "reset does not clear registers")
    check(model.log2_tables[0] == m.standard_tables()[0], "reset clears the tables")
    try:
        m.run(packet(0, 0, [32, 16]) + frame(32, 16, lambda i: 5), HTAPS)
        check(False, "unwritten table is read without error")
    except m.TableNotLoaded:
        pass


for test in (test_intensity, test_flat_filters, test_saturation, test_curve, test_channel,
             test_tables, test_passthrough_frame, test_register_faults, test_frame_faults,
             test_reset_keeps_tables):
    test()

for text in failures:
    print("FAIL", text)
print("model self-test", "failed" if failures else "passed")
sys.exit(1 if failures else 0)
