#!/bin/bash
# ==============================================================================
# check.sh : asynchronous reset cones of the RTL in function mode
# ==============================================================================

set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"

rtl_dir=${RTL_DIR:-rtl}
design_json=${DESIGN_JSON:-$root/design.json}
work=${RESET_DIR:-$root/build/reset}
time_limit=${RESET_TIME_LIMIT:-100}
netlist=$work/netlist.json

fail() {
  echo "$*"
  echo "RESET CONES FAIL"
  exit 1
}

for tool in yosys python3 timeout; do
  command -v $tool > /dev/null || fail "no $tool"
done
[ -f "$design_json" ] || fail "no $design_json"
[ -d "$rtl_dir" ] || fail "no RTL folder $rtl_dir"
mkdir -p "$work" || fail "cannot create $work"
rm -f "$netlist"

# ==============================================================================
# Sources
# ==============================================================================

# The list of design.json names files under rtl/, which is read from RTL_DIR
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design_json") \
  || fail "no top in $design_json"
files=()
while read -r file; do
  path="$rtl_dir/${file#rtl/}"
  [ -f "$path" ] || fail "missing source $path"
  files+=("$path")
done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
[ ${#files[@]} -gt 0 ] || fail "no sources listed in $design_json"
echo "RTL: ${#files[@]} files from $rtl_dir, top $top"

# ==============================================================================
# Netlist and cones
# ==============================================================================

RESET_TOP=$top RESET_CELLS="$root/tests/occ/occ_cells.v $here/cells.v" RESET_MACROS="$(echo $root/model/macros/*.v)" RESET_NETLIST=$netlist RESET_RTL="${files[*]}" \
  timeout "$time_limit" yosys -q -c "$here/netlist.tcl" > "$work/yosys.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "yosys timed out after $time_limit s"
if [ $status -ne 0 ] || ! grep -q '^RESET NETLIST DONE' "$work/yosys.log" || [ ! -s "$netlist" ]; then
  grep -E 'ERROR|Error' "$work/yosys.log" | head -n 5
  fail "no netlist (yosys exit $status), see $work/yosys.log"
fi

timeout "$time_limit" python3 "$here/cones.py" "$netlist" "$top" > "$work/cones.log" 2>&1
status=$?
cat "$work/cones.log"
[ $status -eq 124 ] && fail "cone search timed out after $time_limit s"
verdict=$(tail -n 1 "$work/cones.log")
[ $status -eq 0 ] && [ "$verdict" = "RESET CONES PASS" ] || {
  [ "$verdict" = "RESET CONES FAIL" ] || fail "no verdict from the cone search (exit $status)"
  exit 1
}
