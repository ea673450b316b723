#!/bin/bash
# Stage hooks by content
# ORFS does not count a stage's hook scripts among its inputs. Each stage
# database gets a record of its hooks' content when it is built, and a
# database whose hooks have changed since is removed before the flow runs,
# so that stage and every later one are redone.
set -eo pipefail
mode=$1
results=$2
shift 2
for entry in "$@"; do
  odb=$results/${entry%%:*}.odb
  record=$odb.hooks
  hooks=${entry#*:}
  digest=$(cat ${hooks//,/ } | sha1sum | cut -c1-40)
  [ -f "$odb" ] || continue
  case $mode in
    check)
      if [ -f "$record" ] && [ "$(cat "$record")" != "$digest" ]; then
        echo "stage hooks: ${hooks//,/ } changed, ${entry%%:*} is redone"
        rm -f "$odb" "$record"
      fi
      ;;
    record)
      if [ ! -f "$record" ] || [ "$odb" -nt "$record" ]; then
        echo "$digest" > "$record"
      fi
      ;;
  esac
done
