import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import FIRST_COMPLETED, ProcessPoolExecutor, wait

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import make_cases                                                    # noqa: E402
from cases import Scenario, make_images                              # noqa: E402
from forssa_model import SEGMENTS, Ambiguous, pack_entry             # noqa: E402

RUN_SECONDS = 300           # one case must finish well within this
IMAGES = make_images(make_cases.IMAGE_SEED)


# DRAWS

def largest_pitch(ref_periods):
    return 2048 * 16 // ((ref_periods + 1) // 2) - 1


def draw_map(rng, limit, slope=None):
    """A flat map, a map with every slope at +-|S|, or a smooth map with random slopes."""
    kind = "slope" if slope is not None else str(rng.choice(["flat", "slope", "slope", "random"]))
    if kind == "flat":
        correction = int(rng.integers(-64, 65))
        entries = [pack_entry(correction, 0, int(rng.integers(0, 16)), int(rng.integers(-30, 31)))
                   for _ in range(SEGMENTS)]
        return entries, {"map": "flat", "D": correction}
    if kind == "random":
        first = int(rng.integers(-400, 400))
        return make_cases.smooth_map(rng, limit, first=first), {"map": "random", "limit": limit,
                                                                 "D0": first}
    magnitude = slope if slope is not None else int(rng.integers(1, limit + 1))
    rise = (magnitude * 63) >> 6
    run = int(rng.choice([run for run in (1, 2, 4, 8) if run * rise < 880]))
    span = run * rise + 8
    centre = int(rng.integers(-500, 500 - span))
    entries = make_cases.slope_map(rng, magnitude, centre, run=run)
    return entries, {"map": "slope", "S": magnitude, "run": run, "D0": centre}


