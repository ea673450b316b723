#!/usr/bin/env bash
# Read-back session
# Runs one tool session on the views and judges it by its exit status and
# its log. Usage: read_back.sh LOG COMMAND...
set -u

log=$1
shift
name=$(basename "$log" .log)

fail() {
  echo "handoff: FAIL $name: $1 (see $log)"
  exit 1
}

echo "handoff: reading back $name"
status=0
"$@" > "$log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  grep -E '^(Error|\[ERROR|handoff_read: FAIL)' "$log" | head -5
  fail "the tool exited with $status"
fi
grep -q '^handoff_read: loaded' "$log" || { tail -5 "$log"; fail "the views were not loaded"; }

# Fail on every warning or error while the views are read
problems=$(sed '/^handoff_read: loaded/q' "$log" | grep -E '^(Error|Warning|\[ERROR|\[WARNING)' || true)
if [ -n "$problems" ]; then
  echo "$problems" | head -5
  fail "$(echo "$problems" | wc -l) warnings or errors while reading"
fi
grep -E '^handoff_read: FAIL' "$log" | head -5
grep -q '^handoff_read: PASS' "$log" || fail "no PASS line"
grep -E '^handoff_read: (worst|macro|[0-9]+ drivers)' "$log" | sed "s/^handoff_read:/handoff:   /"
echo "handoff: ok   $name"
