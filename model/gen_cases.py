#!/usr/bin/env python3
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tbd_model
from tbd_model import CELLS, SPOKES, Warp

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
CASE_LIMIT = 2 * 1024 * 1024
WINDOW_BEFORE = 7
WINDOW_AFTER = 8


def refill_azimuths(first, count):
    return [(first - WINDOW_BEFORE + i) % SPOKES for i in range(count + WINDOW_BEFORE + WINDOW_AFTER)]


def spoke(theta, psi, d, amplitudes, decay=tbd_model.DEFAULT_DECAY, threshold=tbd_model.DEFAULT_THRESHOLD, llr=None):
    return {
        "theta": theta % SPOKES,
        "psi": psi % SPOKES,
        "d": d,
        "amplitudes": amplitudes,
        "decay": decay,
        "threshold": threshold,
        "llr": llr if llr is not None else tbd_model.default_llr(),
    }


def old_position(theta, r, psi, d_cells):
    # azimuth clockwise from north, so east = r sin and north = r cos
    east = r * math.sin(2 * math.pi * theta / SPOKES)
    north = r * math.cos(2 * math.pi * theta / SPOKES)

    # the ship was d behind its present position along psi
    east += d_cells * math.sin(2 * math.pi * psi / SPOKES)
    north += d_cells * math.cos(2 * math.pi * psi / SPOKES)
    azimuth = math.atan2(east, north) * SPOKES / (2 * math.pi) % SPOKES
    return azimuth, math.hypot(east, north)


# scan contents

def quiet_scan(azimuths):
    return {u: bytearray(CELLS) for u in azimuths}


def random_scan(rng, azimuths, clusters):
    old = {u: bytearray(rng.randrange(40) for _ in range(CELLS)) for u in azimuths}
    for _ in range(clusters):
        first = rng.randrange(len(azimuths))
        width = rng.randrange(1, 4)
        start = rng.randrange(CELLS - 6)
        length = rng.randrange(1, 6)
        for index in range(first, min(first + width, len(azimuths))):
            for r in range(start, start + length):
                old[azimuths[index]][r] = rng.randrange(170, 256)
    return old


def random_amplitudes(rng):
    return [rng.randrange(256) if rng.random() < 0.06 else rng.randrange(112) for _ in range(CELLS)]


# cases

def case_random(seed, first, count, clusters):
    rng = random.Random(seed)
    azimuths = refill_azimuths(first, count)
    old = random_scan(rng, azimuths, clusters)
    spokes = [spoke(first + i, rng.randrange(SPOKES), rng.randrange(641), random_amplitudes(rng)) for i in range(count)]
    return old, azimuths, spokes


def case_workload():
    return case_random(4101, 4085, 24, 100)


def case_short():
    return case_random(4102, 100, 4, 50)


def find_shift(dr, sign):
    # wanted range shift with an across-track shift nearest 5 cells
    best = None
    for d in range(abs(dr) * 16, abs(dr) * 16 + 160):
        for phi in range(0, 1024, 4):
            if dr < 0:
                phi = 2048 - phi
            warp = Warp(phi if sign > 0 else -phi, 0, d)
            if warp.dr != dr:
                continue
            error = abs(abs(warp.s4) - 80)
            if best is None or error < best[0]:
                best = (error, phi if sign > 0 else -phi, d)
    return best[1], best[2]


def band_steps(warp):
    return [band for band in range(tbd_model.BANDS - 1) if warp.da[band] != warp.da[band + 1]]


def case_band_edge():
    first = 2000
    azimuths = refill_azimuths(first, 6)
    old = quiet_scan(azimuths)
    plan = [(1024, 80), (3072, 80), find_shift(13, 1), find_shift(13, -1), (1024, 192), find_shift(-13, 1)]
    spokes = []
    for index, (phi, d) in enumerate(plan):
        theta = first + index
        psi = theta - phi
        warp = Warp(theta, psi, d)

        # a score that only the window of the band below the edge reaches, and one for the band above
        for band in band_steps(warp):
            edge = 64 * (band + 1)
            below = warp.da[band]
            above = warp.da[band + 1]
            outside = 1 if below > above else -1
            old[(theta + below + outside) % SPOKES][edge] = 250
            old[(theta + above - outside) % SPOKES][edge - 1] = 250
        spokes.append(spoke(theta, psi, d, [0] * CELLS, threshold=0x80))
    return old, azimuths, spokes


