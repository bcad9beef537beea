#!/usr/bin/env bash
# Murphi model checks
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/murphi
limit=300
mkdir -p "$out"

if ! command -v rumur >/dev/null; then
    echo "model: rumur is not on PATH (Debian package rumur)"
    exit 1
fi

passed=0
failed=0
summary="$out/summary.txt"
printf '%-42s %-8s %12s %8s\n' check result states seconds > "$summary"

# Build one model and run its checker under the time limit
run_checker() {
    local name=$1 source=$2 threads=$3
    status=0
    if ! rumur --quiet --threads "$threads" --deadlock-detection off --pack-state off \
            --output "$out/$name.c" "$source"; then
        status=2
        return
    fi
    if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
        status=2
        return
    fi
    local begin=$SECONDS
    timeout "$limit" "./$out/$name" > "$out/$name.log" 2>&1 || status=$?
    seconds=$((SECONDS - begin))
    states=$(sed -n 's/^\s*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -1)
}

record() {
    local name=$1 result=$2
    printf '%-42s %-8s %12s %8s\n' "$name" "$result" "${states:-?}" "${seconds:-?}" | tee -a "$summary"
    if [ "$result" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
}

# Check the models as written
for name in credit_link fetch_rmw; do
    echo "model: checking $name"
    states=
    seconds=
    run_checker "$name" "model/murphi/$name.m" 2
    if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
        record "$name" pass
    elif [ "$status" -eq 124 ]; then
        record "$name" timeout
    else
        tail -n 40 "$out/$name.log"
        record "$name" fail
    fi
done

# Drop each design rule in turn and expect its counterexample
while read -r name rule expected; do
    variant="$name-no-$rule"
    echo "model: checking $variant, expecting \"$expected\""
    states=
    seconds=
    if ! grep -q "^  $rule: 1;$" "model/murphi/$name.m"; then
        echo "model: $rule is not a rule of $name"
        record "$variant" fail
        continue
    fi
    sed "s/^  $rule: 1;$/  $rule: 0;/" "model/murphi/$name.m" > "$out/$variant.m"
    run_checker "$variant" "$out/$variant.m" 1
    if [ "$status" -eq 1 ] && grep -q "$expected" "$out/$variant.log"; then
        record "$variant" pass
    elif [ "$status" -eq 124 ]; then
        record "$variant" timeout
    else
        tail -n 40 "$out/$variant.log"
        record "$variant" fail
    fi
done <<'EOF'
credit_link CTL_BEFORE_FLITS flit out of order
credit_link COUNT_READS_THROUGH_OFF credits conserved
credit_link FLUSH_AT_OFF credits conserved
fetch_rmw WRITEBACK_CHECKS_RUNNING read issued after STOP
fetch_rmw START_BEFORE_PICK entry read before its START wrote it
fetch_rmw COUNT_AT_PRESENT credits cover the reads in flight
EOF

echo "model: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
