#!/bin/bash
# Restamp committed files
# A fresh checkout dates every file now, and make would then rebuild every
# flow stage. Each file that matches the last commit and is newer than that
# commit gets the commit's time instead, so a stage is redone only when an
# input's content changed. A file edited before its commit keeps its time,
# so committing does not outdate the stages built from it.
set -eo pipefail
cd "$(git rev-parse --show-toplevel)"
changed=$(git status --porcelain --untracked-files=no | cut -c4-)
count=0
while IFS= read -r -d '' file; do
  if grep -qxF -- "$file" <<<"$changed"; then
    continue
  fi
  stamp=$(git log -1 --format=%ct -- "$file")
  [ -n "$stamp" ] || continue
  if [ "$(stat -c %Y -- "$file")" -gt "$stamp" ]; then
    touch -h -d "@$stamp" -- "$file" && count=$((count + 1))
  fi
done < <(git ls-files -z)
echo "restamp: $count files dated by their last commit"
