"""Self-checks of the reference model, for pytest or plain python3."""

import math
import pathlib
import sys
import tempfile

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from acqmodel import (  # noqa: E402
    capture, codegen, cordic, decimator, doppler, partition, phase, record, rules, signal, transform,
)
import gen_cases  # noqa: E402
from acqmodel import bumpjump  # noqa: E402

BIT_REVERSED = np.array([int(format(n, "011b")[::-1], 2) for n in range(2048)])

# Worst-case bound for a transform with every stage halving: each stage adds at most
# one LSB of floor error per part and passes earlier errors on without gain.
TRANSFORM_MAX_ERROR = 16.0
TRANSFORM_RMS_ERROR = 2.0

# Sixteen floors, each grown by at most the later gain, and a residual angle of
# 5/2^20 turn; 10.3 was the largest seen over 20,000 random rotations.
CORDIC_MAX_ERROR = 16.0


def random_points(seed, limit=16000):
    rng = np.random.default_rng(seed)
    return rng.integers(-limit, limit + 1, 2048), rng.integers(-limit, limit + 1, 2048)


def test_forward_against_fft():
    for seed in range(4):
        re, im = random_points(seed)
        out_re, out_im = transform.forward(re, im, 0x7FF)
        expected = (np.fft.fft(re + 1j * im) / 2048)[BIT_REVERSED]
        error = np.abs(out_re + 1j * out_im - expected)
        assert error.max() <= TRANSFORM_MAX_ERROR, error.max()
        assert np.sqrt(np.mean(error ** 2)) <= TRANSFORM_RMS_ERROR


def test_inverse_against_ifft():
    for seed in range(4):
        re, im = random_points(10 + seed)
        spectrum = re + 1j * im
        out_re, out_im = transform.inverse(re[BIT_REVERSED], im[BIT_REVERSED], 0x7FF)
        error = np.abs(out_re + 1j * out_im - np.fft.ifft(spectrum))
        assert error.max() <= TRANSFORM_MAX_ERROR, error.max()
        assert np.sqrt(np.mean(error ** 2)) <= TRANSFORM_RMS_ERROR


def test_product_in_stage_zero():
    re, im = random_points(20)
    unit_re = np.full(2048, 1 << 12)
    unit_im = np.zeros(2048, dtype=np.int64)
    direct = transform.inverse(re, im, 0x7FF)
    merged = transform.correlate(re, im, unit_re, unit_im, 12, 0x7FF)
    assert np.array_equal(direct[0], merged[0]) and np.array_equal(direct[1], merged[1])

    code_re, code_im = random_points(21, 3000)
    p_re, p_im = transform.product(re, im, code_re, code_im, 9)
    exact = (re + 1j * im) * (code_re + 1j * code_im) / 512
    assert np.all(p_re == np.clip(np.floor(exact.real), -32768, 32767))
    assert np.all(p_im == np.clip(np.floor(exact.imag), -32768, 32767))


def test_cordic_against_math():
    gain = math.prod(math.sqrt(1 + 4.0 ** -index) for index in range(16))
    assert abs(gain - 1.6468) < 1e-4

    rng = np.random.default_rng(30)
    x = rng.integers(-19000, 19001, 20000)
    y = rng.integers(-19000, 19001, 20000)
    z = rng.integers(-(1 << 19), 1 << 19, 20000)
    out_x, out_y = cordic.rotate(x, y, z)
    angle = 2 * np.pi * z / (1 << 20)
    expected = gain * (x + 1j * y) * np.exp(1j * angle)
    expected = np.clip(expected.real, -32768, 32767) + 1j * np.clip(expected.imag, -32768, 32767)
    error = np.abs(out_x + 1j * out_y - expected)
    assert error.max() <= CORDIC_MAX_ERROR, error.max()

    ideal = (1 << 14) * np.exp(-2j * np.pi * np.arange(1024) / 2048)
    twiddle = cordic.TWIDDLE_RE + 1j * cordic.TWIDDLE_IM
    assert np.abs(twiddle - ideal).max() <= CORDIC_MAX_ERROR


