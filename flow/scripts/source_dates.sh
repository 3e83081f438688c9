#!/usr/bin/env bash
# Gives every committed file that is unchanged in the working tree the date of the last commit that
# changed it. A checkout dates every file at the moment it was laid, which would make the flow's
# date-based rules redo every stage; with commit dates, a stage is redone only when the content of
# one of its inputs changed in a later commit or is edited in the working tree.
set -euo pipefail
root=${1:-.}
cd "$root"
# A copy without its history (the revision's patched tree) keeps the dates that its copy gave it.
if ! git rev-parse --verify -q HEAD >/dev/null 2>&1 || [ "$(git rev-parse --show-toplevel)" != "$(pwd -P)" ]; then
  echo "source_dates.sh: $root is not the top of a git checkout, dates left as they are"
  exit 0
fi
modified=$(mktemp)
trap 'rm -f "$modified"' EXIT
git diff --name-only HEAD >"$modified"
git ls-files --others --exclude-standard >>"$modified"
count=0
while IFS=$'\t' read -r stamp file; do
  [ -f "$file" ] && [ ! -L "$file" ] || continue
  grep -qxF -- "$file" "$modified" && continue
  touch -m -d "@$stamp" -- "$file"
  count=$((count + 1))
done < <(git log --format='T %ct' --name-only HEAD | \
  awk '/^T [0-9]+$/ { stamp = $2; next } NF && !($0 in seen) { seen[$0] = 1; print stamp "\t" $0 }')
echo "source_dates.sh: $count files dated by their last change"
