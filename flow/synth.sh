#!/usr/bin/env bash
# ============================================================================
# synth.sh : yosys synthesis of one top for the LFE5U-85F
# ============================================================================
# usage: synth.sh TOP OUT_JSON LOG RTL_FILES...
set -euo pipefail

top=$1; out=$2; log=$3; shift 3
cells_bb="$(yosys-config --datdir)/ecp5/cells_bb.v"

# A synchronous reset used by fewer flip-flops than this goes into the D
# logic. nextpnr lets the eight flip-flops of a logic tile share one LSR net,
# so a small reset set costs a tile, and its LUT-driven LSR route was among
# the worst paths of the routed runs.
min_reset_users=8

yosys -l "$log" -p "
  read_slang -v $cells_bb --top $top $*
  hierarchy -top $top
  synth_ecp5 -nowidelut -top $top -run :map_ffs
  dfflegalize -cell \$_DFF_?_ 01 -cell \$_DFF_?P?_ r -cell \$_SDFF_?P?_ r \
              -cell \$_DFFE_??_ 01 -cell \$_DFFE_?P??_ r -cell \$_SDFFE_?P??_ r \
              -cell \$_DLATCH_?_ x -minsrst $min_reset_users
  synth_ecp5 -nowidelut -top $top -run map_ffs: -json $out
  tee -o ${out%.json}.stat stat
" > /dev/null
