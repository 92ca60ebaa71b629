import argparse
import os
import sys

import numpy as np

from cases import (BOTH, CORE, COMMAND, DROPS, INFO, MAP_DATA, MAP_ENTRY, REFUSED, RING, STATUS,
                   Scenario, beamlet_base, make_images)
from forssa_model import (ROW_PIXELS, SEGMENTS, Settings, correction_ends, is_smooth,
                          pack_entry, unpack_entry)

IMAGE_SEED = 2041
DRAIN = 4400          # core cycles after a row end until its compare has left the pipeline

# A short row right after a full one is dropped while the lead already prefetches it. Its words
# must leave the fetch streams while the running compare keeps its own. At these lengths and
# pitches the drop lands while full word lists hold words of both rows (4066, 4070, 4074), and
# in the cycle after the dropped row's first word enters an upper stream's FIFO (4087). At 4084
# and 4090 the flush comes in the cycle in which a word list that holds only words of the
# dropped row passes its head to the request register. All of these depend on the fetch timing,
# so check them against the flush mutants and the coverage of that flush after changing it.
PREFETCH_DROPS = (4066, 4087, 4070, 4087, 4074, 4084, 4090)
PREFETCH_PITCHES = (1400, 600)

# At 43 pixels the first upper word of the prefetched row waits a cycle for its grant on beamlet
# 0, and a drop of 4079 to 4094 pixels comes while that word is on its way to the FIFO or in it.
# This also depends on the fetch timing, so check it against the request register's job tag
# mutant after changing that timing.
LATE_GRANT_PITCH = 688
LATE_GRANT_DROP = 4086


def weights_for(ref_periods, scale=256):
    share = scale // ref_periods
    weights = [share] * ref_periods
    weights[0] += scale - share * ref_periods
    return tuple(weights) + (0,) * (6 - ref_periods)


def make_set(ref_periods, pitch=1600, mult=40, floor=60, weights=None, enable=1):
    return Settings(enable, pitch, mult, floor, weights or weights_for(ref_periods))


def frame(sc, beamlet, rows, image=0, seed=1, noise=7, gap_mask=0, images=None):
    """Back-to-back rows, the first with tuser; returns the transfer count after each row."""
    ends = []
    for r in range(rows):
        picture = images[r % len(images)] if images else image
        ends.append(sc.row(beamlet, image=picture, seed=seed * 97 + r, noise=noise,
                           gap_mask=gap_mask, tuser=(r == 0)))
    return ends


def enable(sc, sets, command=3):
    for beamlet, settings in enumerate(sets):
        if settings is not None:
            sc.program(beamlet, settings)
    sc.command(command)


def load_map(sc, beamlet, entries):
    for entry, value in enumerate(entries):
        sc.map_write(beamlet, entry, value)


def smooth_map(rng, slope_limit=40, first=0, y_offsets=(0, 16), y_slopes=(-30, 31)):
    """A random map whose pitch correction steps by at most two sixteenths between segments."""
    entries = []
    correction = first
    for _ in range(SEGMENTS):
        slope = int(rng.integers(-slope_limit, slope_limit + 1))
        if abs(correction + ((slope * 63) >> 6)) > 480:
            slope = -slope if slope * correction > 0 else slope
        entries.append(pack_entry(correction, slope, int(rng.integers(*y_offsets)),
                                  int(rng.integers(*y_slopes))))
        correction = correction_ends(entries[-1])[1] + int(rng.integers(-2, 3))
    assert is_smooth(entries)
    return entries


def extreme_map(rng):
    """Corrections and slopes at both ends of their fields, joined without a step."""
    pieces = [(0, 4), (-128, 8), (-8, 2), (0, 4), (127, 8), (2, 6), (0, 4), (-128, 4), (0, 4),
              (64, 4), (-64, 4), (0, 8), (-128, 4)]
    entries = []
    correction = 511
    for slope, count in pieces:
        for _ in range(count):
            if len(entries) == SEGMENTS:
                break
            corner = len(entries) % 4
            y_offset = (15, 0, 15, 8)[corner]
            y_slope = (127, -128, 0, int(rng.integers(-128, 128)))[corner]
            entries.append(pack_entry(max(min(correction, 511), -512), slope, y_offset, y_slope))
            correction = correction_ends(entries[-1])[1]
    while len(entries) < SEGMENTS:
        entries.append(pack_entry(max(min(correction, 511), -512), 0, 15, 127))
        correction = correction_ends(entries[-1])[1]
    assert is_smooth(entries)
    return entries


def tweak(rng, entries, entry):
    """Another smooth value for one entry: the same slope, the correction moved by two at most,
    and a new y offset and slope."""
    correction, slope, _, _ = unpack_entry(entries[entry])
    for _ in range(100):
        moved = max(min(correction + int(rng.integers(-2, 3)), 511), -512)
        value = pack_entry(moved, slope, int(rng.integers(0, 16)), int(rng.integers(-128, 128)))
        trial = list(entries)
        trial[entry] = value
        if is_smooth(trial) and value != entries[entry]:
            return value
    raise ValueError("no smooth value for this entry")


def flat_entry(rng, centre):
    """Entries that stay smooth next to each other in any mix: no slope, corrections within
    two of a common centre."""
    return pack_entry(centre + int(rng.integers(-2, 3)), 0, int(rng.integers(0, 16)),
                      int(rng.integers(-128, 128)))


def start(sc, label, maps=None, rng=None):
    """Every run loads both maps first, since the map SRAMs start with unknown contents. The
    default maps have a y offset everywhere, so that the row above always counts."""
    sc.label(label)
    sc.emit(2, "INFO")
    sc.label("load both maps while the beamlets are disabled")
    if maps is None:
        maps = [smooth_map(rng, 20, first=12 * b, y_offsets=(3, 16)) for b in range(2)]
    for beamlet in range(2):
        load_map(sc, beamlet, maps[beamlet])


def finish(sc):
    sc.barrier()
    sc.wait_cycles(DRAIN)
    sc.label("end of run")


# RUNS

def run_workload(sc, rng):
    start(sc, "workload: both beamlets enabled at pitch 100 pixels", rng=rng)
    enable(sc, [make_set(sc.ref_periods), make_set(sc.ref_periods, pitch=1024, mult=24)])
    sc.barrier()
    sc.label("frame of eight back-to-back rows on both beamlets")
    sc.emit(2, "MEASURE")
    frame(sc, 0, 8, images=[0, 3], seed=11)
    frame(sc, 1, 8, images=[1, 4], seed=12)
    sc.barrier()
    sc.wait_cycles(DRAIN)
    sc.emit(2, "FIGURES")
    finish(sc)


