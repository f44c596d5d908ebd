#!/bin/sh
# Scan shift simulation through every chain of a netlist

set -eu
netlist=$1
work=${2:-build/own/scan}
mkdir -p "$work"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Copy the cell models without their timing checks, which Icarus does not
# run, so the delayed clock and data they would drive are the pins
# themselves. Give flop outputs 0.1 ns, so that data cannot race a clock
# that passes a clock gate or buffer in zero time.
sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' -e 's/delayed_//g' \
  -e 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' "$kit/sg13g2_stdcell.v" > "$work/cells.v"
cells="$kit/sg13g2_udp.v $work/cells.v"

# count the scan flops that the chains must hold
flops=$(grep -c '^ *sg13g2_sdf' "$netlist" || true)
echo "scan: $netlist has $flops scan flops"
[ "$flops" -gt 0 ] || { echo "SCAN FAIL: no scan flops in $netlist"; exit 1; }

# compile the netlist with the kit's models
echo "scan: compiling"
iverilog -g2012 -DFUNCTIONAL -o "$work/scan.vvp" -s mdet_scan_tb \
  tb/checks/mdet_scan_tb.v "$netlist" $cells \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# shift and judge
echo "scan: simulating"
vvp -n "$work/scan.vvp" "+flops=$flops" "+longest=$((flops / 4 + 64))" | tee "$work/scan.log"
grep -q '^SCAN PASS' "$work/scan.log"
