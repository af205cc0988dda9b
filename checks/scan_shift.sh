#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# scan_shift.sh   Scan chain trace and shift simulation of the netlist
# ------------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "SCAN FAIL $*"
    exit 1
}

# Inputs and tools
database=${DATABASE:-build/jonquil_ccu/6_final.odb}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models="tb/ccu_pll_model.sv tb/fakeram_256x64_model.sv"
kit=("$cells"/asap7sc7p5t_{SEQ_RVT_TT_220101,AO_RVT_TT_201020,OA_RVT_TT_201020,INVBUF_RVT_TT_201020,SIMPLE_RVT_TT_201020}.v "$cells/empty.v")

for tool in openroad python3 iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "missing tool $tool"
done
for file in "$database" $models checks/scan_chains.py checks/scan_shift_tb.sv "${kit[@]}" ${SCAN_BREAK:-}; do
    [[ -f $file ]] || fail "missing file $file"
done

# SCAN_BREAK names a fault file, which breaks a chain in a separate copy
work=build/checks/scan_shift
[[ -n ${SCAN_BREAK:-} ]] && work=build/checks/scan_shift_break
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# ==============================================================================
# Netlist
# ==============================================================================

cat > "$work/write_netlist.tcl" << EOF
read_db $database
write_verilog $work/jonquil_ccu.v
EOF
timeout 600 openroad -exit -no_init -threads 1 "$work/write_netlist.tcl" > "$work/openroad.log" 2>&1 \
    || { tail -5 "$work/openroad.log"; fail "openroad could not write the netlist"; }
grep -q "^\[ERROR" "$work/openroad.log" && { grep "^\[ERROR" "$work/openroad.log"; fail "openroad reported an error"; }
[[ -s $work/jonquil_ccu.v ]] || fail "no netlist written from $database"
echo "netlist: $work/jonquil_ccu.v from $database"

# ==============================================================================
# Chain trace
# ==============================================================================

timeout 600 python3 checks/scan_chains.py \
    --netlist   "$work/jonquil_ccu.v" \
    --cells     "${kit[@]}" \
    --macros    $models \
    ${SCAN_BREAK:+--faults "$SCAN_BREAK"} \
    --simulated "$work/simulated.v" \
    --table     "$work/chains.txt" \
    > "$work/trace.log" 2>&1
status=$?
cat "$work/trace.log"
(( status == 124 )) && fail "chain trace time-out"
(( status == 0 )) || { grep -q "^SCAN FAIL" "$work/trace.log" || fail "chain trace crashed"; exit 1; }

# ==============================================================================
# Shift simulation
# ==============================================================================

# Kit cells renamed to the three flavours in the netlist. Flop and latch
# outputs get 10 ps, because the clock tree is simulated with zero delay and a
# flop on a short branch could otherwise race the flop that it feeds.
for flavour in R L SL; do
    for file in "${kit[@]}"; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
            -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_/\1buf #0.01 (\2, int_fwire_/' "$file"
    done
done > "$work/cells.v"
[[ $(grep -c "buf #0.01 (" "$work/cells.v") -gt 0 ]] || fail "no flop output delay added to the kit cells"

timeout 900 iverilog -g2012 -o "$work/sim.vvp" -s scan_shift_tb \
    checks/scan_shift_tb.sv $models "$work/cells.v" "$work/simulated.v" > "$work/compile.log" 2>&1
status=$?
(( status == 124 )) && fail "compile time-out"
(( status == 0 )) || { head -20 "$work/compile.log"; fail "compile"; }

# Specify blocks are not simulated, so the notice on their unsupported form in
# the kit's asynchronous-reset flop is the only message allowed.
messages=$(grep -v -E "^$work/cells\.v:[0-9]+: sorry: ifnone with an edge-sensitive path is not supported\.$" "$work/compile.log" | head -20)
[[ -z $messages ]] || { echo "$messages"; fail "compiler messages in $work/compile.log"; }

timeout 1200 vvp -n "$work/sim.vvp" +chains="$work/chains.txt" > "$work/sim.log" 2>&1
status=$?
(( status == 124 )) && fail "simulation time-out"
(( status == 0 )) || { tail -20 "$work/sim.log"; fail "simulator exit status $status"; }

# Every line of the log must be known
grep -E '^(shift chain|held  )' "$work/sim.log"
echo "time: $(( SECONDS - start )) s"
unknown=$(grep -v -E '^(shift chain|held  |SCAN (PASS|FAIL)|checks/scan_shift_tb\.sv:[0-9]+: \$finish called at)' "$work/sim.log" | head -5)
[[ -z $unknown ]] || { echo "$unknown"; fail "unparsed simulator output"; }
verdict=$(grep '^SCAN ' "$work/sim.log")
[[ -n $verdict && $(grep -c '^SCAN ' "$work/sim.log") -eq 1 ]] || fail "simulation gave no single verdict"
[[ $(grep -c '^shift chain' "$work/sim.log") -eq 16 && $(grep -c '^held  ' "$work/sim.log") -eq 6 ]] \
    || fail "simulation report incomplete"
echo "$verdict"
[[ $verdict == "SCAN PASS" ]]
