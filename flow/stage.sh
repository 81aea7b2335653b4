#!/usr/bin/env bash
# Stage runner with content stamps
#
# Usage: flow/stage.sh NAME FOLDER [-i INPUT]... [-o OUTPUT]... -- COMMAND...
#
# The stage runs again only when the command or the content of an input has changed,
# or when an output is missing. Dates are never compared. The log goes to FOLDER/NAME.log,
# and only lines that begin with "-- " are shown while it runs.
set -o pipefail

name=$1
folder=$2
shift 2
inputs=()
outputs=()
while [[ $# -gt 0 && $1 != "--" ]]; do
  case $1 in
    -i) inputs+=("$2"); shift 2 ;;
    -o) outputs+=("$2"); shift 2 ;;
    *) echo "stage $name: unknown option $1" >&2; exit 2 ;;
  esac
done
shift
if [[ $# -eq 0 ]]; then
  echo "stage $name: no command" >&2
  exit 2
fi

mkdir -p "$folder"
stamp=$folder/$name.stamp
log=$folder/$name.log

# Hash the command and the inputs
key=$(
  {
    printf '%s\n' "$*"
    for input in "${inputs[@]}"; do
      if [[ ! -f $input ]]; then
        echo "stage $name: missing input $input" >&2
        exit 3
      fi
      printf '%s %s\n' "$input" "$(sha256sum <"$input" | cut -d' ' -f1)"
    done
  } | sha256sum | cut -d' ' -f1
) || exit 3

# Skip an unchanged stage
fresh=1
for output in "${outputs[@]}"; do
  [[ -e $output ]] || fresh=0
done
if [[ $fresh -eq 1 && -f $stamp && $(cat "$stamp") == "$key" ]]; then
  echo "== $name: up to date"
  exit 0
fi

# Run it
rm -f "$stamp"
echo "== $name: running (log $log)"
start=$SECONDS
"$@" 2>&1 | tee "$log" | grep --line-buffered '^-- '
status=${PIPESTATUS[0]}
if [[ $status -ne 0 ]]; then
  echo "== $name: FAILED with status $status after $((SECONDS - start)) s; end of the log:"
  tail -n 30 "$log"
  exit "$status"
fi
for output in "${outputs[@]}"; do
  if [[ ! -e $output ]]; then
    echo "== $name: FAILED, $output was not written"
    exit 4
  fi
done
echo "$key" >"$stamp"
echo "== $name: done in $((SECONDS - start)) s"
