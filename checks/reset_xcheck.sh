#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# reset_xcheck.sh   Four-state reset check of the RTL in Icarus
# ------------------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

work=build/checks/reset_xcheck
mkdir -p "$work"

# Kit cells of the wrappers, renamed to the flavour that the RTL uses
cells=${FLOW_HOME:?FLOW_HOME must name the flow installation}/platforms/asap7/verilog/stdcell
for flavour in SL L R; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
        "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
        "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
        "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
done > "$work/cells.v"

# XCHECK_RTL points at another copy of rtl/, to show the check failing
rtl_root=${XCHECK_RTL:-rtl}
rtl=$(python3 -c "import json; print(' '.join(f.replace('rtl/', '$rtl_root/', 1) for f in json.load(open('design.json'))['files'] if not f.endswith('ccu_pll.sv')))")
iverilog -g2012 -o "$work/sim.vvp" -s reset_xcheck_tb \
    checks/reset_xcheck_tb.sv tb/ccu_pll_model.sv tb/fakeram_256x64_model.sv \
    "$work/cells.v" $rtl ${XCHECK_EXTRA:-} > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; echo "XCHECK FAIL compile"; exit 1; }
vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 || true
grep -E "XCHECK" "$work/sim.log"
grep -qx "XCHECK PASS" "$work/sim.log"