def test_gold_code():
    # G1 alone (G2 held at zero) is an m-sequence
    g1 = 1 - 2 * codegen.sps_chips(0)
    assert g1.sum() == -1
    correlation = np.array([np.dot(g1, np.roll(g1, shift)) for shift in range(1023)])
    assert correlation[0] == 1023 and np.all(correlation[1:] == -1)

    # Gold codes correlate in {-65, -1, 63} off peak, and the chip sum is one of them
    codes = {start: 1 - 2 * codegen.sps_chips(start) for start in (0x3A7, 0x1F0, 0x2C5)}
    allowed = {-65, -1, 63}
    for start, code in codes.items():
        spectrum = np.fft.fft(code)
        correlation = np.rint(np.fft.ifft(spectrum * np.conj(spectrum)).real).astype(int)
        assert correlation[0] == 1023 and set(correlation[1:]) <= allowed
        assert int(code.sum()) in allowed
    cross = np.rint(np.fft.ifft(np.fft.fft(codes[0x3A7]) * np.conj(np.fft.fft(codes[0x1F0]))).real).astype(int)
    assert set(cross) <= allowed

    # By hand from 0x3A7: stages 10 to 1 read 1110100111 and G1 is all ones, so chips 0 to 9
    # are their complement; both feedbacks are 0 for the next two chips.
    assert list(codegen.sps_chips(0x3A7)[:12]) == [0, 0, 0, 1, 0, 1, 1, 0, 0, 0, 0, 0]

    points = codegen.sample(codegen.sps_chips(0x3A7))
    assert points[2047] == codegen.sps_chips(0x3A7)[1022]
    assert np.array_equal(codegen.unbeat(codegen.beats(points)), points)


def correlation_sums(points, windows, shifts, doppler_word=0):
    part = partition.Partition(0)
    part.write(partition.CODE_SHIFT, 0x7FF)
    part.code_job({"tag": 0}, points)
    part.write(partition.DOPPLER, doppler_word)
    part.write(partition.SHIFTS, shifts)
    for index, (i_values, q_values) in enumerate(windows):
        result = part.window_job({"tag": 1, "first": index == 0, "last": index == len(windows) - 1},
                                 i_values, q_values)
    return part.sums, record.split_peak_record(result)


def test_single_delay():
    points = codegen.sample(gen_cases.random_chips(12))
    for lag in (0, 1, 300, 2047):
        window = (64 * gen_cases.spread(points, lag), np.zeros(2048, dtype=np.int64))
        sums, fields = correlation_sums(points, [window], gen_cases.DEFAULT_SHIFTS)
        assert fields["kind"] == record.KIND_PEAK and fields["lag"] == lag
        near = [(lag + offset) % 2048 for offset in (-2, -1, 0, 1, 2)]
        far = np.delete(sums, near)
        assert far.max() < 0.02 * sums[lag], (lag, far.max(), sums[lag])


def test_wipeoff_and_delay_with_doppler():
    points = codegen.sample(gen_cases.random_chips(40))
    hertz = -730.0
    window = gen_cases.synthetic_window(points, 1777, 16.0, hertz, 4.0, seed=41)
    sums, fields = correlation_sums(points, [window], gen_cases.DEFAULT_SHIFTS, doppler.word_from_hz(hertz))
    assert fields["lag"] == 1777 and sums.max() > 50 * sums.mean()

    # a bin 1 kHz away sits in the first null of a 1 ms window
    missed, _ = correlation_sums(points, [window], gen_cases.DEFAULT_SHIFTS, doppler.word_from_hz(hertz + 1000))
    assert missed[1777] < 0.01 * sums[1777]


def test_largest_count_full_scale():
    case = gen_cases.case_maxcount()
    trace = []
    records, part = partition.run(case["part_id"], case["writes"], case["points"], case["windows"], trace)
    fields = record.split_peak_record(records[-1])
    assert len(records) == 17 and fields["kind"] == record.KIND_PEAK and fields["lag"] == 1234

    # both parts of the peak clip, once at +32767 and once at -32768, and nothing clips earlier
    largest = 8 * ((2 * 32767 * 32767) >> 4) + 8 * (1 << 27)
    assert part.sums[1234] == largest and largest < transform.SUM_LIMIT
    assert fields["mag"] == largest >> 8
    assert np.all(part.sums < transform.SUM_LIMIT)
    assert 16 * (1 << 27) < transform.SUM_LIMIT
    for step, stage, first, second in trace:
        if step != "job" and second is not None and (step, stage) != ("inverse", 10):
            assert np.abs(first).max() < 32767 and np.abs(second).max() < 32767, (step, stage)

    saturate = gen_cases.case_saturate()
    records, part = partition.run(saturate["part_id"], saturate["writes"], saturate["points"], saturate["windows"])
    fields = record.split_peak_record(records[-1])
    assert part.sums[1234] == transform.SUM_LIMIT and fields["mag"] == 0xFFFFFF and fields["lag"] == 1234
    assert np.sort(part.sums)[-2] < transform.SUM_LIMIT