def draw_pitch(rng, ref_periods, small):
    """Small, mirror-placed, medium or large pitch in 1/16 pixel."""
    largest = largest_pitch(ref_periods)
    band = "small" if small else str(rng.choice(["small", "mirror", "medium", "large"]))
    if band == "small":
        return int(rng.integers(0, 129))
    if band == "mirror":
        multiple = int(rng.integers(1, (ref_periods + 1) // 2 + 1))
        pixel = int(rng.integers(1, 65))
        return min(16 * pixel // multiple - int(rng.integers(0, 16 // multiple)), largest)
    if band == "medium":
        return int(rng.integers(129, 3000))
    return int(rng.integers(largest - 1500, largest + 1))


def draw_gap(rng, back_to_back):
    if back_to_back:
        return 0
    kind = rng.integers(0, 10)
    if kind < 4:
        return 0
    if kind < 6:
        return int(rng.integers(1, 9))
    if kind < 8:
        return int(rng.integers(9, 200))
    return int(rng.integers(200, 4001))


def draw_case(seed, index, ref_periods, limit, slope=None, small=False, back_to_back=False):
    rng = np.random.default_rng([seed, ref_periods, index])
    maps = []
    described = {"seed": seed, "index": index, "ref_periods": ref_periods, "beamlets": []}
    for _ in range(2):
        entries, text = draw_map(rng, limit, slope)
        maps.append(entries)
        described["beamlets"].append({**text, "frames": []})
    steps = []
    for _ in range(int(rng.integers(2, 4))):
        step = []
        for beamlet in range(2):
            pitch = draw_pitch(rng, ref_periods, small)
            gaps = [draw_gap(rng, back_to_back) for _ in range(int(rng.integers(1, 3)))]
            settings = make_cases.make_set(ref_periods, pitch=pitch, mult=int(rng.integers(0, 80)),
                                           floor=int(rng.integers(0, 400)))
            step.append((settings, gaps))
            described["beamlets"][beamlet]["frames"].append({"P": pitch, "gaps": gaps})
        steps.append(step)
    return maps, steps, described


# CASE FILE

def write_case(path, seed, index, ref_periods, maps, steps):
    name = os.path.splitext(os.path.basename(path))[0]
    rng = np.random.default_rng([seed, index, 1])
    sc = Scenario(name, f"fetch search, seed {seed} case {index}", ref_periods, IMAGES,
                  seed, ring_phase_ps=int(rng.integers(0, 40000)))
    make_cases.start(sc, "fetch search", maps)
    row_seed = 5000
    for step in steps:
        sc.label("; ".join(f"beamlet {beamlet}: pitch {settings.pitch}, gaps {gaps}"
                           for beamlet, (settings, gaps) in enumerate(step)))
        make_cases.enable(sc, [settings for settings, _ in step])
        sc.barrier()
        for beamlet, (_, gaps) in enumerate(step):
            images = [int(i) for i in rng.integers(0, 6, 3)]
            make_cases.gapped_rows(sc, beamlet, gaps, row_seed, images)
            row_seed += 10
        sc.barrier()
    make_cases.finish(sc)
    return sc.write_file(path)


# ONE CASE

def run_case(job):
    (work, bench, seed, index, ref_periods, limit, slope, small, back_to_back) = job
    folder = os.path.join(work, f"job_{os.getpid()}")
    cases_folder = os.path.join(folder, "tests", "cases")
    if not os.path.isdir(cases_folder):
        os.makedirs(cases_folder)
        make_cases.write_images(os.path.join(cases_folder, "images.hex"), IMAGES)
    for attempt in range(5):
        maps, steps, described = draw_case(seed, index + 1000000 * attempt, ref_periods, limit,
                                           slope, small, back_to_back)
        try:
            rows = write_case(os.path.join(cases_folder, "search.cases"), seed,
                              index + 1000000 * attempt, ref_periods, maps, steps)
            break
        except (Ambiguous, ValueError, AssertionError):
            continue
    else:
        return {"index": index, "status": "no case", "rows": 0, "described": described}
    start = time.time()
    try:
        result = subprocess.run([os.path.abspath(bench), "+test=search"], cwd=folder,
                                capture_output=True, text=True, timeout=RUN_SECONDS)
        log = result.stdout + result.stderr
    except subprocess.TimeoutExpired as timeout:
        log = (timeout.stdout or b"").decode(errors="replace") + "\nsearch: time-out\n"
    passed = "BENCH PASS" in log.splitlines() and "%Error" not in log
    outcome = {"index": described["index"], "status": "pass" if passed else "FAIL", "rows": rows,
               "seconds": round(time.time() - start, 2), "described": described}
    if not passed:
        keep = os.path.join(work, "failures", f"case_{seed}_{described['index']}")
        os.makedirs(os.path.dirname(keep), exist_ok=True)
        shutil.copy(os.path.join(cases_folder, "search.cases"), keep + ".cases")
        with open(keep + ".log", "w") as handle:
            handle.write(log)
        errors = [line for line in log.splitlines() if "%Error" in line or "BENCH FAIL" in line]
        outcome["first_error"] = errors[0] if errors else "no BENCH PASS"
    return outcome


# SEARCH

def search(args):
    cases = args.cases
    deadline = time.time() + 60 * args.minutes
    outcomes = []
    index = args.first
    with ProcessPoolExecutor(args.jobs) as pool:
        running = set()
        while True:
            while (len(running) < args.jobs and time.time() < deadline
                   and (cases is None or index < args.first + cases)):
                job = (args.work, args.bench, args.seed, index, args.ref_periods, args.slope_limit,
                       args.slope, args.small, args.back_to_back)
                running.add(pool.submit(run_case, job))
                index += 1
            if not running:
                break
            done, running = wait(running, return_when=FIRST_COMPLETED)
            for future in done:
                outcome = future.result()
                outcomes.append(outcome)
                if outcome["status"] != "pass":
                    print(json.dumps(outcome), flush=True)
    return outcomes


def summary(label, outcomes):
    """Prints the counts and returns the cases that failed or could not be drawn."""
    ran = [o for o in outcomes if o["status"] in ("pass", "FAIL")]
    failed = [o for o in ran if o["status"] == "FAIL"]
    print(f"{label}: {len(ran)} cases, {sum(o['rows'] for o in ran)} rows, "
          f"{len(failed)} failed, {len(outcomes) - len(ran)} not drawn")
    return [o for o in outcomes if o["status"] != "pass"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ref-periods", type=int, required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--first", type=int, default=0)
    parser.add_argument("--cases", type=int)
    parser.add_argument("--minutes", type=float, default=10.0)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--slope-limit", type=int, default=make_cases.SLOPE_LIMIT)
    parser.add_argument("--slope", type=int, help="every map with all slopes at +-SLOPE")
    parser.add_argument("--small", action="store_true", help="small pitches only")
    parser.add_argument("--back-to-back", action="store_true", help="no gaps between rows")
    parser.add_argument("--slope-scan", type=int, metavar="FROM",
                        help="raise |S| from FROM until a case fails, small pitches back to back")
    parser.add_argument("--scan-cases", type=int, default=8)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    if args.slope_scan is None:
        outcomes = search(args)
        failed = summary(f"REF_PERIODS {args.ref_periods}, seed {args.seed}", outcomes)
        with open(os.path.join(args.work, f"search_seed{args.seed}.json"), "w") as handle:
            json.dump(outcomes, handle, indent=1)
        return 1 if failed else 0

    # Case numbers start at 1000 x |S|, so that a case can be rerun with --slope, --small,
    # --back-to-back, --first and --cases 1.
    args.small = True
    args.back_to_back = True
    args.cases = args.scan_cases
    for slope in range(args.slope_scan, 128):
        args.slope = slope
        args.first = 1000 * slope
        failed = summary(f"REF_PERIODS {args.ref_periods}, |S| {slope}", search(args))
        if failed:
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
