#!/usr/bin/env bash
# ============================================================================
# pnr.sh : place, route and pack the whole design
# ============================================================================
# usage: pnr.sh SYNTH_JSON LPF OUT_DIR SEED
set -euo pipefail

json=$1; lpf=$2; out=$3; seed=$4
mkdir -p "$out"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$json" --lpf "$lpf" \
  --placer static --seed "$seed" \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" --textcfg "$out/fh_top.config" \
  --log "$out/nextpnr.log" > /dev/null

ecppack --compress "$out/fh_top.config" "$out/fh_top.bit"

python3 tools/pnr_summary.py "$out/report.json" "$out/nextpnr.log" > "$out/summary.txt"
python3 tools/placement_png.py "$out/routed.json" "$out/placement.png"
cat "$out/summary.txt"
