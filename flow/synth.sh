#!/usr/bin/env bash
# ============================================================================
# synth.sh : yosys synthesis of one top for the LFE5U-85F
# ============================================================================
# usage: synth.sh TOP OUT_JSON LOG RTL_FILES...
set -euo pipefail

top=$1; out=$2; log=$3; shift 3
cells_bb="$(yosys-config --datdir)/ecp5/cells_bb.v"

yosys -l "$log" -p "
  read_slang -v $cells_bb --top $top $*
  hierarchy -top $top
  synth_ecp5 -nowidelut -top $top -json $out
  tee -o ${out%.json}.stat stat
" > /dev/null
