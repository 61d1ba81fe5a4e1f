#!/bin/sh
# Equivalence proofs of surviving mutants. Usage: formal/run.sh [build folder]
here=$(cd "$(dirname "$0")" && pwd)
out=${1:-build/formal}
mkdir -p "$out"
out=$(cd "$out" && pwd)

cd "$here"
status=0
for proof in exc_unit_955 tone_det_526 det_square_23; do
  rm -rf "$out/$proof"
  if sby -f -d "$out/$proof" "$proof.sby" > "$out/$proof.log" 2>&1; then
    echo "$proof: PASS"
  else
    echo "$proof: FAIL, see $out/$proof.log"
    status=1
  fi
done
exit $status
