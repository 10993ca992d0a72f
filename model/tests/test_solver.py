import numpy as np

from model.nsb.solver import Solver, pilot_frequency, period, unpack

FORGET = 0xFEB8
LOAD_INIT = 0x1400
LOAD_STEP = 0x058E
CARRIER_BIN = 68000
SOLVES = 400

# weights within 0.5 dB of the floating-point null, down to the 40 dB floor
DEPTH_FLOOR_DB = 40.0
DEPTH_MARGIN_DB = 0.5


def config(look):
    return {'FORGET': FORGET, 'LOAD_INIT': LOAD_INIT, 'LOAD_STEP': LOAD_STEP,
            'CARRIER_BIN': CARRIER_BIN, 'LOOK_DELAY': look}


def delays(turns_per_element, frequency):
    return [int(round(e * turns_per_element / frequency * 2**32)) for e in range(8)]


def vector(delay, frequency):
    return np.exp(-2j * np.pi * frequency * np.asarray(delay, dtype=float) / 2**32)


def case(seed):
    rng = np.random.default_rng(seed)
    frequency = pilot_frequency(CARRIER_BIN, 0)
    look = []
    for b in range(4):
        look += delays(rng.uniform(-0.5, 0.5), frequency)
    interferers = [vector(delays(rng.uniform(-0.5, 0.5), frequency), frequency) for _ in range(rng.integers(1, 4))]
    amplitudes = rng.uniform(30, 150, len(interferers))
    noise = rng.uniform(1.0, 6.0)
    return look, interferers, amplitudes, noise, rng


def snapshots(interferers, amplitudes, noise, rng, count):
    result = []
    for _ in range(count):
        x = noise * (rng.standard_normal(8) + 1j * rng.standard_normal(8)) / np.sqrt(2)
        for a, amplitude in zip(interferers, amplitudes):
            x = x + amplitude * a * np.exp(2j * np.pi * rng.uniform())
        x = np.clip(np.round(x.real), -512, 511) + 1j * np.clip(np.round(x.imag), -512, 511)
        result.append(x)
    return result


def float_weights(data, look, frequency, loading_of):
    lam = (FORGET / 2**16) ** 2
    covariance = LOAD_INIT**2 * np.eye(8, dtype=complex)
    for n, x in enumerate(data):
        x = 512 * x
        covariance = lam * covariance + np.outer(x, x.conj())
        covariance[loading_of(n), loading_of(n)] += LOAD_STEP**2
    weights = []
    for b in range(4):
        a = vector(look[8 * b:8 * b + 8], frequency)
        z = np.linalg.solve(covariance, a)
        weights.append(z / np.vdot(a, z))
    return weights


def model_weights(data, look, frequency):
    solver = Solver()
    cfg = config(look)
    solver.initialize(cfg)
    for n, x in enumerate(data):
        snapshot = [(int(v.real), int(v.imag)) for v in x]
        writes = solver.solve(16 * n, snapshot, cfg, False)
    gains = {}
    taus = {}
    for address, words in writes:
        e = (address >> 1) & 7
        if address & 1:
            taus[e] = [w - (1 << 32) if w >> 31 else w for w in words]
        else:
            gains[e] = words
    weights = []
    for b in range(4):
        g = np.array([gains[e][b] & 0xFFFF for e in range(8)]) / 2**15
        t = np.array([taus[e][b] for e in range(8)], dtype=float)
        weights.append(g * np.exp(-2j * np.pi * frequency * t / 2**32))
    return weights


def depth_db(w, a):
    return -20 * np.log10(max(abs(np.vdot(w, a)), 1e-12))


def compare(seed, loading_of):
    look, interferers, amplitudes, noise, rng = case(seed)
    frequency = pilot_frequency(CARRIER_BIN, 0)
    data = snapshots(interferers, amplitudes, noise, rng, SOLVES)
    reference = float_weights(data, look, frequency, loading_of)
    fixed = model_weights(data, look, frequency)
    worst = -np.inf
    lines = []
    for b in range(4):
        a = vector(look[8 * b:8 * b + 8], frequency)
        error = np.linalg.norm(fixed[b] - reference[b]) / np.linalg.norm(reference[b])
        for i, interferer in enumerate(interferers):
            exact = depth_db(reference[b], interferer)
            measured = depth_db(fixed[b], interferer)
            worst = max(worst, min(exact, DEPTH_FLOOR_DB) - measured)
            lines.append(f"seed {seed} beam {b} interferer {i}: float {exact:6.1f} dB, model {measured:6.1f} dB, "
                         f"weight error {20 * np.log10(error):6.1f} dB, look gain {abs(np.vdot(fixed[b], a)):.5f}")
    return worst, lines


