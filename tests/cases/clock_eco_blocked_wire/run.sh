#!/bin/bash
# Clock layer ECO verify pass on a small database with a blocked wire

root=$(cd "$(dirname "$0")/../../.." && pwd)
case_dir=$root/tests/cases/clock_eco_blocked_wire
work=${1:?usage: run.sh WORK_DIR [CPUS]}
cpus=${2:-8-11}
mkdir -p "$work"
work=$(cd "$work" && pwd)
orfs() {
  env TMPDIR=/tmp TERM=dumb taskset -c "$cpus" make --no-print-directory -j 1 -C "${FLOW_HOME:-/opt/orfs/flow}" \
    DESIGN_CONFIG="$root/flow/eqm_link/config.mk" WORK_HOME="$work" NUM_CORES=1 CASE_DIR="$case_dir" "$@"
}

# Build the database
echo "clock_eco_blocked_wire: building the small routed database in $work"
rm -rf "$work/results" "$work/reports" "$work/logs"
if ! orfs run RUN_SCRIPT="$case_dir/make_db.tcl" RUN_LOG_NAME_STEM=case_db > "$work/case_db.out" 2>&1; then
  echo "clock_eco_blocked_wire: the database was not built, see $work/case_db.out"
  tail -5 "$work/case_db.out"
  exit 1
fi
grep "^case:" "$work/case_db.out"

# Run the verify pass on the routed database, which must pass
echo "clock_eco_blocked_wire: verify pass on the routed database"
if ! orfs run RUN_SCRIPT="$root/flow/common/clock_layer_eco.tcl" RUN_LOG_NAME_STEM=case_routed \
    LINK_CLOCK_ECO_PASS=verify > "$work/case_routed.out" 2>&1; then
  echo "clock_eco_blocked_wire: the verify pass failed on the routed database, see $work/case_routed.out"
  tail -5 "$work/case_routed.out"
  exit 1
fi
grep -h "^Clock layer ECO:" "$work/case_routed.out"

# Run it with the blocked wire, which must stop with FLW-0963
echo "clock_eco_blocked_wire: verify pass with the blocked wire"
cp "$work/results/asap7/eqm_link/base/blocked.odb" "$work/results/asap7/eqm_link/base/6_1_fill.odb"
if orfs run RUN_SCRIPT="$root/flow/common/clock_layer_eco.tcl" RUN_LOG_NAME_STEM=case_blocked \
    LINK_CLOCK_ECO_PASS=verify > "$work/case_blocked.out" 2>&1; then
  echo "clock_eco_blocked_wire: the verify pass passed with the blocked wire, which it must not"
  exit 1
fi
if ! grep -q "FLW-0963" "$work/case_blocked.out"; then
  echo "clock_eco_blocked_wire: the verify pass failed without FLW-0963, see $work/case_blocked.out"
  tail -5 "$work/case_blocked.out"
  exit 1
fi
echo "clock_eco_blocked_wire: the verify pass fails as it should:"
grep -h "FLW-0963" "$work/case_blocked.out"
