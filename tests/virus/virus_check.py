#!/usr/bin/env python3
# Power-virus figures of the steady window

import argparse
import re
import sys

# Schedule of one event at the throughput limit of the specification
EVENT_PERIOD = 512
BEATS = 64
PASSES = 6
REPLAYS = PASSES + 1
HITS = 3
PMTS = 128

# Busy floors, as accesses per event over the event period
# A grid macro is read on every beat of the six vertex passes. The realignment
# pass reads only the winner's macro, and the turnarounds read none, so no
# grid macro can be busy in every cycle. A calibration macro is read once per
# ingested beat. An event-store bank is written on the 64 beats of the event
# it takes and read on every beat of the seven replays of the event it holds,
# and the two banks swap roles every event, so each macro's floor depends on
# how many replay periods the window gives it (the fewer half of the events).
GRID_FLOOR = PASSES * BEATS / EVENT_PERIOD
CALIBRATION_FLOOR = BEATS / EVENT_PERIOD

# A beat toggles its unit when its registers change, on at least this share of beats
# Three hits on every PMT leave no 0xFFFF in a beat, so a beat repeats its
# predecessor's data only by chance. A lane's beats are those it works on: every
# beat of a vertex pass, which changes its hit registers, and in the realignment
# pass only the winner's, which changes its stream register. The other lanes
# read beat 0 of the realignment pass and stop by design. A waveform beat is a
# realignment beat, and it toggles the waveform when it adds a hit to a bin.
BEAT_CHANGED_FLOOR = 0.99
WAVEFORM_HITS = 6

MACROS = ["grid_%d" % lane for lane in range(8)] + [
    "cal_even", "cal_odd", "event_a_low", "event_a_high", "event_b_low", "event_b_high"]


def event_store_floor(events):
    replays = events // 2
    fills = events - replays
    return (replays * REPLAYS * BEATS + fills * BEATS) / (events * EVENT_PERIOD)


def clocked_targets(path):
    text = open(path).read()
    return set(re.findall(r"^\s*([a-z_]+)(?:\[[^\]]*\])?\s*<=", text, re.M))


