#!/usr/bin/env bash
# Kernel tap equivalence
set -euo pipefail

if [ $# -gt 3 ]; then
  echo "usage: $0 [REFERENCE_TAP|'' [REVISED_TAP [WORK_DIR]]]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${3:-$root/build/tap_equivalence}")
mkdir -p "$work"

# Take release 1.2's tap as the reference unless one is given
if [ -n "${1:-}" ]; then
  reference=$(realpath "$1")
else
  reference=$work/reference_tap.sv
  git -C "$root" show fe3ac01:rtl/veq_tap.sv > "$reference"
fi
revised=$(realpath "${2:-$root/rtl/veq_tap.sv}")
for file in "$reference" "$revised"; do
  if [ ! -s "$file" ]; then
    echo "TAP EQUIVALENCE FAIL: $file not found" >&2
    exit 1
  fi
done
echo "tap-equivalence: reference $reference"
echo "tap-equivalence: revised $revised"

# Read the tap with its package and adder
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
cat > "$work/tap_equivalence.ys" << EOF
read_slang --top veq_tap $sources $work/clock_gate_model.sv $reference
hierarchy -top veq_tap
proc
flatten
opt_clean
tee -q -o $work/reference_nets.txt select -list t:\$*dff* %co:+[Q] w:* %i o:* %u
async2sync
rename veq_tap reference
design -stash reference_design

read_slang --top veq_tap $sources $work/clock_gate_model.sv $revised
hierarchy -top veq_tap
proc
flatten
opt_clean
tee -q -o $work/revised_nets.txt select -list t:\$*dff* %co:+[Q] w:* %i o:* %u
async2sync
rename veq_tap revised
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
echo "tap-equivalence: proving in $work"
if ! yosys -q -l "$work/yosys.log" "$work/tap_equivalence.ys" > /dev/null 2>&1; then
  grep -E "Found [0-9]+ unproven|unproven \\\$equiv" "$work/yosys.log" | head -20 || true
  echo "TAP EQUIVALENCE FAIL: see $work/yosys.log" >&2
  exit 1
fi

# Require the same registers and outputs in both, each of them proven
for side in reference revised; do
  sed 's#^[^/]*/##' "$work/${side}_nets.txt" | grep -v '^$' | sort > "$work/${side}_names.txt"
done
if ! diff "$work/reference_names.txt" "$work/revised_names.txt" > "$work/name_difference.txt"; then
  sed 's/^/tap-equivalence: /' "$work/name_difference.txt"
  echo "TAP EQUIVALENCE FAIL: the two versions differ in their registers or outputs" >&2
  exit 1
fi
missing=0
while read -r name; do
  if ! grep -qxF "equivalence/${name}_gate" "$work/matched.txt"; then
    echo "tap-equivalence: $name is not compared"
    missing=$((missing + 1))
  fi
done < "$work/revised_names.txt"
nets=$(grep -c . "$work/revised_names.txt")
grep -E 'Found [0-9]+ .equiv cells|proven and' "$work/status.txt" | sed 's/^ */tap-equivalence: /'
if [ "$missing" -ne 0 ]; then
  echo "TAP EQUIVALENCE FAIL: $missing of $nets register and output nets not compared" >&2
  exit 1
fi
echo "TAP EQUIVALENCE PASS: $nets register and output nets proven"
