#!/bin/bash
# Continuous integration checks

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

# Run one check, log it and count the result.
check() {
  local name=$1
  shift
  echo "ci: $name"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log"
  fi
}

# Judge one level with the sign-off command; a failing or unreadable verdict fails the check.
signoff_check() {
  local config=$1
  local folder=$2
  shift 2
  signoff run "$config" --out "$folder" "$@"
}

# locked limits and the sources
check lock signoff lock
for level in kopje_vxp vxp_bank vxp_keysort; do
  check "function-$level" signoff_check "signoff/$level.toml" "$out/$level.function" --only lock,design,bench,coverage,mutants
done

# the testbench of A5, B5 and C5 on the RTL with the overflow mark and the commit and reset mends
check commit-reset-bench make sim-commit-reset

# synthesis, and the partitions through global placement with their chains stitched
check synthesis make synth
check place-vxp_bank make ci-place
check place-vxp_keysort make place-vxp_keysort check-floorplan-vxp_keysort

# scan shift through every chain of the placed partitions
check flush make flush-vxp_bank flush-vxp_keysort

# equivalence of the placed bank with the RTL
check equiv-vxp_bank make equiv-vxp_bank EQUIV_NETLIST=build/vxp_bank/place/place.v EQUIV_DIR=build/ci/equiv

# constraints and taps before routing
check early-vxp_bank signoff_check signoff/vxp_bank.toml "$out/vxp_bank.early" --early build/vxp_bank/place/place.def
check early-vxp_keysort signoff_check signoff/vxp_keysort.toml "$out/vxp_keysort.early" --early build/vxp_keysort/place/place.def
check early-kopje_vxp signoff_check signoff/kopje_vxp.toml "$out/kopje_vxp.early" -D views=early --early build/kopje_vxp/synth/netlist.v

echo "ci: failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
