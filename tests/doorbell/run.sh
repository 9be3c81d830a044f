#!/bin/bash
# ============================================================================
# run.sh : doorbell unit bench build and run
# ============================================================================

set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${BUILD_DIR:-$root/build/doorbell}
rtl=${RTL_DIR:-rtl}
case "$rtl" in
  /*) ;;
  *)  rtl=$root/$rtl ;;
esac
export TMPDIR=/tmp

fail() {
  echo "$*"
  echo "DOORBELL FAIL"
  exit 1
}

mkdir -p "$work" || fail "cannot create $work"
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "no $tool"
done
for file in "$rtl/msf_doorbell.v" "$rtl/msf_clock_gate.v" "$here/doorbell_tb.v" "$root/tests/occ/occ_cells.v"; do
  [ -f "$file" ] || fail "missing $file"
done

# ============================================================================
# Build
# ============================================================================

if ! iverilog -g2012 -s doorbell_tb -o "$work/doorbell.vvp" \
     "$here/doorbell_tb.v" "$root/tests/occ/occ_cells.v" \
     "$rtl/msf_doorbell.v" "$rtl/msf_clock_gate.v" > "$work/build.log" 2>&1; then
  cat "$work/build.log"
  fail "bench not built"
fi

# ============================================================================
# Cases
# ============================================================================

runs=(
  "a    +case=a"
  "b14  +case=b +delay=14"
  "b15  +case=b +delay=15"
  "b16  +case=b +delay=16"
  "b17  +case=b +delay=17"
  "c50  +case=c +ready=50  +seed=11"
  "c90  +case=c +ready=90  +seed=23"
  "c100 +case=c +ready=100 +seed=37"
  "d1   +case=d +seed=1"
  "d2   +case=d +seed=2"
  "e1   +case=e +pattern=1"
  "e2   +case=e +pattern=2"
  "e3   +case=e +pattern=3"
  "f1   +case=f +variant=1"
  "f2   +case=f +variant=2"
  "f3   +case=f +variant=3"
)

# Runs go side by side; one after another they take well over a minute
pids=()
for run in "${runs[@]}"; do
  read -r label args <<< "$run"
  timeout 300 vvp -n "$work/doorbell.vvp" $args > "$work/$label.log" 2>&1 &
  pids+=($!)
done

failed=0
for i in "${!runs[@]}"; do
  read -r label args <<< "${runs[$i]}"
  log=$work/$label.log
  wait "${pids[$i]}"
  status=$?
  grep -v -e '^RESULT' -e 'finish called' -e '^VCD' "$log"
  result=$(grep "^RESULT $label " "$log" | tail -n 1)
  if [ $status -ne 0 ] || [ -z "$result" ]; then
    echo "$label: no verdict (exit $status)"
    failed=1
  else
    echo "${result#RESULT }"
    case "$result" in
      *" PASS "*) ;;
      *)          failed=1 ;;
    esac
  fi
done

if [ $failed -ne 0 ]; then
  echo "DOORBELL FAIL"
  exit 1
fi
echo "DOORBELL PASS"
