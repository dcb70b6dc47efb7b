#!/usr/bin/env bash
# Four-state simulation of icache_top after reset on Icarus. With --bad it runs on a copy of the RTL in
# which the banks' miss_valid has lost its reset, and that run must end in XPROP FAIL.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/xprop
work=$root/build/xprop

fail() {
  echo "XPROP FAIL: $*"
  exit 1
}

source_root=$root
run_dir=$work/rtl
case "${1:-}" in
  "") ;;
  --bad)
    source_root=$work/bad
    run_dir=$work/bad/run
    ;;
  *) fail "unknown option $1 (use no option or --bad)" ;;
esac

for tool in iverilog vvp diff; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$kit_cells" ] || fail "no cell models at $kit_cells"
start=$(date +%s)

# bad copy
if [ "$source_root" != "$root" ]; then
  rm -rf "$source_root"
  mkdir -p "$source_root"
  cp -r "$root/rtl" "$root/models" "$source_root/"
  original=$root/rtl/bank/icache_bank_miss.sv
  copy=$source_root/rtl/bank/icache_bank_miss.sv
  sed -i '/if (rst) begin/,/end else begin/ s/miss_valid <= 1.b0;/miss_valid <= miss_valid;/' "$copy"
  changed=$(diff "$original" "$copy" | grep -c '^>')
  [ "$changed" = 1 ] || fail "the bad copy changed $changed lines of $copy instead of 1"
  echo "bad copy in $source_root:"
  diff "$original" "$copy"
fi

mkdir -p "$run_dir"
sources=("$source_root"/rtl/common/*.sv "$source_root"/rtl/bank/*.sv "$source_root"/rtl/top/*.sv "$source_root"/models/*.sv)

# Every register must start unknown, so the RTL may not set a variable at time 0 or hold state in a
# two-state type.
if grep -nE '\binitial\b' "${sources[@]}"; then
  fail "initial block in the RTL"
fi
if grep -nE '^\s*(logic|reg|bit|byte|int|integer|shortint|longint)\b[^;(]*=' "${sources[@]}"; then
  fail "variable declared with a value in the RTL"
fi
if grep -nE '^\s*(bit|byte|int|shortint|longint)\b' "${sources[@]}"; then
  fail "two-state variable in the RTL"
fi

# compile
# The kit's clock gate model is read as a library. Its specify blocks give notes that Icarus cannot
# model them, which do not matter without timing.
iverilog -g2012 -o "$run_dir/xprop.vvp" -s xprop_tb "$here/xprop_tb.sv" "${sources[@]}" -l "$kit_cells" \
  > "$run_dir/compile.log" 2>&1 || {
  grep -v "sorry:" "$run_dir/compile.log" | tail -20
  fail "iverilog stopped (see $run_dir/compile.log)"
}

# Two runs in parallel: every input known, and fetch_addr and fetch_slot unknown while fetch_valid is low.
vvp -n "$run_dir/xprop.vvp" > "$run_dir/known.log" 2>&1 &
known_pid=$!
vvp -n "$run_dir/xprop.vvp" +float > "$run_dir/float.log" 2>&1 &
float_pid=$!
wait $known_pid
known_status=$?
wait $float_pid
float_status=$?

verdict=0
for run in known float; do
  log=$run_dir/$run.log
  status=$known_status
  [ "$run" = float ] && status=$float_status
  echo "== $run fetch payload ($log)"
  grep -E '^(XPROP|samples|traffic|unknown:|[0-9.]+ ns:)' "$log"
  if [ "$status" -ne 0 ]; then
    echo "vvp exit code $status"
    verdict=1
  elif [ "$(grep -c '^XPROP PASS$' "$log")" != 1 ] || grep -q '^XPROP FAIL' "$log"; then
    grep -q '^XPROP \(PASS\|FAIL\)' "$log" || echo "no verdict in $log"
    verdict=1
  fi
done

seconds=$(( $(date +%s) - start ))
if [ $verdict -ne 0 ]; then
  fail "see $run_dir/known.log and $run_dir/float.log (${seconds} s)"
fi
echo "XPROP PASS (${seconds} s)"
