#!/usr/bin/env bash
# Four-state reset check
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage() {
  cat <<'EOF'
Usage: scripts/reset_check/reset_check.sh [--patch FILE] [--out DIR] [--timeout SECONDS]

Simulates the top with both clocks running and both resets asserted and released, and fails when a
control output of the top is unknown after the reset. SIMULATE holds the simulator's command, with {files}
and {top} in place of the file list and the top module (tools/checks.mk sets it).
--patch applies FILE to a copy of the RTL first (a broken variant that the check must reject).
EOF
}

patch_file=""
out=build/checks/reset_check
limit=60
while [ $# -gt 0 ]; do
  case "$1" in
    --patch) patch_file=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage >&2; exit 2 ;;
  esac
done

# Exit with 2 when the check cannot run, and with 1 when the design fails it
fail() {
  echo "reset_check: $*"
  echo "RESET CHECK FAIL"
  exit 2
}

if [ -z "${SIMULATE:-}" ]; then
  fail "SIMULATE is not set (run the check through make)"
fi
if [ ! -f design.json ]; then
  fail "design.json is missing"
fi
bench=scripts/reset_check/reset_check_tb.sv
memories=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rm -rf "$out"
mkdir -p "$out"

# Read the top's file list
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [ ${#sources[@]} -eq 0 ]; then
  fail "design.json lists no files"
fi

# Apply the broken variant to a copy of the sources
if [ -n "$patch_file" ]; then
  if [ ! -f "$patch_file" ]; then
    fail "$patch_file is missing"
  fi
  echo "reset_check: applying $patch_file to a copy of the RTL in $out/src"
  mkdir -p "$out/src"
  cp --parents "${sources[@]}" "$out/src/" || fail "could not copy the RTL"
  if ! patch -d "$out/src" -p0 --batch --forward --no-backup-if-mismatch < "$patch_file" > "$out/patch.log" 2>&1; then
    cat "$out/patch.log"
    fail "$patch_file does not apply to the current RTL"
  fi
  sources=("${sources[@]/#/$out/src/}")
fi

# Collect the kit's models, the RTL and the bench
# The clock gate is the kit's own model. Its pins reach the latch through the delayed signals of its timing
# checks, so the simulator must keep those checks' signals connected (it does with timing checks off too).
{
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  echo "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$memories/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  echo "$memories/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  printf '%s\n' "${sources[@]}"
  echo "$bench"
} > "$out/files.f"
while read -r source; do
  [ -f "$source" ] || fail "$source is missing"
done < "$out/files.f"

# Run the bench
command=${SIMULATE//\{files\}/$out/files.f}
command=${command//\{top\}/reset_check_tb}
echo "reset_check: simulating tarpon_sf from $(wc -l < "$out/files.f") files, limit $limit s"
start=$(date +%s)
timeout "$limit" bash -c "$command" > "$out/sim.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
grep -E '^(reset_check:|RESET CHECK )' "$out/sim.log" | grep -v '^RESET CHECK '
echo "reset_check: simulator ended with status $status after $elapsed s, log in $out/sim.log"

# Judge the run
if [ $status -eq 124 ]; then
  fail "the simulation ran past $limit s"
fi
verdict=$(grep -E '^RESET CHECK (PASS|FAIL)$' "$out/sim.log" | tail -n 1)
if [ -z "$verdict" ]; then
  tail -n 20 "$out/sim.log"
  fail "the bench gave no verdict"
fi
if [ "$verdict" != "RESET CHECK PASS" ]; then
  echo "RESET CHECK FAIL"
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "reset_check: the bench passed, but the simulator reported errors (status $status)"
  echo "RESET CHECK FAIL"
  exit 1
fi
echo "RESET CHECK PASS"
