#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import json
import math
import os
import shutil
import subprocess
import sys
import tempfile
import tomllib
from dataclasses import dataclass

import numpy as np

# MODEL SETTINGS
BUDGET = 0.05                    # droop allowed, fraction of the supply
RAMP = 1e-12                     # transition between bins, centred on the boundary so that each bin keeps its charge
STEPS_PER_BIN = 25
SETTLE_TIME_CONSTANTS = 12       # cycles run before the two measured ones, in units of the slowest natural decay
MINIMUM_CYCLES = 20
PERIODIC_LIMIT = 1e-5            # largest change of v(die) between the last two cycles, in V
SEARCH_STEPS_NF = [0.125, 0.25, 0.5, 1, 2, 4, 8, 16, 32, 64]
SEARCH_RESOLUTION_NF = 0.01
SELF_TEST_TOLERANCE = 0.005      # relative, simulated against closed form

# ASSUMPTIONS
# Loop values, since one package branch and one grid resistor carry VDD and VSS together
ASSUMPTIONS = {
    "decap_nf": {"working": 1.481, "sweep": [1.481]},
    "intrinsic_nf": {"working": 0.70, "sweep": [0.70, 1.02, 1.34]},
    "grid_ohm": {"working": 0.030, "sweep": [0.010, 0.020, 0.030, 0.045, 0.060]},
    "package_ohm": {"working": 0.020, "sweep": [0.005, 0.010, 0.020, 0.050]},
    "package_nh": {"working": 0.5, "sweep": [0.02, 0.1, 0.15, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7, 0.85, 1.0, 1.4, 2.0]},
    "decap_esr_ohm": {"working": 0.0, "sweep": [0.0, 0.005, 0.010, 0.020]},
    "intrinsic_esr_ohm": {"working": 0.0, "sweep": [0.0, 0.05, 0.10, 0.20]},
}
TABLE_PARAMETERS = ["package_ohm", "package_nh", "intrinsic_nf", "decap_nf"]


@dataclass
class Profile:
    name: str
    period: float                # s
    bin_width: float             # s
    charges: np.ndarray          # C per cycle in each bin
    leakage: float               # A
    vdd: float
    notes: dict

    @property
    def currents(self):
        return self.charges / self.bin_width

    @property
    def cycle_charge(self):
        return float(self.charges.sum()) + self.leakage * self.period

    @property
    def average_current(self):
        return self.cycle_charge / self.period


def read_profile(path, name=None):
    with open(path) as handle:
        first = handle.readline().strip()
        if not first.startswith("#"):
            raise ValueError(f"{path}: first line must be '# period_ns=... leakage_ma=... vdd=...'")
        header = dict(token.split("=", 1) for token in first.lstrip("#").split() if "=" in token)
        missing = {"period_ns", "leakage_ma", "vdd"} - header.keys()
        if missing:
            raise ValueError(f"{path}: header lacks {', '.join(sorted(missing))}")
        reader = csv.DictReader(line for line in handle if line.strip() and not line.startswith("#"))
        if reader.fieldnames != ["bin_start_ns", "charge_pc"]:
            raise ValueError(f"{path}: columns must be bin_start_ns,charge_pc, found {reader.fieldnames}")
        rows = [(float(row["bin_start_ns"]), float(row["charge_pc"])) for row in reader]

    period_ns = float(header["period_ns"])
    starts = np.array([start for start, _ in rows])
    charges = np.array([charge for _, charge in rows])

    # A row at the period itself is the next cycle's first bin. It is dropped when empty and refused otherwise,
    # because folding it onto bin 0 would count that charge twice in a profile that already has it.
    beyond = starts >= period_ns - 1e-9
    if np.any(charges[beyond] != 0):
        raise ValueError(f"{path}: bins at or after the period ({period_ns} ns) carry charge; "
                         f"the profile must cover [0, period) once")
    starts, charges = starts[~beyond], charges[~beyond]
    if len(starts) < 2 or starts[0] != 0:
        raise ValueError(f"{path}: bins must start at 0 ns")
    width = starts[1] - starts[0]
    if np.max(np.abs(np.diff(starts) - width)) > 1e-6 or abs(len(starts) * width - period_ns) > 1e-6:
        raise ValueError(f"{path}: bins are not evenly spaced over the period ({len(starts)} bins of {width} ns "
                         f"against {period_ns} ns)")

    notes = {key: value for key, value in header.items() if key not in ("period_ns", "leakage_ma", "vdd")}
    if name is None:
        name = os.path.splitext(os.path.basename(path))[0].removeprefix("profile_")
    return Profile(name, period_ns * 1e-9, width * 1e-9, charges * 1e-12,
                   float(header["leakage_ma"]) * 1e-3, float(header["vdd"]), notes)


