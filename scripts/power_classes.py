"""Power of one revision by class, from the instance power that scripts/power_classes.tcl wrote.

Usage: python3 power_classes.py FOLDER REPORT_JSON SRAM_LIB... --name NAME
       python3 power_classes.py --table CLASSES_JSON...

FOLDER holds instances.tsv, sram_pins.tsv and register_clock_pins.tsv. REPORT_JSON is sign-off's report of the same
revision, whose power_mw the classes must add up to within 1%. Writes FOLDER/classes.json and FOLDER/classes.txt, and
exits 1 when the sum is off or an input is missing or unread.
"""
import argparse
import csv
import json
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"POWER CLASSES FAIL: {message}")
    sys.exit(1)


def read_tsv(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} has no rows")
    return rows


# SRAM CLOCK ENERGIES
# The clock pin's internal_power groups, each with its when condition (a product of the three enables) and its
# rise energy in pJ. The macros' tables are scalars.
def clock_energies(path):
    text = open(path).read()
    cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", text)
    start = text.find("pin(A_CLK)")
    if cell is None or start < 0:
        fail(f"{path}: no cell or no A_CLK pin")
    end = text.find("bus(", start)
    block = text[start:end]
    groups = re.findall(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([-\d.eE]+)\)\s*;\s*\}'
                        r'\s*fall_power\("scalar"\)\s*\{\s*values\s*\(([-\d.eE]+)\)', block)
    if len(groups) != 8:
        fail(f"{path}: {len(groups)} clock power groups read, 8 expected")
    energies = []
    for when, rise, fall in groups:
        literals = {}
        for literal in when.split("&"):
            literal = literal.strip()
            literals[literal.lstrip("!")] = not literal.startswith("!")
        if set(literals) != {"A_MEN", "A_WEN", "A_REN"}:
            fail(f"{path}: unread condition {when}")
        energies.append((literals, float(rise), float(fall)))
    return cell.group(1), energies


def access_kind(literals):
    if not literals["A_MEN"]:
        return "clock_disabled"
    if literals["A_WEN"]:
        return "write"
    if literals["A_REN"]:
        return "read"
    return "enabled_idle"


