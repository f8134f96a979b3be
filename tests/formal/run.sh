#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${FORMAL_BUILD_DIR:-build/formal}
mkdir -p "$out"
out=$(cd "$out" && pwd)
failed=0

# Static test_mode must prove, and a test_mode that changes must give a counterexample
for task in static toggled; do
  (cd tests/formal && sby -f -d "$out/bypass_gate_$task" bypass_gate.sby "$task") > "$out/bypass_gate_$task.log" 2>&1
  status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$out/bypass_gate_$task.log" | tail -n 1)
  echo "bypass_gate $task: ${status:-no verdict}"
  case "$task:$status" in
    static:PASS) ;;
    toggled:FAIL)
      if ! grep -q 'failed assertion bypass_gate_miter' "$out/bypass_gate_$task.log"; then
        echo "FAIL: bypass_gate toggled failed without the miter's assertion, see $out/bypass_gate_$task.log"
        failed=$((failed + 1))
      fi ;;
    *)
      echo "FAIL: bypass_gate $task, see $out/bypass_gate_$task.log"
      failed=$((failed + 1)) ;;
  esac
done

[ $failed -eq 0 ]
