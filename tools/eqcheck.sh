#!/usr/bin/env bash
# Equivalence of a level's netlist against its RTL
#
# tools/eqcheck.sh TOP LEVEL_DIR NETLIST SOURCES...
#
# The job is tools/eqcheck_TOP.yaml, with the kit's Liberty and the thread count filled in.
# eqcheck refuses paths through a link and inputs in its working folder, so it runs in the real
# folder of the level, with the job's inputs one folder below.
set -euo pipefail

top=$1
level=$2
netlist=$3
shift 3
template=tools/eqcheck_$top.yaml
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
real=$(realpath "$level")
mkdir -p "$real/eqcheck"

# Write the reference without the scan outputs
echo "-- eqcheck: reference of $top"
gatesyn ref --top "$top" --lib "$liberty" --remove-port scan_out \
  --findings "$real/eqcheck/ref.findings" -o "$real/eqcheck/ref.v" "$@"
doubtful=$(grep -E '^(x|undriven|full_case|parallel_case|z) ' "$real/eqcheck/ref.findings" || true)
if [[ -n $doubtful ]]; then
  echo "-- eqcheck: the reference holds unknown values, so golden_x: free may refuse a good netlist:"
  echo "$doubtful" | sed 's/^/-- eqcheck:   /'
fi

# Copy the netlist without the scan outputs
echo "-- eqcheck: netlist $netlist"
python3 tools/strip_ports.py "$netlist" "$real/eqcheck/netlist.v" scan_out

# Run the job
sed -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|${THREADS:-8}|" "$template" >"$real/eqcheck/job.yaml"
echo "-- eqcheck: running $real/eqcheck/job.yaml"
cd "$real"
set +e
eqcheck --config eqcheck/job.yaml
status=$?
set -e
grep -h "Verdict" eqcheck/eqcheck.log | sed 's/^.*\] /-- eqcheck: /' || true
exit $status
