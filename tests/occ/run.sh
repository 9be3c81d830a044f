#!/bin/bash
# ============================================================================
# run.sh : clock controller simulation on the RTL and the final netlist
# ============================================================================

set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${BUILD_DIR:-$root/build/occ}
rtl=${OCC_RTL:-$root/rtl}
odb=${OCC_ODB:-${CHECK_ODB:-$root/build/flow/final.odb}}
threads=${CHECK_THREADS:-2}
scan_step=${OCC_SCAN_STEP:-50}
fast_step=${OCC_FAST_STEP:-25}
export TMPDIR=/tmp
mkdir -p "$work"

fail() {
  echo "OCC FAIL: $*"
  exit 1
}

for tool in iverilog vvp openroad; do
  command -v $tool > /dev/null || fail "no $tool"
done

# Runs one bench build and keeps its verdict. SDF messages fail the run,
# since a path left without its delay would pass unnoticed.
verdicts=()
run_bench() {
  local label=$1
  shift
  local log=$work/$(echo "$label" | tr 'A-Z' 'a-z').log
  if ! iverilog -g2005 -o "$work/$label.vvp" "$@" > "$log.build" 2>&1; then
    cat "$log.build"
    verdicts+=("$label: bench not built")
    return
  fi
  timeout 3600 vvp -n "$work/$label.vvp" +label=$label +scan_step=$scan_step +fast_step=$fast_step > "$log" 2>&1
  local status=$?
  grep -v '^miss' "$log" | grep -v 'finish called'
  grep '^miss' "$log" | head -n 20
  local verdict=$(grep -E "^OCC $label (PASS|FAIL)" "$log" | tail -n 1)
  if [ $status -ne 0 ] || [ -z "$verdict" ]; then
    verdicts+=("$label: no verdict (exit $status)")
  elif grep -q '^SDF \(ERROR\|WARNING\)' "$log"; then
    verdicts+=("$label: $(grep -c '^SDF \(ERROR\|WARNING\)' "$log") SDF messages")
  else
    verdicts+=("${verdict#OCC }")
  fi
}

# ============================================================================
# RTL
# ============================================================================

# The cluster controller takes scan_clk behind the delay cells of the shift
# balance, which is sized after the tree. Half a fast period covers any
# balance with room to spare.
for delay in 0 250 500; do
  run_bench RTL$delay -DCLU_SCAN_DELAY=$delay "$here/occ_tb.v" "$here/occ_pair.v" "$here/occ_cells.v" \
    "$rtl/msf_occ.v" "$rtl/msf_sync.v" \
    "$rtl/msf_clock_gate.v" "$rtl/msf_clock_mux.v"
done

# ============================================================================
# Final netlist at SS and FF
# ============================================================================

# The controllers' cells, their inputs back to the ports and one tree branch
# of each domain, with the layout's delays. SS takes the SDF's late values
# and FF its early ones, each written in a session with one corner. A run
# before layout (CI) asks for the RTL runs alone with OCC_NETLIST=0.
runs=3
if [ "${OCC_NETLIST:-1}" != 0 ]; then
  runs=5
  [ -f "$odb" ] || fail "no database $odb"
  spef=${OCC_SPEF:-${odb%.odb}.spef}
  [ -f "$spef" ] || fail "no parasitics $spef beside the database"
  echo
  echo "Netlist of $odb with $spef"

  for corner in slow fast; do
    label=$([ $corner = slow ] && echo SS || echo FF)
    delays=$([ $corner = slow ] && echo max || echo min)
    cone=$work/$corner
    mkdir -p "$cone"
    if ! env OCC_ODB="$odb" OCC_SPEF="$spef" OCC_CORNER=$corner OCC_WORK="$cone" \
         CHECK_THREADS=$threads CHECK_DIR="$cone" FLOW_BUILD="$cone" \
         openroad -exit -no_init -threads $threads "$here/write_cone.tcl" > "$cone/cone.log" 2>&1 \
       || ! grep -q '^OCC CONE DONE' "$cone/cone.log"; then
      grep -E '^OCC FAIL|ERROR|Error' "$cone/cone.log" | head -n 5
      verdicts+=("$label: no netlist or SDF, see $cone/cone.log")
      continue
    fi
    grep '^cone:' "$cone/cone.log"
    grep '^leaf' "$cone/cone.txt"
    run_bench $label -gspecify -ginterconnect -T $delays -DOCC_NETLIST "-DOCC_SDF=\"$cone/cone_$corner.sdf\"" \
      "$here/occ_tb.v" "$cone/cone.v" "$cone/cells_$corner.v"
  done
fi

# ============================================================================
# Verdict
# ============================================================================

echo
printf '%s\n' "${verdicts[@]}"
failed=$(printf '%s\n' "${verdicts[@]}" | grep -cv ' PASS$')
[ "$failed" -eq 0 ] && [ ${#verdicts[@]} -eq $runs ] || fail "$failed of $runs runs"
echo "OCC PASS"
