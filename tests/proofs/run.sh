#!/usr/bin/env bash
# =============================================================================
# run.sh : mutant equivalence proofs and their bad-input runs
# =============================================================================

set -u

proofs="$(cd "$(dirname "$0")" && pwd)"
output="${1:-build/proofs}"
mkdir -p "$output"
output="$(cd "$output" && pwd)"

# The mutant copies are made from the RTL in a tree of their own, which
# keeps the .sby files' relative paths
tree="$output/tree"
rm -rf "$tree"
mkdir -p "$tree/tests"
cp -r "$proofs" "$tree/tests/proofs"
ln -s "$proofs/../../rtl" "$tree/rtl"
cd "$tree/tests/proofs"

# -----------------------------------------------------------------------------
# Expected results
# -----------------------------------------------------------------------------
must_pass="dht_dispatch_credit_invariant
           dht_dispatch_mutant24_credit
           dht_bank_ingress_credit
           dht_issue_take
           dht_pool_mutant98"

# With every input free, mutant 24 changes idle after a partition returns a
# credit with nothing outstanding, which the credit rule forbids. Its proof
# therefore assumes the rule (dht_dispatch_mutant24_credit), and the free run
# must keep showing that counterexample. The rule itself is proved on the
# partition's ingress (dht_bank_ingress_credit), assuming that issue takes only
# a valid head, which dht_issue_take proves on dht_issue.
must_fail="dht_dispatch_mutant24
           dht_dispatch_bad24
           dht_dispatch_credit_invariant_bad
           dht_dispatch_no_return
           dht_bank_ingress_head_credit
           dht_issue_no_valid
           dht_pool_bad98"

# -----------------------------------------------------------------------------
# Mutant copies
# -----------------------------------------------------------------------------
# Each copy is its RTL source with the change in mutants/, applied with no
# fuzz, so that an RTL edit round a mutant stops the proofs instead of
# proving a stale copy.
failed=0
for pair in dht_dispatch_mutant24:top/dht_dispatch \
            dht_dispatch_bad24:top/dht_dispatch \
            dht_dispatch_no_return:top/dht_dispatch \
            dht_pool_mutant98:top/dht_pool \
            dht_pool_bad98:top/dht_pool \
            dht_bank_ingress_head_credit:bank/dht_bank_ingress \
            dht_issue_no_valid:bank/dht_issue; do
  copy="${pair%:*}"
  source_file="../../rtl/${pair#*:}.sv"
  if ! patch --quiet --fuzz=0 --reject-file=- -o "$copy.sv" "$source_file" "mutants/$copy.patch" \
       > "$output/$copy.patch.log" 2>&1; then
    printf '%-36s stale: mutants/%s.patch does not apply to %s\n' "$copy" "$copy" "$source_file"
    rm -f "$copy.sv"
    failed=$((failed + 1))
  fi
done

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# $1 proof, $2 expected status. Each .sby sets its own 20 minute timeout.
run_proof() {
  sby -f -d "$output/$1" "$1.sby" > "$output/$1.log" 2>&1
  status="$(cut -d ' ' -f 1 "$output/$1/status" 2>/dev/null)"
  if [ "$status" = "$2" ]; then
    printf '%-36s %-8s ok\n' "$1" "${status}"
  else
    printf '%-36s %-8s expected %s\n' "$1" "${status:-ERROR}" "$2"
    failed=$((failed + 1))
  fi
}

for proof in $must_pass; do
  run_proof "$proof" PASS
done

for proof in $must_fail; do
  run_proof "$proof" FAIL
done

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if [ "$failed" -ne 0 ]; then
  echo "PROOFS FAIL ($failed)"
  exit 1
fi
echo "PROOFS PASS"
