#!/usr/bin/env bash
# usage: scripts/xcheck.sh [-p plusarg]... run_dir verilog_file...
set -uo pipefail
cd "$(dirname "$0")/.."

plusargs=()
while getopts "p:" option; do
  case $option in
    p) plusargs+=("$OPTARG") ;;
    *) echo "reset x-check FAIL: bad option"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

if [ $# -lt 2 ]; then
  echo "reset x-check FAIL: need a run folder and the design files"
  exit 2
fi
run=$1
shift

for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "reset x-check FAIL: missing $file"
    exit 1
  fi
done

mkdir -p "$run"
rm -f "$run/reset_x_check.vvp" "$run/compile.log" "$run/simulation.log"

# compile
if ! iverilog -g2012 -o "$run/reset_x_check.vvp" -s reset_x_check tb/reset_x_check.v "$@" > "$run/compile.log" 2>&1; then
  cat "$run/compile.log"
  echo "reset x-check FAIL: compile error"
  exit 1
fi

# simulate
timeout 300 vvp -n "$run/reset_x_check.vvp" "${plusargs[@]}" > "$run/simulation.log" 2>&1
status=$?
grep -v '^VCD info' "$run/simulation.log"

if [ $status -eq 124 ]; then
  echo "reset x-check FAIL: time-out"
  exit 1
fi

# only the harness's own pass line with a clean exit counts
if [ $status -ne 0 ] || ! grep -q '^reset x-check PASS' "$run/simulation.log"; then
  exit 1
fi
