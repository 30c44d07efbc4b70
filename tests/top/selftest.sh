#!/usr/bin/env bash
# ============================================================================
# selftest.sh : planted faults that each check of the testbench must catch
# ============================================================================
# usage: selftest.sh SIMULATOR OUT_DIR SMOKE_STREAM RESET_STREAM LOSS_STREAM
# A fault passes when its run fails with the expected message.
set -uo pipefail

sim=$1; out=$2; smoke=$3; reset_stream=$4; loss_stream=$5
rm -f "$out"/*.result
mkdir -p "$out"

# Runs side by side, each leaving its verdict in NAME.result
expect_failure() {
  local name=$1 pattern=$2; shift 2
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -qE "$pattern" "$out/$name.log"; then
    echo "PASS $name: caught, $(grep -m1 -E "$pattern" "$out/$name.log" | sed 's/.*tb_top: //' | cut -c1-100)"
  else
    echo "FAIL $name: exit $status without '$pattern', see $out/$name.log"
  fi > "$out/$name.result"
}

run_plant() {
  local plant=$1 pattern=$2 stream=$3; shift 3
  expect_failure "$plant" "$pattern" "$sim" +stream="$stream" +expect="${stream%.stream}.expect" \
    +capture="$out/$plant.capture" +plant="$plant" "$@"
}

# Testbench checks on the pins
run_plant preamble      'preamble byte'                 "$smoke" &
run_plant sfd           'SFD is'                        "$smoke" &
run_plant tx_er         'differs between the halves'    "$smoke" &
run_plant gap           'gap of [0-7] bytes'            "$smoke" &
run_plant hang          'runs past 2048 bytes'          "$smoke" &
run_plant busy          'still sending'                 "$smoke" &
run_plant timeout       'simulation time-out'           "$smoke" &
run_plant early_access  'ID read after the ctl reset'   "$reset_stream" +ctl_reset=120000 &
run_plant late_select   'fell inside the ctl reset'     "$reset_stream" +ctl_reset=120000 &
run_plant dead_access   'returned dead0001'             "$loss_stream" &

# Port write inside the DU-loss accesses. CS_N rises 28.7 us into the loss, so
# the 5.7 us transfer starts 3 us after the accesses begin at 20 us.
write_at=$(awk '$1 == "du_loss" { printf "%.1f", $2 + 28700; exit }' "$loss_stream")
awk -v at="$write_at" '
  !placed && $1 ~ /^(pps|frame|rxerr|du_loss|du_slow|reset|write|read|end)$/ &&
  ($1 == "reset" ? $3 : $2) + 0 > at + 0 { print "write " at " 1000 00000001"; placed = 1 }
  { print }' "$loss_stream" > "$out/write_in_loss.stream"
expect_failure write_in_loss "write of 1000 at $write_at ns meets the testbench's own accesses" \
  "$sim" +stream="$out/write_in_loss.stream" +expect="${loss_stream%.stream}.expect" \
  +capture="$out/write_in_loss.capture" &
wait

# Checker: one expected byte flipped, and one window opening moved past the
# copy's start, against the capture of a clean run
"$sim" +stream="$smoke" +expect="${smoke%.stream}.expect" +capture="$out/clean.capture" \
  > "$out/clean.log" 2>&1 || { echo "FAIL clean run of $smoke, see $out/clean.log"; exit 1; }
python3 - "$smoke" "$out" <<'EOF'
import sys
sys.path.insert(0, "refmodel")
from fhref import read_capture
stream, out = sys.argv[1:3]
expect = stream[:-len(".stream")] + ".expect"
capture = read_capture(out + "/clean.capture")
first = sorted(c for c in capture.copies if c[0] == 0)[0]
lines = open(expect).read().split("\n")
flip, edge = list(lines), list(lines)
index = next(i for i, line in enumerate(lines) if line.startswith("copy 0 "))
words = lines[index].split()
pattern = words[7]
words[7] = pattern[:80] + "%02x" % (int(pattern[80:82], 16) ^ 1) + pattern[82:]
flip[index] = " ".join(words)
words = lines[index].split()
words[3] = "%.1f" % (first[1] - 256 + 100)
edge[index] = " ".join(words)
open(out + "/byte_flip.expect", "w").write("\n".join(flip))
open(out + "/window_edge.expect", "w").write("\n".join(edge))
EOF
expect_failure byte_flip   'bytes differ' \
  python3 tools/check_capture.py "$smoke" "$out/byte_flip.expect" "$out/clean.capture"
expect_failure window_edge 'before its window opens' \
  python3 tools/check_capture.py "$smoke" "$out/window_edge.expect" "$out/clean.capture"

cat "$out"/*.result
passed=$(cat "$out"/*.result | grep -c '^PASS')
failed=$(( 13 - passed ))
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
