#!/usr/bin/env python3
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import gen_tables
import tbd_model
from tbd_model import CELLS, SPOKES, Warp

ZERO_LLR = [0] * 32
QUIET = [0] * CELLS


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def lone_score(azimuth, cell, value=250):
    spoke = bytearray(CELLS)
    spoke[cell] = value
    return {azimuth % SPOKES: spoke}


def lit_cells(old, theta, warp):
    scores = tbd_model.update_spoke(old, theta, warp, QUIET, 255, ZERO_LLR)
    return [r for r in range(CELLS) if scores[r]]


# constants

def test_angle_table():
    expect(tuple(tbd_model.angle_table()) == tbd_model.CONTRACT_ANGLES, "angle table %s" % tbd_model.angle_table())


def test_gain():
    expect(round(65536 / tbd_model.cordic_gain()) == tbd_model.GAIN, "gain constant")


def test_reciprocal_table():
    table = tbd_model.reciprocal_table()
    expect(len(table) == 64 and table[0] == 41722, "reciprocal of band 0 is %d" % table[0])
    expect(max(table) < 1 << 17, "reciprocal wider than 17 bits")
    expect(all(table[b] > table[b + 1] for b in range(63)), "reciprocals not falling")


def test_llr_words():
    words = tbd_model.llr_words(tbd_model.default_llr())
    expect(words[0] == 0xDCD8D4D0, "LLR_0 reset word %08x" % words[0])
    expect(tbd_model.llr_from_words(words) == tbd_model.default_llr(), "LLR words do not round-trip")


# warp

