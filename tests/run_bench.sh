#!/usr/bin/env bash
# Testbench runs
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  cat <<'EOF'
Usage: tests/run_bench.sh [--other-simulator] [--build-only] [RUN...]

Builds the testbench once in build/bench/ and runs every run of design.json, or the runs given
(a test name such as "gaps", or plusargs written as "test=gaps,seed=2").
--other-simulator also runs them under the team's simulator, through tools/bench.mk.
EOF
}

other=0
build_only=0
runs=()
for argument in "$@"; do
  case "$argument" in
    --other-simulator) other=1 ;;
    --build-only) build_only=1 ;;
    -h|--help) usage; exit 0 ;;
    -*) usage >&2; exit 2 ;;
    *=*) runs+=("$argument") ;;
    *) runs+=("test=$argument") ;;
  esac
done

# Read the design description
read_design() {
  python3 - "$1" <<'EOF'
import json, sys
design = json.load(open("design.json"))
bench = design["bench"]
key = sys.argv[1]
if key == "files":
    print("\n".join(design["files"] + bench["files"]))
elif key == "top":
    print(bench["top"])
elif key == "period":
    print(f'{design["clocks"][0]["period_ns"]:g}')
elif key == "runs":
    for entry in bench["plusargs"]:
        print(",".join(word.lstrip("+") for word in entry.split()))
EOF
}

if [ ! -f design.json ]; then
  echo "run_bench: design.json is missing" >&2
  exit 1
fi
top=$(read_design top)
period=$(read_design period)
if [ ${#runs[@]} -eq 0 ]; then
  mapfile -t runs < <(read_design runs)
fi

# Collect the sources with the kit's memory models
build=build/bench
mkdir -p "$build"
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Model the clock gate cell, whose kit model relies on timing checks that the simulator drops
cat > "$build/cells.v" <<'EOF'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF

{
  echo "$build/cells.v"
  echo "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$memories/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  echo "$memories/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  read_design files
} > "$build/files.f"
while read -r source; do
  if [ ! -f "$source" ]; then
    echo "run_bench: $source is missing" >&2
    exit 1
  fi
done < "$build/files.f"

# Build once, again only when a source or the options change
options=(--binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD
  -DFUNCTIONAL --top-module "$top" --Mdir "$build/obj" -j 3 -o bench)
stamp=$( (echo "${options[*]}"; xargs cat < "$build/files.f") | sha256sum | cut -d' ' -f1)
if [ -x "$build/obj/bench" ] && [ "$(cat "$build/stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "run_bench: build is current"
else
  echo "run_bench: building $top"
  rm -f "$build/stamp"
  start=$(date +%s)
  if ! verilator "${options[@]}" -f "$build/files.f" > "$build/build.log" 2>&1; then
    grep -m 5 '%Error' "$build/build.log" >&2 || tail -n 20 "$build/build.log" >&2
    echo "run_bench: build failed, see $build/build.log" >&2
    exit 1
  fi
  echo "$stamp" > "$build/stamp"
  echo "run_bench: built in $(( $(date +%s) - start )) s"
fi
if [ "$build_only" -eq 1 ]; then
  exit 0
fi

# Judge a log: the last line of the bench's own output must be BENCH PASS
verdict() {
  if grep -q 'BENCH FAIL' "$1"; then
    grep -m 1 'BENCH FAIL' "$1"
  elif grep -qE '%(Error|Fatal)' "$1"; then
    grep -m 1 -E '%(Error|Fatal)' "$1"
  elif [ "$(grep -vE '^(- |FIGURE )' "$1" | grep -v '^\s*$' | tail -n 1)" = "BENCH PASS" ]; then
    echo "BENCH PASS"
  else
    echo "no verdict"
  fi
}

# Run each run, then the other simulator if asked
failed=0
total=0
printf '%-32s %-8s %8s  %s\n' run result seconds detail
for run in "${runs[@]}"; do
  plusargs=(); IFS=',' read -r -a words <<< "$run"
  for word in "${words[@]}"; do plusargs+=("+$word"); done
  log="$build/run.$run.log"
  start=$(date +%s.%N)
  status=0
  timeout 600 "$build/obj/bench" "${plusargs[@]}" "+period_ns=$period" > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  result=$(verdict "$log")
  if [ "$result" = "BENCH PASS" ] && [ "$status" -eq 0 ]; then
    printf '%-32s %-8s %8.2f\n' "$run" pass "$seconds"
  else
    failed=$((failed + 1))
    printf '%-32s %-8s %8.2f  %s\n' "$run" FAIL "$seconds" "${result:0:160}"
  fi
  grep '^FIGURE ' "$log" | sed 's/^/    /' || true
done
printf '%-32s %-8s %8.2f\n' total "$((${#runs[@]} - failed))/${#runs[@]}" "$total"

if [ "$other" -eq 1 ]; then
  echo "run_bench: the same runs under the other simulator"
  make -s -f tools/bench.mk bench-runs FILELIST="$build/files.f" OUT="$build/other" TOP="$top" PERIOD="$period" \
    RUNS="${runs[*]}" || true
  for run in "${runs[@]}"; do
    result=$(verdict "$build/other/run.$run.log")
    if [ "$result" = "BENCH PASS" ]; then
      printf '%-32s %-8s\n' "$run" pass
    else
      failed=$((failed + 1))
      printf '%-32s %-8s  %s\n' "$run" FAIL "${result:0:160}"
    fi
  done
fi

[ "$failed" -eq 0 ]
