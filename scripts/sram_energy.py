#!/usr/bin/env python3
"""SRAM energy of a bench run from the monitor's access counts and the macros' Liberty."""

import argparse
import itertools
import json
import re
import sys

ENABLES = ("A_MEN", "A_WEN", "A_REN")


def fail(text):
    sys.exit(f"sram_energy: {text}")


# LIBERTY READER
# Enough of the format for power: groups, simple and complex attributes. A simple attribute may lack its semicolon,
# as the kit's `when` lines do.
TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([A-Za-z0-9_.+\-!]+(?:\[[0-9:]+\])?)|([(){}:;,]))')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    position = 0
    result = []
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                fail(f"cannot read Liberty near: {text[position:position + 60]!r}")
            return result
        string, word, mark = match.groups()
        if string is not None:
            result.append(("string", string[1:-1]))
        else:
            result.append(word if word is not None else mark)
        position = match.end()


def value_of(token):
    return token[1] if isinstance(token, tuple) else token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(items, position, group):
    while position < len(items):
        item = items[position]
        if item == "}":
            return position + 1
        if item == ";":
            position += 1
            continue
        name = value_of(item)
        mark = items[position + 1]
        if mark == ":":
            group.attributes[name] = value_of(items[position + 2])
            position += 3
        elif mark == "(":
            end = items.index(")", position + 2)
            args = [value_of(token) for token in items[position + 2:end] if token != ","]
            position = end + 1
            if position < len(items) and items[position] == "{":
                child = Group(name, args)
                group.groups.append(child)
                position = parse(items, position + 1, child)
            else:
                group.complex[name] = args
        else:
            fail(f"unexpected Liberty token {mark!r} after {name!r}")
    return position


def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    root = Group("file", [])
    parse(tokens(text), 0, root)
    libraries = root.find("library")
    if len(libraries) != 1:
        fail(f"{path}: expected one library group")
    return libraries[0]


def evaluate(condition, state):
    """Truth of a Liberty `when` for the given pin levels."""
    expression = condition
    for pin in sorted(state, key=len, reverse=True):
        expression = re.sub(rf"\b{pin}\b", str(int(state[pin])), expression)
    if re.search(r"[A-Za-z_]", expression):
        fail(f"`when` {condition!r} uses a pin other than {', '.join(state)}")
    expression = expression.replace("!", " not ").replace("&", " and ").replace("*", " and ")
    expression = expression.replace("|", " or ").replace("+", " or ")
    return bool(eval(expression, {"__builtins__": {}}))


def scalar(group, kind, where):
    tables = group.find(kind)
    if len(tables) != 1:
        fail(f"{where}: {len(tables)} {kind} tables")
    table = tables[0]
    if table.args != ["scalar"]:
        fail(f"{where}: {kind} is a {table.args} table, and the slew and load to read it at are not set")
    values = [float(number) for text in table.complex.get("values", []) for number in text.split(",")]
    if len(values) != 1:
        fail(f"{where}: {kind} has {len(values)} values")
    return values[0]


def power_groups(pin, where):
    groups = []
    for group in pin.find("internal_power"):
        groups.append((group.attributes.get("when"), scalar(group, "rise_power", where), scalar(group, "fall_power", where)))
    if not groups:
        fail(f"{where}: no internal_power group")
    return groups


def pick(groups, state, where):
    """The one internal_power group that applies in a state, or the group without `when`."""
    matching = [group for group in groups if group[0] is None or evaluate(group[0], state)]
    if len(matching) != 1:
        fail(f"{where}: {len(matching)} internal_power groups apply at {state}")
    return matching[0]


def pin_with_power(cell, name):
    """A pin's power groups, found on the pin itself or on the one pin of its bus that carries them."""
    found = []
    for pin in cell.find("pin"):
        if pin.args[0] == name and pin.find("internal_power"):
            found.append(pin)
    for bus in cell.find("bus"):
        if bus.args[0] == name:
            found.extend(pin for pin in bus.find("pin") if pin.find("internal_power"))
    if len(found) != 1:
        fail(f"{cell.args[0]}: {len(found)} pins named {name} carry internal power")
    return found[0]