def test_contract_example():
    warp = Warp(1024, 0, 80)
    expect(warp.dr == 0, "dr %d" % warp.dr)
    expect(warp.da[1600 // 64] == -2, "da %d" % warp.da[25])


def test_shift_fields():
    for phi in range(SPOKES):
        warp = Warp(phi, 0, 4095)
        expect(-256 <= warp.dr <= 256, "dr %d at phi %d" % (warp.dr, phi))


def geometry_cases(count, seed=5001):
    # keep the true azimuth shift inside the clamp and the old cell inside the scan
    rng = random.Random(seed)
    cases = []
    while len(cases) < count:
        theta = rng.randrange(SPOKES)
        psi = rng.randrange(SPOKES)
        d = rng.randrange(16, 641)
        r = rng.randrange(601, 4000)
        azimuth, cell = gen_cases.old_position(theta, r, psi, d / 16)
        offset = (azimuth - theta + SPOKES / 2) % SPOKES - SPOKES / 2
        if abs(offset) <= 5.5:
            cases.append((theta, psi, d, r, round(azimuth) % SPOKES, round(cell)))
    return cases


def geometry_failures(flip_da):
    failures = []
    for theta, psi, d, r, old_azimuth, old_cell in geometry_cases(40):
        warp = Warp(theta, psi, d, flip_da)
        p = r + warp.dr
        shift = warp.da[min(max(p >> 6, 0), 63)]
        spokes = [(theta + shift + k) % SPOKES for k in (-1, 0, 1)]
        if old_azimuth not in spokes or abs(old_cell - p) > 1:
            failures.append((theta, psi, d, r))
    return failures


def test_geometry():
    failures = geometry_failures(False)
    expect(not failures, "old position outside the 3x3 box for %s" % failures[:3])


def test_geometry_flipped():
    failures = geometry_failures(True)
    expect(failures, "flipped azimuth shift passed the geometry check")
    print("negative check: flipping the sign of da fails %d of 40 geometry cases" % len(failures))


def test_geometry_case():
    old, azimuths, spokes = gen_cases.case_geometry()
    for flip_da in (False, True):
        beats, detections = tbd_model.run_spokes(old, spokes, flip_da)
        found = {(azimuth, cell) for azimuth, cell, score in detections}
        wanted = {(theta, r) for theta, ranges in gen_cases.GEOMETRY_TARGETS.items() for r in ranges}
        if flip_da:
            expect(not wanted & found, "flipped model still finds %s" % (wanted & found))
        else:
            expect(wanted <= found, "targets %s not detected" % (wanted - found))


# band edges

def check_band_edges(phi, d, dr):
    theta = 2000
    warp = Warp(theta, theta - phi, d)
    expect(warp.dr == dr, "dr %d instead of %d" % (warp.dr, dr))
    steps = gen_cases.band_steps(warp)
    expect(len(steps) >= 3, "only %d band steps" % len(steps))
    for band in steps:
        edge = 64 * (band + 1)
        below = warp.da[band]
        above = warp.da[band + 1]
        outside = 1 if below > above else -1

        # only the last cell of the lower band reaches across the edge
        lit = lit_cells(lone_score(theta + below + outside, edge), theta, warp)
        expect(lit == [edge - 1 - dr], "band %d upper score lit %s" % (band, lit))
        lit = lit_cells(lone_score(theta + above - outside, edge - 1), theta, warp)
        expect(lit == [edge - dr], "band %d lower score lit %s" % (band, lit))


def test_band_edge_aligned():
    check_band_edges(1024, 80, 0)
    check_band_edges(3072, 80, 0)


def test_band_edge_unaligned():
    phi, d = gen_cases.find_shift(13, 1)
    check_band_edges(phi, d, 13)
    phi, d = gen_cases.find_shift(13, -1)
    check_band_edges(phi, d, 13)


# range ends

def test_range_end_shifts():
    expect(Warp(0, 0, 16).dr == 1, "dr +1")
    expect(Warp(2048, 0, 16).dr == -1, "dr -1")
    expect(Warp(0, 0, 4095).dr == 256, "dr +256")
    expect(Warp(2048, 0, 4095).dr == -256, "dr -256")


def test_range_ends():
    for phi, d in ((2048, 16), (0, 16), (2048, 4095), (0, 4095), (2048, 144), (0, 128)):
        warp = Warp(phi, 0, d)
        for cell in (0, 1, 8, 4087, 4094, 4095):
            # the residual cordic angle gives band 0 an azimuth shift at the largest d
            old = {}
            for shift in range(-7, 8):
                old.update(lone_score(phi + shift, cell))
            lit = lit_cells(old, phi, warp)
            wanted = [r for r in range(CELLS) if abs(r + warp.dr - cell) <= 1]
            expect(lit == wanted, "dr %d, score at %d lit %s" % (warp.dr, cell, lit))


def test_no_range_wrap():
    warp = Warp(0, 0, 4095)
    old = {u: bytes([255]) * CELLS for u in range(SPOKES)}
    scores = tbd_model.update_spoke(old, 0, warp, QUIET, 255, ZERO_LLR)
    expect(all(scores[r] == 254 for r in range(3840)), "cells inside the scan")
    expect(not any(scores[3841:]), "cells past the scan end read data")


# detection and saturation

def test_detection_tie():
    scores = [0] * CELLS
    scores[64 * 3 + 10] = 200
    scores[64 * 3 + 40] = 200
    scores[64 * 5 + 63] = 201
    scores[64 * 7:64 * 8] = [250] * 64
    detections = tbd_model.detect(scores, 77, 200)
    expect(detections == [(77, 202, 200), (77, 383, 201), (77, 448, 250)], "detections %s" % detections)


def test_detection_threshold():
    scores = [0] * CELLS
    scores[5] = 0xC0
    scores[70] = 0xBF
    detections = tbd_model.detect(scores, 4095, 0xC0)
    expect(detections == [(4095, 5, 0xC0)], "detections %s" % detections)
    expect(tbd_model.detection_word((4095, 4095, 255)) == 0xFFFFFFFF, "detection word")
    expect(tbd_model.detection_word((0x123, 0x456, 0x78)) == 0x78456123, "detection fields")


def test_saturation():
    warp = Warp(0, 0, 0)
    high = {u: bytes([255]) * CELLS for u in range(SPOKES)}
    llr = [127] * 16 + [-128] * 16
    amplitudes = [0, 200] * (CELLS // 2)
    scores = tbd_model.update_spoke(high, 0, warp, amplitudes, 255, llr)
    expect(scores[:4] == [255, 126, 255, 126], "high end %s" % scores[:4])
    scores = tbd_model.update_spoke({}, 0, warp, amplitudes, 255, llr)
    expect(scores[:4] == [127, 0, 127, 0], "low end %s" % scores[:4])
    middle = {u: bytes([200]) * CELLS for u in range(SPOKES)}
    scores = tbd_model.update_spoke(middle, 0, warp, amplitudes, 0x80, [5] * 32)
    expect(scores[0] == 105, "decay and add %d" % scores[0])


# generated files

def test_reciprocal_source():
    with open(gen_tables.TARGET) as handle:
        expect(handle.read() == gen_tables.reciprocal_source(), "rtl/reciprocal_table.sv is stale")


def test_cases_current():
    for name in gen_cases.BUILDERS:
        files = gen_cases.case_files(name)
        for file_name, text in files.items():
            path = os.path.join(gen_cases.CASES, name, file_name)
            expect(os.path.exists(path), "%s missing" % path)
            with open(path) as handle:
                expect(handle.read() == text, "%s/%s is stale" % (name, file_name))
        meta = [int(line, 16) for line in files["meta.hex"].split()]
        counts = [files[file_name].count("\n") for file_name in ("video.hex", "refill.hex", "scores.hex", "dets.hex")]
        expect(meta[:4] == counts, "%s meta %s against %s" % (name, meta[:4], counts))
        expect(files["config.hex"].count("\n") == meta[4], "%s config lines" % name)
        expect(files["llr.hex"].count("\n") == 8 * meta[4], "%s llr lines" % name)
        expect(sum(len(text) for text in files.values()) <= gen_cases.CASE_LIMIT, "%s too large" % name)


def main():
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    passed = 0
    failed = 0
    for name, item in tests:
        try:
            item()
        except Exception:
            failed += 1
            print("FAIL", name)
            traceback.print_exc(limit=2)
        else:
            passed += 1
            print("pass", name)
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
