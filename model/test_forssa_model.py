import numpy as np

from cases import CORE, IMAGES, Scenario
from forssa_model import (DISABLED, ROW_PIXELS, Ambiguous, Beamlet, Settings, compare,
                          compute_row, is_smooth, pack_entry, positions, resample,
                          segment_hashes, unpack_entry)

FLAT = [0] * 64


def position(pitch, multiple, x, entries=FLAT):
    xi, fx, fy = positions(pitch, entries, multiple)
    return int(xi[x]), int(fx[x]), int(fy[x])


# MAP ENTRY FIELDS

def test_entry_fields_round_trip():
    for fields in [(511, 127, 15, 127), (-512, -128, 0, -128), (-1, 1, 7, -1), (0, 0, 0, 0)]:
        assert unpack_entry(pack_entry(*fields)) == fields
    assert pack_entry(-1, 0, 0, 0) == 0x3FF
    assert pack_entry(0, 0, 0, -128) == 0x80 << 22


# POSITIONS

def test_plain_pitch():
    assert position(1600, 1, 0) == (100, 0, 0)
    assert position(1600, 2, 10) == (210, 0, 0)
    assert position(8, 1, 10) == (10, 8, 0)
    assert position(8, -1, 10) == (9, 8, 0)


def test_mirror_at_both_ends():
    # 16*0 - 1600 < 0, so the reference is taken 100 pixels ahead
    assert position(1600, -1, 0) == (100, 0, 0)
    # 16*4095 + 1600 > 65535, so it is taken 100 pixels back
    assert position(1600, 1, 4095) == (3995, 0, 0)
    assert position(1600, -2, 150) == (350, 0, 0)


def test_clamp_keeps_the_pair_inside_the_row():
    assert position(0, 1, 4095) == (4094, 15, 0)
    assert position(0, -1, 0) == (0, 0, 0)
    # both sides outside: 32000 + 33788 and 32000 - 33788, clamped to 0
    entries = [pack_entry(511, 0, 0, 0)] * 64
    assert position(16383, 2, 2000, entries) == (0, 0, 0)


def test_pitch_correction_and_slope():
    # pc = (64*16 + 64*32) >> 6 = 48, so p = 1648 at offset 32 of segment 0
    entries = [pack_entry(16, 64, 0, 0)] * 64
    assert position(1600, 1, 32, entries) == (32 + 103, 0, 0)
    # a slope of -1 at offset 1 rounds the correction down to -1
    entries = [pack_entry(0, -1, 0, 0)] * 64
    assert position(1600, 1, 1, entries) == (100, 15, 0)
    # a negative local pitch is held at zero
    entries = [pack_entry(-512, 0, 0, 0)] * 64
    assert position(100, 1, 77, entries) == (77, 0, 0)


def test_y_fraction():
    entries = [pack_entry(0, 0, 15, 127)] * 64
    assert position(1600, 1, 63, entries)[2] == 15
    entries = [pack_entry(0, 0, 0, -128)] * 64
    assert position(1600, 1, 10, entries)[2] == 0
    entries = [pack_entry(0, 0, 8, 0)] * 64
    assert position(1600, 1, 5, entries)[2] == 8
    assert position(1600, -2, 5, entries)[2] == 15
    # q = 64*3 + 5*7 = 227, |k| = 3: 681 >> 6 = 10
    entries = [pack_entry(0, 0, 3, 5)] * 64
    assert position(1600, 3, 7, entries)[2] == 10


# RESAMPLER

def test_resampler():
    lower = np.array([100, 200, 0, 0])
    upper = np.array([0, 0, 0, 0])
    xi, fx, fy = np.array([0]), np.array([4]), np.array([8])
    # hl = 100*12 + 200*4 = 2000, hu = 0, v = 2000*8 = 16000, (16000 + 8) >> 4 = 1000
    assert resample(lower, upper, xi, fx, fy)[0] == 1000
    full = np.array([255, 255])
    assert resample(full, full, np.array([0]), np.array([15]), np.array([15]))[0] == 4080
    # y fraction weights the row above
    assert resample(np.array([0, 0]), full, np.array([0]), np.array([0]), np.array([15]))[0] \
        == (255 * 16 * 15 + 8) >> 4


# COMPARE

def test_compare_average_and_flag():
    refs = [np.array([1600])] * 4
    dif, flag = compare(np.array([110]), refs, (64, 64, 64, 64), 40, 60)
    # avg 1600, diff 160, dif (160 + 4) >> 3 = 20, sq 25600 against 64960
    assert (dif[0], flag[0]) == (20, 0)
    dif, flag = compare(np.array([130]), refs, (64, 64, 64, 64), 40, 60)
    assert (dif[0], flag[0]) == (60, 1)


def test_compare_saturation():
    refs = [np.array([4080])] * 4
    dif, flag = compare(np.array([0]), refs, (255, 255, 255, 255), 0, 0)
    # average clamped at 4095, diff -4095, dif rounds down to -512
    assert (dif[0], flag[0]) == (-512, 1)
    dif, flag = compare(np.array([255]), refs, (0, 0, 0, 0), 0, 0)
    assert (dif[0], flag[0]) == (510, 1)


