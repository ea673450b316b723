#!/bin/bash
# Stage hooks by content
# ORFS does not count a stage's hook scripts among its inputs. Before the
# flow runs, a database whose hooks have changed since it was built is
# removed, so that stage and every later one are redone, and so is one
# with no record of its hooks. The hooks' content is then noted. After the run, each database built since gets that
# note as its record. Synthesis is named by its checkpoint
# (1_1_yosys_canonicalize.rtlil), every later stage by its .odb.
set -eo pipefail
mode=$1
results=$2
shift 2
for entry in "$@"; do
  odb=$results/${entry%%:*}
  case $odb in
    *.rtlil) ;;
    *) odb=$odb.odb ;;
  esac
  hooks=${entry#*:}
  case $mode in
    check)
      digest=$(cat ${hooks//,/ } | sha1sum | cut -c1-40)
      if [ -f "$odb" ] && { [ ! -f "$odb.hooks" ] || [ "$(cat "$odb.hooks")" != "$digest" ]; }; then
        echo "stage hooks: ${hooks//,/ } changed or unrecorded, ${entry%%:*} is redone"
        rm -f "$odb" "$odb.hooks"
      fi
      mkdir -p "$results"
      echo "$digest" > "$odb.next"
      ;;
    record)
      if [ -f "$odb" ] && [ -f "$odb.next" ] && [ "$odb" -nt "$odb.next" ]; then
        cp "$odb.next" "$odb.hooks"
      fi
      ;;
  esac
done
