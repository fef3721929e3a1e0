# Reference model tests

import math

import numpy as np
import pytest

from icic_model import (DVB_T2, GUARD_FACTORS, ISDB_T, LEAKAGE_WEIGHTS, Model, bracket,
                        cancel_symbol, first_pilot, normalize, pilot_pattern, pilot_signs,
                        reference_bits, self_test, smooth)
from ofdm_signal import LinearChannel, StaticChannel, generate, mer_db
from generate_cases import dvb_t2, isdb_t, schedule

GUARD_INTERVALS = (1 / 32, 1 / 16, 1 / 8, 1 / 4, 1 / 128, 19 / 128, 19 / 256, 0)


def bits(values):
    return "".join(str(value) for value in values)


def test_reference_sequences():
    print("checking the first 24 bits of both pilot reference sequences")
    assert bits(reference_bits(DVB_T2, 24)) == "111111111110000000001100"
    assert bits(reference_bits(ISDB_T, 24)) == "111111111110000000001100"

    print("checking that 8K normal starts the DVB-T2 sequence 48 carriers in")
    signs = pilot_signs(DVB_T2, 3)[:11]
    assert bits((1 - sign) // 2 for sign in signs) == "11111110110"
    assert pilot_signs(DVB_T2, 4)[:11] == [-1] * 11


# Segment starting values D1 to D11 from ARIB STD-B31, Transmission System for
# Digital Terrestrial Television Broadcasting, section 3.13.1
ISDB_T_SEGMENT_STARTS = (
    ("mode 1", "segment 9", 108, "11011001111"),
    ("mode 1", "segment 7", 216, "01101011110"),
    ("mode 2", "segment 5", 648, "11001000010"),
    ("mode 3", "segment 5", 1296, "01110001001"),
)


@pytest.mark.parametrize("mode, segment, carrier, expected", ISDB_T_SEGMENT_STARTS)
def test_isdbt_segment_starting_values(mode, segment, carrier, expected):
    # Read the register with D11 at the segment's first carrier and D1 ten carriers on
    state = bits(reversed(reference_bits(ISDB_T, 11, carrier)))
    print(f"ISDB-T {mode} {segment}, carrier {carrier}: D1 to D11 = {state}, "
          f"standard {expected}")
    assert state == expected


def test_guard_factors():
    for code, fraction in enumerate(GUARD_INTERVALS):
        expected = round(65536 / (1 + fraction))
        print(f"GI code {code}: G = {GUARD_FACTORS[code]}, 65536 / (1 + GI) = {expected}")
        assert GUARD_FACTORS[code] == expected


def test_leakage_weights():
    for m, weight in enumerate(LEAKAGE_WEIGHTS, 1):
        expected = round(2 ** 17 / (12 * math.pi * m))
        print(f"q_{m} = {weight}, round(2^17 / (12 pi m)) = {expected}")
        assert weight == expected


def test_normalizer_examples():
    # a' = 8192, b' = 400 - 200j, GI 1/4: b / (a (1 + GI)) = 0.0390625 - 0.01953125j
    print("normalizer: a' = 8192, b' = 400 - 200j, GI 1/4")
    trace = {}
    assert normalize((8192, 0), (400, -200), 3, trace) == (20, -10, True)
    assert trace["h"] == 2 and trace["a"] == (2048, 0) and trace["b"] == (100, -50)
    assert trace["q"] == 1 << 22 and trace["e"] == 7 and trace["q_m"] == 32768
    assert trace["r"] == 65536 and trace["k"] == 52429

    # a' = -5000 + 3000j, b' = -900 + 1500j, GI 1/8: c = 120.47 - 64.25j in LSB
    print("normalizer: a' = -5000 + 3000j, b' = -900 + 1500j, GI 1/8")
    trace = {}
    assert normalize((-5000, 3000), (-900, 1500), 2, trace) == (120, -64, True)
    assert trace["h"] == 1 and trace["a"] == (-2500, 1500) and trace["b"] == (-450, 750)
    assert trace["q"] == 8500000 and trace["e"] == 8 and trace["q_m"] == 33203
    assert trace["r"] == 64677 and trace["k"] == 57490
    assert trace["num"] == (2250000, -1200000)

    print("normalizer: m = 4095 is invalid, m = 4096 is valid")
    assert normalize((4095, -4095), (100, 100), 0) == (0, 0, False)
    assert normalize((-4096, 0), (0, 0), 0)[2]

    print("normalizer: b clamps before the multiply and c clamps to 10 bits")
    trace = {}
    assert normalize((4096, 0), (40000, -40000), 7, trace) == (511, -512, True)
    assert trace["b"] == (16383, -16384)

    print("normalizer: r reaches 32768 at q_m = 65535 and q reaches 2^25")
    trace = {}
    normalize((-8191, -8191), (0, 0), 7, trace)
    assert trace["q"] == 1 << 25 and trace["e"] == 10 and trace["r"] == 65536
    assert (1 << 31) // 65535 == 32768


def test_interpolation_weights_at_band_edges():
    period, shift_n = pilot_pattern(DVB_T2, 7)[2:]
    print("PP8, 8K normal, phase 15, grid point 0: 62 E(0) - 30 E(1)")
    first = first_pilot(DVB_T2, 3, 7, 15)
    count = (6816 - first) // period + 1
    assert (first, count) == (90, 71)
    i, u = bracket(first, count, period, shift_n, 0)
    assert (i, 32 - u, u) == (0, 62, -30)

    print("PP8, 8K normal, phase 0, grid point 6816: 32 E(71)")
    i, u = bracket(0, 72, period, shift_n, 6816)
    assert (i, 32 - u, u) == (70, 0, 32)

    print("PP8, 8K normal, phase 15, grid point 6816: -2 E(69) + 34 E(70)")
    i, u = bracket(90, 71, period, shift_n, 6816)
    assert (i, 32 - u, u) == (69, -2, 34)

    print("PP7, 8K extended, phase 0 starts at carrier 48; grid point 0: 48 E(0) - 16 E(1)")
    first = first_pilot(DVB_T2, 4, 6, 0)
    assert first == 48
    i, u = bracket(first, (6912 - first) // 96 + 1, 96, 5, 0)
    assert (i, 32 - u, u) == (0, 48, -16)

    print("ISDB-T, phase 3, grid point 0: 56 E(0) - 24 E(1); grid point 1404: -8 E(115) + 40 E(116)")
    period, shift_n = pilot_pattern(ISDB_T, 5)[2:]
    first = first_pilot(ISDB_T, 0, 5, 3)
    count = (1404 - first) // period + 1
    assert (first, count, shift_n) == (9, 117, 2)
    i, u = bracket(first, count, period, shift_n, 0)
    assert (i, 32 - u, u) == (0, 56, -24)
    i, u = bracket(first, count, period, shift_n, 1404)
    assert (i, 32 - u, u) == (115, -8, 40)


def test_smoother_rules():
    print("smoother: fresh, invalid, first valid and averaging cases")
    stored = (100, -100, True)
    assert smooth(stored, (0, 0, False), True, 2) == (0, 0, False)
    assert smooth(stored, (7, 9, True), True, 2) == (7, 9, True)
    assert smooth(stored, (0, 0, False), False, 2) == stored
    assert smooth((100, -100, False), (7, 9, True), False, 2) == (7, 9, True)
    assert smooth(stored, (-3, 13, True), False, 2) == (100 + (-103 >> 2), -100 + (113 >> 2), True)
    assert smooth(stored, (-3, 13, True), False, 2) == (74, -72, True)
    assert smooth(stored, (-3, 13, True), False, 0) == (-3, 13, True)


def test_descriptor_rules():
    print("descriptor: DVB-T2 with one P2 symbol, a frame start and a core reset")
    model = Model()
    config = dvb_t2(0, 0, 0, 1)
    sequence = [(True, False), (False, False), (False, False), (False, False), (False, False),
                (True, False), (False, False), (False, True), (True, False)]
    seen = []
    for frame, event in sequence:
        descriptor = model.describe(config, 853, frame, event)
        seen.append((descriptor.p2, descriptor.history, descriptor.regress, descriptor.fresh,
                     descriptor.cancel))
    assert seen == [(True, 0, False, False, False), (False, 1, False, False, False),
                    (False, 2, False, False, False), (False, 3, True, True, True),
                    (False, 3, True, False, True), (True, 0, False, False, True),
                    (False, 1, False, False, True), (False, 0, False, False, False),
                    (True, 0, False, False, False)]

    print("descriptor: an ISDB-T frame flag keeps the history")
    model = Model()
    config = isdb_t(0, 2)
    histories = [model.describe(config, 1405, frame).history for frame in (1, 0, 0, 1, 0)]
    assert histories == [1, 2, 3, 3, 3]

    print("descriptor: a pattern change restarts, a GI change does not")
    assert dvb_t2(0, 1, 0, 0).restarts_after(dvb_t2(0, 0, 0, 0))
    assert not dvb_t2(0, 0, 3, 0).restarts_after(dvb_t2(0, 0, 0, 0))
    assert dvb_t2(0, 0, 0, 0, enable=0).restarts_after(dvb_t2(0, 0, 0, 0))


def test_canceller_single_carrier():
    # c = 0.125 everywhere and one carrier of 1000 leaks 125 / (2 pi m) into its neighbors
    print("canceller: one carrier of 1000 with c = 0.125, W = 4")
    count = 853
    fields = [(64, 0, True)] * 143
    y_re = [0] * count
    y_im = [0] * count
    y_re[100] = 1000
    out_re, out_im = cancel_symbol(y_re, y_im, fields, 4)
    assert out_re[100] == 1000 and out_im[100] == 0
    assert [out_im[k] for k in (96, 97, 98, 99)] == [5, 7, 10, 20]
    assert [out_im[k] for k in (101, 102, 103, 104)] == [-20, -10, -7, -5]
    assert out_im[95] == 0 and out_im[105] == 0 and not any(out_re[:100] + out_re[101:])

    print("canceller: taps beyond the band edge count as zero")
    y_re = [0] * count
    y_re[0] = 1000
    out_re, out_im = cancel_symbol(y_re, y_im[:], fields, 4)
    assert out_im[1] == -20 and out_re[0] == 1000


def test_selftest_signature():
    signature, fails = self_test()
    print(f"fault-free March C- signature {signature:08x}")
    assert fails == 0 and signature == 0x11762F11

    print("a stuck bit in delay macro 1 sets its fail flag and changes the signature")
    signature, fails = self_test({13: (200, 40, 1)})
    assert fails == 1 << 13 and signature != 0x11762F11


def theoretical_reduction_db(window):
    tail = sum(2 / (2 * math.pi * m) ** 2 for m in range(window + 1, 200000))
    return -10 * math.log10(tail * 12)


def linear_channel_gain(signal_gi, model_gi):
    plans = schedule([(isdb_t(0, signal_gi, smooth_shift=0), 8)], {0})
    channels = [LinearChannel(1.0, 0.2j * (1 + 0.2 * branch), 2048) for branch in range(4)]
    signal = generate(plans, channels, seed=7, snr_db=60)
    model = Model(window=4)
    before = []
    after = []
    for number, (plan, data) in enumerate(zip(plans, signal.data)):
        config = isdb_t(0, model_gi, smooth_shift=0)
        descriptor, outputs = model.process_symbol(config, plan.frame, data)
        if descriptor.cancel:
            for branch in range(4):
                mask = signal.data_carriers[number]
                reference = signal.reference[number][branch]
                before.append(mer_db([data[branch]], [reference], [mask]))
                after.append(mer_db([outputs[branch]], [reference], [mask]))
    return np.mean(before), np.mean(after)


@pytest.mark.parametrize("gi", [0, 3])
def test_cancellation_gain_linear_channel(gi):
    expected = theoretical_reduction_db(4)
    before, after = linear_channel_gain(gi, gi)
    print(f"linear channel, c = 0.2 per window, GI code {gi}: MER {before:.1f} dB -> "
          f"{after:.1f} dB, gain {after - before:.1f} dB, expected {expected:.1f} dB for W = 4")
    assert after - before > expected - 1.0

    if gi == 3:
        wrong_before, wrong_after = linear_channel_gain(gi, 7)
        print(f"same signal with the factor of GI = 0: gain {wrong_after - wrong_before:.1f} dB")
        assert wrong_after - wrong_before < after - before - 1.0


def test_static_delayed_path():
    plans = schedule([(dvb_t2(3, 6, 2, 0, smooth_shift=0), 5)], {0})
    channels = [StaticChannel((0, 8), (1.0, 0.5 * np.exp(1j * branch))) for branch in range(4)]
    signal = generate(plans, channels, seed=9, snr_db=60)
    model = Model(window=4)
    ratios = []
    nearest = []
    for plan, data in zip(plans, signal.data):
        trace = {}
        model.process_symbol(plan.config, plan.frame, data, trace=trace)
        for branch, points in trace.items():
            stored = model.branches[branch].stored
            for g, intercept, slope, _, _ in points:
                ratios.append(abs(complex(*slope)) / abs(complex(*intercept)))

                # Repeat the fit with the pilot at or below g, without the frequency term
                channel = []
                for age in range(3):
                    symbol = stored[-1 - age]
                    i = min(max((g - symbol.first_pilot) // 96, 0), len(symbol.estimates) - 1)
                    channel.append(complex(*symbol.estimates[i]))
                nearest.append(abs(3 * (channel[0] - channel[2]))
                               / abs(5 * channel[0] + 2 * channel[1] - channel[2]))
    ratios = np.array(ratios)
    print(f"static two-path, 8-sample delay, 8K PP7: |b/a| mean {ratios.mean():.4f}, "
          f"95th percentile {np.percentile(ratios, 95):.4f} over {len(ratios)} grid points")
    print(f"the same fit without the frequency term: mean {np.mean(nearest):.4f}, "
          f"95th percentile {np.percentile(nearest, 95):.4f}")
    assert ratios.mean() < 0.02 and np.percentile(ratios, 95) < 0.03
    assert np.percentile(nearest, 95) > 4 * np.percentile(ratios, 95)