# Flat synthesis names most logic cells by number, so only registers, SRAMs and the clock tree's cells, whose
# names carry their module or the net they drive, are given to a beamlet.
def beamlet(name):
    match = re.search(r"u_beamlet(\d)\.", name)
    return f"beamlet{match.group(1)}" if match else "shared"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("report")
    parser.add_argument("sram_libs", nargs="+")
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    instances = read_tsv(f"{args.folder}/instances.tsv")
    pins = read_tsv(f"{args.folder}/sram_pins.tsv")
    clock_pins = {row["instance"]: row for row in read_tsv(f"{args.folder}/register_clock_pins.tsv")}
    try:
        signoff_mw = json.load(open(args.report))["figures"]["power_mw"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"no power_mw in {args.report}: {error}")
    energies = dict(clock_energies(path) for path in args.sram_libs)

    activity = defaultdict(dict)
    for row in pins:
        activity[row["instance"]][row["pin"]] = (float(row["density_per_s"]), float(row["duty"]))

    classes = defaultdict(float)
    by_beamlet = defaultdict(float)
    joint = defaultdict(float)
    counts = defaultdict(int)
    total = 0.0
    for row in instances:
        name, cell = row["instance"], row["cell"]
        internal, switching, leakage = (float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
        power = float(row["total_w"])
        total += power

        # SRAMS
        # The timer weights each clock condition by the product of the enables' duties, as if they were independent.
        # The joint figure takes the enables as the wrapper drives them: a read or a write always with A_MEN, never
        # both at once.
        if cell.startswith("RM_IHPSG13_"):
            group = "row_sram" if "u_row_buffer" in name else "map_sram"
            if name not in activity or set(activity[name]) != {"A_CLK", "A_MEN", "A_WEN", "A_REN"}:
                fail(f"{name}: control pin activity missing")
            density, _ = activity[name]["A_CLK"]
            duty = {pin: activity[name][pin][1] for pin in ("A_MEN", "A_WEN", "A_REN")}
            clock_part = 0.0
            for literals, rise, fall in energies[cell]:
                probability = 1.0
                for pin, level in literals.items():
                    probability *= duty[pin] if level else 1.0 - duty[pin]
                watts = probability * density / 2 * (rise + fall) * 1e-12
                kind = access_kind(literals)
                clock_part += watts
                if kind == "clock_disabled":
                    classes["clock_sram_pins"] += watts
                else:
                    classes[f"{group}_{kind}"] += watts
                    by_beamlet[(group, beamlet(name))] += watts
            read_energy = next(rise for literals, rise, _ in energies[cell] if access_kind(literals) == "read")
            write_energy = next(rise for literals, rise, _ in energies[cell]
                                if access_kind(literals) == "write" and not literals["A_REN"])
            joint[f"{group}_read"] += duty["A_REN"] * density / 2 * read_energy * 1e-12
            joint[f"{group}_write"] += duty["A_WEN"] * density / 2 * write_energy * 1e-12
            other = power - clock_part
            if other < 0:
                fail(f"{name}: clock conditions give more than the instance's power")
            classes[f"{group}_pins_and_leakage"] += other
            by_beamlet[(group, beamlet(name))] += other
            counts[group] += 1
            continue

        # REGISTERS
        if re.match(r"sg13g2_\w*df", cell):
            if name not in clock_pins:
                fail(f"{name}: no clock-pin share")
            share = float(clock_pins[name]["internal_w"]) + float(clock_pins[name]["switching_w"])
            # A register whose data barely toggles can read a share a few parts in 10,000 above its whole dynamic
            # power, since the held pins keep their duty but no longer weight the clock pin's conditions the same.
            if share > (internal + switching) * 1.01:
                fail(f"{name}: clock-pin share above the register's dynamic power")
            share = min(share, internal + switching)
            group = "spares" if name.startswith("spare_") else "registers"
            classes["clock_register_pins"] += share
            classes[group] += power - share
            by_beamlet[("registers", beamlet(name))] += power - share
            by_beamlet[("clock_register_pins", beamlet(name))] += share
            counts[group] += 1
            continue

        # EVERYTHING ELSE
        if name.startswith("spare_"):
            group = "spares"
        elif row["clock_cell"] == "1" and "lgcp" in cell:
            group = "clock_gates"
        elif row["clock_cell"] == "1":
            group = "clock_buffers"
        elif cell.startswith("sg13g2_antennanp"):
            group = "antenna_diodes"
        elif cell.startswith(("sg13g2_decap", "sg13g2_fill")):
            group = "decap_and_fill"
        elif cell.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
            group = "ties"
        elif cell.startswith("sg13g2_dlygate"):
            group = "logic_delay_cells"
        elif re.match(r"sg13g2_(buf|inv)_", cell):
            group = "logic_buffers"
        else:
            group = "logic_gates"
        classes[group] += power
        counts[group] += 1
        if group.startswith("clock"):
            by_beamlet[(group, beamlet(name))] += power

    # SUM
    class_sum = sum(classes.values())
    if abs(class_sum - total) > 1e-9:
        fail(f"classes add up to {class_sum * 1e3:.4f} mW, instances to {total * 1e3:.4f} mW")
    error = (total * 1e3 - signoff_mw) / signoff_mw
    result = {
        "name": args.name,
        "signoff_power_mw": signoff_mw,
        "sum_mw": total * 1e3,
        "difference_pct": error * 100,
        "classes_mw": {key: value * 1e3 for key, value in sorted(classes.items())},
        "by_beamlet_mw": {f"{group}/{where}": value * 1e3 for (group, where), value in sorted(by_beamlet.items())},
        "sram_joint_duty_mw": {key: value * 1e3 for key, value in sorted(joint.items())},
        "counts": dict(sorted(counts.items())),
    }
    with open(f"{args.folder}/classes.json", "w") as handle:
        json.dump(result, handle, indent=1)
    with open(f"{args.folder}/classes.txt", "w") as handle:
        handle.write(f"{args.name}: {total * 1e3:.3f} mW from the instances, sign-off {signoff_mw:.3f} mW, "
                     f"{error * 100:+.3f}%\n")
        for key, value in sorted(classes.items(), key=lambda item: -item[1]):
            handle.write(f"  {key:32s} {value * 1e3:9.3f} mW {value / total * 100:6.2f}%  {counts.get(key, '')}\n")
        for key, value in sorted(joint.items()):
            handle.write(f"  joint duty {key:21s} {value * 1e3:9.3f} mW\n")
    print(open(f"{args.folder}/classes.txt").read(), end="")
    if abs(error) > 0.01:
        fail(f"{args.name}: classes add up to {total * 1e3:.3f} mW, {error * 100:+.2f}% from sign-off's {signoff_mw:.3f}")
    print(f"POWER CLASSES PASS {args.name}")


# TABLE
# One column a revision, in mW.
ROWS = [
    ("row-buffer SRAMs, read", ["row_sram_read"]),
    ("row-buffer SRAMs, write", ["row_sram_write"]),
    ("row-buffer SRAMs, enabled idle", ["row_sram_enabled_idle"]),
    ("row-buffer SRAMs, pins and leakage", ["row_sram_pins_and_leakage"]),
    ("map SRAMs", ["map_sram_read", "map_sram_write", "map_sram_enabled_idle", "map_sram_pins_and_leakage"]),
    ("clock buffers, inverters and dummy loads", ["clock_buffers"]),
    ("clock gates", ["clock_gates"]),
    ("register clock pins", ["clock_register_pins"]),
    ("SRAM clock pins, deselected", ["clock_sram_pins"]),
    ("registers without their clock pins", ["registers"]),
    ("logic gates", ["logic_gates"]),
    ("logic buffers and inverters", ["logic_buffers"]),
    ("hold delay cells", ["logic_delay_cells"]),
    ("tie cells", ["ties"]),
    ("antenna diodes", ["antenna_diodes"]),
    ("spares", ["spares"]),
    ("decap and fill leakage", ["decap_and_fill"]),
]


def table(paths):
    results = [json.load(open(path)) for path in paths]
    known = {key for _, keys in ROWS for key in keys}
    for result in results:
        unknown = set(result["classes_mw"]) - known
        if unknown:
            fail(f"{result['name']}: classes without a row: {sorted(unknown)}")
    width = 42
    print(f"{'class (mW)':{width}s}" + "".join(f"{result['name']:>10s}" for result in results))
    for label, keys in ROWS:
        print(f"{label:{width}s}" + "".join(f"{sum(result['classes_mw'].get(key, 0.0) for key in keys):10.3f}"
                                             for result in results))
    print(f"{'sum':{width}s}" + "".join(f"{result['sum_mw']:10.3f}" for result in results))
    print(f"{'sign-off power_mw':{width}s}" + "".join(f"{result['signoff_power_mw']:10.3f}" for result in results))
    print(f"{'difference (%)':{width}s}" + "".join(f"{result['difference_pct']:10.3f}" for result in results))
    for key in ("row_sram_read", "row_sram_write", "map_sram_read", "map_sram_write"):
        print(f"{'joint duty ' + key:{width}s}" + "".join(f"{result['sram_joint_duty_mw'].get(key, 0.0):10.3f}"
                                                         for result in results))


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "--table":
        table(sys.argv[2:])
    else:
        main()