def run_rows(sc, rng):
    start(sc, "rows of wrong length and missing markers", rng=rng)
    enable(sc, [make_set(sc.ref_periods), make_set(sc.ref_periods, pitch=1300)])
    sc.read_status()
    sc.barrier()

    sc.label("beamlet 0: rows 4096, 100, 4096", 0)
    sc.row(0, image=0, seed=21)
    sc.row(0, length=100, image=0, seed=22, tuser=False)
    sc.row(0, image=2, seed=23, tuser=False)
    sc.label("beamlet 0: a full row, then 8192 pixels with tlast only at the end", 0)
    sc.row(0, image=0, seed=24, tuser=False)
    sc.row(0, length=8192, image=3, seed=25, tuser=False)
    sc.row(0, image=0, seed=26, tuser=False)
    sc.label("beamlet 0: a full row, then a 4097-pixel row, then a full row", 0)
    sc.row(0, image=2, seed=27, tuser=False)
    sc.row(0, length=4097, image=6, seed=28, tuser=False)
    sc.row(0, image=0, seed=29, tuser=False)
    sc.label("beamlet 0: tuser in mid-row after 2000 pixels", 0)
    sc.row(0, length=2000, image=7, seed=30, tuser=True, tlast=False)
    sc.row(0, image=1, seed=31, tuser=True)
    sc.row(0, image=0, seed=32, tuser=False)
    sc.label("beamlet 0: tuser on the last pixel of a row", 0)
    sc.row(0, image=0, seed=33, tuser=False, tuser_at=4095)
    sc.row(0, image=2, seed=34, tuser=True)
    sc.row(0, image=0, seed=35, tuser=False)

    sc.label("beamlet 1: rows with input gaps and idle cycles", 1)
    sc.row(1, image=1, seed=41, gap_mask=7)
    sc.idle(1, 300)
    sc.row(1, image=3, seed=42, gap_mask=3, tuser=False)
    sc.row(1, length=1, image=3, seed=43, tuser=True)
    sc.row(1, image=1, seed=44, gap_mask=15, tuser=False)
    sc.label("beamlet 1: a one-pixel row with both markers, then a frame", 1)
    sc.row(1, length=1, image=3, seed=45, tuser=True)
    sc.idle(1, 17)
    sc.row(1, image=4, seed=46, tuser=True)
    sc.row(1, image=5, seed=47, tuser=False, gap_mask=1)
    sc.label("beamlet 1: a 4095-pixel row, then a frame", 1)
    sc.row(1, length=4095, image=1, seed=48, tuser=False)
    sc.row(1, image=1, seed=49, tuser=True)
    sc.row(1, image=1, seed=50, tuser=False)
    sc.label("beamlet 1: a 4097-pixel row and a row cut by tuser, each right after a full row "
             "and followed by a new pitch", 1)
    before_long = sc.pixel_count[1]
    sc.row(1, length=4097, image=6, seed=51, tuser=False)
    sc.row(1, image=3, seed=52, tuser=True)
    before_cut = sc.row(1, image=0, seed=53, tuser=False)
    sc.row(1, length=3000, image=7, seed=54, tuser=False, tlast=False)
    sc.row(1, image=2, seed=55, tuser=True)
    sc.row(1, image=1, seed=56, tuser=False)
    sc.program(1, make_set(sc.ref_periods, pitch=1100, mult=30))
    sc.wait_pixels(1, before_long - 3000)
    sc.command(2, deadline=(1, before_long - 100))
    sc.program(1, make_set(sc.ref_periods, pitch=1460, mult=50))
    sc.wait_pixels(1, before_cut - 3000)
    sc.command(2, deadline=(1, before_cut - 100))
    sc.barrier()
    sc.wait_cycles(DRAIN)
    sc.label("drop counts after the wrong rows")
    sc.read_counts((DROPS, DROPS + 1))

    sc.barrier()
    sc.label("drop count saturates at 255")
    for i in range(262):
        sc.row(1, length=1 + i % 3, image=0, seed=60 + i, tuser=(i % 2 == 0))
        sc.idle(1, 1)
    sc.barrier()
    sc.read_counts((DROPS, DROPS + 1))

    sc.barrier()
    sc.label("rst_n asserted and released in mid-row")
    sc.row(0, image=0, seed=70)
    sc.row(0, image=0, seed=71, tuser=False)
    end = sc.row(0, image=2, seed=72, tuser=True)
    sc.row(0, image=2, seed=73, tuser=False)
    for seed in (80, 81):
        sc.row(1, image=1, seed=seed, tuser=(seed == 80))
    sc.row(1, image=1, seed=82, tuser=True)
    sc.wait_pixels(0, end - 3000)
    sc.reset(CORE, phase_ps=1900)
    sc.deadline(0, end)
    sc.wait_status(0x06, 0)
    sc.deadline(0, end + 4096 - 100)
    sc.barrier()
    sc.label("frame after the reset, and counts cleared by it")
    frame(sc, 0, 2, image=0, seed=90)
    frame(sc, 1, 2, image=1, seed=91)
    sc.barrier()
    sc.wait_cycles(DRAIN)
    sc.read_counts()

    enable(sc, [make_set(sc.ref_periods, pitch=PREFETCH_PITCHES[0]),
                make_set(sc.ref_periods, pitch=PREFETCH_PITCHES[1])])
    sc.barrier()
    sc.label("short rows right after a full row, each followed by two full rows")
    for beamlet in range(2):
        sc.row(beamlet, image=beamlet, seed=95 + beamlet)
        for index, length in enumerate(PREFETCH_DROPS):
            # One more full row moves beamlet 1's last four drops to the other job tag, since
            # two full rows after each drop would keep every flush on the same tag.
            if beamlet == 1 and index == 3:
                sc.row(1, image=1, seed=1690, tuser=False)
            sc.row(beamlet, length=length, image=2, seed=1600 + 10 * index + beamlet, tuser=False)
            sc.row(beamlet, image=3, seed=1700 + 10 * index + beamlet, tuser=False)
            sc.row(beamlet, image=beamlet, seed=1800 + 10 * index + beamlet, tuser=False)
    sc.barrier()
    sc.wait_cycles(DRAIN)
    sc.read_counts((DROPS, DROPS + 1))

    enable(sc, [make_set(sc.ref_periods, pitch=LATE_GRANT_PITCH), None], command=1)
    sc.barrier()
    sc.label("beamlet 0 at pitch 43 pixels: a short row after two full rows, then two full rows", 0)
    sc.row(0, image=0, seed=1900)
    sc.row(0, image=1, seed=1901, tuser=False)
    sc.row(0, length=LATE_GRANT_DROP, image=2, seed=1902, tuser=False)
    sc.row(0, image=3, seed=1903, tuser=False)
    sc.row(0, image=0, seed=1904, tuser=False)
    sc.barrier()
    sc.wait_cycles(DRAIN)
    sc.read_counts((DROPS,))
    finish(sc)


