#!/bin/sh
# Four-state simulation of a netlist: no control output unknown after reset

set -eu
netlist=$1
work=${2:-build/own/xcheck}
mkdir -p "$work"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Copy the cell models without their timing checks, which Icarus does not
# run, so the delayed clock and data they would drive are the pins themselves.
sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' -e 's/delayed_//g' \
  -e 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' "$kit/sg13g2_stdcell.v" > "$work/cells.v"

# compile the netlist with the kit's models
echo "xcheck: compiling $netlist"
iverilog -g2012 -DFUNCTIONAL -o "$work/xcheck.vvp" -s mdet_xcheck_tb \
  tb/checks/mdet_xcheck_tb.v "$netlist" "$kit/sg13g2_udp.v" "$work/cells.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# simulate and judge
echo "xcheck: simulating"
vvp -n "$work/xcheck.vvp" | tee "$work/xcheck.log"
grep -q '^XCHECK PASS' "$work/xcheck.log"
