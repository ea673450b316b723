#!/usr/bin/env bash
# View writer session
# Runs one tool session that writes a view, and keeps the view only when the
# tool ended cleanly. Usage: write_view.sh LOG VIEW COMMAND...
set -u

log=$1
view=$2
shift 2

fail() {
  echo "handoff: FAIL $view: $1 (see $log)"
  rm -f "$view"
  exit 1
}

rm -f "$view"
status=0
"$@" > "$log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  grep -E '^(Error|\[ERROR)' "$log" | head -5
  fail "the tool exited with $status"
fi

# Fail on every warning or error, because a view written past one is suspect
problems=$(grep -E '^(Error|Warning|\[ERROR|\[WARNING)' "$log" || true)
if [ -n "$problems" ]; then
  echo "$problems" | head -5
  fail "$(echo "$problems" | wc -l) warnings or errors"
fi
[ -s "$view" ] || fail "not written"
echo "handoff: wrote $view"
