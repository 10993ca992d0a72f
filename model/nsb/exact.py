import numpy as np

DEPTH_FLOOR_DB = 40.0
DEPTH_MARGIN_DB = 3.0


def mvdr(covariance, look):
    """w = R^-1 a / (a^H R^-1 a) for every frequency. covariance (K, 8, 8), look (K, 8)."""
    z = np.linalg.solve(covariance, look[:, :, None])[:, :, 0]
    return z / np.sum(look.conj() * z, axis=1)[:, None]


def response(weights, vectors):
    """Beam response w^H a at every frequency."""
    return np.sum(weights.conj() * vectors, axis=1)


def depth_db(weights, interferer):
    """Null depth toward the interferer, relative to the unit look gain."""
    magnitude = np.abs(response(weights, interferer))
    return -20.0 * np.log10(np.maximum(magnitude, 1e-12))


def exact_weights(scenario, frequency, loading=None):
    covariance = scenario.covariance(frequency, loading)
    return [mvdr(covariance, a) for a in scenario.look_vectors(frequency)]


def exact_depths(scenario, frequency, loading=None):
    """depth[b][i] is an array over the frequencies: beam b toward interferer i."""
    vectors = scenario.interferer_vectors(frequency)
    return [[depth_db(w, a) for a in vectors] for w in exact_weights(scenario, frequency, loading)]


def shortfall_db(exact, measured, floor=DEPTH_FLOOR_DB):
    """Worst of min(exact, floor) - measured over every entry."""
    return float(np.max(np.minimum(np.asarray(exact), floor) - np.asarray(measured)))


def update(factor, snapshot, lam, step, element):
    """Float model of one QR update: the factor of [sqrt(lam) U; x^H; step e_i^T]."""
    count = factor.shape[0]
    loading_row = np.zeros((1, count), dtype=complex)
    loading_row[0, element] = step
    stacked = np.vstack([np.sqrt(lam) * factor, np.asarray(snapshot, dtype=complex).conj()[None, :], loading_row])
    upper = np.linalg.qr(stacked, mode="r")
    signs = np.exp(-1j * np.angle(np.diag(upper)))
    return signs[:, None] * upper


def loading_element(s):
    return (s // 16) % 8
