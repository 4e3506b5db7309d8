#!/usr/bin/env bash
# ==========================================================================
# ci.sh : landing checks of every level
# ==========================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
missed=()

step() {
  local name=$1
  shift
  local log="$OUT/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/      /'
  fi
}

# ==========================================================================
# Function
# ==========================================================================

# Sign-off reads the SRAMs' views without Liberty power
step sram_views make --no-print-directory sram-views

# Coverage and mutants run once, at the top, whose bench and RTL hold every
# module; the partition levels check their own descriptions and benches.
step function_nhr_top signoff run signoff/nhr_top.toml --only lock,design,bench,coverage,mutants --out "$OUT/function_nhr_top"
for level in nhr_part_south nhr_part_west; do
  step "function_$level" signoff run signoff/$level.toml --only lock,design,bench --out "$OUT/function_$level"
done

# ==========================================================================
# Main partition through global placement
# ==========================================================================

step flow_nhr_part_south make --no-print-directory ci-flow
step equiv_nhr_part_south make --no-print-directory equiv-nhr_part_south

# ==========================================================================
# Early sign-off of every level
# ==========================================================================

step synth_nhr_part_west make --no-print-directory synth-nhr_part_west
# The top's synthesis reads the partitions' timing views, here written from
# their placed databases so that no partition is routed in CI.
step synth_nhr_top       make --no-print-directory synth-nhr_top VIEW_STAGE=placed

step early_nhr_part_south signoff run signoff/nhr_part_south.toml --early build/nhr_part_south/placed.def --out "$OUT/early_nhr_part_south"
step early_nhr_part_west  signoff run signoff/nhr_part_west.toml --early build/nhr_part_west/synth.v --out "$OUT/early_nhr_part_west"
step early_nhr_top        signoff run signoff/nhr_top.toml --early build/nhr_top/synth.v --out "$OUT/early_nhr_top"

echo
if [ "$failed" -gt 0 ]; then
  echo "missed: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
