#!/usr/bin/env bash
# MBIST status crossing runner

set -u

usage() {
  echo "usage: $0 [--patch FILE] [--out DIR]" >&2
  exit 2
}

# Exit with 2 rather than 1, so that a bad case which cannot run is never taken for a caught fault.
could_not_run() {
  echo "status_crossing: $*"
  echo "status_crossing: FAIL (could not run)"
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
    out_dir="build/status_crossing/$(basename "$patch_file" .patch)"
  else
    out_dir="build/status_crossing/rtl"
  fi
fi

# Find the tools and the sources
for tool in iverilog vvp timeout stdbuf; do
  command -v "$tool" > /dev/null || could_not_run "$tool is not on PATH"
done
testbench=tests/tap/status_crossing_tb.sv
rtl_files=(rtl/bpu_sync.sv rtl/bpu_mbist.sv rtl/bpu_tap.sv)
for file in "$testbench" "${rtl_files[@]}"; do
  [ -f "$file" ] || could_not_run "missing $file"
done

rm -rf "$out_dir"
mkdir -p "$out_dir" || could_not_run "cannot make $out_dir"

# Patch a copy of the RTL when asked
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || could_not_run "missing patch $patch_file"
  echo "status_crossing: applying $patch_file to a copy of the RTL in $out_dir"
  for file in "${rtl_files[@]}"; do
    mkdir -p "$out_dir/$(dirname "$file")"
    cp "$file" "$out_dir/$file"
  done
  patch --batch --forward -p1 -d "$out_dir" < "$patch_file" > "$out_dir/patch.log" 2>&1 \
    || { cat "$out_dir/patch.log"; could_not_run "the patch does not apply"; }
  rtl_files=("${rtl_files[@]/#/$out_dir/}")
fi

# Compile
echo "status_crossing: compiling ${rtl_files[*]} with $(iverilog -V 2>&1 | head -1)"
iverilog -g2012 -s status_crossing_tb -o "$out_dir/status_crossing.vvp" "$testbench" "${rtl_files[@]}" \
  > "$out_dir/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v "constant selects in always_" "$out_dir/compile.log" | head -40
  could_not_run "iverilog failed (status $status), see $out_dir/compile.log"
fi

# Simulate, printing the testbench's lines as they come
echo "status_crossing: simulating"
timeout 150 stdbuf -oL vvp -n "$out_dir/status_crossing.vvp" 2>&1 | tee "$out_dir/sim.log" | grep --line-buffered "^status_crossing:"
status=${PIPESTATUS[0]}
if [ "$status" -eq 124 ]; then
  could_not_run "the simulation timed out after 150 s"
fi
if grep -q "^status_crossing: FAIL (could not run)" "$out_dir/sim.log"; then
  exit 2
fi
if [ "$status" -eq 0 ] && grep -q "^status_crossing: PASS" "$out_dir/sim.log"; then
  exit 0
fi
if grep -q "^status_crossing: FAIL" "$out_dir/sim.log"; then
  exit 1
fi
tail -20 "$out_dir/sim.log"
could_not_run "the simulation ended without a result (status $status)"
