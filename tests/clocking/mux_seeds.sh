#!/bin/sh
# Run from the repository root: sh tests/clocking/mux_seeds.sh [last seed] [build folder]
set -e
last=${1:-60}
out=${2:-build}/clocking_seeds
mkdir -p $out

verilator --binary --timing -j 2 --timescale 1ps/100fs -Wno-fatal -Wno-LATCH -Wno-ZERODLY \
  --x-assign unique --x-initial unique --top-module clock_mux_tb \
  rtl/common/hawfinch_sync.sv rtl/common/hawfinch_clock_gate.sv rtl/common/hawfinch_clock_or.sv \
  rtl/common/hawfinch_clock_select.sv rtl/top/hawfinch_clock_mux.sv rtl/top/hawfinch_reset_control.sv \
  sim/cells/ICGx1_ASAP7_75t_R.v sim/cells/OR2x2_ASAP7_75t_R.v sim/cells/AO22x2_ASAP7_75t_R.v \
  tests/clocking/clock_mux_tb.sv --Mdir $out/obj -o clock_mux_tb > $out/build.log 2>&1

passed=0
failed=0
for seed in $(seq 1 $last); do
  $out/obj/clock_mux_tb +verilator+seed+$seed +verilator+rand+reset+2 > $out/seed_$seed.log 2>&1 || true
  if grep -q '^BENCH PASS' $out/seed_$seed.log; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "seed $seed: $(grep -E '^(ERROR|BENCH FAIL)' $out/seed_$seed.log | head -1)"
  fi
done

# totals over the seeds
cat $out/seed_*.log | awk '
  /^switches to A/ { switches += $4 + $7; mute += $10; resets += $12 }
  /^lane clock high/ { if (!seen || $4 < high) high = $4; if ($13 > low) low = $13; seen = 1 }
  /^B gate edges/ { edges += $NF }
  /^whole pulses judged/ { pulses += $4; if ($NF == 1) both++ }
  END {
    printf "switches %d, mute drops %d, resets in a switch %d\n", switches, mute, resets
    printf "shortest lane-clock high %.1f ps, longest break %.1f ps\n", high, low
    printf "B gate edges judged %d, whole pulses judged %d, starts with both gates open %d\n", edges, pulses, both
  }'
echo "seeds 1 to $last: $passed passed, $failed failed"
test $failed -eq 0
