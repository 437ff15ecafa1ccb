#!/bin/sh
# ============================================================================
# run_model.sh : build, run and judge one rumur model check
# ============================================================================
# usage: formal/run_model.sh NAME MODEL DEADLOCK EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the text of the error that the run must report.

set -u
name=$1
model=$2
deadlock=$3
expect=$4
shift 4

out=build/formal
limit=${FORMAL_LIMIT:-300}
rm -f "$out/$name.result"
mkdir -p "$out"

fail() {
    echo "$name: FAIL: $*" >&2
    exit 1
}

command -v rumur >/dev/null 2>&1 || fail "rumur is not installed"
command -v cc >/dev/null 2>&1 || fail "no C compiler"
[ -f "$model" ] || fail "no model $model"

# constants of this run
cp "$model" "$out/$name.m"
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^\( *$constant *: *\)[^;]*;/\1$value;/" "$out/$name.m"
    grep -Eq "^ *$constant *: *$value;" "$out/$name.m" || fail "constant $constant not set"
done

# one thread for a broken variant gives the shortest, repeatable trace
threads=2
[ "$expect" = pass ] || threads=1
rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" \
    --output "$out/$name.c" "$out/$name.m" || fail "rumur could not generate the checker"
cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || fail "checker did not compile"

start=$(date +%s)
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# judge
explored=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1)
reported=$(sed -n '/error trace for the error:/{n;n;p;q;}' "$out/$name.log" | sed 's/^[[:space:]]*//')
[ -n "$reported" ] || reported=$(grep -m1 'not hit' "$out/$name.log" | sed 's/^[[:space:]]*//')
grep '^Rule\|^Startstate' "$out/$name.log" > "$out/$name.trace"

[ "$status" -eq 124 ] && fail "did not finish within $limit s"
if [ "$expect" = pass ]; then
    [ "$status" -eq 0 ] || fail "exit $status, $reported"
    grep -q 'No error found' "$out/$name.log" || fail "no result line in the log"
    result=pass
else
    [ "$status" -eq 1 ] || fail "exit $status instead of a reported error"
    grep -qF -- "$expect" "$out/$name.log" || fail "reported \"$reported\", expected \"$expect\""
    result="caught"
fi

printf '%-34s %-7s %6s s  %s  %s\n' "$name" "$result" "$seconds" "$explored" "$reported" \
    > "$out/$name.result"
cat "$out/$name.result"
