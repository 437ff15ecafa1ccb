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

# The CPU limit is per thread, so a two-thread run may use 600 s of CPU.
# Wall time is only the outer bound, because a loaded machine stretches it.
cpu_limit=$(( ${FORMAL_CPU_LIMIT:-300} * threads ))
wall_limit=${FORMAL_WALL_LIMIT:-1800}

# Children's CPU time comes from the shell's own times builtin, which must
# run in this shell rather than in a command substitution.
children_cpu() {
    sed -n 2p "$1" | tr ',' '.' | awk '{
        split($1, user, /[ms]/); split($2, kernel, /[ms]/)
        printf "%d", user[1] * 60 + user[2] + kernel[1] * 60 + kernel[2] }'
}

# The soft limit raises SIGXCPU (status 152), the hard one SIGKILL.
times > "$out/$name.cpu_before"
start=$(date +%s)
( ulimit -c 0 && ulimit -S -t "$cpu_limit" && ulimit -H -t $(( cpu_limit + 10 )) &&
  exec timeout "$wall_limit" "$out/$name" ) > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
times > "$out/$name.cpu_after"
cpu_before=$(children_cpu "$out/$name.cpu_before")
cpu_after=$(children_cpu "$out/$name.cpu_after")
case "$cpu_before$cpu_after" in
    ''|*[!0-9]*) fail "could not read the CPU time from the times builtin" ;;
esac
cpu_seconds=$(( cpu_after - cpu_before ))

# judge
explored=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1)
reported=$(sed -n '/error trace for the error:/{n;n;p;q;}' "$out/$name.log" | sed 's/^[[:space:]]*//')
[ -n "$reported" ] || reported=$(grep -m1 'not hit' "$out/$name.log" | sed 's/^[[:space:]]*//')
grep '^Rule\|^Startstate' "$out/$name.log" > "$out/$name.trace"

[ "$status" -eq 124 ] && fail "ran past the wall-clock limit of $wall_limit s ($cpu_seconds s of CPU)"
if [ "$status" -eq 152 ] || { [ "$status" -eq 137 ] && [ "$cpu_seconds" -ge "$cpu_limit" ]; }; then
    fail "reached the CPU limit of $cpu_limit s after $seconds s of wall time"
fi
if [ "$expect" = pass ]; then
    [ "$status" -eq 0 ] || fail "exit $status, $reported"
    grep -q 'No error found' "$out/$name.log" || fail "no result line in the log"
    result=pass
else
    [ "$status" -eq 1 ] || fail "exit $status instead of a reported error"
    grep -qF -- "$expect" "$out/$name.log" || fail "reported \"$reported\", expected \"$expect\""
    result="caught"
fi

printf '%-34s %-7s %6s s %6s s  %s  %s\n' "$name" "$result" "$seconds" "$cpu_seconds" \
    "$explored" "$reported" \
    > "$out/$name.result"
cat "$out/$name.result"