def run_frames(sc, rng):
    start(sc, "first frame straight after reset, then frames of 4 and 5 rows", rng=rng)
    enable(sc, [make_set(sc.ref_periods, pitch=1024, mult=30),
                make_set(sc.ref_periods, pitch=1600)])
    sc.barrier()
    sc.label("beamlet 0: frames of 4, 5, 4, 1, 1, 2, 3 and 6 rows at pitch 64", 0)
    sc.label("beamlet 1: frames of 5, 4, 5, 2 and 3 rows at pitch 100", 1)
    seed = 100
    for rows in (4, 5, 4, 1, 1, 2, 3, 6):
        frame(sc, 0, rows, images=[1, 2, 6, 7, 0], seed=seed)
        seed += 1
    for rows in (5, 4, 5, 2, 3):
        frame(sc, 1, rows, images=[0, 2, 7, 6, 1], seed=seed)
        seed += 1
    finish(sc)


def run_settings(sc, rng):
    refs = sc.ref_periods
    maps = [smooth_map(rng), smooth_map(rng, 20, first=-30)]
    start(sc, "map loading and settings through the ring", maps)
    set_a = make_set(refs, pitch=1600, mult=40)
    set_b = make_set(refs, pitch=1700, mult=20, floor=10, weights=weights_for(refs, 250))
    set_c = make_set(refs, pitch=1500, mult=60, floor=200)
    set_d = make_set(refs, pitch=1040, mult=16, floor=0)
    enable(sc, [set_a, set_a])
    sc.barrier()

    sc.label("frame N of 3 rows at set A, commit of B and a map write during its last row")
    ends0 = frame(sc, 0, 3, images=[0, 2], seed=200)
    frame(sc, 1, 3, images=[0, 1], seed=201)
    sc.label("frame N+1 at set B, second commit (C) during its first row", 0)
    ends1 = frame(sc, 0, 3, images=[2, 0], seed=202)
    frame(sc, 1, 3, images=[1, 0], seed=203)
    sc.label("frame N+2 at set C", 0)
    ends2 = frame(sc, 0, 2, images=[0, 3], seed=204)
    frame(sc, 1, 2, images=[0, 3], seed=205)
    sc.program(0, set_b)
    sc.program(1, set_b)
    sc.wait_pixels(0, ends0[1] + 800)
    sc.command(3)
    sc.write(MAP_ENTRY, 5)
    sc.write(MAP_DATA, 0x55)
    sc.command(4, deadline=(0, ends0[2] - 100))
    sc.program(0, set_c)
    sc.program(1, set_c)
    sc.wait_pixels(0, ends0[2] + 1500)
    sc.command(3, deadline=(0, ends1[0] - 100))
    sc.barrier()
    sc.wait_cycles(DRAIN)
    sc.read_counts((REFUSED, REFUSED + 1))
    sc.read_status()

    sc.label("two commits in a row: the later set replaces the pending one")
    enable(sc, [set_b, set_d])
    enable(sc, [set_d, set_a])
    sc.read_status()
    sc.barrier()
    frame(sc, 0, 2, image=1, seed=210)
    frame(sc, 1, 2, image=0, seed=211)
    sc.barrier()

    sc.label("enable 0 committed in mid-frame, then map writes")
    ends = frame(sc, 0, 4, images=[0, 2], seed=220)
    frame(sc, 1, 4, images=[0, 2], seed=221)
    sc.program(0, Settings())
    sc.wait_pixels(0, ends[0] + 1000)
    sc.command(1, deadline=(0, ends[1] - 1500))
    new_entry = tweak(rng, maps[0], 7)
    sc.write(MAP_ENTRY, 7)
    for i in range(4):
        sc.write(MAP_DATA + i, new_entry >> (8 * i) & (0x3F if i == 3 else 0xFF))
    sc.command(4, deadline=(0, ends[1] - 100))
    sc.wait_pixels(0, ends[1] + 20)
    sc.wait_cycles(DRAIN)
    sc.command(4, deadline=(0, ends[3] - 100))
    sc.barrier()
    sc.wait_cycles(DRAIN)
    sc.read_counts((REFUSED, REFUSED + 1))
    sc.read_status()
    maps[0][7] = new_entry

    sc.label("enable 0 pending when tuser cuts a row: the tuser transfer is discarded")
    enable(sc, [set_a, set_a])
    sc.barrier()
    ends = frame(sc, 0, 2, image=0, seed=225)
    sc.row(0, length=1500, image=2, seed=226, tuser=False, tlast=False)
    cut_row = sc.row(0, image=2, seed=227, tuser=True)
    sc.row(0, image=0, seed=228, tuser=False)
    frame(sc, 1, 4, image=1, seed=229)
    sc.program(0, Settings())
    sc.wait_pixels(0, ends[1] + 100)
    sc.command(1, deadline=(0, ends[1] + 1400))
    sc.barrier()
    sc.wait_cycles(DRAIN)
    sc.read_counts((DROPS, DROPS + 1))

    sc.label("detector stopped after a frame, enable 0 committed while its last row is compared")
    enable(sc, [set_a, None], command=1)
    sc.barrier()
    ends = frame(sc, 0, 2, image=0, seed=230)
    sc.barrier()
    sc.program(0, Settings())
    sc.command(1)
    sc.map_write(0, 9, tweak(rng, maps[0], 9))
    sc.deadline_cycles(3000)
    sc.wait_cycles(DRAIN)
    maps[0][9] = tweak(rng, maps[0], 9)
    sc.map_write(0, 9, maps[0][9])
    sc.read_counts((REFUSED,))
    sc.read_status()
    # Beamlet 1 takes set B here, so that the disable below applies after rows at tag 0.
    sc.label("frame with the new entries 7 and 9, beamlet 1 at set B")
    enable(sc, [set_a, set_b])
    sc.barrier()
    frame(sc, 0, 2, image=0, seed=231)
    frame(sc, 1, 2, image=0, seed=232)
    sc.barrier()
    sc.wait_cycles(DRAIN)

    sc.label("disable both and write entry 3 with one command")
    sc.program(0, Settings())
    sc.program(1, Settings())
    sc.write(MAP_ENTRY, 0x80 | 3)
    entry = tweak(rng, maps[1], 3)
    for i in range(4):
        sc.write(MAP_DATA + i, entry >> (8 * i) & (0x3F if i == 3 else 0xFF))
    sc.command(7)
    enable(sc, [set_c, set_c])
    sc.barrier()
    frame(sc, 0, 2, image=3, seed=240)
    frame(sc, 1, 2, image=3, seed=241)
    sc.barrier()
    sc.wait_cycles(DRAIN)

    sc.label("refused map writes saturate at 255")
    sc.write(MAP_ENTRY, 0x80 | 4)
    for i in range(260):
        sc.command(4)
    sc.read_counts((REFUSED, REFUSED + 1))
    finish(sc)


