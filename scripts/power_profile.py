"""Charge drawn over the clock cycle, in bins after the clock edge at the clock port, from the instance power and
the arrivals that scripts/power_classes.tcl wrote.

Usage: python3 power_profile.py FOLDER SRAM_LIB... --period NS --name NAME

Each cell's energy in a cycle is its dynamic power times the period. It is drawn where the cell switches: a clock
cell half at the rising and half at the falling edge of its output, a register's clock-pin share likewise at its
clock pin, the rest of a register and every other cell evenly between the earliest and latest arrival at its output.
An SRAM's access energy is taken with the enables' joint duty (a read or a write always with A_MEN) and drawn from
its clock pin's arrival to its latest data output. Leakage is a constant current. Writes FOLDER/profile.csv (the
droop model's input), FOLDER/profile.json and FOLDER/profile.svg, and exits 1 on a missing or unread input.
"""
import argparse
import csv
import json
import math
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from power_classes import access_kind, clock_energies, fail, read_tsv  # noqa: E402

BIN_NS = 0.25
VDD = 1.2
GROUPS = ("clock", "registers", "sram", "logic")


def time_or_none(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e6 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("sram_libs", nargs="+")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--name", required=True)
    args = parser.parse_args()
    period = args.period
    bins = round(period / BIN_NS)
    if abs(bins * BIN_NS - period) > 1e-9:
        fail(f"period {period} ns is not a whole number of {BIN_NS} ns bins")

    instances = read_tsv(f"{args.folder}/instances.tsv")
    clock_pins = {row["instance"]: row for row in read_tsv(f"{args.folder}/register_clock_pins.tsv")}
    energies = dict(clock_energies(path) for path in args.sram_libs)
    duties = defaultdict(dict)
    clock_edges = {}
    for row in read_tsv(f"{args.folder}/sram_pins.tsv"):
        duties[row["instance"]][row["pin"]] = float(row["duty"])
        if row["pin"] == "A_CLK":
            clock_edges[row["instance"]] = float(row["density_per_s"]) * period * 1e-9 / 2
    arrivals = defaultdict(dict)
    for row in read_tsv(f"{args.folder}/arrivals.tsv"):
        times = [time_or_none(row[key]) for key in ("min_rise", "max_rise", "min_fall", "max_fall")]
        arrivals[row["instance"]].setdefault(row["pin"], times)

    charge = {group: [0.0] * bins for group in GROUPS}
    unplaced = 0.0
    leakage = 0.0

    def at(group, time, coulombs):
        charge[group][int(math.floor((time % period) / BIN_NS)) % bins] += coulombs

    def spread(group, start, end, coulombs):
        if end <= start:
            at(group, start, coulombs)
            return
        edges = sorted({start, end} | {k * BIN_NS for k in range(math.ceil(start / BIN_NS), math.floor(end / BIN_NS) + 1)
                                       if start < k * BIN_NS < end})
        for low, high in zip(edges, edges[1:]):
            at(group, (low + high) / 2, coulombs * (high - low) / (end - start))

    def window(pins):
        times = [time for pin in pins for time in pin if time is not None]
        return (min(times), max(times)) if times else None

    for row in instances:
        name, cell = row["instance"], row["cell"]
        dynamic = (float(row["internal_w"]) + float(row["switching_w"])) * period * 1e-9 / VDD
        leakage += float(row["leakage_w"]) / VDD
        if dynamic == 0.0:
            continue
        pins = arrivals.get(name, {})

        # SRAMS
        if cell.startswith("RM_IHPSG13_"):
            clock = pins.get("A_CLK")
            outputs = [times for pin, times in pins.items() if pin.startswith("A_DOUT")]
            if clock is None or clock[1] is None or not outputs:
                fail(f"{name}: no clock or data output arrival")
            duty = duties[name]
            timer = 0.0
            joint = 0.0
            for literals, rise, fall in energies[cell]:
                probability = 1.0
                for pin, level in literals.items():
                    probability *= duty[pin] if level else 1.0 - duty[pin]
                timer += probability * clock_edges[name] * (rise + fall) * 1e-12 / VDD
                kind = access_kind(literals)
                if kind == "read":
                    joint += duty["A_REN"] * clock_edges[name] * (rise + fall) * 1e-12 / VDD
                elif kind == "write" and not literals["A_REN"]:
                    joint += duty["A_WEN"] * clock_edges[name] * (rise + fall) * 1e-12 / VDD
            at("sram", clock[1], max(dynamic - timer, 0.0))
            spread("sram", clock[1], window(outputs)[1], joint)
            continue

        # REGISTERS
        if name in clock_pins:
            share = min(float(clock_pins[name]["internal_w"]) + float(clock_pins[name]["switching_w"]),
                        float(row["internal_w"]) + float(row["switching_w"])) * period * 1e-9 / VDD
            clock = pins.get("CLK")
            data = window([times for pin, times in pins.items() if pin != "CLK"])
            if clock is None or clock[1] is None or clock[3] is None:
                fail(f"{name}: no clock pin arrival")
            at("clock", clock[1], share / 2)
            at("clock", clock[3], share / 2)
            if data is None:
                unplaced += dynamic - share
                spread("registers", 0.0, period, dynamic - share)
            else:
                spread("registers", data[0], data[1], dynamic - share)
            continue

        # CLOCK CELLS AND LOGIC
        if row["clock_cell"] == "1":
            times = next(iter(pins.values()), None)
            if times is None or times[1] is None or times[3] is None:
                fail(f"{name}: clock cell without arrivals")
            at("clock", times[1], dynamic / 2)
            at("clock", times[3], dynamic / 2)
            continue
        span = window(pins.values())
        if span is None:
            unplaced += dynamic
            spread("logic", 0.0, period, dynamic)
        else:
            spread("logic", span[0], span[1], dynamic)

    total = [sum(charge[group][k] for group in GROUPS) for k in range(bins)]
    cycle_charge = sum(total)
    power_mw = cycle_charge * VDD / (period * 1e-9) * 1e3 + leakage * VDD * 1e3
    peak = max(range(bins), key=lambda k: total[k])
    result = {
        "name": args.name,
        "period_ns": period,
        "bin_ns": BIN_NS,
        "vdd": VDD,
        "leakage_ma": leakage * 1e3,
        "cycle_charge_pc": cycle_charge * 1e12,
        "power_mw": power_mw,
        "unplaced_pc": unplaced * 1e12,
        "peak_bin_ns": peak * BIN_NS,
        "peak_current_ma": total[peak] / (BIN_NS * 1e-9) * 1e3,
        "average_current_ma": cycle_charge / (period * 1e-9) * 1e3,
        "charge_pc": {group: [value * 1e12 for value in charge[group]] for group in GROUPS},
    }
    with open(f"{args.folder}/profile.json", "w") as handle:
        json.dump(result, handle, indent=1)
    with open(f"{args.folder}/profile.csv", "w") as handle:
        handle.write(f"# period_ns={period} leakage_ma={leakage * 1e3:.6f} vdd={VDD}\n")
        handle.write("bin_start_ns,charge_pc\n")
        for k in range(bins):
            handle.write(f"{k * BIN_NS:.2f},{total[k] * 1e12:.6f}\n")
    write_svg(f"{args.folder}/profile.svg", result)
    unplaced = abs(unplaced)
    print(f"{args.name}: {cycle_charge * 1e12:.2f} pC a cycle ({power_mw:.2f} mW with leakage, SRAMs at joint duty), "
          f"peak {result['peak_current_ma']:.1f} mA at {peak * BIN_NS:.2f} ns, average {result['average_current_ma']:.1f} mA, "
          f"{unplaced * 1e12:.3f} pC without arrivals spread over the cycle")


# PLOT
# A stacked bar per bin, in plain SVG so that no plotting package is needed.
def write_svg(path, result):
    colors = {"clock": "#c0392b", "registers": "#2e86c1", "sram": "#27ae60", "logic": "#8e44ad"}
    bins = len(result["charge_pc"]["clock"])
    totals = [sum(result["charge_pc"][group][k] for group in GROUPS) for k in range(bins)]
    top = max(totals) * 1.1
    width, height, left, bottom = 640, 300, 60, 40
    plot_w, plot_h = width - left - 20, height - bottom - 30
    bar = plot_w / bins
    parts = ["<!-- Generated by scripts/power_profile.py (make power-classes). -->",
             f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height}" font-family="DejaVu Sans, sans-serif" '
             f'font-size="11"><rect width="{width}" height="{height}" fill="white"/>']
    step = max(unit * 10 ** power for power in range(-3, 4) for unit in (1, 2, 5) if top / (unit * 10 ** power) >= 4)
    tick = 0.0
    while tick <= top:
        y = 10 + plot_h * (1 - tick / top)
        parts.append(f'<line x1="{left}" y1="{y:.1f}" x2="{left + plot_w}" y2="{y:.1f}" stroke="#ccc"/>')
        parts.append(f'<text x="{left - 5}" y="{y + 4:.1f}" text-anchor="end">{tick:g}</text>')
        tick += step
    for k in range(bins):
        base = 0.0
        for group in GROUPS:
            value = result["charge_pc"][group][k]
            y = 10 + plot_h * (1 - (base + value) / top)
            parts.append(f'<rect x="{left + k * bar + 1:.1f}" y="{y:.1f}" width="{bar - 2:.1f}" '
                         f'height="{plot_h * value / top:.1f}" fill="{colors[group]}"/>')
            base += value
    for k in range(0, bins + 1, 4):
        parts.append(f'<text x="{left + k * bar:.1f}" y="{10 + plot_h + 15}" text-anchor="middle">{k * BIN_NS:g}</text>')
    parts.append(f'<text x="{left + plot_w / 2}" y="{height - 5}" text-anchor="middle">ns after the clock edge at the '
                 f'port ({result["name"]}, {result["period_ns"]} ns)</text>')
    parts.append(f'<text x="15" y="{10 + plot_h / 2}" text-anchor="middle" transform="rotate(-90 15 '
                 f'{10 + plot_h / 2})">pC per {BIN_NS} ns bin</text>')
    for index, group in enumerate(GROUPS):
        x = left + plot_w - 90
        y = 20 + index * 15
        parts.append(f'<rect x="{x}" y="{y - 9}" width="10" height="10" fill="{colors[group]}"/>')
        parts.append(f'<text x="{x + 15}" y="{y}">{group}</text>')
    parts.append("</svg>")
    with open(path, "w") as handle:
        handle.write("\n".join(parts) + "\n")


if __name__ == "__main__":
    main()
