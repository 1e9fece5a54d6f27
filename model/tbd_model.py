import math

SPOKES = 4096
CELLS = 4096
WORDS = 512
BANDS = 64
BAND_CELLS = 64
CORDIC_STEPS = 12
CONTRACT_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)
GAIN = 39797
SHIFT_LIMIT = 6
CORDIC_BITS = 21
DEFAULT_DECAY = 0xE0
DEFAULT_THRESHOLD = 0xC0

ZERO_SPOKE = bytes(CELLS)


def clamp(value, low, high):
    return max(low, min(high, value))


def angle_table():
    return [math.floor(math.atan(2.0 ** -i) * 65536 / (2 * math.pi) + 0.5) for i in range(CORDIC_STEPS)]


def cordic_gain():
    gain = 1.0
    for i in range(CORDIC_STEPS):
        gain *= math.sqrt(1 + 2.0 ** (-2 * i))
    return gain


def reciprocal_table():
    return [math.floor(2048 * 4096 / (2 * math.pi * (BAND_CELLS * band + 32)) + 0.5) for band in range(BANDS)]


ANGLES = angle_table()
RECIPROCALS = reciprocal_table()


def default_llr():
    return [4 * n - 48 for n in range(32)]


def llr_words(table):
    words = []
    for i in range(8):
        word = 0
        for j in range(4):
            word |= (table[4 * i + j] & 0xFF) << (8 * j)
        words.append(word)
    return words


def llr_from_words(words):
    table = []
    for word in words:
        for j in range(4):
            entry = (word >> (8 * j)) & 0xFF
            table.append(entry - 256 if entry >= 128 else entry)
    return table


def signed_fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


class Warp:
    def __init__(self, theta, psi, d, flip_da=False):
        if not 0 <= d < 4096:
            raise ValueError("displacement %d outside 12 bits" % d)
        self.phi = (theta - psi) % SPOKES
        quadrant = ((self.phi + 512) % SPOKES) >> 10
        alpha = ((self.phi + 512) % 1024) - 512

        # quadrant pre-rotation
        length = d << 6
        x, y = ((length, 0), (0, length), (-length, 0), (0, -length))[quadrant]
        z = alpha * 16

        # cordic iterations
        for i in range(CORDIC_STEPS):
            if z >= 0:
                x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]
            else:
                x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]
            if not (signed_fits(x, CORDIC_BITS) and signed_fits(y, CORDIC_BITS)):
                raise OverflowError("cordic state outside %d bits" % CORDIC_BITS)

        # gain compensation
        self.c = (x * GAIN + 32768) >> 16
        self.s = (y * GAIN + 32768) >> 16

        self.dr = (self.c + 512) >> 10
        self.s4 = (self.s + 32) >> 6
        if not (signed_fits(self.dr, 10) and signed_fits(self.s4, 13)):
            raise OverflowError("shift outside its field")

        # azimuth shift per band
        self.da = [clamp((-self.s4 * RECIPROCALS[band] + 16384) >> 15, -SHIFT_LIMIT, SHIFT_LIMIT) for band in range(BANDS)]
        if flip_da:
            self.da = [-shift for shift in self.da]


def old_spoke(old, azimuth):
    azimuth %= SPOKES
    if isinstance(old, dict):
        return old.get(azimuth, ZERO_SPOKE)
    return old[azimuth]


def update_spoke(old, theta, warp, amplitudes, decay, llr):
    scores = []
    for r in range(CELLS):
        p = r + warp.dr
        shift = warp.da[clamp(p >> 6, 0, BANDS - 1)]
        window = [old_spoke(old, theta + shift + k) for k in (-1, 0, 1)]

        # 3x3 maximum, zero outside the spoke
        peak = 0
        for x in (p - 1, p, p + 1):
            if 0 <= x < CELLS:
                for spoke in window:
                    if spoke[x] > peak:
                        peak = spoke[x]

        decayed = (peak * decay) >> 8
        scores.append(clamp(decayed + llr[amplitudes[r] >> 3], 0, 255))
    return scores


def detect(scores, theta, threshold):
    detections = []
    for band in range(BANDS):
        best = band * BAND_CELLS
        for r in range(best + 1, best + BAND_CELLS):
            if scores[r] > scores[best]:
                best = r
        if scores[best] >= threshold:
            detections.append((theta % SPOKES, best, scores[best]))
    return detections


def detection_word(detection):
    azimuth, cell, score = detection
    return azimuth | (cell << 12) | (score << 24)


def pack_word(cells, word):
    value = 0
    for j in range(8):
        value |= cells[8 * word + j] << (8 * j)
    return value


def score_beats(scores):
    return [pack_word(scores, k) | ((1 << 64) if k == WORDS - 1 else 0) for k in range(WORDS)]


def header_word(theta, psi, d):
    return (theta % SPOKES) | ((psi % SPOKES) << 16) | (d << 32)


def run_spokes(old, spokes, flip_da=False):
    # each spoke: theta, psi, d, amplitudes, decay, threshold, llr
    beats = []
    detections = []
    for spoke in spokes:
        warp = Warp(spoke["theta"], spoke["psi"], spoke["d"], flip_da)
        scores = update_spoke(old, spoke["theta"], warp, spoke["amplitudes"], spoke["decay"], spoke["llr"])
        beats.extend(score_beats(scores))
        detections.extend(detect(scores, spoke["theta"], spoke["threshold"]))
    return beats, detections


if __name__ == "__main__":
    print("angles", ANGLES)
    print("gain", GAIN, "1/K12 x 65536 =", 65536 / cordic_gain())
    for band in range(0, BANDS, 8):
        print(" ".join("%6d" % value for value in RECIPROCALS[band:band + 8]))