def run_config(sc, rng):
    refs = sc.ref_periods
    start(sc, "register ring: packets, read-back and unlisted addresses", rng=rng)
    sc.label("every register reads zero after reset, or its last written value")
    for address in range(0x40):
        if address == STATUS:
            sc.read(address, 0, 0x01)
        elif address != INFO:
            sc.read_register_back(address)
    sc.label("working registers keep their own bits")
    for beamlet in range(2):
        base = beamlet_base(beamlet)
        for offset in list(range(0, 8)) + list(range(8, 16)):
            sc.write(base + offset, 0xFF)
            sc.read_register_back(base + offset)
    for address in (MAP_ENTRY, 0x09, 0x0A, 0x0B, 0x0C, 0x03, 0x0D, 0x0E, 0x0F, 0x30, 0x3F,
                    0x40, 0x80, 0xFF):
        sc.write(address, 0xFF)
        sc.read_register_back(address)
    sc.write(COMMAND, 0)
    sc.read(COMMAND, 0)
    for address, value in ((0x11, 0xA5), (0x12, 0x5A), (0x21, 0x3C), (0x22, 0xC3)):
        sc.write(address, value)
        sc.read_register_back(address)
    sc.label("packets for other slices and packets already done pass through")
    sc.emit(2, "RAW 3 83 11 77 00 82 11 77 00")
    sc.emit(2, "RAW 3 0f 11 00 00 0e 11 00 00")
    sc.emit(2, "RAW 3 c0 11 44 00 c0 11 44 00")
    sc.emit(2, "RAW 3 40 11 00 00 40 11 00 00")
    sc.emit(2, "RAW 2 80 11 00 00 80 11 00 00")
    sc.emit(2, "RAW 1 80 00 00 00 80 00 00 00")
    sc.read_register_back(0x11)
    sc.label("a four-byte run writes at its third byte and forwards the fourth")
    sc.emit(2, "RAW 4 80 13 66 99 c0 13 66 99")
    sc.registers[0x13] = 0x66
    sc.read_register_back(0x13)
    sc.label("read returns the value in byte 2")
    sc.emit(2, "RAW 3 00 13 ee 00 40 13 66 00")

    sc.label("weights reach their own references, with new maps")
    maps = [smooth_map(rng, 10), smooth_map(rng, 10)]
    load_map(sc, 0, maps[0])
    load_map(sc, 1, maps[1])
    weights = [tuple(int(w) for w in rng.integers(0, 120, refs)) + (0,) * (6 - refs)
               for _ in range(4)]
    sets = [make_set(refs, pitch=0x3FFF & 1800, mult=50, floor=20, weights=weights[0]),
            make_set(refs, pitch=1200, mult=10, floor=300, weights=weights[1])]
    enable(sc, sets)
    for beamlet, settings in enumerate(sets):
        base = beamlet_base(beamlet)
        for offset in settings.registers(refs):
            sc.read_register_back(base + offset)
    sc.read_status()
    sc.barrier()
    frame(sc, 0, 2, image=0, seed=300)
    frame(sc, 1, 2, image=1, seed=301)
    sc.barrier()
    sc.wait_cycles(DRAIN)
    sc.read_status()
    sets = [make_set(refs, pitch=1650, mult=5, floor=2, weights=weights[2]),
            make_set(refs, pitch=900, mult=70, floor=0, weights=weights[3])]
    enable(sc, sets)
    sc.barrier()
    frame(sc, 0, 2, image=3, seed=302)
    frame(sc, 1, 2, image=0, seed=303)
    finish(sc)