def test_flag_is_strict():
    # thr = 16*1 = 16: a difference of -4 (squared 16) is not flagged, -5 is
    assert compare(np.array([0]), [np.array([4])], (256,), 0, 1)[1][0] == 0
    assert compare(np.array([0]), [np.array([5])], (256,), 0, 1)[1][0] == 1


def test_first_row_uses_its_own_pixels():
    rng = np.random.default_rng(3)
    row = rng.integers(0, 256, ROW_PIXELS)
    other = rng.integers(0, 256, ROW_PIXELS)
    settings = Settings(1, 1600, 40, 60, (64, 64, 64, 64, 0, 0))
    entries = [pack_entry(0, 0, 15, 0)] * 64
    first = compute_row(row, other, True, settings, entries, 4)
    itself = compute_row(row, row, False, settings, entries, 4)
    assert np.array_equal(first[0], itself[0]) and np.array_equal(first[1], itself[1])


def test_smooth_maps():
    assert is_smooth([pack_entry(0, 64, 0, 0), pack_entry(63, 0, 0, 0)])
    assert not is_smooth([pack_entry(0, 0, 0, 0), pack_entry(5, 0, 0, 0)])


def test_segment_hash_of_zeros():
    hashes = segment_hashes(np.zeros(ROW_PIXELS, dtype=np.int64),
                            np.zeros(ROW_PIXELS, dtype=np.int64))
    h = 0x811C9DC5
    for _ in range(64):
        h = (h * 0x01000193) & 0xFFFFFFFF
    assert hashes == [h] * 64


# ROW WRITER AND SETTINGS

def beamlet_with(settings):
    state = Beamlet(0, 4)
    state.mode = "closed"
    state.set_arrives(0, settings)
    return state


def send(state, time, length, tuser=True, tlast=True):
    for i in range(length):
        state.transfer(time + i, 7, tuser and i == 0, tlast and i == length - 1)
    return time + length


ENABLED = Settings(1, 1600, 40, 60, (64, 64, 64, 64, 0, 0))


def test_rows_of_wrong_length():
    state = beamlet_with(ENABLED)
    time = send(state, 1, ROW_PIXELS)
    time = send(state, time, 100, tuser=False)
    time = send(state, time, ROW_PIXELS, tuser=False)
    assert [row.first for row in state.rows] == [True, True]
    assert state.drops == 1
    time = send(state, time, ROW_PIXELS + 1, tuser=False)
    time = send(state, time, ROW_PIXELS, tuser=False)
    assert state.drops == 2 and state.rows[-1].first
    time = send(state, time, 2000, tlast=False)
    time = send(state, time, ROW_PIXELS)
    assert state.drops == 3 and len(state.rows) == 4


def test_pending_set_waits_for_tuser():
    state = beamlet_with(ENABLED)
    time = send(state, 1, ROW_PIXELS)
    other = Settings(1, 1000, 10, 10, (60, 60, 60, 60, 0, 0))
    state.set_arrives(time, other)
    time = send(state, time, ROW_PIXELS, tuser=False)
    time = send(state, time, ROW_PIXELS)
    assert [row.settings.pitch for row in state.rows] == [1600, 1600, 1000]


def test_disable_applies_at_row_end_and_refuses_map_writes():
    state = beamlet_with(ENABLED)
    time = send(state, 1, 2000, tlast=False)
    state.set_arrives(time, DISABLED)
    assert not state.map_write(time, 3, 123)
    time = send(state, time, ROW_PIXELS - 2000, tuser=False)
    time = send(state, time, ROW_PIXELS, tuser=False)
    assert len(state.rows) == 1 and not state.enabled and state.refused == 1
    assert state.map_write(time + 5000, 3, 123) and state.map[3] == (123,)


# CASE GENERATOR: A CORE RESET ACROSS TRANSFERS

def scenario_with_rows(length):
    """A reset whose first edge comes one cycle after the last transfer of a row of this length
    on enabled beamlet 0, placed by the case generator's exact reset across transfers."""
    images = np.zeros((IMAGES, ROW_PIXELS), dtype=np.int64)
    sc = Scenario("test", "test", 4, images, 1, 0)
    sc.beamlets[0].branches = [beamlet_with(ENABLED)]
    sc.idle(0, 200)
    last = sc.row(0, length=length)
    sc.wait_pixels(0, last - 6)
    sc.reset(CORE, phase_ps=4 * 7250, cycles=12, across=True)
    sc.barrier()
    return sc


def test_reset_across_a_dropped_row():
    sc = scenario_with_rows(40)
    assert sc.beamlets[0].each()[0].drops == 0 and sc.core_resets == 1


def test_reset_across_an_accepted_row_is_refused():
    try:
        scenario_with_rows(ROW_PIXELS)
    except Ambiguous as error:
        assert "leaves 2 different states" in str(error)
    else:
        raise AssertionError("a reset across the tlast of a full row was not refused")


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
    print(f"{len(tests)} model checks passed")
