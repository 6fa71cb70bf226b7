#!/usr/bin/env bash
# Writes the ECO revision's sources into DEST: eco/apply.sh DEST
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: eco/apply.sh DEST" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
dest=$1

# A fresh folder, so that no patch meets a copy it has already changed
if [ -e "$dest" ] && [ -n "$(ls -A "$dest")" ]; then
  echo "apply.sh: $dest is not empty" >&2
  exit 1
fi
mkdir -p "$dest"
dest=$(cd "$dest" && pwd)

# Base sources: rtl/, tb/, the unit benches and every path that design.json names
cd "$root"
list=$(python3 - <<'PYTHON'
import json

with open("design.json") as handle:
    design = json.load(handle)
bench = design["bench"] or {}
paths = ["design.json", "rtl", "tb", "tests/unit"]
paths += design["files"] + design["inc"]
paths += bench.get("files", []) + bench.get("inc", []) + bench.get("data", [])
paths += [path for path in (design["spec"], design["model"]) if path]
print("\n".join(dict.fromkeys(paths)))
PYTHON
)
mapfile -t paths <<< "$list"
cp -r --parents "${paths[@]}" "$dest"

# Patches in name order
export LC_ALL=C
shopt -s nullglob
patches=("$root"/eco/*.patch)
if [ ${#patches[@]} -eq 0 ]; then
  echo "apply.sh: no patch in $root/eco" >&2
  exit 1
fi

cd "$dest"
for patch_file in "${patches[@]}"; do
  echo "apply.sh: eco/$(basename "$patch_file")"
  if ! patch -p1 --no-backup-if-mismatch --forward --fuzz=0 --batch -i "$patch_file"; then
    echo "apply.sh: eco/$(basename "$patch_file") does not apply cleanly to $dest" >&2
    exit 1
  fi
done
