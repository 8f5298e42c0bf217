import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cfw_model as model

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def wrapped(difference, period=4096):
    return (difference + period / 2) % period - period / 2


# hand-computed values

def test_phase_corners():
    assert model.cordic(0, 0) == 0
    assert model.cordic(2047, 0) == 0
    assert abs(model.cordic(0, 2047) - 1024) <= 1
    assert abs(model.cordic(0, -2048) + 1024) <= 1
    assert model.cordic(-2048, 0) == -2048
    assert model.cordic(-100, 0) == -2048


def test_offset_phase():
    assert model.offset_phase(0) == -2048
    assert model.offset_phase(-2048) == 0
    assert model.offset_phase(2047) == -1
    assert model.offset_phase(-1) == 2047


def test_full_coherence():
    samples = [(1000, -700)] * 16
    phases = [model.cordic(i, q) for i, q in samples]
    result = model.finish(model.reduce(samples, phases), model.RESET_GAIN)
    assert result["root"] == 0
    assert result["pcf"] == 32768


def test_half_signs():
    samples = [(500, 300)] * 8 + [(-500, 300)] * 8
    phases = [model.cordic(i, q) for i, q in samples]
    result = model.finish(model.reduce(samples, phases), model.RESET_GAIN)
    assert result["scf"] == 0
    assert result["pix_data"] == 0


def test_known_pixel():
    # 12 samples at phase 0 and 4 at phase -2048, worked by hand
    samples = [(100, 0)] * 12 + [(-100, 0)] * 4
    phases = [model.cordic(i, q) for i, q in samples]
    assert phases == [0] * 12 + [-2048] * 4
    sums = model.reduce(samples, phases)
    assert (sums["sum1"], sums["sum2"]) == (-8192, 16777216)
    assert (sums["sum1_offset"], sums["sum2_offset"]) == (-24576, 50331648)
    assert (sums["coh_count"], sums["coh_i"], sums["coh_q"]) == (12, 800, 0)
    result = model.finish(sums, 0x1BB6)
    assert result["variance"] == result["variance_offset"] == 201326592
    assert result["root"] == 14188
    assert result["spread"] == 24572
    assert result["pcf"] == 8196
    assert result["scf"] == 4390
    assert result["weight"] == 1098
    assert result["magnitude"] == 800
    assert result["pix_data"] == 878400


def test_full_scale_step():
    x = [2047] * 16 + [-2048] * 16
    total = model.hilbert_sum(x, 16)
    assert total == 2140 * 4095
    assert (total + 1024) >> 11 == 4279
    assert model.analytic(x)[16] == (-2048, 2047)


def test_store_mapping():
    rng = random.Random(1)
    window = 200
    channels = [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(window)] for _ in range(16)]
    image = model.store_image(channels)
    for _ in range(500):
        channel = rng.randrange(16)
        index = rng.randrange(256)
        expected = channels[channel][index] if index < window else (0, 0)
        assert model.read_sample(image, window, channel, index) == expected
    for beat in range(model.BEATS):
        macros = [model.macro_of(4 * beat + lane) for lane in range(model.LANES)]
        assert macros == [lane + 4 * (beat % 2) for lane in range(model.LANES)]


def test_packing():
    rng = random.Random(2)
    x = [[rng.randint(-2048, 2047) for _ in range(10)] for _ in range(16)]
    assert model.unpack_samples(model.pack_samples(x), 10) == x
    pixels = [[rng.randrange(256) for _ in range(16)] for _ in range(3)]
    assert model.unpack_indices(model.pack_indices(pixels)) == pixels


# tables against their formulas

def test_tables():
    # the window is the 33-point Hamming window, whose end taps fall on even k where the response is zero
    for k, coefficient in model.HILBERT_TAPS:
        ideal = 2 / (math.pi * k) * (0.54 + 0.46 * math.cos(math.pi * k / 16))
        assert coefficient == round(2048 * ideal)
    assert list(model.ATAN_TABLE) == [round(math.atan(2.0 ** -i) * 32768 / math.pi) for i in range(12)]
    for count, scf in enumerate(model.SCF_TABLE):
        assert scf == round(32768 * (1 - math.sqrt(1 - ((2 * count - 16) / 16) ** 2)))


# integer arithmetic against floating point

def test_hilbert_against_float():
    # passband ripple is under 1% from 0.05 to 0.45 of the sample rate
    rng = random.Random(3)
    for _ in range(20):
        amplitude = rng.uniform(200, 2000)
        frequency = rng.uniform(0.08, 0.42)
        phase = rng.uniform(-math.pi, math.pi)
        x = [round(amplitude * math.cos(2 * math.pi * frequency * n + phase)) for n in range(128)]
        samples = model.analytic(x)
        for n in range(15, 128 - 15):
            error = samples[n][1] - amplitude * math.sin(2 * math.pi * frequency * n + phase)
            assert abs(error) <= 0.01 * amplitude + 3


def test_cordic_against_atan2():
    # error bounds from an exhaustive sweep: 1.2 LSB above a magnitude of 1024, 2.6 LSB from 256
    rng = random.Random(4)
    for _ in range(5000):
        i = rng.randint(-2048, 2047)
        q = rng.randint(-2048, 2047)
        magnitude = math.hypot(i, q)
        error = abs(wrapped(model.cordic(i, q) - math.atan2(q, i) * 2048 / math.pi))
        if magnitude >= 1024:
            assert error <= 1.5
        elif magnitude >= 256:
            assert error <= 3


def test_cordic_corners_fit():
    for i in (-2048, -1, 0, 1, 2047):
        for q in (-2048, -1, 0, 1, 2047):
            model.cordic(i, q)


def test_finish_against_float():
    rng = random.Random(5)
    for _ in range(2000):
        centre = rng.randint(-2048, 2047)
        spread = rng.choice((0, 10, 100, 1000, 3000))
        phases = [model.to_signed(centre + round(rng.gauss(0, spread)), 12) for _ in range(16)]
        samples = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(16)]
        gain = rng.randint(0, 0xFFFF)
        sums = model.reduce(samples, phases)
        result = model.finish(sums, gain)

        offsets = [model.offset_phase(p) for p in phases]
        deviation = min(16 * math.sqrt(sum((p - sum(values) / 16) ** 2 for p in values) / 16)
                        for values in (phases, offsets))
        pcf = max(0.0, 32768 - gain * deviation / 4096)
        assert abs(result["pcf"] - pcf) <= gain / 4096 + 1
        assert abs(result["magnitude"] - math.hypot(sums["coh_i"], sums["coh_q"])) < 1
        product = result["magnitude"] * result["pcf"] * result["scf"] / 32768
        assert abs(result["pix_data"] - product) <= result["magnitude"] + 1


def test_cases_match():
    if not os.path.isdir(CASES_DIR):
        return
    for name in sorted(os.listdir(CASES_DIR)):
        case = model.read_case(os.path.join(CASES_DIR, name))
        results = model.fire(case["x_channels"], case["window"], case["gain"], case["pixel_indices"])
        assert [result["pix_data"] for result in results] == case["expected"], name


if __name__ == "__main__":
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            test()
            print(f"{name} passed")
