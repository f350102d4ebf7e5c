#!/usr/bin/env bash
# Datapath module equivalence
set -euo pipefail

if [ $# -lt 1 ] || [ $# -gt 4 ]; then
  echo "usage: $0 MODULE [REFERENCE|'' [REVISED [WORK_DIR]]]" >&2
  exit 2
fi
module=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${3:-$root/build/equivalence/$module}")
mkdir -p "$work"

# Take release 1.2's module as the reference unless one is given
if [ -n "${1:-}" ]; then
  reference=$(realpath "$1")
else
  reference=$work/reference.sv
  git -C "$root" show "fe3ac01:rtl/$module.sv" > "$reference"
fi
revised=$(realpath "${2:-$root/rtl/$module.sv}")
for file in "$reference" "$revised"; do
  if [ ! -s "$file" ]; then
    echo "EQUIVALENCE FAIL: $file not found" >&2
    exit 1
  fi
done
echo "$module equivalence: reference $reference"
echo "$module equivalence: revised $revised"

# Read the module with its package and adder
sources="$root/rtl/veq_booth_pkg.sv"
if [ -f "$root/rtl/veq_prefix_adder.sv" ]; then
  sources="$sources $root/rtl/veq_prefix_adder.sv"
fi

# Model the clock gate as an AND, so that every gated clock is compared as a function of its enable. The
# solver steps every flip-flop on each cycle, so the proof covers each register's next state under any clock.
cat > "$work/clock_gate_model.sv" << 'EOF'
module veq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk & (enable | test_enable);
endmodule
EOF

# Elaborate and flatten each version, then match registers, outputs and common nets by name
cat > "$work/equivalence.ys" << EOF
read_slang --top $module $sources $work/clock_gate_model.sv $reference
hierarchy -top $module
proc
flatten
opt_clean
tee -q -o $work/reference_nets.txt select -list t:\$*dff* %co:+[Q] w:* %i o:* %u
async2sync
rename $module reference
design -stash reference_design

read_slang --top $module $sources $work/clock_gate_model.sv $revised
hierarchy -top $module
proc
flatten
opt_clean
tee -q -o $work/revised_nets.txt select -list t:\$*dff* %co:+[Q] w:* %i o:* %u
async2sync
rename $module revised
design -stash revised_design

design -copy-from reference_design -as reference reference
design -copy-from revised_design -as revised revised
equiv_make reference revised equivalence
hierarchy -top equivalence
tee -q -o $work/matched.txt select -list t:\$equiv %ci1:+[B] w:* %i
equiv_simple -seq 1
equiv_induct -seq 1
tee -o $work/status.txt equiv_status
equiv_status -assert
EOF

# Run the proof
echo "$module equivalence: proving in $work"
if ! yosys -q -l "$work/yosys.log" "$work/equivalence.ys" > /dev/null 2>&1; then
  grep -E "Found [0-9]+ unproven|unproven \\\$equiv" "$work/yosys.log" | head -20 || true
  echo "EQUIVALENCE FAIL: see $work/yosys.log" >&2
  exit 1
fi

# Require the same registers and outputs in both, each of them proven
for side in reference revised; do
  sed 's#^[^/]*/##' "$work/${side}_nets.txt" | grep -v '^$' | sort > "$work/${side}_names.txt"
done
if ! diff "$work/reference_names.txt" "$work/revised_names.txt" > "$work/name_difference.txt"; then
  sed "s/^/$module equivalence: /" "$work/name_difference.txt"
  echo "EQUIVALENCE FAIL: the two versions differ in their registers or outputs" >&2
  exit 1
fi
missing=0
while read -r name; do
  if ! grep -qxF "equivalence/${name}_gate" "$work/matched.txt"; then
    echo "$module equivalence: $name is not compared"
    missing=$((missing + 1))
  fi
done < "$work/revised_names.txt"
nets=$(grep -c . "$work/revised_names.txt")
grep -E 'Found [0-9]+ .equiv cells|proven and' "$work/status.txt" | sed "s/^ */$module equivalence: /"
if [ "$missing" -ne 0 ]; then
  echo "EQUIVALENCE FAIL: $missing of $nets register and output nets not compared" >&2
  exit 1
fi
echo "EQUIVALENCE PASS: $nets register and output nets proven"
