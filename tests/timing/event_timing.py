#!/usr/bin/env python3
# ============================================================================
# event_timing.py    Event cycles of the interface specification from logs
# ============================================================================
"""Reads the logs of runs with event_timing.sv bound in and prints, for each
event of the interface specification's timing table, the cycle counts seen,
least and greatest over the occurrences that can be paired with their cause.
A result is paired with the latest cause before it only where no other cause
of its kind came in the ISOLATION cycles before it."""

import re
import sys
from collections import defaultdict

ISOLATION = 12
LINE = re.compile(r"^- timing (\d+) (\w+)(?: (\d+))?(?: (?:state |last_sample )?(\d+))?")

FREE, FILL, DRAIN, QUEUED, XFORM, HOLD = range(6)


def read(path):
    events = []
    for text in open(path):
        match = LINE.match(text)
        if match:
            cycle, name, first, second = match.groups()
            events.append((int(cycle), name, None if first is None else int(first),
                           None if second is None else int(second)))
    if not events:
        sys.exit(f"{path}: no timing lines")
    return events


def cause(events, index, name):
    """Cycle of the latest NAME before events[index], if it is the only one
    in the ISOLATION cycles before the one that is paired with it."""
    found = [cycle for cycle, kind, _, _ in events[:index] if kind == name]
    if not found:
        return None
    if len(found) > 1 and found[-1] - found[-2] < ISOLATION:
        return None
    return found[-1]


def measure(events, seen):
    entered = {}
    for index, (cycle, name, first, second) in enumerate(events):
        if name == "slot":
            slot, state = first, second
            if state == FILL and slot not in entered:
                beat = cause(events, index, "first_beat")
                if beat is not None and cycle - beat < ISOLATION:
                    seen["first beat to its slot in FILL"].add(cycle - beat)
            if state == DRAIN:
                beat = cause(events, index, "last_beat")
                if beat is not None and cycle - beat < ISOLATION:
                    seen["tap_tlast beat to DRAIN"].add(cycle - beat)
            if state in (DRAIN, QUEUED, XFORM):
                if slot in entered:
                    seen[f"{entered[slot][1]} to {('DRAIN', 'QUEUED', 'XFORM')[state - DRAIN]}"].add(
                        cycle - entered[slot][0])
            if state == HOLD and slot in entered and entered[slot][1] == "XFORM":
                seen["transform duration D (XFORM to HOLD)"].add(cycle - entered[slot][0])
            names = {FILL: "FILL", DRAIN: "DRAIN", QUEUED: "QUEUED", XFORM: "XFORM", HOLD: "HOLD"}
            if state in names:
                entered[slot] = (cycle, names[state])
            else:
                entered.pop(slot, None)
        elif name == "symbols":
            holds = [c for c, kind, _, state in events[:index] if kind == "slot" and state == HOLD]
            if holds:
                seen["HOLD to SYMBOLS"].add(cycle - holds[-1])
        elif name in ("slot_drops", "frame_drops"):
            beat = cause(events, index, "first_beat")
            if beat is not None and cycle - beat < ISOLATION:
                seen[f"first beat to {name.upper()}"].add(cycle - beat)
        elif name == "underruns":
            ticks = [c for c, kind, _, _ in events[:index] if kind == "underrun_tick"]
            if ticks:
                seen["UNDERRUNS before the missing sample's cycle"].add(ticks[-1] + 8 - cycle)
        elif name == "accept":
            trigger = cause(events, index, "trigger")
            if trigger is not None and cycle - trigger < ISOLATION:
                seen["trigger to accept"].add(cycle - trigger)
        elif name == "ref_start":
            accepts = [c for c, kind, _, _ in events[:index] if kind == "accept"]
            if accepts:
                seen["trigger (accept - 1) to ref_start"].add(cycle - accepts[-1] + 1)
        elif name == "busy" and first == 1:
            beat = cause(events, index, "first_beat")
            if beat is not None and cycle - beat < ISOLATION:
                seen["first beat to BUSY set"].add(cycle - beat)
        elif name == "busy" and first == 0:
            later = [c for c, kind, _, _ in events[index:index + 8] if kind == "symbols"]
            if later:
                seen["BUSY clear to SYMBOLS"].add(later[0] - cycle)
        elif name == "playing" and first == 1:
            accepts = [c for c, kind, _, _ in events[:index] if kind == "accept"]
            if accepts:
                seen["trigger (accept - 1) to PLAYING set"].add(cycle - accepts[-1] + 1)
        elif name == "playing" and first == 0:
            done = [c for c, kind, _, _ in events[max(0, index - 4):index + 4] if kind == "done"]
            if done and done[0] == cycle and second is not None:
                seen["last sample to PLAYING clear, whole capture"].add(cycle - second)


def main():
    groups = defaultdict(list)
    for argument in sys.argv[1:]:
        label, _, path = argument.partition("=")
        groups[label].append(path)
    if not groups:
        sys.exit("usage: event_timing.py LABEL=LOG ...")
    for label, paths in groups.items():
        seen = defaultdict(set)
        for path in paths:
            measure(read(path), seen)
        print(f"{label}:")
        for name in sorted(seen):
            values = sorted(seen[name])
            span = f"{values[0]}" if len(values) == 1 else f"{values[0]} to {values[-1]}"
            print(f"  {name:46s} {span} cycles")


if __name__ == "__main__":
    main()
