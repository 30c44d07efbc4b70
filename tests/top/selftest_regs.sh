#!/usr/bin/env bash
# ============================================================================
# selftest_regs.sh : planted faults for the register port checks
# ============================================================================
# usage: selftest_regs.sh SIMULATOR OUT_DIR
# A fault passes when its run fails with the expected message. Run from the
# repository root, at most JOBS runs side by side.
set -uo pipefail

sim=$1; out=$2
jobs=${JOBS:-8}
registers=tests/cases/register_port.stream
loss=tests/cases/du_loss_midframe.stream
quiet=tests/cases/latency_idle_1522.stream
rm -rf "$out"
mkdir -p "$out"

# The register stream has no committed expect file, so the model predicts it once
python3 - "$registers" "$out/register_port.expect" <<'EOF' || exit 1
import os
import sys
sys.path.insert(0, os.path.join(os.getcwd(), "refmodel"))
from fhref import read_stream, run_model, write_expect
stream_path, expect_path = sys.argv[1:3]
write_expect(run_model(read_stream(stream_path)).expect, expect_path,
             ["Predicted by the reference model for %s at test time." % stream_path])
EOF

expect_of() {
  case $1 in
    "$registers") echo "$out/register_port.expect" ;;
    *) echo "${1%.stream}.expect" ;;
  esac
}

# name|pattern|stream|plus-arguments
cat > "$out/plants.txt" <<EOF
history_count|HIST_COUNT\[0\] reads|$registers|+histories=0
history_record|history 0 entry 3 reads record|$registers|+histories=0
history_data|history 6: .* partial|$registers|+histories=0,6
history_nowrap|holds more than 64 records|$quiet|+histories=0,1
mdio_start|start bits 00|$registers|+mdio
mdio_opcode|opcode 11|$registers|+mdio
mdio_phy|PHY address 17|$registers|+mdio
mdio_reg|register address 20|$registers|+mdio
mdio_ta|turnaround 00|$registers|+mdio
mdio_data|data 2c5a, MDIO_DATA held 3c5a|$registers|+mdio
mdio_preamble|preamble of [0-9]+ bits|$registers|+mdio
mdio_read_data|MDIO bus 0 read of PHY 1 register 16: MDIO_DATA reads|$registers|+mdio
mdio_late|MDIO bus 0 read of PHY 1 register 16: MDIO_DATA reads|$registers|+mdio
mdio_busy|MDIO_CMD while busy reads 0|$registers|+mdio
mdio_deaf|but the PHY saw 0 frames|$registers|+mdio
mdio_early_command|after the command|$registers|+mdio
mdio_late_command|frame began before the command|$registers|+mdio
mdio_glitch|changed .* after a rising MDC edge|$registers|+mdio
mdc_glitch|MDC bus 0 high for 50|$registers|+mdio
mdc_spurious|MDC of bus 0 rose|$quiet|
irq_n|after power-on: IRQ_N 0, expected 1|$registers|+irq
irq_write|IRQ_STATUS written 00 reads 00000000|$registers|+irq
phy_reset_pin|PHY reset pins \(right, left, DU\) 0|$registers|+irq
phy_reset|a PHY reset pin was asserted|$quiet|
irq_spurious|IRQ_N asserted 1 times with IRQ_MASK clear|$quiet|
loss_late|rx_frames in the DU loss reads|$loss|
dropped_keep|DROPPED after it was written reads 00000001|$loss|
EOF

run_plant() {
  local name=$1 pattern=$2 stream=$3 arguments=$4
  # shellcheck disable=SC2086
  "$sim" +stream="$stream" +expect="$(expect_of "$stream")" +capture="$out/$name.capture" \
    +plant="$name" +spi_half_ns=40 $arguments > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -qE "$pattern" "$out/$name.log"; then
    echo "PASS $name: caught, $(grep -m1 -E "$pattern" "$out/$name.log" | sed 's/.*tb_top: //' | cut -c1-110)"
  else
    echo "FAIL $name: exit $status without '$pattern', see $out/$name.log"
  fi > "$out/$name.result"
}

while IFS='|' read -r name pattern stream arguments; do
  while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do sleep 1; done
  run_plant "$name" "$pattern" "$stream" "$arguments" &
done < "$out/plants.txt"
wait

cat "$out"/*.result
total=$(wc -l < "$out/plants.txt")
passed=$(cat "$out"/*.result | grep -c '^PASS')
echo "$passed passed, $(( total - passed )) failed"
[ "$passed" -eq "$total" ]
