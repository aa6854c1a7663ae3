#!/bin/bash
# Both levels to GDS
set -euo pipefail
cd "$(dirname "$0")/.."
what=${1:-both}
out=build/pipeline
if [ "$what" != top ]; then
  rm -rf "$out"
fi
mkdir -p "$out"

stamp() { echo "$(date +%T) $*"; }

# Partition flow, ECO included, leaving a mark after each stage
partition() {
  for stage in synth floorplan gpl place cts final eco; do
    stamp "partition $stage"
    # Stop at a failed stage: set -e does not act inside a function that is called before ||
    if ! make --no-print-directory "ec_line-$stage"; then
      stamp "partition $stage failed"
      return 1
    fi
    touch "$out/ec_line_$stage.done"
  done
  stamp "partition done"
}

wait_for() {
  while [ ! -e "$out/ec_line_$1.done" ]; do
    if [ -e "$out/ec_line.failed" ]; then
      stamp "partition failed before $1"
      exit 1
    fi
    sleep 30
  done
}

views() {
  stamp "views from partition $2 ($1)"
  make --no-print-directory ec_line-views EC_LINE_VARIANT="$1" EC_LINE_VIEW_SOURCE="$2"
}

# The top's stages after the first new views run by their do- targets. Make would otherwise take the newer views as
# a reason to start the top again from synthesis.
top_do() {
  stamp "top $*"
  make --no-print-directory -f "$FLOW_HOME/Makefile" -j1 DESIGN_CONFIG="$PWD/flow/lepidolite_ec/config.mk" \
    WORK_HOME="$PWD/build/lepidolite_ec" NUM_CORES="${TOP_CORES:-8}" \
    DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*' "$@"
}

# Top flow: synthesis on the partition's first views, then every stage from the floorplan on the views of the
# partition's final layout before its ECO, whose pins and insertion the top's placement and clock tree balance
# against
top() {
  wait_for gpl
  views base 3_3_place_gp
  stamp "top synth"
  make --no-print-directory lepidolite_ec-synth

  wait_for final
  views base 6_final
  top_do do-floorplan
  top_do do-place
  top_do do-cts
  top_do do-5_1_grt
  TOP_CORES="${TOP_ROUTE_CORES:-12}" top_do do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

  # Fill, report and GDS on the views that the top is signed off with
  wait_for eco
  views eco 6_final
  top_do do-finish do-gds

  # Hold ECO on the routed top
  # A failed ECO leaves the routed top before it as the best layout: the mark tells make signoff to sign that off
  # and to count the ECO as a failed step.
  stamp "top eco"
  if make --no-print-directory -j 3 lepidolite_ec-eco; then
    # A failed trim round leaves the ECO's layout to be signed off
    stamp "top trim"
    if make --no-print-directory -j 3 lepidolite_ec-trim; then
      stamp "top done"
    else
      rm -f build/lepidolite_ec/results/asap7/lepidolite_ec/trim/6_final.odb
      touch "$out/lepidolite_ec_trim.failed"
      stamp "top trim failed: the top stands after its ECO"
    fi
  else
    rm -f build/lepidolite_ec/results/asap7/lepidolite_ec/eco/6_final.odb
    touch "$out/lepidolite_ec_eco.failed"
    stamp "top eco failed: the top stands before its ECO"
  fi
}

status=0
if [ "$what" != top ]; then
  ( partition > "$out/ec_line.log" 2>&1 || { touch "$out/ec_line.failed"; exit 1; } ) &
  part_pid=$!
fi
if [ "$what" != partition ]; then
  top > "$out/lepidolite_ec.log" 2>&1 &
  top_pid=$!
fi
if [ -n "${part_pid:-}" ]; then
  wait "$part_pid" || { stamp "partition flow failed, see $out/ec_line.log"; status=1; }
fi
if [ -n "${top_pid:-}" ]; then
  wait "$top_pid" || { stamp "top flow failed, see $out/lepidolite_ec.log"; status=1; }
fi
exit $status
