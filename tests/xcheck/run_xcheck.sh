#!/usr/bin/env bash
# Reset X check runner

set -u

usage() {
  echo "usage: $0 [--patch FILE] [--out DIR]" >&2
  exit 2
}

# Exit with 2 rather than 1, so that a bad case which cannot run is never taken for a caught fault.
could_not_run() {
  echo "xcheck: $*"
  echo "xcheck: FAIL (could not run)"
  exit 2
}

patch_file=""
out_dir=""
while [ $# -gt 0 ]; do
  case "$1" in
    --patch) patch_file="${2:-}"; shift 2 || usage ;;
    --out) out_dir="${2:-}"; shift 2 || usage ;;
    *) usage ;;
  esac
done

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root" || could_not_run "no repository at $root"
if [ -z "$out_dir" ]; then
  if [ -n "$patch_file" ]; then
    out_dir="build/xcheck/$(basename "$patch_file" .patch)"
  else
    out_dir="build/xcheck/rtl"
  fi
fi

# Find the tools and the kit's cell models
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || could_not_run "$tool is not on PATH"
done
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
cell_dir="$flow_home/platforms/asap7/verilog/stdcell"
cell_files=(
  "$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$cell_dir/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cell_dir/asap7sc7p5t_AO_RVT_TT_201020.v"
)
for file in "${cell_files[@]}"; do
  [ -f "$file" ] || could_not_run "missing kit cell model $file"
done

# Read the RTL file list
mapfile -t rtl_files < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))") \
  || could_not_run "design.json could not be read"
[ "${#rtl_files[@]}" -gt 0 ] || could_not_run "design.json lists no RTL files"
for file in "${rtl_files[@]}" sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv tests/xcheck/bpu_xcheck_tb.sv; do
  [ -f "$file" ] || could_not_run "missing $file"
done

rm -rf "$out_dir"
mkdir -p "$out_dir" || could_not_run "cannot make $out_dir"

# Patch a copy of the RTL when asked
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || could_not_run "missing patch $patch_file"
  echo "xcheck: applying $patch_file to a copy of the RTL in $out_dir"
  for file in "${rtl_files[@]}"; do
    mkdir -p "$out_dir/$(dirname "$file")"
    cp "$file" "$out_dir/$file"
  done
  patch --batch --forward -p1 -d "$out_dir" < "$patch_file" > "$out_dir/patch.log" 2>&1 \
    || { cat "$out_dir/patch.log"; could_not_run "the patch does not apply"; }
  rtl_files=("${rtl_files[@]/#/$out_dir/}")
fi

# Compile
# The kit's sequential models use ifnone on edge paths, which iverilog reports as "sorry" and skips.
echo "xcheck: compiling ${#rtl_files[@]} RTL files, 2 macro models and 3 kit cell files with $(iverilog -V 2>&1 | head -1)"
iverilog -g2012 -s bpu_xcheck_tb -o "$out_dir/xcheck.vvp" \
  tests/xcheck/bpu_xcheck_tb.sv "${rtl_files[@]}" sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv \
  "${cell_files[@]/#/-l}" > "$out_dir/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v "constant selects in always_" "$out_dir/compile.log" | head -40
  could_not_run "iverilog failed (status $status), see $out_dir/compile.log"
fi
echo "xcheck: compiled, $(grep -c "sorry" "$out_dir/compile.log") iverilog notices in $out_dir/compile.log"

# Simulate
echo "xcheck: simulating"
timeout 100 vvp -n "$out_dir/xcheck.vvp" > "$out_dir/sim.log" 2>&1
status=$?
grep "^xcheck:" "$out_dir/sim.log"
if [ $status -eq 124 ]; then
  could_not_run "the simulation timed out after 100 s"
fi
if [ $status -eq 0 ] && grep -q "^xcheck: PASS" "$out_dir/sim.log"; then
  exit 0
fi
if grep -q "^xcheck: FAIL" "$out_dir/sim.log"; then
  exit 1
fi
tail -20 "$out_dir/sim.log"
could_not_run "the simulation ended without a result (status $status)"
