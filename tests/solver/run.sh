#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${SOLVER_BUILD_DIR:-build/solver}
threads=${SOLVER_THREADS:-2}
seed=${SOLVER_SEED:-1}
widths=("$@")
[ ${#widths[@]} -gt 0 ] || widths=(12 10 14)

if [ -n "${SOLVER_RTL:-}" ]; then
  read -r -a rtl <<< "$SOLVER_RTL"
else
  rtl=(rtl/sva_solver_*.sv)
fi
for file in rtl/sva_pkg.sv rtl/sva_clock_gate.sv "${rtl[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing $file"
    exit 1
  fi
done

passed=0
failed=0

build() {
  local width=$1
  mkdir -p "$out/p$width"
  if ! verilator --binary --timing -Wno-fatal -j "$threads" \
      --top-module solver_tb -GP="$width" -Mdir "$out/p$width" -o solver_tb \
      rtl/sva_pkg.sv tests/solver/icg_model.sv rtl/sva_clock_gate.sv "${rtl[@]}" \
      tests/solver/solver_tb.sv > "$out/p$width/build.log" 2>&1; then
    echo "FAIL: build at P=$width, see $out/p$width/build.log"
    return 1
  fi
}

# Run one vector set; expect is pass or fail
run() {
  local width=$1 cases=$2 expect=$3
  local log="$out/p$width/$(basename "$cases").log"
  "$out/p$width/solver_tb" +cases="$cases" +verilator+seed+"$seed" > "$log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|MISMATCH)' "$log" | head -n 8
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q '^PASS solver_tb' "$log" && ! grep -q -E '^(FAIL|MISMATCH)' "$log"; then
      passed=$((passed + 1))
      return
    fi
  else
    # The bad set must fail on its one wrong vector and nothing else
    local bad_vector
    bad_vector=$(sed -n 's|^// vector \([0-9]*\):.*|\1|p' "$cases/vectors_p$width.hex")
    if [ $status -ne 0 ] && grep -q '^FAIL solver_tb' "$log" \
        && [ "$(grep -c '^MISMATCH' "$log")" -eq 1 ] \
        && grep -q "^MISMATCH .*: vector $bad_vector:" "$log"; then
      echo "expected failure seen on vector $bad_vector"
      passed=$((passed + 1))
      return
    fi
  fi
  echo "FAIL: P=$width $cases (exit $status), see $log"
  failed=$((failed + 1))
}

# SOLVER VECTORS
for width in "${widths[@]}"; do
  if build "$width"; then
    run "$width" tests/cases/solver pass
  else
    failed=$((failed + 1))
  fi
done

# BAD VECTOR SET
if [ -x "$out/p12/solver_tb" ]; then
  run 12 tests/cases/solver_bad fail
else
  build 12 && run 12 tests/cases/solver_bad fail || failed=$((failed + 1))
fi

echo "solver: $passed passed, $failed failed"
[ $failed -eq 0 ]
