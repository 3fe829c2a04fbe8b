#!/bin/bash
# Usage: run_model.sh MODEL.m OUTDIR [EXPECTED]
# Without EXPECTED the model must pass. With it the model must fail with
# an error whose message contains one of the lines of EXPECTED. Threads
# race to the first error, so a variant may list more than one.
set -u

model=$1
outdir=$2
expected=${3:-}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
name=$(basename "$model" .m)

fail() {
  echo "FAIL $name: $*"
  exit 1
}

mkdir -p "$outdir" || fail "cannot create $outdir"
rm -f "$outdir/$name.c" "$outdir/$name" "$outdir/$name.xml"

rumur --threads "$threads" --value-type int16_t --deadlock-detection stuck \
  --output-format machine-readable --output "$outdir/$name.c" "$model" \
  > "$outdir/$name.rumur.log" 2>&1 || fail "rumur could not translate the model (see $outdir/$name.rumur.log)"

cc -O2 -mcx16 -pthread -o "$outdir/$name" "$outdir/$name.c" \
  > "$outdir/$name.cc.log" 2>&1 || fail "cc could not compile the verifier (see $outdir/$name.cc.log)"

start=$(date +%s)
timeout "$limit" "$outdir/$name" > "$outdir/$name.xml" 2> "$outdir/$name.err"
status=$?
seconds=$(( $(date +%s) - start ))

# RESULT
[ "$status" -eq 124 ] && fail "time-out after $limit s"
summary=$(grep -o '<summary [^>]*>' "$outdir/$name.xml" | tail -n 1)
[ -n "$summary" ] || fail "no summary in the verifier output (exit $status, see $outdir/$name.err)"
states=$(sed -n 's/.* states="\([0-9]*\)".*/\1/p' <<< "$summary")
errors=$(sed -n 's/.* errors="\([0-9]*\)".*/\1/p' <<< "$summary")
[ -n "$states" ] && [ -n "$errors" ] || fail "unparsed summary: $summary"
messages=$(grep -o '<message>[^<]*</message>' "$outdir/$name.xml" | sed 's/<[^>]*>//g; s/&quot;/"/g; s/&amp;/\&/g; s/&lt;/</g; s/&gt;/>/g')

if [ -z "$expected" ]; then
  if [ "$status" -ne 0 ] || [ "$errors" -ne 0 ]; then
    fail "$errors error(s), exit $status: ${messages:-no message}"
  fi
  echo "PASS $name: $states states, no error, ${seconds} s"
else
  [ "$status" -ne 0 ] && [ "$errors" -gt 0 ] || fail "expected \"$expected\" but the model passed ($states states)"
  matched=
  while IFS= read -r line; do
    [ -n "$line" ] && grep -qF -- "$line" <<< "$messages" && matched=$line
  done <<< "$expected"
  [ -n "$matched" ] || fail "expected \"${expected//$'\n'/\" or \"}\" but got: ${messages:-no message}"
  echo "PASS $name: fails as intended with \"$matched\" after $states states, ${seconds} s"
fi
