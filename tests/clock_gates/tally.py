# Clock gate tally over the bench runs
import re
import sys

gate_pattern = re.compile(
    r"clock gate (\S+): (\d+) cycles enabled, (\d+) held, (\d+) with scan_en, (\d+) edges, (\d+) missing, (\d+) extra$")
miss_pattern = re.compile(r"clock gate (\S+): \d+ gated edges in the cycle at .*")
summary_pattern = re.compile(r"clock gates: (\d+) checked, .*")

instances_file = sys.argv[1]
failed_runs = int(sys.argv[2])
logs = sys.argv[3:]
problems = []

# Read the instances that the RTL holds
with open(instances_file) as handle:
    rtl_gates = [line.strip() for line in handle if line.strip()]
if not rtl_gates:
    problems.append(f"no clock_gate instance listed in {instances_file}")
if not logs:
    problems.append("no run log")

# Sum each gate's cycles and edges over the runs
totals = {gate: [0, 0, 0, 0, 0, 0] for gate in rtl_gates}
first_miss = {}
for log in logs:
    run_gates = set()
    summaries = 0
    with open(log, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.startswith("clock gate"):
                continue
            match = gate_pattern.fullmatch(line)
            if match:
                gate = match.group(1)
                run_gates.add(gate)
                if gate not in totals:
                    continue
                for index, value in enumerate(match.groups()[1:]):
                    totals[gate][index] += int(value)
                continue
            match = miss_pattern.fullmatch(line)
            if match:
                first_miss.setdefault(match.group(1), f"in {log}: {line.split(': ', 1)[1]}")
                continue
            match = summary_pattern.fullmatch(line)
            if match:
                summaries += 1
                if int(match.group(1)) != len(rtl_gates):
                    problems.append(f"{log}: the probe checked {match.group(1)} gates, the RTL holds {len(rtl_gates)}")
                continue
            problems.append(f"{log}: unparsed line: {line}")
    if summaries != 1:
        problems.append(f"{log}: {summaries} probe summaries, expected 1")
    unknown = sorted(run_gates - set(rtl_gates))
    if unknown:
        problems.append(f"{log}: {len(unknown)} checked gates are no clock_gate instance of the RTL ({unknown[0]} first)")
    absent = sorted(set(rtl_gates) - run_gates)
    if absent:
        problems.append(f"{log}: {len(absent)} clock_gate instances not checked ({absent[0]} first)")

# Judge every gate
both_states = 0
for gate, (enabled, held, scan, edges, missing, extra) in totals.items():
    if enabled > 0 and held > 0:
        both_states += 1
    else:
        problems.append(f"{gate} not checked in both states: {enabled} cycles enabled, {held} held")
    if missing or extra:
        problems.append(f"{gate}: {missing} edges missing, {extra} extra")
        problems.append(f"first miss of {gate} {first_miss.get(gate, 'not reported')}")

expected = sum(row[0] + row[2] for row in totals.values())
seen = sum(row[3] for row in totals.values())
missing = sum(row[4] for row in totals.values())
extra = sum(row[5] for row in totals.values())
held = sum(row[1] for row in totals.values())
if failed_runs:
    problems.append(f"{failed_runs} of {len(logs)} runs failed")

for problem in problems:
    print(f"clock gates: {problem}")
verdict = "FAIL" if problems else "PASS"
print(f"CLOCK GATES {verdict}: {both_states} of {len(rtl_gates)} gates checked enabled and held, "
      f"{len(logs) - failed_runs} of {len(logs)} runs passed, {expected} edges expected, {seen} seen, "
      f"{missing} missing, {extra} extra, {held} cycles held")
sys.exit(1 if problems else 0)