def macro_model(path):
    library = read_liberty(path)
    cells = library.find("cell")
    if len(cells) != 1:
        fail(f"{path}: expected one cell")
    cell = cells[0]
    name = cell.args[0]

    # Internal power is in the library's capacitance unit times its voltage unit squared.
    capacitance = library.complex.get("capacitive_load_unit")
    voltage = library.attributes.get("voltage_unit")
    if capacitance != ["1", "pf"] or voltage != "1V":
        fail(f"{path}: units {capacitance} and {voltage}, expected 1 pF and 1 V (energy in pJ)")
    if library.attributes.get("leakage_power_unit") != "1nW":
        fail(f"{path}: leakage unit {library.attributes.get('leakage_power_unit')}, expected 1nW")

    # The BIST port has its own clock pin, which is tied off in the design.
    clocks = [pin for pin in cell.find("pin") if pin.args[0] == "A_CLK" and pin.attributes.get("clock") == "true"]
    if len(clocks) != 1:
        fail(f"{path}: no clock pin A_CLK")
    clock = clocks[0]
    clock_groups = power_groups(clock, f"{name}/{clock.args[0]}")
    states = {}
    for levels in itertools.product((0, 1), repeat=3):
        state = dict(zip(ENABLES, levels))
        condition, rise, fall = pick(clock_groups, state, f"{name}/{clock.args[0]}")
        states[levels] = {"when": condition, "rise": rise, "fall": fall, "energy": rise + fall}

    pins = {}
    for pin_name in ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN"):
        pin = pin_with_power(cell, pin_name)
        groups = power_groups(pin, f"{name}/{pin.args[0]}")
        pins[pin_name] = {}
        for enable in (0, 1):
            condition, rise, fall = pick(groups, {"A_MEN": enable}, f"{name}/{pin.args[0]}")
            pins[pin_name][enable] = {"when": condition, "rise": rise, "fall": fall}

    leakage = float(cell.attributes.get("cell_leakage_power", "nan"))
    if leakage != leakage:
        fail(f"{path}: no cell_leakage_power")
    return {"cell": name, "path": path, "clock": clock.args[0], "states": states, "pins": pins,
            "leakage_nw": leakage, "corner": library.attributes.get("default_operating_conditions")}


# ENERGY OF ONE MACRO
def macro_energy(macro, model, cycles, period_ns):
    states = {(entry["A_MEN"], entry["A_WEN"], entry["A_REN"]): entry["cycles"] for entry in macro["states"]}
    if sum(states.values()) != cycles:
        fail(f"{macro['name']}: {sum(states.values())} state cycles in a run of {cycles}")
    parts = {"read": 0.0, "write": 0.0, "enabled_idle": 0.0, "deselected": 0.0, "other_states": 0.0}
    for levels, count in states.items():
        energy = count * model["states"][levels]["energy"]
        if levels == (1, 0, 1):
            parts["read"] += energy
        elif levels == (1, 1, 0):
            parts["write"] += energy
        elif levels == (1, 0, 0):
            parts["enabled_idle"] += energy
        elif levels[0] == 0:
            parts["deselected"] += energy
        else:
            parts["other_states"] += energy
    pins = {}
    for toggle in macro["toggles"]:
        figures = model["pins"][toggle["pin"]][toggle["A_MEN"]]
        pins[toggle["pin"]] = pins.get(toggle["pin"], 0.0) + toggle["rise"] * figures["rise"] + toggle["fall"] * figures["fall"]
    parts["pins"] = sum(pins.values())
    parts["leakage"] = model["leakage_nw"] * 1e-6 * cycles * period_ns   # nW x ns = 1e-6 pJ
    return parts, pins


def load_run(path):
    try:
        run = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not run.get("pass"):
        fail(f"{path}: the monitor's own checks failed in that run")
    return run