def probe_names(path, scope):
    return set(re.findall(r"bench\.dut\.%s\.(\w+)" % scope, open(path).read()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--trace", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--probe", default="tests/virus/virus_probe.sv")
    args = parser.parse_args()
    failures = []

    # Check that the probe counts every lane and waveform register
    for module, scope in (("vertex_lane", "u_lane_``k``"), ("waveform", "u_waveform")):
        missing = clocked_targets("rtl/%s.v" % module) - probe_names(args.probe, scope)
        if missing:
            failures.append("the probe leaves out %s registers %s" % (module, " ".join(sorted(missing))))

    # Read the bench verdict and the window
    log = open(args.log).read()
    if "BENCH PASS" not in log or "BENCH FAIL" in log:
        line = next((row for row in log.splitlines() if row.startswith("BENCH FAIL")), "no verdict")
        print("VIRUS FAIL: the workload bench did not pass (%s)" % line)
        return 1
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", log, re.M))
    try:
        start_ns = float(figures["workload_steady_start_ns"])
        end_ns = float(figures["workload_steady_end_ns"])
        cycles_per_event = int(figures["cycles_per_event"])
    except KeyError as missing:
        print("VIRUS FAIL: the bench printed no figure %s" % missing)
        return 1

    # Read the trace
    lane_bits = waveform_bits = None
    rows = []
    for line in open(args.trace):
        if line.startswith("# lane_bits"):
            words = line.split()
            lane_bits, waveform_bits = int(words[2]), int(words[4])
            continue
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 27:
            print("VIRUS FAIL: unreadable trace line: %s" % line.strip())
            return 1
        rows.append([int(words[0]), int(words[1], 16)] + [int(word) for word in words[2:10]]
                    + [int(words[10], 16), int(words[11], 16)] + [int(word) for word in words[12:]])
    if not rows or lane_bits is None:
        print("VIRUS FAIL: empty trace %s" % args.trace)
        return 1

    # Select the edges inside the window
    # Edge n of the bench's cycle count rises at (n - 0.5) periods.
    window = [row for row in rows if start_ns < (row[0] - 0.5) * args.period_ns <= end_ns]
    cycles = len(window)
    print("virus: window %.0f to %.0f ns, %d cycles, %d cycles per event" % (start_ns, end_ns, cycles, cycles_per_event))
    if cycles < 2 * EVENT_PERIOD:
        print("VIRUS FAIL: the window holds %d cycles, fewer than two events" % cycles)
        return 1
    first_edge, last_edge = window[0][0], window[-1][0]

    # Back to back
    takes = [row[0] for row in window if row[15]]
    waiting = sum(row[18] for row in window)
    idle = sum(row[19] for row in window)
    events = len(takes)
    gaps = [later - earlier for earlier, later in zip(takes, takes[1:])]
    print("virus: %d events taken in the window, %s cycles between takes, engine waiting %d and idle %d cycles"
          % (events, "%d to %d" % (min(gaps), max(gaps)) if gaps else "no", waiting, idle))
    if events < 2:
        failures.append("only %d events taken in the window" % events)
    if waiting or idle:
        failures.append("events are not back to back: the pass engine waits %d and idles %d cycles" % (waiting, idle))

    # Passes per event between consecutive takes
    passes = []
    for earlier, later in zip(takes, takes[1:]):
        between = [row for row in window if earlier <= row[0] < later]
        starts = sum(row[16] for row in between)
        realigns = sum(row[17] for row in between)
        if realigns != 1:
            failures.append("event taken at edge %d has %d realignment passes" % (earlier, realigns))
        passes.append(starts - realigns)
    if passes:
        print("virus: passes per event %d to %d over %d whole events" % (min(passes), max(passes), len(passes)))
        if min(passes) < PASSES:
            failures.append("%d of %d events run fewer than %d passes (least %d)"
                            % (sum(count < PASSES for count in passes), len(passes), PASSES, min(passes)))

    # Hits per PMT of every event ingested across the window
    ingested = []
    current = []
    for row in rows:
        if row[20] and not row[21]:
            current.append((row[0], row[23], row[24]))
            if row[22]:
                ingested.append(current)
                current = []
    overlapping = [event for event in ingested if event[-1][0] >= first_edge and event[0][0] <= last_edge]
    if not overlapping:
        failures.append("no event ingested in the window")
    else:
        counts = [hits for event in overlapping for _, even, odd in event for hits in (even, odd)]
        short_events = sum(any(even < HITS or odd < HITS for _, even, odd in event) for event in overlapping)
        print("virus: hits per PMT %d to %d, mean %.3f, over %d events of %s beats"
              % (min(counts), max(counts), sum(counts) / len(counts), len(overlapping),
                 "/".join(sorted({str(len(event)) for event in overlapping}))))
        if any(len(event) != PMTS // 2 for event in overlapping):
            failures.append("an event in the window is not full (%d beats expected)" % (PMTS // 2))
        if short_events:
            failures.append("%d of %d events have a PMT with fewer than %d hits (least %d)"
                            % (short_events, len(overlapping), HITS, min(counts)))

    # Macro duty
    store_floor = event_store_floor(max(events, 1))
    print("virus: %-13s %9s %7s %7s" % ("macro", "accesses", "duty", "floor"))
    for index, name in enumerate(MACROS):
        accesses = sum(row[1] >> index & 1 for row in window)
        duty = accesses / cycles
        floor = GRID_FLOOR if name.startswith("grid") else CALIBRATION_FLOOR if name.startswith("cal") else store_floor
        verdict = "" if duty >= floor else "  below"
        print("virus: %-13s %9d %7.3f %7.3f%s" % (name, accesses, duty, floor, verdict))
        if duty < floor:
            failures.append("%s is busy %.3f of the window, the floor is %.3f" % (name, duty, floor))

    # Lane registers
    print("virus: %-13s %7s %9s %9s %9s" % ("lane", "toggle", "on beats", "beats", "changed"))
    for lane in range(8):
        toggles = sum(row[2 + lane] for row in window)
        beat_rows = [row for row in window if row[10] >> lane & 1]
        beat_toggles = sum(row[2 + lane] for row in beat_rows)
        changed = sum(row[11] >> lane & 1 for row in beat_rows)
        rate = toggles / (lane_bits * cycles)
        beat_rate = beat_toggles / (lane_bits * len(beat_rows)) if beat_rows else 0.0
        share = changed / len(beat_rows) if beat_rows else 0.0
        print("virus: u_lane_%-6d %7.4f %9.4f %9d %9.4f" % (lane, rate, beat_rate, len(beat_rows), share))
        if share < BEAT_CHANGED_FLOOR:
            failures.append("u_lane_%d changes its beat registers on %.4f of its beats, the floor is %.2f"
                            % (lane, share, BEAT_CHANGED_FLOOR))

    # Waveform registers
    toggles = sum(row[12] for row in window)
    beat_rows = [row for row in window if row[13]]
    beat_toggles = sum(row[12] for row in beat_rows)
    changed = sum(row[14] for row in beat_rows)
    share = changed / len(beat_rows) if beat_rows else 0.0
    binned = sum(row[26] for row in beat_rows)
    print("virus: u_waveform     %7.4f %9.4f %9d %9.4f" % (toggles / (waveform_bits * cycles),
          beat_toggles / (waveform_bits * len(beat_rows)) if beat_rows else 0.0, len(beat_rows), share))
    print("virus: waveform bins take %.2f of %d hits per realignment beat, %d beats add none"
          % (binned / len(beat_rows) if beat_rows else 0.0, WAVEFORM_HITS, len(beat_rows) - changed))
    print("virus: lane registers %d bits, waveform registers %d bits; toggle is per bit and cycle" % (lane_bits, waveform_bits))
    if share < BEAT_CHANGED_FLOOR:
        failures.append("u_waveform changes its bins on %.4f of its %d realignment beats, the floor is %.2f"
                        % (share, len(beat_rows), BEAT_CHANGED_FLOOR))

    for failure in failures:
        print("VIRUS FAIL: %s" % failure)
    if not failures:
        print("VIRUS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
