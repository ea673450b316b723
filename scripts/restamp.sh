#!/bin/bash
# Restamp committed files
# A fresh checkout dates every file now, and make would then rebuild every
# flow stage. Each file that matches the last commit gets that commit's
# time instead, so a stage is redone only when an input's content changed.
set -eo pipefail
cd "$(git rev-parse --show-toplevel)"
changed=$(git status --porcelain --untracked-files=no | cut -c4-)
count=0
while IFS= read -r -d '' file; do
  if grep -qxF -- "$file" <<<"$changed"; then
    continue
  fi
  stamp=$(git log -1 --format=%ct -- "$file")
  [ -n "$stamp" ] && touch -h -d "@$stamp" -- "$file" && count=$((count + 1))
done < <(git ls-files -z)
echo "restamp: $count files dated by their last commit"