def case_config_switch():
    rng = random.Random(4103)
    first = 3000
    azimuths = refill_azimuths(first, 4)
    old = random_scan(rng, azimuths, 150)

    # high scores in the last band so that each spoke ends with a detection
    for u in azimuths:
        for r in range(4040, 4090):
            old[u][r] = rng.randrange(200, 256)

    tables = [
        (0xE0, 0xC0, tbd_model.default_llr()),
        (0x80, 0x60, [3 * n - 20 for n in range(32)]),
        (0xFF, 0xF0, [127 - 8 * n for n in range(32)]),
        (0x40, 0x20, [rng.randrange(-128, 128) for _ in range(32)]),
    ]
    spokes = []
    for index, (decay, threshold, llr) in enumerate(tables):
        spokes.append(spoke(first + index, rng.randrange(SPOKES), rng.randrange(641), random_amplitudes(rng), decay, threshold, llr))
    return old, azimuths, spokes


def case_range_ends():
    rng = random.Random(4104)
    first = 500
    plan = [(2048, 16, -1), (0, 16, 1), (2048, 4095, -256), (0, 4095, 256), (2048, 144, -9), (0, 128, 8)]
    azimuths = refill_azimuths(first, len(plan))
    old = {u: bytearray(rng.randrange(30) for _ in range(CELLS)) for u in azimuths}
    for u in azimuths:
        for r in list(range(9)) + list(range(CELLS - 9, CELLS)):
            old[u][r] = rng.randrange(200, 256)
    spokes = []
    for index, (phi, d, dr) in enumerate(plan):
        theta = first + index
        if Warp(theta, theta - phi, d).dr != dr:
            raise AssertionError("range_ends spoke %d does not give dr %d" % (index, dr))
        spokes.append(spoke(theta, theta - phi, d, random_amplitudes(rng)))
    return old, azimuths, spokes


GEOMETRY_TARGETS = {1024: (700, 1600, 3000), 1025: (1000, 2500)}


def case_geometry():
    first = 1024
    azimuths = refill_azimuths(first, 2)
    old = quiet_scan(azimuths)
    spokes = []
    for theta in (1024, 1025):
        amplitudes = [0] * CELLS
        for r in GEOMETRY_TARGETS[theta]:
            azimuth, cell = old_position(theta, r, 0, 5.0)
            old[round(azimuth) % SPOKES][round(cell)] = 240
            amplitudes[r] = 255
        spokes.append(spoke(theta, 0, 80, amplitudes))
    return old, azimuths, spokes


BUILDERS = {
    "workload": case_workload,
    "short": case_short,
    "band_edge": case_band_edge,
    "config_switch": case_config_switch,
    "range_ends": case_range_ends,
    "geometry": case_geometry,
}


# file images

def lines(values, digits):
    return "".join("%0*x\n" % (digits, value) for value in values)


def case_files(name):
    old, azimuths, spokes = BUILDERS[name]()
    beats, detections = tbd_model.run_spokes(old, spokes)
    if not detections:
        raise AssertionError("case %s has no detection" % name)

    video = []
    for item in spokes:
        video.append((1 << 64) | tbd_model.header_word(item["theta"], item["psi"], item["d"]))
        video.extend(tbd_model.pack_word(item["amplitudes"], k) for k in range(tbd_model.WORDS))
    refill = []
    for u in azimuths:
        refill.append((1 << 64) | u)
        refill.extend(tbd_model.pack_word(old[u], k) for k in range(tbd_model.WORDS))
    config = [item["decay"] | (item["threshold"] << 8) for item in spokes]
    llr = [word for item in spokes for word in tbd_model.llr_words(item["llr"])]
    meta = [len(video), len(refill), len(beats), len(detections), len(spokes), spokes[0]["theta"], 0, 0]

    return {
        "meta.hex": lines(meta, 8),
        "video.hex": lines(video, 17),
        "refill.hex": lines(refill, 17),
        "scores.hex": lines(beats, 17),
        "dets.hex": lines([tbd_model.detection_word(item) for item in detections], 8),
        "config.hex": lines(config, 8),
        "llr.hex": lines(llr, 8),
    }


def main():
    names = sys.argv[1:] or list(BUILDERS)
    for name in names:
        files = case_files(name)
        size = sum(len(text) for text in files.values())
        if size > CASE_LIMIT:
            sys.exit("case %s is %d bytes, over the limit" % (name, size))
        folder = os.path.join(CASES, name)
        os.makedirs(folder, exist_ok=True)
        for file_name, text in files.items():
            with open(os.path.join(folder, file_name), "w") as handle:
                handle.write(text)
        meta = [int(line, 16) for line in files["meta.hex"].split()]
        print("%-14s %3d spokes %3d refill spokes %4d detections %8d bytes" % (name, meta[4], meta[1] // 513, meta[3], size))


if __name__ == "__main__":
    main()
