import numpy as np

from forssa_model import (DISABLED, ROW_PIXELS, SEGMENTS, Ambiguous, Beamlet, Settings, clone,
                          expected_rows, segment_hashes)

IMAGES = 8
CORE = 1
RING = 2
BOTH = 3

# Control events carry a lower bound on their time. A status report can be this
# many core cycles old when it is read (about two reports at the slowest clock).
STATUS_LAG = 300
MARGIN = 8

# REGISTER MAP
INFO, COMMAND, STATUS = 0x00, 0x01, 0x02
DROPS, REFUSED = 0x04, 0x06
MAP_ENTRY, MAP_DATA = 0x08, 0x09


def beamlet_base(beamlet):
    return 0x10 + 0x10 * beamlet


def xorshift(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def row_stream(images, length, image, seed, noise, gap_mask):
    """Pixels and the idle cycles after each, exactly as the testbench forms them."""
    state = seed
    pixels = np.empty(length, dtype=np.int64)
    gaps = np.zeros(length, dtype=np.int64)
    base = images[image]
    half = noise >> 1
    for i in range(length):
        state = xorshift(state)
        value = int(base[i % ROW_PIXELS]) + (state & noise) - half
        pixels[i] = min(max(value, 0), 255)
        if gap_mask and ((state >> 16) & 15) == 0:
            gaps[i] = (state >> 20) & gap_mask
    return pixels, gaps


def make_images(seed):
    rng = np.random.default_rng(seed)
    x = np.arange(ROW_PIXELS)
    images = np.zeros((IMAGES, ROW_PIXELS), dtype=np.int64)

    def cells(period, low, high, phase=0.0):
        position = ((x + phase) % period) / period
        level = np.where(position < 0.35, high, low) + 30 * np.sin(2 * np.pi * position)
        return level

    images[0] = cells(100.0, 60, 180)
    images[1] = cells(64.0, 40, 200, 11)
    images[2] = cells(100.0, 200, 20, 50)
    images[3] = cells(37.5, 90, 150, 3)
    for image in range(4):
        spots = rng.choice(ROW_PIXELS, 24, replace=False)
        images[image, spots] = rng.integers(0, 256, 24)
    images[4] = (x * 5) % 256
    images[5] = np.where(x % 2 == 0, 0, 255)
    images[6] = 255
    images[7] = 0
    return np.clip(images, 0, 255)


class BeamletBranches:
    """One beamlet core in every outcome that a cut transfer has left open."""

    def __init__(self, index, ref_periods):
        self.branches = [Beamlet(index, ref_periods)]

    def each(self):
        return self.branches

    def fork(self):
        if len(self.branches) != 1:
            raise Ambiguous("a second cut transfer before the first was resolved")
        self.branches.append(clone(self.branches[0]))


class Scenario:
    def __init__(self, name, title, ref_periods, images, seed, ring_phase_ps):
        self.name = name
        self.title = title
        self.ref_periods = ref_periods
        self.images = images
        self.seed = seed
        self.ring_phase_ps = ring_phase_ps
        self.lines = {0: [], 1: [], 2: []}
        self.beamlets = [BeamletBranches(b, ref_periods) for b in range(2)]
        self.expected = {0: [], 1: []}
        self.accepted = {0: [], 1: []}
        self.group_count = 0
        self.map_groups = {}
        self.pixel_count = [0, 0]
        self.registers = {}
        self.committed = [DISABLED, DISABLED]
        self.origin = 0
        self.core_resets = 0
        self.elapsed = 0
        self.epoch = 0
        self._new_epoch()

    # EPOCHS

    def _new_epoch(self):
        self.control_estimate = 0
        self.time = [0, 0]
        self.transfers = [[], []]      # (time, count, pixel, tuser, tlast)
        self.control = []               # events in program order
        self.control_lo = 0
        self.control_exact = True
        self.open_deadline = []

    def _transfer_time(self, beamlet, count):
        for time, number, *_ in self.transfers[beamlet]:
            if number == count:
                return time
        raise ValueError(f"transfer {count} of beamlet {beamlet} is not in this epoch")

    COST = {"WR": 60, "RD": 60, "CMD": 250, "WAITSTAT": 400, "RST": 400, "CUT": 700,
            "INFO": 60, "RAW": 60, "LABEL": 0, "CHECKPIX": 0, "CHECKCYC": 0, "MEASURE": 0,
            "FIGURES": 0, None: 60}

    # Least core cycles that a control step takes: a ring packet is four ring cycles, about
    # 22 core cycles at the 7.25-ns clock. Runs at a longer clock period would break these.
    LEAST = {"WR": 20, "RD": 20, "INFO": 20, "RAW": 20, "CMD": 20, "WAITSTAT": 180, "RST": 0,
             "CUT": 16, None: 20}

    def emit(self, thread, text):
        self.lines[thread].append(text)
        if thread == 2:
            word = text.split()[0] if text else None
            self.control_lo += self.LEAST.get(word, 0)
            if word == "WAITPIX":
                return
            if word == "WAITCYC":
                self.control_estimate += int(text.split()[1])
            elif word == "WAITRING":
                self.control_estimate += int(text.split()[1]) * 6
            else:
                self.control_estimate += self.COST.get(word, 60)

    def label(self, text, thread=2):
        self.emit(thread, f"LABEL {text}")

    def barrier(self):
        """All threads meet. When the control thread should come first the bench checks it,
        so the next epoch starts at a known cycle."""
        pixel_end = max(self.time)
        early = self.control_estimate + 200 < pixel_end
        for thread in (0, 1):
            self.emit(thread, "BARRIER")
        self.emit(2, f"BARRIER {int(early)}")
        self._run_epoch()
        self.origin += (pixel_end if early else max(pixel_end, self.control_lo)) + 1
        self.resolve()
        self.elapsed += max(pixel_end, self.control_estimate) + 1
        self.epoch += 1
        for group in self.beamlets:
            for state in group.each():
                state.epoch = self.epoch
                if not early:
                    state.uncertain_before = self.epoch
        self._new_epoch()

    # PIXEL THREADS

    def row(self, beamlet, length=ROW_PIXELS, image=0, seed=1, noise=7, gap_mask=0, tuser=True,
            tlast=True, tuser_at=None, tlast_at=None):
        tuser_at = (0 if tuser else -1) if tuser_at is None else tuser_at
        tlast_at = (length - 1 if tlast else -1) if tlast_at is None else tlast_at
        seed = seed & 0xFFFFFFFF or 1
        self.emit(beamlet, f"ROW {length} {image} {seed:x} {noise} {gap_mask} {tuser_at} {tlast_at}")
        pixels, gaps = row_stream(self.images, length, image, seed, noise, gap_mask)
        for i in range(length):
            self.time[beamlet] += 1
            self.pixel_count[beamlet] += 1
            self.transfers[beamlet].append((self.time[beamlet], self.pixel_count[beamlet],
                                            int(pixels[i]), i == tuser_at, i == tlast_at))
            self.time[beamlet] += int(gaps[i])
        return self.pixel_count[beamlet]

    def idle(self, beamlet, cycles):
        self.emit(beamlet, f"IDLE {cycles}")
        self.time[beamlet] += cycles

    # CONTROL THREAD

    def _event(self, kind, **payload):
        event = {"kind": kind, "lo": self.control_lo, "hi": None, **payload}
        self.control.append(event)
        self.open_deadline.append(event)
        return event

    def wait_pixels(self, beamlet, count):
        """The bench fails if the control thread arrives after this transfer."""
        self.emit(2, f"WAITPIX {beamlet} {count}")
        time = self._transfer_time(beamlet, count)
        if self.control_estimate + 100 > time:
            raise Ambiguous(f"{self.name}: control thread may reach WAITPIX {count} late")
        self.control_lo = max(self.control_lo, time)
        self.control_estimate = time
        self.control_exact = True

    def wait_cycles(self, cycles):
        self.emit(2, f"WAITCYC {cycles}")
        self.control_lo += cycles

    def wait_ring(self, cycles):
        self.emit(2, f"WAITRING {cycles}")
        self.control_lo += cycles * 40 * 100 // 725
        self.control_exact = False

    def deadline(self, beamlet, count):
        """The bench fails unless everything above happened before this transfer."""
        self.emit(2, f"CHECKPIX {beamlet} {count}")
        time = self._transfer_time(beamlet, count)
        for event in self.open_deadline:
            event["hi"] = time
        self.open_deadline = []

    def deadline_cycles(self, cycles):
        """The bench fails unless everything above happened within this many epoch cycles."""
        self.emit(2, f"CHECKCYC {cycles}")
        for event in self.open_deadline:
            event["hi"] = cycles
        self.open_deadline = []

    def write(self, address, value):
        self.emit(2, f"WR {address:02x} {value:02x}")
        self.control_exact = False
        self._ring_write(address, value)

    def _ring_write(self, address, value):
        masks = {0x08: 0xBF, 0x0C: 0x3F}
        for beamlet in range(2):
            base = beamlet_base(beamlet)
            masks.update({base: 0x01, base + 2: 0x3F})
            for offset in (1, 3, 4, 5):
                masks[base + offset] = 0xFF
            for j in range(self.ref_periods):
                masks[base + 8 + j] = 0xFF
        for address_ in (0x09, 0x0A, 0x0B):
            masks[address_] = 0xFF
        if address in masks:
            self.registers[address] = value & masks[address]

    def read(self, address, expect, mask=0xFF):
        self.emit(2, f"RD {address:02x} {expect & mask:02x} {mask:02x}")
        self.control_exact = False

    def read_register_back(self, address):
        self.read(address, self.registers.get(address, 0))

    def read_counts(self, which=(DROPS, DROPS + 1, REFUSED, REFUSED + 1)):
        """Read drop and refusal counts once the model knows them."""
        self.wait_ring(40)
        for address in which:
            self._event("read", address=address, line=len(self.lines[2]))
            self.emit(2, None)
            self.control_exact = False

    def read_status(self):
        """Read STATUS once the model knows it. Bits that depend on an open outcome, or on
        whether a set that arrived after a core reset counts as pending, are masked."""
        self.wait_ring(40)
        self._event("status", line=len(self.lines[2]))
        self.emit(2, None)
        self.control_exact = False

    def program(self, beamlet, settings):
        base = beamlet_base(beamlet)
        for offset, value in settings.registers(self.ref_periods).items():
            self.write(base + offset, value)

    def working_set(self, beamlet):
        base = beamlet_base(beamlet)
        regs = self.registers
        weights = tuple(regs.get(base + 8 + j, 0) for j in range(self.ref_periods))
        weights += (0,) * (6 - len(weights))
        return Settings(regs.get(base, 0), regs.get(base + 1, 0) | regs.get(base + 2, 0) << 8,
                        regs.get(base + 3, 0), regs.get(base + 4, 0) | regs.get(base + 5, 0) << 8,
                        weights)

    def command(self, value, deadline=None):
        """Write COMMAND and poll until command busy clears."""
        text = f"CMD {value:02x}"
        if deadline:
            text += f" {deadline[0]} {deadline[1]}"
        self.emit(2, text)
        self.control_exact = False
        self._command_events(value)
        if deadline:
            self.deadline(*deadline)

    def _command_events(self, value, cut=None):
        events = []
        for beamlet in range(2):
            if value >> beamlet & 1:
                self.committed[beamlet] = self.working_set(beamlet)
                events.append(self._event("set", beamlet=beamlet,
                                          settings=self.committed[beamlet], cut=cut))
        if value & 4:
            entry, data = self._map_registers()
            events.append(self._event("map", beamlet=entry >> 7, entry=entry & 63, value=data,
                                      cut=cut))
        return events

    def _map_registers(self):
        regs = self.registers
        data = (regs.get(0x09, 0) | regs.get(0x0A, 0) << 8 | regs.get(0x0B, 0) << 16
                | regs.get(0x0C, 0) << 24)
        return regs.get(MAP_ENTRY, 0), data

    def map_write(self, beamlet, entry, value, deadline=None):
        """Write the map registers that change, then the map write command."""
        self.set_register(MAP_ENTRY, beamlet << 7 | entry)
        for i in range(4):
            self.set_register(MAP_DATA + i, value >> (8 * i) & (0x3F if i == 3 else 0xFF))
        self.command(4, deadline)

    def set_register(self, address, value):
        if self.registers.get(address, 0) != value:
            self.write(address, value)

    def reset(self, kind, phase_ps=0, cycles=0, follow=0, across=False):
        """Pulse rst_n, ring_rst_n or both, for their minimum length when cycles is 0.
        across: the core reset may come within MARGIN cycles of a row end or marker; the model
        then requires the same state whichever of those transfers the reset comes before."""
        edge = self.control_lo + 3 + phase_ps // 7250
        self.emit(2, f"RST {kind} {phase_ps} {cycles} {follow}")
        if across and not (kind & CORE and self.control_exact):
            raise ValueError("a core reset across transfers needs an exact time")
        if kind & CORE:
            if not self.control_exact:
                self._event("core_reset_quiet", edge=edge)
            else:
                self._event("core_reset", edge=edge, across=across)
        if kind & RING:
            self._ring_reset()
        if kind & CORE:
            self.control_lo = edge + max(cycles, 4)
            for beamlet in range(2):
                self._event("set", beamlet=beamlet, settings=self.committed[beamlet], cut=None)
        self.control_exact = False

    def _ring_reset(self):
        self.registers = {}
        self.committed = [DISABLED, DISABLED]

    def cut(self, value, kind, delay_ps, align=0, offset_ps=0):
        """A command cut by resets at their minimum length, delay_ps after its last byte."""
        self.emit(2, f"CUT {value:02x} {kind} {delay_ps} {align} {offset_ps}")
        self.control_exact = False
        commits = []
        for beamlet in range(2):
            if value >> beamlet & 1:
                self.committed[beamlet] = self.working_set(beamlet)
                commits.append((beamlet, self.committed[beamlet]))
        if value & 4:
            entry, data = self._map_registers()
            self._event("map", beamlet=entry >> 7, entry=entry & 63, value=data, cut=kind)
        if kind & RING:
            self._ring_reset()
        if kind & CORE:
            self._event("core_reset_quiet", edge=self.control_lo)
            for beamlet in range(2):
                self._event("set", beamlet=beamlet, settings=self.committed[beamlet], cut=None)
        if kind & RING:
            for beamlet, settings in commits:
                self._event("set", beamlet=beamlet, settings=settings, cut=kind)

    def wait_status(self, mask, value, timeout=400):
        self.emit(2, f"WAITSTAT {mask:02x} {value:02x} {timeout}")
        self.control_exact = False

    # MODEL

    def _significant(self, beamlet, tuser_only):
        """Times at which a transfer of this beamlet can change what a control event does."""
        times = []
        position = 0
        for time, _, _, tuser, tlast in self.transfers[beamlet]:
            if tuser:
                position = 0
            if tuser or (not tuser_only and (tlast or position in (0, ROW_PIXELS - 1))):
                times.append(time)
            position = 0 if tlast else position + 1
        return times

    def _check_window(self, beamlet, lo, hi, what, tuser_only=False):
        top = hi if hi is not None else float("inf")
        for time in self._significant(beamlet, tuser_only):
            if lo - MARGIN <= time <= top + MARGIN:
                raise Ambiguous(f"{self.name}: {what} on beamlet {beamlet} may land on either "
                                f"side of the transfer at cycle {time} (window {lo} to {hi})")

    def _run_epoch(self):
        transfers = self.transfers
        index = [0, 0]
        origin = self.origin

        def pixels_until(limit):
            for beamlet in range(2):
                stream = transfers[beamlet]
                while index[beamlet] < len(stream) and stream[index[beamlet]][0] <= limit:
                    time, _, pixel, tuser, tlast = stream[index[beamlet]]
                    for state in self.beamlets[beamlet].each():
                        state.transfer(origin + time, pixel, tuser, tlast)
                    index[beamlet] += 1

        for event in self.control:
            if event.get("across"):
                pixels_until(event["lo"] - MARGIN - 1)
                windows = []
                for beamlet in range(2):
                    stream = transfers[beamlet][index[beamlet]:]
                    windows.append([t for t in stream if t[0] <= event["edge"] + MARGIN])
                self._reset_across(event, windows)
            pixels_until(event["lo"] - 1)
            self._apply(event, event["lo"], event["hi"])
        pixels_until(float("inf"))

    def _reset_across(self, event, windows):
        """Every split of the transfers near a core reset into those before and those after it
        must leave each beamlet in the same state."""
        origin = self.origin
        for beamlet in range(2):
            window = windows[beamlet]
            for state in self.beamlets[beamlet].each():
                outcomes = set()
                for split in range(len(window) + 1):
                    trial = clone(state)
                    for time, _, pixel, tuser, tlast in window[:split]:
                        trial.transfer(origin + time, pixel, tuser, tlast)
                    trial.core_reset(origin + event["edge"], self.core_resets + 1)
                    for time, _, pixel, tuser, tlast in window[split:]:
                        trial.transfer(origin + time, pixel, tuser, tlast)
                    outcomes.add((signature(trial), trial.tlast_count,
                                  tuple((r.tlast_index, r.reset_cut) for r in trial.rows)))
                if len(outcomes) != 1:
                    raise Ambiguous(f"{self.name}: a core reset across transfers of beamlet "
                                    f"{beamlet} leaves {len(outcomes)} different states")

    def _apply(self, event, lo, hi):
        kind = event["kind"]
        origin = self.origin
        top = hi if hi is not None else lo
        if kind in ("core_reset", "core_reset_quiet"):
            edge = event["edge"]
            if not event.get("across"):
                for beamlet in range(2):
                    self._check_window(beamlet, lo, edge if kind == "core_reset" else hi,
                                       "a core reset")
            for beamlet in range(2):
                for state in self.beamlets[beamlet].each():
                    if kind == "core_reset_quiet" and state.mode in ("row", "discard"):
                        raise Ambiguous(f"{self.name}: core reset of unknown time in mid-row")
                    state.core_reset(origin + edge, self.core_resets + 1)
            self.core_resets += 1
            return

        if kind == "read":
            self._read(event, lo, hi)
            return

        if kind == "status":
            self._status(event, lo, hi)
            return

        beamlet = event["beamlet"]
        group = self.beamlets[beamlet]
        cut = event.get("cut")
        if kind == "set":
            states = group.each()
            quiet = event["settings"].enable or all(s.waits_for_set for s in states)
            self._check_window(beamlet, lo, hi, "a set", tuser_only=quiet)
            if cut:
                group.fork()
                states = group.each()[1:]
            for state in states:
                self._set(state, origin + lo, None if hi is None else origin + hi,
                          event["settings"])
            return

        self._check_window(beamlet, lo, hi, "a map write")
        for state in group.each():
            drained = state.drained(origin + lo)
            if drained != state.drained(origin + top):
                raise Ambiguous(f"{self.name}: map write near the end of a compare")
            # a disabled beamlet that is still draining may have drained by an unknown time
            if hi is None and not drained and not state.enabled:
                raise Ambiguous(f"{self.name}: map write refusal needs a deadline")
            state.map_write(origin + lo, event["entry"], event["value"], cut=bool(cut))

    def _set(self, state, lo, hi, settings):
        before = clone(state)
        state.set_arrives(lo, settings)
        if hi is not None and not settings.enable:
            check = before
            check.set_arrives(hi, settings)
            if check.tag != state.tag or check.mode != state.mode:
                raise Ambiguous(f"{self.name}: disabling set on either side of a compare end")

    def _read(self, event, lo, hi):
        address = event["address"]
        beamlet = address & 1
        values = set()
        for state in self.beamlets[beamlet].each():
            values.add(state.drops if address < REFUSED else state.refused)
        if len(values) != 1:
            raise Ambiguous(f"{self.name}: count differs between open outcomes")
        value = values.pop()
        for time in self._significant(beamlet, False):
            if lo - STATUS_LAG <= time <= (hi if hi is not None else float("inf")):
                raise Ambiguous(f"{self.name}: count read while beamlet {beamlet} has traffic")
        self.lines[2][event["line"]] = f"RD {address:02x} {value:02x} ff"

    def _status(self, event, lo, hi):
        value = 0
        mask = 0x01 | 0x80
        for beamlet in range(2):
            for time in self._significant(beamlet, False):
                if lo - STATUS_LAG <= time <= (hi if hi is not None else float("inf")):
                    raise Ambiguous(f"{self.name}: STATUS read while beamlet {beamlet} has "
                                    f"traffic")
            states = self.beamlets[beamlet].each()
            bits = {(s.waits_for_set, s.enabled, s.pending is not None) for s in states}
            fresh = any(s.set_after_reset for s in states)
            if len(bits) == 1:
                waits, enabled, pending = bits.pop()
                value |= waits << (1 + beamlet)
                mask |= 1 << (1 + beamlet)
                if not fresh:
                    value |= enabled << (3 + beamlet) | pending << (5 + beamlet)
                    mask |= 1 << (3 + beamlet) | 1 << (5 + beamlet)
        self.lines[2][event["line"]] = f"RD {STATUS:02x} {value:02x} {mask:02x}"

    # OUTPUT

    def resolve(self):
        """Turn every branch's accepted rows into expected entries, and merge the branches.
        A row keeps its entry, so a later reset can still mark it as cut."""
        for beamlet in range(2):
            group = self.beamlets[beamlet]
            branches = group.each()
            lists = [list(state.rows) for state in branches]
            counts = {len(rows) for rows in lists}
            if len(counts) != 1:
                raise Ambiguous(f"{self.name}: open outcomes accept different rows")
            group_id = 0
            if len(branches) > 1:
                self.group_count += 1
                group_id = self.group_count
            for rows in zip(*lists):
                results = []
                for row in rows:
                    results.extend(expected_rows(row, self.ref_periods))
                first = rows[0]
                if any(r.tlast_index != first.tlast_index or r.first != first.first for r in rows):
                    raise Ambiguous(f"{self.name}: open outcomes differ in row framing")
                hashes = [segment_hashes(dif, flag) for dif, flag in results]
                unique = []
                for h in hashes:
                    if h not in unique:
                        unique.append(h)
                segment_wise = len(branches) == 1 and len(unique) > 1
                if len(unique) > 2:
                    raise Ambiguous(f"{self.name}: more than two outcomes for a row")
                entry_group = 0
                if len(unique) > 1:
                    if segment_wise:
                        entry_group = self._map_group(beamlet, first)
                    else:
                        entry_group = group_id
                dif0 = results[0][0][:4].tolist()
                self.accepted[beamlet].append(rows)
                entry = {
                    "tlast_index": first.tlast_index, "first": int(first.first),
                    "cut": max(r.reset_cut for r in rows), "group": entry_group,
                    "segment_wise": int(segment_wise), "hashes": unique, "dif0": dif0}
                for row in rows:
                    row.entry = entry
                self.expected[beamlet].append(entry)
            for state, rows in zip(branches, lists):
                state.rows = state.rows[len(rows):]
            if all(not state.rows for state in branches):
                self._merge(beamlet)

    def _map_group(self, beamlet, row):
        key = (beamlet, tuple(row.entries))
        if key not in self.map_groups:
            self.group_count += 1
            self.map_groups[key] = self.group_count
        return self.map_groups[key]

    def _merge(self, beamlet):
        group = self.beamlets[beamlet]
        if len(group.branches) < 2:
            return
        a, b = group.branches
        if signature(a) == signature(b):
            group.branches = [a]

    def write_file(self, path):
        self.resolve()
        out = [f"// Generated by model/make_cases.py with model/forssa_model.py for run "
               f"{self.name}. Do not edit.",
               f"// {self.title}",
               f"V 1 {self.ref_periods} {self.seed} {self.ring_phase_ps} "
               f"{3 * self.elapsed + 100000}"]
        for thread in (2, 0, 1):
            for line in self.lines[thread] + ["END"]:
                assert line is not None
                out.append(f"P {thread} {line}")
        for beamlet in (0, 1):
            for entry in self.expected[beamlet]:
                hashes = entry["hashes"]
                out.append(f"E {beamlet} {entry['tlast_index']} {entry['first']} {entry['cut']} "
                           f"{entry['group']} {entry['segment_wise']} {len(hashes)} "
                           + " ".join(str(d) for d in entry["dif0"]))
                for option in hashes:
                    for line in range(8):
                        out.append("H " + " ".join(f"{h:08x}" for h in option[8 * line:8 * line + 8]))
        with open(path, "w") as handle:
            handle.write("\n".join(out) + "\n")
        return sum(len(e) for e in self.expected.values())


def signature(state):
    """What decides a beamlet's later output, with the tag's parity left out."""
    pending = state.pending
    current = state.current.enable if pending is not None else state.current
    return (current, pending, state.disable_at_row_end, state.waits_for_set, state.mode,
            tuple(state.map), state.drops, state.refused, state.next_first,
            None if state.previous is None else state.previous.tobytes(),
            tuple((r.tlast_time, r.tag == state.tag) for r in state.in_pipeline))