def rereads(beamlet):
    return sum(stream["accesses"]["held_word"] + stream["accesses"]["held_next_word"] for stream in beamlet["streams"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="monitor JSON, one per clock period")
    parser.add_argument("--row-liberty", required=True)
    parser.add_argument("--map-liberty", required=True)
    parser.add_argument("--out", required=True, help="writes OUT.txt and OUT.json")
    args = parser.parse_args()

    models = {}
    for path in (args.row_liberty, args.map_liberty):
        model = macro_model(path)
        models[model["cell"]] = model

    runs = [load_run(path) for path in args.runs]
    base = runs[0]
    lines = []
    result = {"liberty": {}, "runs": []}

    # LIBERTY FIGURES
    lines.append("Liberty figures (pJ per event; every table is scalar, so no slew or load applies)")
    for model in models.values():
        lines.append("")
        lines.append(f"{model['cell']} ({model['corner']}), clock pin {model['clock']}, leakage {model['leakage_nw']:.2f} nW")
        lines.append(f"  {'A_MEN A_WEN A_REN':18} {'rise':>9} {'fall':>9}  when")
        for levels, entry in sorted(model["states"].items()):
            lines.append(f"  {'  '.join(str(level) + '    ' for level in levels):18} {entry['rise']:9.4f} {entry['fall']:9.4f}  "
                         f"{entry['when']}")
        for pin, by_enable in model["pins"].items():
            for enable, entry in by_enable.items():
                lines.append(f"  {pin:7} A_MEN={enable}  rise {entry['rise']:.4f}  fall {entry['fall']:.4f} per bit  when {entry['when']}")
        result["liberty"][model["cell"]] = {
            "path": model["path"], "corner": model["corner"], "leakage_nw": model["leakage_nw"],
            "clock": {f"{levels[0]}{levels[1]}{levels[2]}": entry for levels, entry in model["states"].items()},
            "pins": model["pins"]}

    # ENERGY PER RUN
    for run in runs:
        period = run["period_ns"]
        cycles = run["cycles"]
        seconds = cycles * period
        run_result = {"period_ns": period, "cycles": cycles, "workload_ns": seconds, "beamlets": []}
        lines.append("")
        lines.append(f"Run {run['test']} at {period:.2f} ns: {cycles} cycles, {seconds:.1f} ns")
        for beamlet in run["beamlets"]:
            lines.append("")
            lines.append(f"beamlet {beamlet['beamlet']}, {beamlet['output_pixels']} output pixels (energy in nJ over the run)")
            lines.append(f"  {'macro':11} {'read':>9} {'write':>9} {'en. idle':>9} {'deselect':>9} {'pins':>9} {'leakage':>9}"
                         f" {'total':>9} {'mW':>8}")
            totals = {}
            pin_totals = {}
            for macro in beamlet["macros"]:
                parts, pins = macro_energy(macro, models[macro["cell"]], cycles, period)
                total = sum(parts.values())
                for key, value in parts.items():
                    totals[key] = totals.get(key, 0.0) + value
                for key, value in pins.items():
                    pin_totals[key] = pin_totals.get(key, 0.0) + value
                lines.append(f"  {macro['name']:11} {parts['read'] / 1e3:9.2f} {parts['write'] / 1e3:9.2f}"
                             f" {parts['enabled_idle'] / 1e3:9.2f} {parts['deselected'] / 1e3:9.2f} {parts['pins'] / 1e3:9.2f}"
                             f" {parts['leakage'] / 1e3:9.3f} {total / 1e3:9.2f} {total / seconds:8.3f}")
            total = sum(totals.values())
            pixels = beamlet["output_pixels"]
            if totals["other_states"]:
                lines.append(f"  read and write in one cycle: {totals['other_states'] / 1e3:.2f} nJ, in the total")
            lines.append(f"  {'all':11} {totals['read'] / 1e3:9.2f} {totals['write'] / 1e3:9.2f}"
                         f" {totals['enabled_idle'] / 1e3:9.2f} {totals['deselected'] / 1e3:9.2f} {totals['pins'] / 1e3:9.2f}"
                         f" {totals['leakage'] / 1e3:9.3f} {total / 1e3:9.2f} {total / seconds:8.3f}")
            per_pixel = total / pixels if pixels else float("nan")
            lines.append(f"  pins: " + ", ".join(f"{pin} {value / 1e3:.2f}" for pin, value in pin_totals.items()))
            lines.append(f"  per output pixel: {per_pixel:.2f} pJ (read {totals['read'] / pixels:.2f}, write "
                         f"{totals['write'] / pixels:.2f}, pins {totals['pins'] / pixels:.2f})")
            run_result["beamlets"].append({"beamlet": beamlet["beamlet"], "output_pixels": pixels,
                                           "energy_pj": totals, "pin_energy_pj": pin_totals, "total_pj": total,
                                           "pj_per_pixel": per_pixel,
                                           "power_mw": total / seconds, "rereads": rereads(beamlet)})
        slice_total = sum(entry["total_pj"] for entry in run_result["beamlets"])
        slice_pixels = sum(entry["output_pixels"] for entry in run_result["beamlets"])
        lines.append("")
        lines.append(f"both beamlets: {slice_total / 1e3:.2f} nJ, {slice_total / seconds:.3f} mW over the run, "
                     f"{slice_total / slice_pixels:.2f} pJ per output pixel")
        run_result["total_pj"] = slice_total
        run_result["power_mw"] = slice_total / seconds
        result["runs"].append(run_result)

    # AVOIDED READS
    # An avoided re-read leaves its bank deselected in that cycle instead of reading.
    lines.append("")
    lines.append("Re-reads: bank reads of a word that the same stream fetched before and still holds (whole word, or")
    lines.append("only as the second word of a pair). Saving if each one were avoided, the bank deselected instead.")
    lines.append(f"  {'period':>8} {'cycles':>8} {'re-reads':>9} {'pJ each':>8} {'workload mW':>12} {'sustained mW':>13}")
    savings = []
    row = models["RM_IHPSG13_1P_256x64_c2_bm_bist"]
    saved = row["states"][(1, 0, 1)]["energy"] - row["states"][(0, 0, 0)]["energy"]
    for run in runs:
        count = sum(rereads(beamlet) for beamlet in run["beamlets"])
        pixels = sum(beamlet["output_pixels"] for beamlet in run["beamlets"])
        workload = count * saved / (run["cycles"] * run["period_ns"])
        # Both beamlets at one pixel per cycle each.
        sustained = count / pixels * 2 * saved / run["period_ns"]
        lines.append(f"  {run['period_ns']:6.2f}ns {run['cycles']:8d} {count:9d} {saved:8.3f} {workload:12.3f} {sustained:13.3f}")
        savings.append({"period_ns": run["period_ns"], "cycles": run["cycles"], "rereads": count, "pj_per_read": saved,
                        "workload_mw": workload, "sustained_mw": sustained})
    for run in runs:
        lines.append(f"  one avoided read per 1000 cycles at {run['period_ns']:.2f} ns: {saved / run['period_ns']:.3f} uW")
    for period in (7.25, 7.0):
        if not any(abs(run["period_ns"] - period) < 1e-6 for run in runs):
            count = sum(rereads(beamlet) for beamlet in base["beamlets"])
            pixels = sum(beamlet["output_pixels"] for beamlet in base["beamlets"])
            sustained = count / pixels * 2 * saved / period
            lines.append(f"  {period:6.2f}ns  no run at this period: sustained {sustained:.3f} mW from the {base['period_ns']:.2f}-ns counts")
    result["savings"] = savings

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(args.out + ".txt", "w") as handle:
        handle.write(text)
    with open(args.out + ".json", "w") as handle:
        json.dump(result, handle, indent=2, default=str)
        handle.write("\n")


if __name__ == "__main__":
    main()