def describe_profile(profile):
    currents = profile.currents
    lines = [
        f"profile {profile.name}: {len(currents)} bins of {profile.bin_width * 1e9:g} ns, "
        f"period {profile.period * 1e9:g} ns, vdd {profile.vdd:g} V, leakage {profile.leakage * 1e3:g} mA",
        f"  charge per cycle {profile.cycle_charge * 1e12:.1f} pC (leakage included), "
        f"average {profile.average_current * 1e3:.2f} mA, {profile.average_current * profile.vdd * 1e3:.2f} mW, "
        f"peak bin {currents.max() * 1e3:.1f} mA at {np.argmax(currents) * profile.bin_width * 1e9:g} ns",
    ]
    if profile.notes:
        lines.append("  " + " ".join(f"{key}={value}" for key, value in profile.notes.items()))
    return "\n".join(lines)


# DECK
def capacitance(case):
    return (case["decap_nf"] + case["intrinsic_nf"] + case.get("extra_nf", 0.0)) * 1e-9


def branches(case):
    return [((case["decap_nf"] + case.get("extra_nf", 0.0)) * 1e-9, case["decap_esr_ohm"]),
            (case["intrinsic_nf"] * 1e-9, case["intrinsic_esr_ohm"])]


# The package loop is taken without the ESRs, which only add damping, so this errs long.
def slowest_time_constant(case):
    resistance = case["package_ohm"] + case["grid_ohm"]
    inductance = case["package_nh"] * 1e-9
    cap = capacitance(case)
    constants = [esr * branch for branch, esr in branches(case)]
    if inductance == 0:
        constants.append(resistance * cap)
    else:
        roots = np.roots([inductance * cap, resistance * cap, 1.0])
        constants.append(1.0 / np.min(np.abs(roots.real)))
    return max(constants)


def resonance(case):
    inductance = case["package_nh"] * 1e-9
    if inductance == 0:
        return None
    return 1.0 / (2 * math.pi * math.sqrt(inductance * capacitance(case)))


def settle_cycles(profile, case):
    cycles = math.ceil(SETTLE_TIME_CONSTANTS * slowest_time_constant(case) / profile.period)
    return max(MINIMUM_CYCLES, cycles) + 2


def element(name, node_a, node_b, value, unit=""):
    # A zero resistor or inductor becomes a 0-V source, since ngspice replaces a zero resistance by 1 pOhm.
    if value == 0:
        return f"V{name.lower()} {node_a} {node_b} DC 0"
    return f"{name} {node_a} {node_b} {value:.6g}{unit}"


def profile_pwl(profile):
    currents = profile.currents
    half = RAMP / 2
    points = [(0.0, (currents[-1] + currents[0]) / 2)]
    for index, current in enumerate(currents):
        start = index * profile.bin_width
        points.append((start + half, current))
        points.append((start + profile.bin_width - half, current))
    points.append((profile.period, (currents[-1] + currents[0]) / 2))
    return points


