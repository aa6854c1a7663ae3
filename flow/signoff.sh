#!/bin/bash
# Whole run from a clean checkout: both levels to GDS and the top's ECO, sign-off of both levels, the project's
# checks and the hand-off views. Every step runs even when one before it fails, so that one run shows all that is
# open; build/release/summary.txt lists each step with its result and duration, and the exit status is 1 when any
# step failed. A failed build stops the run, since nothing after it has a layout to read; a failed top ECO leaves
# the routed top before it to be signed off. SIGNOFF_ARGS=--release gives both sign-off runs the release bars.
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/release
rm -rf "$out"
mkdir -p "$out"
summary=$out/summary.txt
started=$(date +%s)
failed=0

note() { echo "$*" | tee -a "$summary"; }

# step NAME COMMAND...: run a command into build/release/NAME.log and note its result and duration
step() {
  local name=$1 began rc
  shift
  began=$(date +%s)
  "$@" > "$out/$name.log" 2>&1
  rc=$?
  if [ $rc -eq 0 ]; then
    note "$name: pass, $(( $(date +%s) - began )) s"
  else
    note "$name: FAIL (exit $rc), $(( $(date +%s) - began )) s, see $out/$name.log"
    failed=1
  fi
  return $rc
}

# The verdict line of a sign-off run, or a failure when the run wrote none
verdict() {
  local line
  line=$(grep -h "^SIGNOFF " "$out/signoff_$1.log" | tail -1)
  if [ -z "$line" ]; then
    note "signoff $1 verdict: none (the run ended without a verdict line)"
    failed=1
  else
    note "signoff $1 verdict: $line"
  fi
}

note "commit $(git rev-parse HEAD)"
note "started $(date -u +%FT%TZ) on $(nproc) cores"
# SIGNOFF_ARGS go to both levels' sign-off runs, --release for a release
read -r -a extra <<< "${SIGNOFF_ARGS:-}"
note "sign-off arguments: ${extra[*]:-none}"

# Sign-off of the partition as soon as its flow has ended, beside the top's build
# build/pipeline holds the marks of the build that starts here, so none is left from an earlier run.
rm -rf build/pipeline
step build make --no-print-directory build-levels &
build_pid=$!
(
  while [ ! -e build/pipeline/ec_line_eco.done ]; do
    if [ -e build/pipeline/ec_line.failed ] || ! kill -0 "$build_pid" 2>/dev/null; then
      note "signoff_ec_line: FAIL, the partition's flow ended without its ECO"
      exit 1
    fi
    sleep 30
  done
  step signoff_ec_line signoff run signoff/ec_line.toml "${extra[@]}" -j 4 --out build/signoff/ec_line
  exit 0
) &
line_pid=$!
if ! wait "$build_pid"; then
  wait "$line_pid"
  note "build failed: nothing more to sign off"
  exit 1
fi
top_variant=()
if [ -e build/pipeline/lepidolite_ec_eco.failed ]; then
  note "top eco: FAIL, the top is signed off before its ECO (see build/pipeline/lepidolite_ec.log)"
  top_variant=(-D variant=base)
  failed=1
elif [ -e build/pipeline/lepidolite_ec_trim.failed ]; then
  note "top trim: FAIL, the top is signed off after its ECO alone (see build/pipeline/lepidolite_ec.log)"
  top_variant=(-D variant=eco)
  failed=1
fi

# The project's checks that read only the layouts, and their bad cases, beside the top's sign-off
# The top's levels check reads the partition's own run, so the top starts once that run has ended (run release-2
# ran them side by side, and its levels check failed for that alone).
(
  for check in check-reset check-scan check-clocks check-flat check-detours; do
    step "$check" make --no-print-directory "$check"
  done
  step handoff make --no-print-directory handoff
  exit 0
) &
checks_pid=$!
# The bad cases show each own check failing once
step checks-bad make --no-print-directory checks-bad &
bad_pid=$!
wait "$line_pid"
step signoff_lepidolite_ec signoff run signoff/lepidolite_ec.toml "${extra[@]}" "${top_variant[@]}" -j 8 --out build/signoff/lepidolite_ec
# step's failure marks live in the subshells, so the summary is read back below
wait "$checks_pid"
wait "$bad_pid"
verdict ec_line
verdict lepidolite_ec

# The targets read the sign-off reports
step check-targets make --no-print-directory check-targets

grep -q ": FAIL" "$summary" && failed=1
note "finished $(date -u +%FT%TZ), $(( ($(date +%s) - started) / 60 )) min"
exit $failed
