#!/usr/bin/env bash
# Knysna-RP revision source copy
set -euo pipefail
cd "$(dirname "$0")/.."

revision="${1:?usage: eco/apply.sh eco1|eco2}"
case "$revision" in
  eco1) patches="eco1" ;;
  eco2) patches="eco1 eco2" ;;
  *) echo "apply: unknown revision $revision" >&2; exit 2 ;;
esac

# Copy the frozen sources
source_dir="build/$revision/src"
rm -rf "$source_dir"
mkdir -p "$source_dir"
cp -r rtl tb model tests checks constraints doc design.json "$source_dir/"

# Apply each revision's patches in order
# ECO 2 starts from the ECO 1 database, so its copy holds both changes.
for patch_set in $patches; do
  for patch_file in eco/$patch_set/*.patch; do
    echo "apply: $patch_file"
    patch --quiet --forward --batch -p1 -d "$source_dir" < "$patch_file"
  done
done

# Write the copy's cases with its own generator
# A patched model changes the expected words, so the frozen cases are never reused.
python3 "$source_dir/model/generate_cases.py" | sed 's/^/apply: /'

# Point the copy's design file at the copied sources
# signoff reads every path in design.json from the project's root, not from the
# file's own folder, so each path gets the copy's folder in front.
python3 - "$source_dir" <<'PYTHON'
import json, sys
source_dir = sys.argv[1]
path = f"{source_dir}/design.json"
design = json.load(open(path))
def moved(name):
    return f"{source_dir}/{name}"
design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["inc"] = [moved(name) for name in design["bench"]["inc"]]
design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
json.dump(design, open(path, "w"), indent=2)
PYTHON
echo "apply: wrote $source_dir"