def correct_loading(n):
    return n % 8


def wrong_loading(n):
    return (n + 3) % 8


def loading_error(loading_of, updates=128):
    # zero snapshots leave only the forgetting and the loading rows in the factor
    solver = Solver()
    cfg = config([0] * 32)
    solver.initialize(cfg)
    lam = (FORGET / 2**16) ** 2
    covariance = LOAD_INIT**2 * np.eye(8)
    for n in range(updates):
        solver.solve(16 * n, [(0, 0)] * 8, cfg, False)
        covariance = lam * covariance
        covariance[loading_of(n), loading_of(n)] += LOAD_STEP**2
    factor = np.array([[complex(*unpack(solver.factors[0][k][j])) if j >= k else 0 for j in range(8)] for k in range(8)])
    product = factor.conj().T @ factor
    return np.max(np.abs(product - covariance)) / np.max(np.abs(covariance))


def test_weights_against_float_mvdr():
    for seed in range(4):
        worst, lines = compare(seed, correct_loading)
        print("\n".join(lines))
        print(f"seed {seed}: shortfall {worst:.2f} dB")
        assert worst <= DEPTH_MARGIN_DB


def test_loading_cycle():
    error = loading_error(correct_loading)
    print(f"loading over 128 updates: largest error {100 * error:.2f} % of the diagonal")
    assert error < 0.01


def test_wrong_loading_fails():
    # the same comparison must catch a factor loaded on the wrong element
    error = loading_error(wrong_loading)
    print(f"reference loaded on the wrong element: largest error {100 * error:.2f} %")
    assert error >= 0.01


class WatchedSolver(Solver):
    """Records the largest word of y and z, and of the scale step before it, in every substitution."""
    largest = 0

    def divide_row(self, re, im, recip):
        mantissa, shift = recip
        before = max(abs((re + (1 << (shift - 1))) >> shift), abs((im + (1 << (shift - 1))) >> shift)) if shift else max(abs(re), abs(im))
        result = Solver.divide_row(re, im, recip)
        self.largest = max(self.largest, before >> 1, abs(result[0]), abs(result[1]))
        return result


class LoadInitScale(WatchedSolver):
    """The scale taken from LOAD_INIT, as a broken reference for the check below."""

    def update_bound(self, p, loading, cfg, held):
        Solver.update_bound(self, p, loading, cfg, held)
        return max(cfg['LOAD_INIT'].bit_length() - 1, 0)


# (FORGET, LOAD_INIT, LOAD_STEP): lambda from 1 to 0.25, loading from far below the noise to far above it
SCALE_SETTINGS = [(0xFFFF, 0x1400, 0x058E), (0xFEB8, 0x0400, 0x0100), (0xDDB4, 0x1400, 0x12F9),
                  (0xB505, 0x0800, 0x07FC), (0xB505, 0x1400, 0x1400), (0x8000, 0x1400, 0x1400)]


def substitution_extremes(settings, solver_class, seeds=3, updates=32):
    forget, load_init, load_step = settings
    largest = 0
    worst = 0.0
    frequency = pilot_frequency(CARRIER_BIN, 0)
    for seed in range(seeds):
        look, interferers, amplitudes, noise, rng = case(seed)
        cfg = {'FORGET': forget, 'LOAD_INIT': load_init, 'LOAD_STEP': load_step, 'CARRIER_BIN': CARRIER_BIN,
               'LOOK_DELAY': look}
        solver = solver_class()
        solver.initialize(cfg)
        for n, x in enumerate(snapshots(interferers, amplitudes, noise, rng, updates)):
            writes = solver.solve(16 * n, [(int(v.real), int(v.imag)) for v in x], cfg, False)
        words = {address: values for address, values in writes}
        for b in range(4):
            g = np.array([words[e << 1][b] & 0xFFFF for e in range(8)]) / 2**15
            t = np.array([words[(e << 1) | 1][b] for e in range(8)], dtype=float)
            t = np.where(t >= 2**31, t - 2**32, t)
            w = g * np.exp(-2j * np.pi * frequency * t / 2**32)
            worst = max(worst, abs(abs(np.vdot(w, vector(look[8 * b:8 * b + 8], frequency))) - 1))
        largest = max(largest, solver.largest)
    return largest, worst


