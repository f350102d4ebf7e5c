#!/usr/bin/env bash
# Metal revision 1 source tree
set -euo pipefail
export LC_ALL=C

fail() {
  echo "mr1_sources: $*" >&2
  exit 1
}

if [ $# -ne 1 ] || [ -z "$1" ]; then
  fail "usage: scripts/mr1_sources.sh OUT_DIR"
fi
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$1"
out=$(cd "$1" && pwd)
[ "$out" != "$root" ] || fail "OUT_DIR must not be the repository root"
src=$out/src
patches=("$root"/eco/mr1/*.patch)
[ -e "${patches[0]}" ] || fail "no patch in $root/eco/mr1"
case "$out/" in
  "$root"/*/) prefix=${src#"$root"/} ;;
  *) prefix=$src ;;
esac

# Start from an empty tree, so that nothing of an earlier run survives a failure
echo "Copying rtl, tb, model, tests and design.json into $src"
rm -rf "$src" "$out/design.json"
mkdir -p "$src"
for item in rtl tb model tests design.json; do
  [ -e "$root/$item" ] || fail "$root/$item does not exist"
  cp -R "$root/$item" "$src/"
done
find "$src" -depth \( -name __pycache__ -o -name .pytest_cache \) -exec rm -rf {} +

# Apply the patches in name order
for patch_file in "${patches[@]}"; do
  echo "Applying eco/mr1/${patch_file##*/}"
  if ! (cd "$src" && patch -p1 --batch --forward -i "$patch_file"); then
    fail "eco/mr1/${patch_file##*/} does not apply to the base sources"
  fi

  # Refuse offsets and fuzz as well, which patch leaves behind as .orig files
  leftovers=$(cd "$src" && find . \( -name '*.rej' -o -name '*.orig' \) | sort | paste -sd ' ' -)
  if [ -n "$leftovers" ]; then
    fail "eco/mr1/${patch_file##*/} did not apply cleanly, it left $leftovers"
  fi
done

# Regenerate the cases from the patched model
if [ -f "$src/model/gen_cases.py" ]; then
  echo "Generating the cases with the patched model"
  (cd "$src" && python3 model/gen_cases.py) || fail "model/gen_cases.py failed in $src"
fi

# Point the sources, bench and model of the patched design.json into the tree
echo "Writing $out/design.json with paths under $prefix"
python3 - "$src/design.json" "$out/design.json" "$prefix" <<'EOF'
import json
import sys

source, target, prefix = sys.argv[1:]
design = json.load(open(source))
copied = ("rtl/", "tb/", "model/", "tests/")


def moved(path):
    if path is None:
        return None
    if isinstance(path, list):
        return [moved(item) for item in path]
    if not isinstance(path, str) or not path.startswith(copied):
        sys.exit(f"mr1_sources: {path!r} in design.json is not under {', '.join(copied)}")
    return f"{prefix}/{path}"


bench = design["bench"]
for table, key in ((design, "files"), (design, "inc"), (design, "model"), (bench, "files"), (bench, "inc"), (bench, "data")):
    table[key] = moved(table[key])
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
EOF

echo "Metal revision 1 sources are ready in $src"
