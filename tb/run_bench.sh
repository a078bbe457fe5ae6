#!/bin/sh
# Build the smem and smem_bank testbenches on the RTL and run every test, failing if any run fails
#
# usage: tb/run_bench.sh [build folder] [RTL folder]   (defaults build/tb_bench and rtl, from the project root)

cd "$(dirname "$0")/.." || exit 1
build=${1:-build/tb_bench}
rtl=${2:-rtl}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
period_ns=13.333
mkdir -p "$build"
passed=0
failed=0

build() {
  top=$1
  shift
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    -Wno-ZERODLY --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    -j 2 --top-module "$top" -Itb --Mdir "$build/$top" -o "$top" \
    tb/sram_model.sv "$@" tb/conb_model.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    > "$build/$top.build.log" 2>&1
  if [ ! -x "$build/$top/$top" ]; then
    grep -m 5 '%Error' "$build/$top.build.log"
    echo "build of $top failed, see $build/$top.build.log"
    exit 1
  fi
}

# One run for each line on standard input
run() {
  top=$1
  while read -r args; do
    [ -z "$args" ] && continue
    name=$(echo "$top $args" | sed 's/+//g; s/ /,/g' | cut -c1-60)
    log="$build/$name.log"
    start=$(date +%s%N)
    timeout 300 "$build/$top/$top" $args +period_ns=$period_ns > "$log" 2>&1
    milliseconds=$((($(date +%s%N) - start) / 1000000))
    verdict=$(grep -v '^- \|^FIGURE ' "$log" | grep -v '^\s*$' | tail -n 1)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
      passed=$((passed + 1))
      result=PASS
    else
      failed=$((failed + 1))
      result=FAIL
    fi
    printf '%-4s %6d ms  %s %s\n' "$result" "$milliseconds" "$top" "$args"
    grep '^FIGURE \|BENCH FAIL' "$log" | grep -v '^FIGURE cycles' | head -n 5 | sed 's/^/       /'
  done
}

# Top level
top_rtl="$rtl/smem_pkg.sv $(ls "$rtl"/*.sv | grep -v '/smem_pkg.sv$')"
build smem_tb $top_rtl tb/smem_tb_pkg.sv tb/smem_tb.sv

# A period in a run's own arguments comes before the appended +period_ns, so the bench reads that one.
run smem_tb <<EOF
+test=workload
+test=latency
+test=contention +seed=3
+test=fairness +seed=4
+test=same_row +seed=5
+test=regs +seed=6
+test=march
+test=march_fault +stuck_path=u_bank2.u_sram1 +stuck_row=37 +stuck_bit=13 +stuck_value=1 +stuck1_path=u_bank0.u_sram0 +stuck1_row=6 +stuck1_bit=2 +stuck1_value=0 +stuck2_path=u_bank3.u_sram1 +stuck2_row=37 +stuck2_bit=31 +stuck2_value=1 +stuck3_path=u_bank1.u_sram0 +stuck3_row=6 +stuck3_bit=20 +stuck3_value=0
+test=bist_traffic +seed=9
+test=reset_core +seed=10 +stuck_path=u_bank1.u_sram0 +stuck_row=100 +stuck_bit=7 +stuck_value=1
+test=reset_reg +seed=11
+test=reset_both +seed=12
+test=reset_both +seed=15 +verilator+rand+reset+2 +verilator+seed+15
+test=reset_transfer +seed=14
+test=meet +seed=13 +stuck_path=u_bank1.u_sram0 +stuck_row=5 +stuck_bit=9 +stuck_value=0
+test=reset_ack +seed=16
+test=reset_ack +seed=17 +reg_period_ns=75
+test=reset_ack +seed=18 +reg_period_ns=100
+test=reset_ack +seed=19 +reg_period_ns=137.8
+test=reset_ack +seed=20 +reg_period_ns=200 +reg_phase_ns=91.7
+test=reset_ack +seed=21 +period_ns=80
+test=regs +seed=22 +reg_period_ns=137.8
+test=regs +seed=23 +period_ns=80
+test=reset_core +seed=24 +reg_period_ns=100 +stuck_path=u_bank1.u_sram0 +stuck_row=100 +stuck_bit=7 +stuck_value=1
+test=reset_core +seed=25 +period_ns=80 +stuck_path=u_bank1.u_sram0 +stuck_row=100 +stuck_bit=7 +stuck_value=1
+test=reset_reg +seed=26 +reg_period_ns=75
+test=reset_reg +seed=27 +period_ns=80
+test=reset_both +seed=28 +reg_period_ns=200
+test=reset_both +seed=29 +period_ns=80 +verilator+rand+reset+2 +verilator+seed+29
+test=reset_transfer +seed=30 +reg_period_ns=137.8
+test=reset_transfer +seed=31 +period_ns=80
+test=reset_reg_cut +seed=32
+test=reset_reg_cut +seed=33 +period_ns=160
+test=reset_reg_cut +seed=34 +period_ns=160 +reg_period_ns=75
+test=reset_reg_cut +seed=35 +period_ns=120
+test=reset_reg_cut +seed=36 +period_ns=80
EOF

# Bank controller alone
bank_rtl="$rtl/smem_pkg.sv $rtl/smem_clock_gate.sv $rtl/smem_sram.sv $rtl/smem_bank_queue.sv $rtl/smem_bank_issue.sv
  $rtl/smem_bank_bist.sv $rtl/smem_bank_read.sv $rtl/smem_bank.sv"
build smem_bank_tb $bank_rtl tb/smem_bank_tb.sv
run smem_bank_tb <<EOF
+test=traffic +seed=1
+test=bist +seed=2
+test=reset +seed=3
EOF

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
