#!/usr/bin/env bash
# usage: selftest.sh OUTPUT_DIR, with the report inputs in the environment
# as reports.mk passes them. Each report script must refuse a bad input.
set -uo pipefail

out=$1
reports=$(dirname "$(readlink -f "$0")")
mkdir -p "$out"
failures=0

# expect CODE PATTERN NAME COMMAND...: the command must exit with CODE and
# print a line that matches PATTERN
expect() {
  local code=$1 pattern=$2 name=$3
  shift 3
  "$@" >"$out/$name.log" 2>&1
  local status=$?
  if [[ $status -eq $code ]] && grep -q -- "$pattern" "$out/$name.log"; then
    echo "ok   $name: exit $status, $(grep -m1 -- "$pattern" "$out/$name.log")"
  else
    echo "FAIL $name: exit $status, expected $code with '$pattern'; see $out/$name.log"
    failures=$((failures + 1))
  fi
}

for input in "$TOP_NETLIST" "$PARTITION_NETLIST" "${TOP_SPEF//%/slow}" "${PARTITION_SPEF//%/slow}" "$TOP_DB"; do
  if [[ ! -s $input ]]; then
    echo "selftest: $input is missing"
    exit 2
  fi
done

common=(REPORT_MODE=func REPORT_CORNER=slow REPORT_THREADS="${REPORT_THREADS:-3}")
flat=("${common[@]}" TOP_NETLIST="$TOP_NETLIST" PARTITION_NETLIST="$PARTITION_NETLIST"
  TOP_SPEF="${TOP_SPEF//%/slow}" PARTITION_SPEF="${PARTITION_SPEF//%/slow}")

# flat timing without the partition's SPEF
expect 2 "PARTITION_SPEF .* is missing" flat_timing_missing_spef \
  env "${flat[@]}" PARTITION_SPEF="$out/missing.spef" REPORT_FILE="$out/flat_timing.txt" \
  sta -no_init -exit "$reports/flat_timing.tcl"

# flat timing with the top's SPEF read into every partition
expect 2 "drivers without parasitics" flat_timing_wrong_spef \
  env "${flat[@]}" PARTITION_SPEF="${TOP_SPEF//%/slow}" REPORT_FILE="$out/flat_timing.txt" \
  sta -no_init -exit "$reports/flat_timing.tcl"

# flat timing with a partition SDC that holds a command the flat session
# does not carry over to the copies
mkdir -p "$out/project/flow" "$out/project/constraints"
cp -r "$reports" "$out/project/flow/"
cp "$reports"/../../constraints/*.sdc "$out/project/constraints/"
echo 'set_clock_groups -asynchronous -group [get_clocks clk_rx]' >>"$out/project/constraints/lane_partition.func.sdc"
expect 2 'invalid command name "set_clock_groups"' flat_timing_new_constraint \
  env "${flat[@]}" REPORT_FILE="$out/flat_timing.txt" \
  sta -no_init -exit "$out/project/flow/reports/flat_timing.tcl"

# clock trees with the top's netlist in place of the partition's
expect 2 "does not link" clock_trees_no_partition \
  env "${flat[@]}" PARTITION_NETLIST="$TOP_NETLIST" REPORT_FILE="$out/clock_trees.txt" \
  sta -no_init -exit "$reports/clock_trees.tcl"

# Gray table of a partition whose write pointer synchronizer lacks bit 2,
# renamed alike in its netlist and SPEF so that both still agree
sed -e 's#u_wr_gray_sync/stage1\[2\]#u_wr_gray_sync/spare1[2]#g' "$PARTITION_NETLIST" >"$out/no_bus.v"
sed -e 's#u_wr_gray_sync/stage1\\\[2\\\]#u_wr_gray_sync/spare1\\[2\\]#g' "${PARTITION_SPEF//%/slow}" >"$out/no_bus.spef"
expect 2 "has first stages for bits {0 1 3 4}" gray_table_missing_bit \
  env "${common[@]}" PARTITION_NETLIST="$out/no_bus.v" PARTITION_SPEF="$out/no_bus.spef" \
  REPORT_FILE="$out/gray_table.txt" sta -no_init -exit "$reports/gray_table.tcl"

# utilization of a top whose u_lane0 sits 10 um too low
cat >"$out/narrow.tcl" <<EOF
read_db $TOP_DB
set inst [[ord::get_db_block] findInst u_lane0]
set box [\$inst getBBox]
\$inst setPlacementStatus PLACED
\$inst setLocation [\$box xMin] [expr {[\$box yMin] - [ord::microns_to_dbu 10]}]
write_db $out/narrow.odb
EOF
openroad -no_init -exit "$out/narrow.tcl" >"$out/narrow.log" 2>&1
expect 1 "u_lane1 to u_lane0 .* missed" utilization_narrow_channel \
  env UTILIZATION_DB="$out/narrow.odb" openroad -no_init -exit "$reports/utilization.tcl"

if [[ $failures -gt 0 ]]; then
  echo "SELFTEST FAIL ($failures)"
  exit 1
fi
echo "SELFTEST PASS"