def write_deck(path, profile, case, cycles, data_file):
    step = profile.bin_width / STEPS_PER_BIN
    stop = cycles * profile.period + step
    start = (cycles - 2) * profile.period - 2 * step
    cap = capacitance(case)
    (decap, decap_esr), (intrinsic, intrinsic_esr) = branches(case)

    # The load is a G element driven by a repeating PWL voltage (1 V per A), because ngspice 45 takes r= only on
    # voltage sources. The start source holds the load at its cycle average for the operating point and then
    # steps out within 1 ps, so the run begins near the periodic state.
    points = profile_pwl(profile)
    first = points[0][1]
    lines = [
        f"Forssa-CCE supply droop, profile {profile.name}, package {case['package_ohm']:g} Ohm "
        f"{case['package_nh']:g} nH, grid {case['grid_ohm']:g} Ohm, on die {cap * 1e9:.4g} nF",
        "* one package branch and one grid resistor stand for VDD and VSS together (loop values)",
        f"Vsupply supply 0 DC {profile.vdd:g}",
        element("Rpackage", "supply", "package", case["package_ohm"]),
        element("Lpackage", "package", "bump", case["package_nh"], "n"),
        element("Rgrid", "bump", "die", case["grid_ohm"]),
        element("Rdecap", "die", "decap", decap_esr),
        f"Cdecap decap sense {decap:.6g}",
    ]
    if intrinsic > 0:
        lines += [element("Rintrinsic", "die", "intrinsic", intrinsic_esr),
                  f"Cintrinsic intrinsic sense {intrinsic:.6g}"]
    lines += [
        "Vsense sense 0 DC 0",
        "Gload die 0 profile 0 1",
        f"Ileakage die 0 DC {profile.leakage:.6g}",
        f"Istart die 0 PWL(0 {profile.charges.sum() / profile.period - first:.9g} 1p 0)",
        "Vprofile profile 0 PWL(",
    ]
    lines += [f"+ {time:.9g} {value:.9g}" for time, value in points]
    lines += [
        "+ ) r=0",
        ".options reltol=1e-5 abstol=1e-12 vntol=1e-8",
        f".tran {step:.6g} {stop:.9g} {start:.9g} {step:.6g}",
        ".control",
        "set wr_singlescale",
        "set wr_vecnames",
        "run",
        f"wrdata {data_file} v(die) i(vsupply) i(vsense)",
        ".endc",
        ".end",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# SIMULATION
def run_ngspice(profile, case, scratch, cycles=None, keep=None):
    run_dir = tempfile.mkdtemp(prefix="run_", dir=scratch)
    cycles = cycles or settle_cycles(profile, case)
    deck = os.path.join(run_dir, "droop.sp")
    write_deck(deck, profile, case, cycles, "waveform.txt")
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    result = subprocess.run(["ngspice", "-b", "droop.sp"], cwd=run_dir, capture_output=True, text=True,
                            env=environment, timeout=900)
    with open(os.path.join(run_dir, "droop.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    data_path = os.path.join(run_dir, "waveform.txt")
    if result.returncode != 0 or not os.path.exists(data_path):
        raise RuntimeError(f"ngspice failed in {run_dir} (exit {result.returncode})")
    data = np.loadtxt(data_path, skiprows=1)
    if keep:
        shutil.copy(deck, keep + ".sp")
    measured = measure(profile, case, data, cycles)
    if keep:
        np.savetxt(keep + "_waveform.csv", data, delimiter=",", header="time_s,v_die,i_vsupply,i_vsense",
                   comments="")
    shutil.rmtree(run_dir)
    return measured


def measure(profile, case, data, cycles):
    # Put the last two cycles on one grid, so that equal phases of the two cycles share an index. The minimum is
    # also read from ngspice's own time points, which hold the corners of every bin's transition: with an ESR the
    # lowest voltage sits on a bin boundary, between two grid points.
    step = profile.bin_width / STEPS_PER_BIN
    per_cycle = round(profile.period / step)
    time = (cycles - 2) * profile.period + np.arange(2 * per_cycle) * step
    if data[0, 0] > time[0] + step / 100 or data[-1, 0] < time[-1] - step / 100:
        raise RuntimeError(f"ngspice output covers {data[0, 0]:.6g} to {data[-1, 0]:.6g} s, not the last two cycles")
    last_start = (cycles - 1) * profile.period
    raw = data[(data[:, 0] >= last_start) & (data[:, 0] < last_start + profile.period)]
    raw_lowest = int(np.argmin(raw[:, 1]))
    minimum = float(raw[raw_lowest, 1])
    data = np.column_stack([time] + [np.interp(time, data[:, 0], data[:, column]) for column in (1, 2, 3)])
    voltage = data[:, 1]
    package_current = -data[:, 2]
    cap_current = data[:, 3]
    vdd = profile.vdd

    previous, last = voltage[:per_cycle], voltage[per_cycle:2 * per_cycle]
    residual = float(np.max(np.abs(last - previous)))
    lowest = per_cycle + int(np.argmin(last))
    highest = lowest - per_cycle + int(np.argmax(voltage[lowest - per_cycle:lowest + 1]))
    window = slice(highest, lowest + 1)
    window_charge = -float(np.trapezoid(cap_current[window], time[window]))
    package_charge = float(np.trapezoid(package_current[window], time[window]))
    average = float(last.mean())
    delivered = float(package_current[per_cycle:2 * per_cycle].sum()) * step

    # Charge view: the capacitance that would keep the window's swing within what the budget leaves above the
    # window's start, if it had to supply the same charge.
    headroom = BUDGET * vdd - (vdd - voltage[highest])
    charge_capacitance = window_charge / headroom if headroom > 0 else None
    frequency = resonance(case)
    return {
        "capacitance_nf": capacitance(case) * 1e9,
        "cycles": cycles,
        "periodic_residual_mv": residual * 1e3,
        "resonance_mhz": frequency / 1e6 if frequency else None,
        "droop_mv": (vdd - minimum) * 1e3,
        "droop_pct": (vdd - minimum) / vdd * 100,
        "average_drop_mv": (vdd - average) * 1e3,
        "minimum_at_ns": (raw[raw_lowest, 0] - last_start) * 1e9,
        "window_ns": (lowest - highest) * step * 1e9,
        "window_charge_pc": window_charge * 1e12,
        "window_package_pc": package_charge * 1e12,
        "on_die_share": window_charge / profile.cycle_charge,
        "charge_capacitance_nf": charge_capacitance * 1e9 if charge_capacitance else None,
        "package_cycle_charge_pc": delivered * 1e12,
    }


def simulate(profile, case, scratch, keep=None):
    result = run_ngspice(profile, case, scratch, keep=keep)
    if result["periodic_residual_mv"] > PERIODIC_LIMIT * 1e3:
        result = run_ngspice(profile, case, scratch, cycles=2 * result["cycles"], keep=keep)
    if result["periodic_residual_mv"] > PERIODIC_LIMIT * 1e3:
        raise RuntimeError(f"profile {profile.name}, case {case}: not periodic after {result['cycles']} cycles "
                           f"({result['periodic_residual_mv']:.4f} mV between the last two)")
    return result


def missing_capacitance(profile, case, droop_mv, scratch):
    budget_mv = BUDGET * profile.vdd * 1e3
    if droop_mv <= budget_mv:
        return {"missing_nf": 0.0, "missing_note": ""}
    if profile.average_current * (case["package_ohm"] + case["grid_ohm"]) * 1e3 >= budget_mv:
        return {"missing_nf": None, "missing_note": "average drop alone is over budget"}

    def droop(extra):
        return simulate(profile, dict(case, extra_nf=extra), scratch)["droop_mv"]

    low, high = 0.0, None
    for extra in SEARCH_STEPS_NF:
        if droop(extra) <= budget_mv:
            high = extra
            break
        low = extra
    if high is None:
        return {"missing_nf": None, "missing_note": f"over budget with {SEARCH_STEPS_NF[-1]} nF more"}
    while high - low > SEARCH_RESOLUTION_NF:
        middle = (low + high) / 2
        if droop(middle) <= budget_mv:
            high = middle
        else:
            low = middle

    # The droop need not fall steadily with capacitance near a resonance, so check above the answer too.
    note = ""
    if any(droop(high * factor) > budget_mv for factor in (1.5, 2, 4)):
        note = "droop rises again above this figure"
    return {"missing_nf": high, "missing_note": note}


# HARMONIC REFERENCE
def harmonic_waveform(profile, case, samples=1 << 16):
    harmonics = np.arange(1, samples // 2 + 1)
    omega = 2 * math.pi * harmonics / profile.period
    starts = np.arange(len(profile.charges)) * profile.bin_width
    phase = np.exp(-1j * np.outer(omega, starts))
    bin_integral = (1 - np.exp(-1j * omega * profile.bin_width)) / (1j * omega)
    ramp = np.sinc(omega * RAMP / (2 * math.pi))
    coefficients = (phase @ profile.currents) * bin_integral * ramp / profile.period

    series = case["package_ohm"] + case["grid_ohm"] + 1j * omega * case["package_nh"] * 1e-9
    admittance = sum(1 / (esr + 1 / (1j * omega * branch)) for branch, esr in branches(case) if branch > 0)
    shunt = 1 / admittance
    impedance = series * shunt / (series + shunt)

    spectrum = np.zeros(samples // 2 + 1, dtype=complex)
    spectrum[0] = profile.average_current * (case["package_ohm"] + case["grid_ohm"]) * samples
    spectrum[1:] = impedance * coefficients * samples
    drop = np.fft.irfft(spectrum, samples)
    return drop


# SELF-TEST
def self_test(arguments):
    scratch = os.path.join(arguments.scratch, "self_test")
    os.makedirs(scratch, exist_ok=True)
    os.makedirs(arguments.out, exist_ok=True)
    scale = arguments.closed_form_capacitance_scale
    checks = []

    def check(name, simulated, expected, unit="mV", reference="closed form"):
        error = abs(simulated - expected) / abs(expected)
        passed = error <= SELF_TEST_TOLERANCE
        checks.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: simulated {simulated:.4f} {unit}, "
              f"{reference} {expected:.4f} {unit}, error {error * 100:.3f}% "
              f"(tolerance {SELF_TEST_TOLERANCE * 100:g}%)")

    # Rectangular pulse on R and C
    # 40 mA for 0.5 ns into 0.25 Ohm and 2 nF (time constant 0.5 ns), 1 mA leakage, repeated every 20 ns.
    bins = np.zeros(80)
    bins[:2] = 10e-12
    pulse = Profile("rc_pulse", 20e-9, 0.25e-9, bins, 1e-3, 1.2, {})
    case = {"decap_nf": 2.0, "intrinsic_nf": 0.0, "grid_ohm": 0.25, "package_ohm": 0.0, "package_nh": 0.0,
            "decap_esr_ohm": 0.0, "intrinsic_esr_ohm": 0.0}
    result = run_ngspice(pulse, case, scratch, keep=os.path.join(arguments.out, "rc_pulse"))
    resistance, tau = 0.25, 0.25 * 2e-9 * scale
    current, width = 40e-3, 0.5e-9
    rise = math.exp(-width / tau)
    fall = math.exp(-(pulse.period - width) / tau)
    expected = current * resistance * (1 - rise) / (1 - rise * fall) + pulse.leakage * resistance
    print(f"rc_pulse: {result['cycles']} cycles, last two differ by {result['periodic_residual_mv']:.2e} mV")
    check("rc_pulse droop", result["droop_mv"], expected * 1e3)
    check("rc_pulse average drop", result["average_drop_mv"], pulse.average_current * resistance * 1e3)

    # Resonant package against the harmonic sum
    # An exponential profile on 0.5 nH and 30 mOhm, into 1.481 nF behind 10 mOhm and 0.70 nF behind 100 mOhm.
    bins = 40e-12 * np.exp(-np.arange(29) / 4.0)
    shaped = Profile("rlc_exponential", 7.25e-9, 0.25e-9, bins, 0.05e-3, 1.2, {})
    case = {"decap_nf": 1.481, "intrinsic_nf": 0.70, "grid_ohm": 0.02, "package_ohm": 0.01, "package_nh": 0.5,
            "decap_esr_ohm": 0.01, "intrinsic_esr_ohm": 0.1}
    result = run_ngspice(shaped, case, scratch, keep=os.path.join(arguments.out, "rlc_exponential"))
    reference = harmonic_waveform(shaped, dict(case, decap_nf=case["decap_nf"] * scale,
                                               intrinsic_nf=case["intrinsic_nf"] * scale))
    periodic = result["periodic_residual_mv"] <= PERIODIC_LIMIT * 1e3
    checks.append(periodic)
    print(f"{'PASS' if periodic else 'FAIL'} rlc_exponential periodic: {result['cycles']} cycles, the last two "
          f"differ by {result['periodic_residual_mv']:.2e} mV (limit {PERIODIC_LIMIT * 1e3:g} mV)")
    check("rlc_exponential droop", result["droop_mv"], reference.max() * 1e3, reference="harmonic sum")
    check("rlc_exponential average drop", result["average_drop_mv"],
          shaped.average_current * (case["package_ohm"] + case["grid_ohm"]) * 1e3)
    check("rlc_exponential package charge per cycle", result["package_cycle_charge_pc"],
          shaped.cycle_charge * 1e12, "pC")

    if not all(checks):
        print(f"droop self-test FAILED: {checks.count(False)} of {len(checks)} checks")
        return 1
    print(f"droop self-test passed: {len(checks)} checks")
    return 0


# SWEEP
def load_assumptions(arguments):
    assumptions = {name: dict(entry) for name, entry in ASSUMPTIONS.items()}
    if arguments.assumptions:
        with open(arguments.assumptions, "rb") as handle:
            if arguments.assumptions.endswith(".json"):
                given = json.load(handle)
            else:
                given = tomllib.load(handle)
        for name, entry in given.items():
            if name not in assumptions or not set(entry) <= {"working", "sweep"}:
                raise ValueError(f"{arguments.assumptions}: unknown assumption or field in {name}")
            assumptions[name].update(entry)
    for setting in arguments.set or []:
        name, values = setting.split("=", 1)
        if name not in assumptions:
            raise ValueError(f"unknown assumption {name}")
        assumptions[name]["sweep"] = [float(value) for value in values.split(",")]
    for setting in arguments.working or []:
        name, value = setting.split("=", 1)
        if name not in assumptions:
            raise ValueError(f"unknown assumption {name}")
        assumptions[name]["working"] = float(value)
    return assumptions


def case_key(case):
    return tuple(sorted(case.items()))


def table_cases(assumptions):
    working = {name: entry["working"] for name, entry in assumptions.items()}
    cases = [dict(working)]
    for name in TABLE_PARAMETERS:
        cases = [dict(case, **{name: value}) for case in cases for value in assumptions[name]["sweep"]]
    return cases


def sensitivity_cases(assumptions):
    working = {name: entry["working"] for name, entry in assumptions.items()}
    return {name: [dict(working, **{name: value}) for value in entry["sweep"]]
            for name, entry in assumptions.items()}


def format_row(case, result):
    missing = result.get("missing_nf")
    missing_text = "-" if result["droop_pct"] <= BUDGET * 100 else (
        f"{missing:.2f}" if missing is not None else "n/a")
    resonance_text = f"{result['resonance_mhz']:.0f}" if result["resonance_mhz"] else "-"
    estimate = result["charge_capacitance_nf"]
    estimate_text = "-" if result["droop_pct"] <= BUDGET * 100 else (
        f"{max(0.0, estimate - result['capacitance_nf']):.2f}" if estimate is not None else "n/a")
    return (f"{case['package_ohm'] * 1e3:6.1f} {case['package_nh']:6.2f} {case['grid_ohm'] * 1e3:6.1f} "
            f"{case['decap_nf'] + case['intrinsic_nf']:6.3f} {resonance_text:>6} {result['droop_mv']:7.1f} "
            f"{result['droop_pct']:6.2f} {result['average_drop_mv']:6.2f} {result['minimum_at_ns']:5.2f} "
            f"{result['window_charge_pc']:7.1f} {result['on_die_share']:5.2f} {missing_text:>7} {estimate_text:>7} "
            f"{result.get('missing_note', '')}")


TABLE_HEADER = ("  Rpkg   Lpkg  Rgrid    Cdie   fres   droop  droop    avg   tmin  window share missing  charge\n"
                "  mOhm     nH   mOhm      nF    MHz      mV      %     mV     ns      pC          nF      nF")


def sweep(arguments):
    assumptions = load_assumptions(arguments)
    profiles = [read_profile(path) for path in arguments.profiles]
    jobs = max(1, min(arguments.jobs, 4))
    os.makedirs(arguments.out, exist_ok=True)
    summary_lines = []

    def emit(text=""):
        print(text)
        summary_lines.append(text)

    emit("assumptions (working value; sweep):")
    for name, entry in assumptions.items():
        emit(f"  {name}: {entry['working']:g}; {', '.join(f'{value:g}' for value in entry['sweep'])}")
    summary = {"assumptions": assumptions, "budget": BUDGET, "profiles": {}}

    for profile in profiles:
        emit()
        emit(describe_profile(profile))
        out = os.path.join(arguments.out, profile.name)
        os.makedirs(out, exist_ok=True)
        scratch = os.path.join(arguments.scratch, profile.name)
        os.makedirs(scratch, exist_ok=True)

        table = table_cases(assumptions)
        sensitivity = sensitivity_cases(assumptions)
        unique = {case_key(case): case for case in table}
        for cases in sensitivity.values():
            unique.update((case_key(case), case) for case in cases)

        working = {name: entry["working"] for name, entry in assumptions.items()}
        with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
            futures = {key: pool.submit(simulate, profile, case, scratch) for key, case in unique.items()}
            results = {key: future.result() for key, future in futures.items()}
            over = [key for key in (case_key(case) for case in table) if results[key]["droop_pct"] > BUDGET * 100]
            searches = {key: pool.submit(missing_capacitance, profile, unique[key], results[key]["droop_mv"], scratch)
                         for key in over}
            for key, future in searches.items():
                results[key].update(future.result())
        simulate(profile, working, scratch, keep=os.path.join(out, "working"))

        emit(f"droop table, profile {profile.name} (budget {BUDGET * 100:g}%, "
             f"{BUDGET * profile.vdd * 1e3:.0f} mV; grid {working['grid_ohm'] * 1e3:g} mOhm, "
             f"ESR {working['decap_esr_ohm'] * 1e3:g} and {working['intrinsic_esr_ohm'] * 1e3:g} mOhm)")
        emit(TABLE_HEADER)
        rows = []
        for case in table:
            result = results[case_key(case)]
            emit(format_row(case, result))
            rows.append(dict(case, **result))
        cycles = [row["cycles"] for row in rows]
        residuals = [row["periodic_residual_mv"] for row in rows]
        emit(f"runs of {min(cycles)} to {max(cycles)} cycles; the last two cycles differ by at most "
             f"{max(residuals):.1e} mV")
        worst = max(rows, key=lambda row: row["droop_mv"])
        emit(f"{sum(row['droop_pct'] > BUDGET * 100 for row in rows)} of {len(rows)} cases over "
             f"{BUDGET * 100:g}%; worst {worst['droop_mv']:.1f} mV ({worst['droop_pct']:.2f}%) at "
             f"{worst['package_ohm'] * 1e3:g} mOhm, {worst['package_nh']:g} nH, {worst['capacitance_nf']:.3f} nF")

        emit()
        emit(f"sensitivity, profile {profile.name}: droop over each assumption's sweep, the others at working")
        sensitivity_rows = []
        for name, cases in sensitivity.items():
            droops = [results[case_key(case)]["droop_mv"] for case in cases]
            values = [case[name] for case in cases]
            sensitivity_rows.append({
                "parameter": name, "values": values, "droop_mv": droops,
                "low_mv": min(droops), "high_mv": max(droops), "spread_mv": max(droops) - min(droops),
                "at_lowest_value_mv": droops[int(np.argmin(values))],
                "at_highest_value_mv": droops[int(np.argmax(values))],
            })
        sensitivity_rows.sort(key=lambda row: -row["spread_mv"])
        for row in sensitivity_rows:
            pairs = ", ".join(f"{value:g}: {droop:.1f}" for value, droop in zip(row["values"], row["droop_mv"]))
            emit(f"  {row['parameter']:17s} spread {row['spread_mv']:6.1f} mV ({pairs})")
        emit(f"deciding assumption for profile {profile.name}: {sensitivity_rows[0]['parameter']}")

        with open(os.path.join(out, "droop_table.csv"), "w", newline="") as handle:
            fields = list(dict.fromkeys(key for row in rows for key in row))
            writer = csv.DictWriter(handle, fieldnames=fields)
            writer.writeheader()
            for row in rows:
                writer.writerow({key: f"{value:.6g}" if isinstance(value, float) else value
                                 for key, value in row.items()})
        with open(os.path.join(out, "sensitivity.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["parameter", "value", "droop_mv"])
            for row in sensitivity_rows:
                for value, droop in zip(row["values"], row["droop_mv"]):
                    writer.writerow([row["parameter"], value, f"{droop:.3f}"])
        document = {"profile": describe_profile(profile), "notes": profile.notes, "rows": rows,
                    "sensitivity": sensitivity_rows}
        with open(os.path.join(out, "droop.json"), "w") as handle:
            json.dump(document, handle, indent=1)
        summary["profiles"][profile.name] = document

    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary_lines) + "\n")
    with open(os.path.join(arguments.out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Lumped supply droop of the block in ngspice")
    parser.add_argument("--scratch", default="/tmp/droop_scratch")
    commands = parser.add_subparsers(dest="command", required=True)

    test = commands.add_parser("self-test", help="check the deck against closed-form answers")
    test.add_argument("--out", required=True)
    test.add_argument("--closed-form-capacitance-scale", type=float, default=1.0,
                      help="scale the capacitance used by the closed forms (a bad input that must fail)")

    run = commands.add_parser("sweep", help="droop table, missing capacitance and sensitivity")
    run.add_argument("profiles", nargs="+")
    run.add_argument("--out", required=True)
    run.add_argument("--assumptions", help="TOML or JSON: [name] working = x, sweep = [...]")
    run.add_argument("--set", action="append", metavar="NAME=V1,V2", help="sweep values of one assumption")
    run.add_argument("--working", action="append", metavar="NAME=V", help="working value of one assumption")
    run.add_argument("--jobs", type=int, default=4)

    arguments = parser.parse_args()
    if shutil.which("ngspice") is None:
        print("droop: ngspice is not on PATH", file=sys.stderr)
        return 1
    try:
        if arguments.command == "self-test":
            return self_test(arguments)
        return sweep(arguments)
    except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"droop: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