def test_scale_follows_loading():
    for settings in SCALE_SETTINGS:
        largest, worst = substitution_extremes(settings, WatchedSolver)
        forget, load_init, load_step = settings
        print(f"FORGET 0x{forget:04X} LOAD_INIT 0x{load_init:04X} LOAD_STEP 0x{load_step:04X}: largest y or z word "
              f"2^{np.log2(largest):.2f} of 2^23, look gain within {worst:.5f} of 1")
        assert largest < (1 << 23) - 1
        if forget >= 0xB505:
            assert worst < 0.002


def test_scale_from_load_init_saturates():
    # the same check must catch the scale of the initial loading where lambda^7 is below 0.5
    largest, worst = substitution_extremes((0xB505, 0x0800, 0x07FC), LoadInitScale)
    print(f"scale from LOAD_INIT at lambda 0.5: largest word 2^{np.log2(largest):.2f}, look gain within {worst:.5f} of 1")
    assert largest >= (1 << 23) - 1


def test_initialization_writes():
    look = list(range(-16, 16))
    writes = Solver().initialize(config(look))
    assert len(writes) == 272
    addresses = sorted(address for address, _ in writes)
    assert addresses == list(range(272))
    for address, words in writes:
        if address >= 256:
            assert words == [period(pilot_frequency(CARRIER_BIN, address - 256))] * 4
        elif address & 1:
            e = (address >> 1) & 7
            assert words == [look[8 * b + e] & 0xFFFFFFFF for b in range(4)]
        else:
            assert words == [0x1000] * 4


if __name__ == "__main__":
    failures = 0
    for name, test in list(globals().items()):
        if name.startswith("test_"):
            try:
                test()
                print(f"{name}: passed")
            except AssertionError:
                failures += 1
                print(f"{name}: FAILED")
    raise SystemExit(1 if failures else 0)


# I and Q of small gains

def cartesian_error(function):
    """Largest distance, in LSB of the 8-bit fields, of the I and Q that function writes from the weight
    g exp(-j 2 pi angle), over gains below SMALL_GAIN and angles all round the turn."""
    from model.nsb import solver
    unit = 2 ** 12 * solver.QUARTER_SINE[64] / 256 / 2 ** 15
    worst = 0.0
    for gain in range(0, solver.SMALL_GAIN, 7):
        for angle in range(-(1 << 17), 1 << 17, 997):
            word = function(gain, angle)
            field = complex(signed_byte(word >> 16), signed_byte(word >> 24))
            exact = gain * np.exp(-2j * np.pi * angle / 2 ** 18) * unit
            worst = max(worst, abs(field - exact))
    return worst


def signed_byte(value):
    value &= 0xFF
    return value - 0x100 if value & 0x80 else value


def test_cartesian_fields():
    from model.nsb import solver
    worst = cartesian_error(solver.cartesian)
    print(f"I and Q of gains below 0x{solver.SMALL_GAIN:X}: within {worst:.2f} LSB of the weight")
    assert worst < 2.0
    assert solver.cartesian(solver.SMALL_GAIN, 12345) == 0


def test_cartesian_fields_fail_with_sine_for_cosine():
    from model.nsb import solver

    def swapped(gain, angle):
        index = ((angle + (1 << 9)) >> 10) & 0xFF
        i = (gain * solver.sine(index) + (1 << 10)) >> 11
        q = (-gain * solver.sine(index + 64) + (1 << 10)) >> 11
        return ((q & 0xFF) << 24) | ((i & 0xFF) << 16)

    worst = cartesian_error(swapped)
    print(f"sine and cosine swapped: {worst:.2f} LSB")
    assert worst >= 2.0