def test_tie_takes_lowest_lag():
    case = gen_cases.case_tie()
    records, part = partition.run(case["part_id"], case["writes"], case["points"], case["windows"])
    assert part.sums[600] == part.sums[1600] == part.sums.max()
    assert record.split_peak_record(records[-1])["lag"] == 600


def test_abort():
    case = gen_cases.case_abort()
    records, _ = partition.run(case["part_id"], case["writes"], case["points"], case["windows"])
    kinds = [record.split_peak_record(word)["kind"] for word in records]
    tags = [record.split_peak_record(word)["tag"] for word in records]
    assert kinds == [record.KIND_CODE, record.KIND_ABORTED, record.KIND_PEAK] and tags == [60, 61, 62]


def scalar_boc(words, step):
    i_raw, q_raw = capture.unpack_words(words)
    i_out, q_out = [], []
    for n in range(len(i_raw) // 4):
        sum_re = sum_im = 0
        for r in range(4 * n, 4 * n + 4):
            sector = ((r * step) % (1 << 32)) >> 28
            cos, sin = int(decimator.BOC_COS[sector]), int(decimator.BOC_SIN[sector])
            sum_re += int(i_raw[r]) * cos + int(q_raw[r]) * sin
            sum_im += int(q_raw[r]) * cos - int(i_raw[r]) * sin
        i_out.append(sum_re >> 1)
        q_out.append(sum_im >> 1)
    return np.array(i_out), np.array(q_out)


def test_decimators():
    rng = np.random.default_rng(50)
    i_codes, q_codes = rng.integers(0, 4, 8192), rng.integers(0, 4, 8192)
    words = capture.pack_words(i_codes, q_codes)
    i_back, q_back = capture.unpack_words(words)
    assert np.array_equal(i_back, capture.decode(i_codes)) and np.array_equal(q_back, capture.decode(q_codes))
    assert int(words[0]) & 0xF == (q_codes[0] << 2 | i_codes[0])

    i_values, q_values = decimator.bpsk(words)
    assert i_values[5] == 4 * capture.decode(i_codes[40:48]).sum()
    assert np.array_equal(decimator.unbeat(decimator.beats(i_values, q_values))[0], i_values)

    for step in (decimator.BOC_STEP, -decimator.BOC_STEP):
        expected = scalar_boc(words, step)
        got = decimator.boc(words, upper=step > 0)
        assert np.array_equal(got[0], expected[0]) and np.array_equal(got[1], expected[1])

    worst_bpsk = decimator.bpsk(capture.pack_words(np.full(8, 3), np.full(8, 1)))
    assert worst_bpsk[0][0] == -96 and worst_bpsk[1][0] == 96
    sectors = (np.arange(8192, dtype=np.int64) * decimator.BOC_STEP & 0xFFFFFFFF) >> 28
    reach = 3 * (np.abs(decimator.BOC_COS[sectors]) + np.abs(decimator.BOC_SIN[sectors]))
    assert (reach.reshape(-1, 4).sum(axis=1) >> 1).max() <= 72


def test_doppler_and_phase():
    word = doppler.word_from_hz(1000.0)
    assert abs(doppler.hz_from_word(doppler.scale(word, True)) - 1000.0 * 2436 / 1150) < 0.05
    assert abs(doppler.hz_from_word(doppler.scale(word, False)) - 1000.0 * 1150 / 2436) < 0.05
    assert doppler.refine(word, 1 << 20, 100, 49, 50) == word + (1 << 18)
    assert doppler.refine(word, 1 << 20, 100, 60, 20) == word - (1 << 18)
    assert doppler.refine(word, 1 << 20, 100, 49, 40) == word
    # DOP_STEP >>> 2 either way, also when the step is not a multiple of 4
    assert doppler.refine(word, 5, 100, 60, 20) == word - 1
    assert doppler.refine(word, -5, 100, 60, 20) == word + 2
    assert doppler.refine(word, -5, 100, 20, 60) == word - 2

    assert phase.code_phase(1000, 300, 1000) == 1748
    assert phase.code_phase(1000, 300, 1000 + 52_500) == (1748 + 1023) % 2048
    assert phase.code_phase(0xFFFFFF00, 0, 0x100) == (0x200 * phase.RATE) >> 32
    assert phase.carry_lag(300, 0, 105_000 * 3) == (300 - ((105_000 * 3 * phase.RATE) >> 32)) % 2048
    assert phase.distance(2047, 1) == 2


def test_records():
    word = record.result_record(1, 0, 17, 2, 1748, 0xABCDE, (-1000 << 13) + 0x1FFF)
    fields = record.split_result_record(word)
    assert (fields["band"], fields["mode"], fields["sat"], fields["check"]) == (1, 0, 17, 2)
    assert (fields["phase"], fields["mag"], fields["doppler"]) == (1748, 0xABCDE, -1000)
    # Doppler field in steps of 3.9 Hz
    word = record.result_record(0, 0, 0, 0, 0, 0, doppler.word_from_hz(1000.0))
    assert record.split_result_record(word)["doppler"] == 256
    peak = record.peak_record(record.KIND_PEAK, 3, 45, (5 << 32) - 1, 2047, 1 << 40)
    assert record.split_peak_record(peak) == {
        "kind": 2, "partition": 3, "tag": 45, "mag": 0xFFFFFF, "lag": 2047, "mean": (1 << 19) - 1}
    assert record.peak_record(record.KIND_WINDOW, 1, 2, 1 << 20, 5, 9) == (1 << 62 | 1 << 60 | 2 << 54)


def test_raw_stimulus():
    with tempfile.TemporaryDirectory() as folder:
        path = pathlib.Path(folder) / "raw.hex"
        words = signal.write_raw_hex(path, 0x3A7, 1500.0, 448, 50.0, seed=3)
        lines = [line for line in path.read_text().splitlines() if not line.startswith("//")]
        assert len(lines) == 2048 and int(lines[7], 16) == words[7]
    i_values, q_values = decimator.bpsk(words)
    points = codegen.sample(codegen.sps_chips(0x3A7))
    sums, fields = correlation_sums(points, [(i_values, q_values)], partition.shifts_word(0x555, 0x555, 9),
                                    doppler.word_from_hz(1500.0))
    assert fields["lag"] == 1600 and sums.max() > 20 * sums.mean()


def test_committed_vectors():
    root = gen_cases.CASES
    for name, builder in gen_cases.SEARCH_CASES.items():
        case = builder()
        records, _ = partition.run(case["part_id"], case["writes"], case["points"], case["windows"])
        lines = [line for line in (root / name / "expect.hex").read_text().splitlines() if not line.startswith("//")]
        assert [int(line, 16) for line in lines] == records, name

    def read(path):
        return np.array([int(line, 16) for line in path.read_text().splitlines() if not line.startswith("//")])

    bpsk = root / "acq_decimator_bpsk"
    assert np.array_equal(read(bpsk / "expect.hex"), decimator.beats(*decimator.bpsk(read(bpsk / "raw.hex"))))
    boc = root / "acq_decimator_boc"
    for name, upper in (("expect.hex", True), ("expect_lower.hex", False)):
        assert np.array_equal(read(boc / name), decimator.beats(*decimator.boc(read(boc / "raw.hex"), upper)))


def test_check_field():
    assert rules.check_field(False, True, False) == record.CHECK_NONE
    assert rules.check_field(True, True, False, passed=True) == record.CHECK_CONFIRMED
    assert rules.check_field(True, True, False, passed=False) is None
    assert rules.check_field(True, True, True) == record.CHECK_STOPPED
    # the other band disabled in CTRL: 3 with the check on, 0 with it off, stopped or not
    for stopped in (False, True):
        assert rules.check_field(True, False, stopped) == record.CHECK_DISABLED == 3
        assert rules.check_field(False, False, stopped) == record.CHECK_NONE == 0
    try:
        rules.check_field(True, True, False)
        assert False, "a check that runs has an outcome"
    except ValueError:
        pass


def test_check_end():
    assert rules.check_end([True]) == (0, True)
    assert rules.check_end([False, True]) == (1, True)
    assert rules.check_end([False, False, False]) == (2, False)
    assert rules.check_end([False, False, True]) == (2, True)
    try:
        rules.check_end([False, False])
        assert False, "a check of two failed peaks has not ended"
    except ValueError:
        pass


def test_stale_check_jobs():
    # first peak passes while the other two jobs wait for a window and make a code
    end, passed = rules.check_end([True])
    assert passed
    assert rules.stale_jobs(["running", "waiting", "code"], end) == [None, "aborted", "dropped once its code is done"]
    assert rules.stale_jobs(["running", "running", "unwritten"], 1) == [None, None, "dropped"]
    assert rules.stale_jobs(["running", "running", "running"], 0)[1:] == ["peak ignored", "peak ignored"]
    # three failed peaks leave no stale job
    assert rules.stale_jobs(["running"] * 3, rules.check_end([False] * 3)[0]) == [None] * 3


def test_stops_before_bump_jump():
    assert [rules.stops_seen(n) for n in range(13)] == [False] + [True] * 12
    assert rules.bump_jump_fate(0) == "tested"
    assert rules.bump_jump_fate(0, stops_while_waiting=1) == "freed at stop"
    for stops in (1, 2, 3, 4, 5, 7, 8, 12):
        assert rules.bump_jump_fate(stops) == "freed at close", stops
        assert rules.bump_jump_fate(stops, stops_while_waiting=1) == "freed at close", stops
    # two-bin sweeps: two L5 resets (rs_restart), four and eight stops (stop_count)
    assert rules.code_requests(2, 0) == 3
    for stops in (1, 2, 4, 8):
        assert rules.code_requests(2, stops) == 2, stops


def bump_jump_sum(words, chips, delay, doppler_word):
    """Complex sum of one delay, from the closed forms of the chip and subcarrier."""
    i_raw, q_raw = capture.unpack_words(words)
    offset = np.arange(i_raw.size, dtype=np.int64) - delay
    negative = (np.asarray(chips)[(offset * 1023 // 8192) % 1023] == 1) ^ ((offset * 5115) % 16384 >= 8192)
    sign = np.where(negative, -1, 1)
    re, im = bumpjump.wiped(words, doppler_word)
    return int(sign @ re), int(sign @ im)


def test_bump_jump_sums():
    """The twelve sums take their subcarrier from R + 7 taken modulo 8,192, so they agree in sign when R + 7 wraps."""
    rng = np.random.default_rng(70)
    chips = rng.integers(0, 2, 1023)
    words = capture.pack_words(rng.integers(0, 4, 8192), rng.integers(0, 4, 8192))
    for delay, doppler_word in ((4 * 700, 0), (2, -123_456_789), (8190, 987_654_321), (8188, 5)):
        sum_re, sum_im = bumpjump.sums(words, chips, delay, doppler_word)
        latest = (delay + 7) % 8192
        expected = [bump_jump_sum(words, chips, latest - 11 + k, doppler_word) for k in range(12)]
        assert list(zip(sum_re.tolist(), sum_im.tolist())) == expected, delay


def test_bump_jump_centres():
    sum_re = [128 * value for value in (1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12)]
    sum_im = [-128 * value - 1 for value in (1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12)]
    short_re = list(range(1, 13))
    short_im = [-value - 1 for value in range(1, 13)]
    padded_re = [short_re[2]] + short_re + [short_re[9]]
    padded_im = [short_im[2]] + short_im + [short_im[9]]
    expected = []
    for half in range(23):
        k = half // 2 + 1
        if half % 2 == 0:
            z = (7 * padded_re[k], 7 * padded_im[k])
        else:
            z = tuple(6 * (p[k] + p[k + 1]) - p[k - 1] - p[k + 2] for p in (padded_re, padded_im))
        expected.append((half, abs(z[0]) + abs(z[1])))
    assert bumpjump.centres(sum_re, sum_im) == expected


def test_bump_jump_decision():
    assert bumpjump.decide([(half, 0) for half in range(23)]) == (4, 0, True)
    assert bumpjump.decide([(half, 16) for half in range(23)]) == (4, 0, False)
    assert bumpjump.decide([(half, 17 if half == 11 else 16) for half in range(23)]) == (5, 0, True)
    beaten = [(half, {10: 170, 18: 160}.get(half, 1)) for half in range(23)]
    assert bumpjump.decide(beaten) == (5, 9, True)
    beaten[10] = (10, 169)
    assert bumpjump.decide(beaten) == (5, 9, False)
    assert bumpjump.lag_of(8190) == 0 and bumpjump.lag_of(4 * 700 + 2) == 701


def test_bump_jump_on_signal():
    """Noise-free single path: passes at its main peak from any offset, or after one move from a side peak."""
    rng = np.random.default_rng(71)
    chips = rng.integers(0, 2, 1023)

    def window(delay):
        negative = bumpjump.replica_negative(chips, delay % 8192, 8192)
        values = np.where(negative, -3, 3)
        return capture.pack_words(capture.encode(values), capture.encode(np.ones(8192, dtype=np.int64)))

    for lag in (0, 1000, 2047):
        for offset in (0, 1, 2, 3, -4, -3, -2, 5, 6, 7):
            delay = (4 * lag + offset) % 8192
            passed, got, runs = bumpjump.test([window(delay)] * 2, chips, lag, 0)
            assert passed and got == bumpjump.lag_of(delay), (lag, offset)
            assert len(runs) == (1 if 0 <= offset <= 3 else 2), (lag, offset)


def main():
    failures = 0
    for name, check in sorted(globals().items()):
        if name.startswith("test_") and callable(check):
            try:
                check()
                print(f"pass  {name}")
            except AssertionError as error:
                failures += 1
                print(f"FAIL  {name} {error}")
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