def run_extremes(sc, rng):
    refs = sc.ref_periods
    # the largest pitch keeps the farthest reference within 2,048 pixels
    largest = min(32768 // ((refs + 1) // 2) - 1, 0x3FFF)
    # Beamlet 1 starts at the largest pitch with an odd correction in entry 0 that puts
    # pixel 0 of both references exactly on a word edge, so that a correction off by one
    # sixteenth in the lead generator fetches the word before it.
    edge_correction = 128 + (-largest) % 128
    maps = [extreme_map(rng), smooth_map(rng, 127, first=edge_correction, y_offsets=(15, 16),
                                           y_slopes=(-128, 128))]
    start(sc, "extremes of pitch, correction, slope and y offset", maps)
    cases = [
        ("pitch 0", 0, 0, 16, 0, 0),
        ("largest pitch", largest, 1, 16, 40, 2),
        ("largest pitch less one pixel", largest - 16, 5, 0, 0, 0),
        ("saturated average, all 255", 1600, 6, 0, 0, 255),
        ("darkest image against bright weights", 1600, 7, 255, 0xFFFF, 255),
        ("checkerboard, half-pixel pitch", 8, 5, 4, 3, 0),
        ("ramp at small pitch", 37, 4, 8, 1, 1),
        ("no threshold", 600, 0, 0, 0, 64),
        ("largest threshold", 1600, 0, 255, 0xFFFF, 64),
        ("mirror at both ends", largest - 256, 3, 20, 20, 90),
    ]
    seed = 400
    for index in range(0, len(cases), 2):
        sets = []
        labels = []
        for beamlet in range(2):
            text, pitch, image, mult, floor, weight = cases[min(index + beamlet, len(cases) - 1)]
            weights = ((weight,) * refs if weight else weights_for(refs)) + (0,) * (6 - refs)
            sets.append(Settings(1, pitch, mult, floor, weights))
            labels.append((text, image))
        sc.label(f"beamlet 0: {labels[0][0]}; beamlet 1: {labels[1][0]}")
        enable(sc, sets)
        sc.barrier()
        for beamlet in range(2):
            frame(sc, beamlet, 2, images=[labels[beamlet][1], (labels[beamlet][1] + 2) % 8],
                  seed=seed, noise=31 if labels[beamlet][1] < 4 else 0)
            seed += 1
        sc.barrier()
    finish(sc)


def run_reset_core(sc, rng):
    refs = sc.ref_periods
    start(sc, "rst_n alone in mid-traffic", rng=rng)
    sets = [make_set(refs, pitch=1600), make_set(refs, pitch=1100, mult=30)]
    enable(sc, sets)
    sc.barrier()
    sc.label("rst_n for 9 cycles during row 2 of a frame; pixels continue through it")
    ends0 = frame(sc, 0, 5, images=[0, 2], seed=500)
    ends1 = frame(sc, 1, 5, images=[1, 3], seed=501)
    sc.wait_pixels(0, ends0[1] + 1200)
    sc.reset(CORE, phase_ps=3100, cycles=9)
    sc.wait_status(0x06, 0)
    sc.deadline(0, ends0[2] - 100)
    sc.barrier()
    sc.wait_cycles(DRAIN)
    sc.read_counts()
    sc.read_status()

    sc.label("new pitch written without a commit, then rst_n alone")
    sc.write(beamlet_base(0) + 1, 0x44)
    sc.write(beamlet_base(1) + 2, 0x02)
    sc.barrier()
    ends0 = frame(sc, 0, 3, image=0, seed=510)
    frame(sc, 1, 3, image=1, seed=511)
    sc.wait_pixels(0, ends0[0] + 2500)
    sc.reset(CORE, phase_ps=0, cycles=0)
    sc.wait_status(0x06, 0)
    sc.deadline(0, ends0[1] - 100)
    sc.barrier()
    sc.label("frame at the committed sets")
    frame(sc, 0, 3, images=[0, 2], seed=512)
    frame(sc, 1, 3, images=[1, 3], seed=513)
    sc.barrier()

    sc.label("rst_n at its minimum length at a random phase, traffic on both beamlets")
    for trial in range(3):
        ends0 = frame(sc, 0, 2, image=2, seed=520 + trial)
        frame(sc, 1, 2, image=3, seed=530 + trial)
        sc.wait_pixels(0, ends0[0] + int(rng.integers(200, 3800)))
        sc.reset(CORE, phase_ps=int(rng.integers(0, 7250)))
        sc.wait_status(0x06, 0)
        sc.deadline(0, ends0[1] - 100)
        sc.barrier()
        frame(sc, 0, 2, images=[0, 2], seed=540 + trial)
        frame(sc, 1, 2, images=[1, 3], seed=550 + trial)
        sc.barrier()

    sc.label("rst_n swept across dropped rows: the drop counts read zero after every reset")
    for kind, phase_ps in DROP_KINDS:
        for offset in DROP_RESET_OFFSETS:
            drop_reset_step(sc, kind, offset, phase_ps)
    finish(sc)


# The core reset's first edge comes OFFSET cycles after the edge that takes the transfer which
# drops a row: on beamlet 0 a 40-pixel row's tlast, on beamlet 1 in the same cycle a tuser in
# mid-row (partial), a one-pixel row with both markers right after a partial row (double: two
# drops at once), or the last pixel of a row without tlast (long). A drop is counted in the
# second edge after its transfer, so the offsets take the reset from before the drop to after
# its count; every count reads zero after the reset whichever side it lands on.
DROP_KINDS = (("partial", 700), ("double", 3600), ("long", 6500))
DROP_RESET_OFFSETS = range(-2, 7)


def drop_reset_step(sc, kind, offset, phase_ps):
    lead = 200 + (ROW_PIXELS - 40 if kind == "long" else 0)
    seed = 560 + 16 * DROP_RESET_OFFSETS.index(offset)
    sc.label(f"{kind} drop on beamlet 1, length drop on beamlet 0, first reset edge {offset} "
             f"cycles after the dropping transfer")
    sc.idle(0, lead)
    drop0 = sc.row(0, length=40, image=0, seed=seed)
    sc.idle(1, 200)
    if kind == "long":
        drop1 = sc.row(1, image=1, seed=seed + 1, tlast=False)
    else:
        sc.row(1, length=39, image=1, seed=seed + 1, tlast=False)
        drop1 = sc.pixel_count[1] + 1
        sc.row(1, length=24 if kind == "partial" else 1, image=1, seed=seed + 2,
               tlast=kind == "double")
    assert sc._transfer_time(0, drop0) == sc._transfer_time(1, drop1)
    sc.wait_pixels(0, drop0 - 6)
    sc.reset(CORE, phase_ps=(offset + 3) * 7250 + phase_ps, cycles=12, across=True)
    sc.wait_status(0x06, 0)
    sc.read_counts((DROPS, DROPS + 1))
    sc.barrier()


def run_reset_ring(sc, rng):
    refs = sc.ref_periods
    start(sc, "ring_rst_n alone in mid-traffic", rng=rng)
    sets = [make_set(refs, pitch=1600), make_set(refs, pitch=1100, mult=30)]
    enable(sc, sets)
    sc.barrier()
    sc.label("ring_rst_n during a frame; a packet in the first ring cycle after it")
    ends0 = frame(sc, 0, 4, images=[0, 2], seed=600)
    frame(sc, 1, 4, images=[1, 3], seed=601)
    sc.wait_pixels(0, ends0[1] + 700)
    sc.reset(RING, phase_ps=13000, cycles=3, follow=1)
    sc.label("registers read zero and the core keeps its sets")
    for address in list(range(0x08, 0x0D)) + [0x10, 0x11, 0x12, 0x13, 0x18, 0x20, 0x21, 0x28]:
        sc.read(address, 0)
    sc.deadline(0, ends0[3] - 100)
    sc.barrier()
    sc.wait_cycles(DRAIN)
    sc.read_status()

    sc.label("new sets committed after the ring reset")
    sets = [make_set(refs, pitch=1300, mult=12), make_set(refs, pitch=1650, mult=80)]
    enable(sc, sets)
    sc.barrier()
    frame(sc, 0, 2, images=[0, 2], seed=610)
    frame(sc, 1, 2, images=[1, 3], seed=611)
    sc.barrier()

    sc.label("ring_rst_n at its minimum length at random phases, with traffic")
    for trial in range(4):
        ends0 = frame(sc, 0, 1, image=trial % 4, seed=620 + trial)
        frame(sc, 1, 1, image=(trial + 1) % 4, seed=630 + trial)
        sc.wait_pixels(0, int(ends0[0] - 4096 + rng.integers(100, 3000)))
        sc.reset(RING, phase_ps=int(rng.integers(0, 40000)), follow=trial % 2)
        sc.read(INFO, refs)
        sc.barrier()
    sc.label("ring registers cleared, commit again")
    enable(sc, [make_set(refs, pitch=1720), make_set(refs, pitch=880)])
    sc.barrier()
    frame(sc, 0, 2, images=[3, 0], seed=640)
    frame(sc, 1, 2, images=[2, 1], seed=641)
    finish(sc)


def run_reset_both(sc, rng):
    refs = sc.ref_periods
    start(sc, "rst_n and ring_rst_n together", rng=rng)
    sets = [make_set(refs, pitch=1600), make_set(refs, pitch=1100, mult=30)]
    enable(sc, sets)
    sc.barrier()
    sc.label("both resets in mid-traffic; the core gets disabled sets")
    ends0 = frame(sc, 0, 3, images=[0, 2], seed=700)
    frame(sc, 1, 3, images=[1, 3], seed=701)
    sc.wait_pixels(0, ends0[0] + 2000)
    sc.reset(BOTH, phase_ps=5000, cycles=12, follow=1)
    sc.wait_status(0x1E, 0)
    sc.deadline(0, ends0[1] - 100)
    sc.barrier()
    sc.wait_cycles(DRAIN)
    sc.read_status()
    sc.label("nothing is imaged until the sets are committed again")
    frame(sc, 0, 1, image=0, seed=702)
    frame(sc, 1, 1, image=1, seed=703)
    sc.barrier()
    sc.wait_cycles(DRAIN)
    sc.read_counts()
    enable(sc, [make_set(refs, pitch=1400), make_set(refs, pitch=1800, mult=15)])
    sc.barrier()
    frame(sc, 0, 2, images=[0, 2], seed=704)
    frame(sc, 1, 2, images=[1, 3], seed=705)
    sc.barrier()

    sc.label("both resets at their minimum length from random traffic")
    for trial in range(3):
        sc.row(0, length=int(rng.integers(1, 3000)), image=2, seed=710 + trial, tuser=True,
               tlast=False)
        ends0 = frame(sc, 0, 1, image=2, seed=720 + trial)
        frame(sc, 1, 2, image=3, seed=730 + trial)
        sc.wait_pixels(0, int(ends0[0] - rng.integers(300, 3500)))
        sc.reset(BOTH, phase_ps=int(rng.integers(0, 40000)))
        sc.wait_status(0x06, 0)
        sc.barrier()
        sc.wait_cycles(DRAIN)
        enable(sc, [make_set(refs, pitch=1400 + 50 * trial), make_set(refs, pitch=1000)])
        sc.barrier()
        frame(sc, 0, 2, images=[0, 2], seed=740 + trial)
        frame(sc, 1, 2, images=[1, 3], seed=750 + trial)
        sc.barrier()
    finish(sc)


def random_traffic(sc, rng, beamlet, cycles, seed):
    """Rows of random length and markers, avoiding tuser while a long row is discarded."""
    spent = 0
    position = 0
    discarding = False
    while spent < cycles:
        kind = rng.integers(0, 10)
        if kind < 6:
            length = ROW_PIXELS
        elif kind < 8:
            length = int(rng.integers(1, 4200))
        else:
            length = int(rng.integers(4096, 4300))
        tuser = bool(rng.integers(0, 2)) and not discarding
        tlast = bool(rng.integers(0, 6))
        sc.row(beamlet, length=length, image=int(rng.integers(0, 8)), seed=seed + spent,
               noise=15, gap_mask=int(rng.integers(0, 2)), tuser=tuser, tlast=tlast)
        position = 0 if tuser else position
        position += length
        if position >= ROW_PIXELS and not tlast:
            discarding = True
        if tlast:
            discarding = False
            position = 0
        spent += length


def sweep_start(sc, rng, refs):
    sc.label("random traffic, then both resets at their minimum length in mid-row")
    enable(sc, [make_set(refs, pitch=int(rng.integers(800, 2000))),
                make_set(refs, pitch=int(rng.integers(800, 2000)))])
    sc.barrier()
    for beamlet in range(2):
        random_traffic(sc, rng, beamlet, 12000, 800 + 100 * beamlet)
    ends = sc.row(0, image=0, seed=900, tuser=False, tlast=False)
    sc.row(1, image=0, seed=901, tuser=False, tlast=False)
    sc.wait_pixels(0, ends - 2000)
    sc.reset(BOTH, phase_ps=int(rng.integers(0, 40000)))
    sc.wait_status(0x1E, 0)
    sc.barrier()
    sc.wait_cycles(DRAIN)


def run_sweep_map(sc, rng, steps, window_ps):
    refs = sc.ref_periods
    start(sc, "resets at their minimum length swept across map writes", rng=rng)
    sweep_start(sc, rng, refs)
    kinds = [CORE, RING, BOTH]
    step = 0
    chunk = 0
    while step < steps:
        sc.label(f"map write sweep, chunk {chunk}")
        count = min(2 * SEGMENTS, steps - step)
        for index in range(count):
            beamlet = index % 2
            entry = index // 2
            delay = (step * window_ps // steps)
            kind = kinds[step % 3]
            sure = flat_entry(rng, 8 * chunk)
            cut = flat_entry(rng, 8 * chunk)
            sc.map_write(beamlet, entry, sure)
            sc.write(MAP_ENTRY, beamlet << 7 | entry)
            for i in range(4):
                sc.write(MAP_DATA + i, cut >> (8 * i) & (0x3F if i == 3 else 0xFF))
            sc.cut(4, kind, delay)
            step += 1
        sc.wait_status(0x06, 0)
        sc.label(f"frame against both outcomes of every cut write, chunk {chunk}")
        enable(sc, [make_set(refs, pitch=1500 + 40 * chunk), make_set(refs, pitch=1200)])
        sc.barrier()
        frame(sc, 0, 2, images=[0, 2], seed=1000 + chunk)
        frame(sc, 1, 2, images=[1, 3], seed=1100 + chunk)
        sc.barrier()
        enable(sc, [Settings(), Settings()])
        sc.wait_cycles(DRAIN)
        chunk += 1
    finish(sc)


def run_sweep_commit(sc, rng, steps, window_ps):
    refs = sc.ref_periods
    start(sc, "resets at their minimum length swept across settings commits", rng=rng)
    sweep_start(sc, rng, refs)
    kinds = [RING, RING, CORE, RING, RING, BOTH]
    for step in range(steps):
        kind = kinds[step % len(kinds)]
        beamlet = step % 2
        delay = step * window_ps // steps
        sure = [make_set(refs, pitch=int(rng.integers(900, 1900)), mult=int(rng.integers(0, 80)))
                for _ in range(2)]
        cut = make_set(refs, pitch=int(rng.integers(900, 1900)), mult=int(rng.integers(0, 80)),
                       floor=int(rng.integers(0, 500)))
        sc.label(f"commit sweep step {step}: beamlet {beamlet}, reset kind {kind} at {delay} ps")
        enable(sc, sure)
        sc.program(beamlet, cut)
        sc.cut(1 << beamlet, kind, delay)
        sc.wait_status(0x06, 0)
        if kind == BOTH:
            enable(sc, [cut if b == beamlet else sure[b] for b in range(2)])
        sc.barrier()
        frame(sc, 0, 1, image=step % 4, seed=1200 + step)
        frame(sc, 1, 1, image=(step + 2) % 4, seed=1300 + step)
        sc.barrier()
    finish(sc)


def run_map_reset(sc, rng, steps):
    refs = sc.ref_periods
    start(sc, "rst_n at random phases close to clk edges during map writes",
          [[flat_entry(rng, -20) for _ in range(SEGMENTS)] for _ in range(2)])
    for chunk in range(2):
        sc.label(f"map writes cut by rst_n, chunk {chunk}")
        for index in range(steps):
            beamlet = index % 2
            entry = (index // 2) % SEGMENTS
            value = flat_entry(rng, -20)
            sc.map_write(beamlet, entry, flat_entry(rng, -20))
            sc.write(MAP_ENTRY, beamlet << 7 | entry)
            for i in range(4):
                sc.write(MAP_DATA + i, value >> (8 * i) & (0x3F if i == 3 else 0xFF))
            offset = int(rng.choice([-120, -60, -20, -5, 0, 5, 20, 60, 120]))
            sc.cut(4, CORE, int(rng.integers(0, 400000)), align=1, offset_ps=offset)
        sc.wait_status(0x06, 0)
        sc.label(f"frame: every entry written before a reset is kept, chunk {chunk}")
        enable(sc, [make_set(refs, pitch=1450), make_set(refs, pitch=1250)])
        sc.barrier()
        frame(sc, 0, 2, images=[0, 2], seed=1400 + chunk)
        frame(sc, 1, 2, images=[1, 3], seed=1500 + chunk)
        sc.barrier()
        enable(sc, [Settings(), Settings()])
        sc.wait_cycles(DRAIN)
    finish(sc)


# SIX REFERENCES
# With six references a row slot serves seven streams, and each stream's FIFO must cover its
# arbiter wait. The fetch run is made for six whatever REF_PERIODS the other runs are made for,
# since it needs a design elaborated with six.
FETCH_REF_PERIODS = 6
SLOPE_LIMIT = 44                                  # |S| of the steepest maps, 1/1024 pixel per pixel
FETCH_LARGEST_PITCH = (2048 * 16 - 1) // 3        # 3 x P just below 2,048 pixels


def slope_map(rng, slope, centre, run=1, y_offsets=(3, 16), y_slopes=(-30, 31)):
    """A smooth map whose slopes are all +-slope, rising for run segments from centre and
    falling back for as many."""
    entries = []
    correction = centre
    ideal = centre
    for segment in range(SEGMENTS):
        step = slope if (segment // run) % 2 == 0 else -slope
        entries.append(pack_entry(correction, step, int(rng.integers(*y_offsets)),
                                  int(rng.integers(*y_slopes))))
        end = correction_ends(entries[-1])[1]
        ideal += ((slope * 63) >> 6) * (1 if step > 0 else -1)
        correction = end + max(min(ideal - end, 2), -2) + int(rng.integers(-1, 2))
    assert is_smooth(entries)
    return entries


def gapped_rows(sc, beamlet, gaps, seed, images):
    """A frame whose rows follow each other after the given idle cycles."""
    sc.row(beamlet, image=images[0], seed=seed)
    for index, gap in enumerate(gaps):
        if gap:
            sc.idle(beamlet, gap)
        sc.row(beamlet, image=images[(index + 1) % len(images)], seed=seed + index + 1,
               tuser=False)


def fetch_frames(sc, steps, seed):
    """Each step commits a set on both beamlets and runs one frame on each with the same gaps."""
    images = ((0, 2, 3), (1, 3, 0))
    for sets, gaps in steps:
        sc.label(f"pitch {sets[0].pitch} and {sets[1].pitch}, gaps {' '.join(map(str, gaps))}")
        enable(sc, sets)
        sc.barrier()
        for beamlet in range(2):
            gapped_rows(sc, beamlet, gaps, seed + 10 * beamlet, images[beamlet])
        sc.barrier()
        seed += 20
    return seed


def new_maps(sc, maps):
    enable(sc, [Settings(), Settings()])
    sc.wait_cycles(DRAIN)
    for beamlet in range(2):
        load_map(sc, beamlet, maps[beamlet])


def run_fetch_ref6(sc, rng):
    refs = sc.ref_periods
    assert refs == FETCH_REF_PERIODS
    flat = [pack_entry(0, 0, 0, 0)] * SEGMENTS
    start(sc, "fetch streams at six references: row starts, mirrors and steep maps",
          [flat, flat])

    def pitch_set(pitch, **fields):
        return make_set(refs, pitch=pitch, **fields)

    sc.label("flat maps, pitch 14.06 pixels: a row right after a first row, then gaps 1, 100 "
             "and 1000")
    found = pitch_set(225, mult=54, floor=19400, weights=(38, 45, 43, 43, 45, 42))
    seed = fetch_frames(sc, [((found, pitch_set(0)), (0, 1, 100, 1000))], 3000)

    sc.label("flat maps, pitches of 0 to 5 pixels, rows back to back")
    small = [(pitch_set(pitch), pitch_set(pitch + 8)) for pitch in (0, 16, 32, 48, 72)]
    seed = fetch_frames(sc, [(sets, (0, 0)) for sets in small], seed)

    # The reference at -m pitches leaves its mirror at pixel 7 or 15, once with the pitch
    # just past the pixel before and once exactly at that pixel.
    sc.label("flat maps, mirror switches of k = -1, -2 and -3 near the row start")
    switches = [pitch for multiple in (1, 2, 3) for pixel in (7, 15)
                for pitch in (16 * (pixel - 1) // multiple + 1, 16 * pixel // multiple)]
    pairs = [(pitch_set(switches[i]), pitch_set(switches[i + 1]))
             for i in range(0, len(switches), 2)]
    seed = fetch_frames(sc, [(sets, (0,)) for sets in pairs], seed)

    sc.label("beamlet 0: correction about -500 sixteenths at slope 16; beamlet 1: slope limit")
    new_maps(sc, [slope_map(rng, 16, -500), slope_map(rng, SLOPE_LIMIT, 0)])
    seed = fetch_frames(sc, [((pitch_set(627), pitch_set(16)), (100, 0, 1, 1000)),
                             ((pitch_set(600), pitch_set(48)), (0, 0))], seed)

    sc.label("slope limit on both beamlets, small and largest pitch")
    new_maps(sc, [slope_map(rng, SLOPE_LIMIT, -200, run=8),
                  slope_map(rng, SLOPE_LIMIT, -20, run=4)])
    largest = FETCH_LARGEST_PITCH
    seed = fetch_frames(sc, [((pitch_set(240), pitch_set(largest)), (0, 1, 100, 1500)),
                             ((pitch_set(largest - 100), pitch_set(64)), (0, 0))], seed)

    # A pitch committed during a row takes effect at a tuser right after it. The first pitch puts
    # the last pop of k = -3 at pixel 4,095, and the second makes 3 x p cross 8 pixels near
    # pixel 0 on slopes of +-15, so that k = -3 pops at pixels 0, 1, 8 and 9.
    sc.label("new frame right after a row, k = -3 popping at pixels 0, 1, 8 and 9")
    new_maps(sc, [zigzag_map(15, -300, 6)] * 2)
    for first, second in ((309, 342), (351, 342), (393, 342)):
        enable(sc, [pitch_set(first), pitch_set(first)])
        sc.barrier()
        before = sc.pixel_count[0]
        for beamlet in range(2):
            sc.row(beamlet, image=1, seed=seed, tuser=True)
            sc.row(beamlet, image=2, seed=seed + 1, tuser=True)
            sc.row(beamlet, image=3, seed=seed + 2, tuser=False)
        sc.program(0, pitch_set(second))
        sc.program(1, pitch_set(second))
        sc.wait_pixels(0, before + 2500)
        sc.command(3, deadline=(0, before + 3700))
        sc.barrier()
        seed += 3
    finish(sc)


def zigzag_map(slope, first, run):
    """Every slope at +-slope, turning every run segments, with y offsets and slopes of zero."""
    entries = []
    correction = first
    for segment in range(SEGMENTS):
        step = slope if (segment // run) % 2 == 0 else -slope
        entries.append(pack_entry(correction, step, 0, 0))
        correction = (64 * correction + step * 63) >> 6
    assert is_smooth(entries)
    return entries


RUNS = {
    "workload": (run_workload, "sustained frame on both beamlets, throughput and latency"),
    "rows": (run_rows, "rows of wrong length, missing markers, gaps and a reset in mid-row"),
    "frames": (run_frames, "first frame after reset, frames of 1 to 6 rows"),
    "settings": (run_settings, "commits, pending sets and map writes around frame boundaries"),
    "config": (run_config, "register ring packets, register map and weights"),
    "extremes": (run_extremes, "clamps, mirrors and saturation"),
    "core_reset": (run_reset_core, "rst_n alone in mid-traffic"),
    "ring_reset": (run_reset_ring, "ring_rst_n alone in mid-traffic"),
    "both_resets": (run_reset_both, "both resets together"),
    "reset_sweep": (lambda sc, rng: run_sweep_map(sc, rng, 384, 384000),
                  "minimum-length resets swept across map writes"),
    "commit_sweep": (lambda sc, rng: run_sweep_commit(sc, rng, 48, 288000),
                     "minimum-length resets swept across settings commits"),
    "map_reset": (lambda sc, rng: run_map_reset(sc, rng, 96),
                  "rst_n at random phases during map writes"),
}

# Runs made for a fixed REF_PERIODS, each for a bench model elaborated with it
FIXED_RUNS = {
    "fetch_ref6": (run_fetch_ref6, "fetch streams at six references", FETCH_REF_PERIODS),
}


def write_images(path, images):
    with open(path, "w") as handle:
        handle.write("// Generated by model/make_cases.py: pixel images, one row of 4096 bytes "
                     "each. Do not edit.\n")
        for image in images:
            for start_ in range(0, ROW_PIXELS, 16):
                handle.write(" ".join(f"{int(v):02x}" for v in image[start_:start_ + 16]) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests",
                                                      "cases"))
    parser.add_argument("--ref-periods", type=int, default=2)
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    images = make_images(IMAGE_SEED)
    write_images(os.path.join(args.out, "images.hex"), images)
    runs = [(name, function, title, args.ref_periods) for name, (function, title) in RUNS.items()]
    runs += [(name, function, title, refs) for name, (function, title, refs) in FIXED_RUNS.items()]
    for index, (name, function, title, ref_periods) in enumerate(runs):
        if args.runs and name not in args.runs:
            continue
        rng = np.random.default_rng(1000 + index)
        sc = Scenario(name, title, ref_periods, images, 1000 + index,
                      ring_phase_ps=int(rng.integers(0, 40000)))
        function(sc, rng)
        rows = sc.write_file(os.path.join(args.out, f"{name}.cases"))
        print(f"{name}: {rows} expected rows")


if __name__ == "__main__":
    sys.exit(main())
