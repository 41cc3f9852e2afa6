#!/usr/bin/env bash
# Scan shift simulation

set -u -o pipefail

database=${SCAN_DB:-build/flow/6_place.odb}
folder=${SCAN_DIR:-build/checks/scan}
lib_dir=${SCAN_LIB_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM}
chains=${SCAN_CHAINS:-16}
edit=${SCAN_EDIT:-}
router=${SCAN_PNR:-}
simulator=${SCAN_SIM:-}
started=$EPOCHREALTIME

elapsed() {
    awk -v from="$started" -v to="$EPOCHREALTIME" 'BEGIN { printf "%.1f", to - from }'
}

# Close with the count of checks, every chain and the flop count
finish() {
    echo "scan shift: $(elapsed) s"
    echo "$1 passed, $2 failed"
    if [ "$2" -ne 0 ]; then
        exit 1
    fi
    exit 0
}

# A step that can't run fails every check
give_up() {
    echo "scan shift: $1"
    finish 0 $((chains + 1))
}

[ -n "$router" ] || give_up "no router command given (SCAN_PNR)"
[ -n "$simulator" ] || give_up "no simulator command given (SCAN_SIM)"
[ -s "$database" ] || give_up "no database $database"
mkdir -p "$folder"
rm -f "$folder"/{cmux_scan.v,chains.hex,stubs.v,files.f,sim.log}

# Write the stitched netlist from the database
echo "scan shift: writing the netlist of $database"
SCAN_DB=$database SCAN_NETLIST=$folder/cmux_scan.v $router tests/scan/write_netlist.tcl > "$folder/netlist.log" 2>&1 \
    || { tail -n 5 "$folder/netlist.log"; give_up "the router could not write the netlist"; }
[ -s "$folder/cmux_scan.v" ] || give_up "no netlist written"

# Damage a copy for the bad case
if [ -n "$edit" ]; then
    echo "scan shift: editing the netlist with $edit"
    sed -f "$edit" "$folder/cmux_scan.v" > "$folder/cmux_scan_edited.v" || give_up "the edit $edit failed"
    if cmp -s "$folder/cmux_scan.v" "$folder/cmux_scan_edited.v"; then
        give_up "the edit $edit matched nothing"
    fi
    mv "$folder/cmux_scan_edited.v" "$folder/cmux_scan.v"
fi

# Build cell models from the kit's Liberty files
# The kit's own Verilog models keep their flops in primitives that update in the active region,
# so a zero-delay shift through a clock tree can race. Liberty models update nonblocking.
echo "scan shift: building cell models from Liberty"
reads=""
for vt in RVT LVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        for lib in "$lib_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*; do
            [ -f "$lib" ] || give_up "no Liberty file for $group $vt in $lib_dir"
            reads="$reads read_liberty -ignore_miss_func $lib;"
        done
    done
done
yosys -q -p "$reads write_verilog -noattr $folder/cells_liberty.v" > "$folder/cells.log" 2>&1 \
    || { tail -n 5 "$folder/cells.log"; give_up "the cell models could not be built"; }
{ echo '`timescale 1ns/1ps'; cat "$folder/cells_liberty.v"; } > "$folder/cells.v"

# Trace the chains and write the table for the testbench
python3 tests/scan/scan_chains.py --netlist "$folder/cmux_scan.v" --chains "$chains" \
    --models "$folder/cells.v" sim/fakeram_256x64.v sim/fakeram7_256x34.v sim/fakeram_256x128.v \
    --table "$folder/chains.hex" --stubs "$folder/stubs.v" \
    || give_up "the chains could not be traced"

cat > "$folder/files.f" <<EOF
$folder/cells.v
$folder/stubs.v
sim/fakeram_256x64.v
sim/fakeram7_256x34.v
sim/fakeram_256x128.v
$folder/cmux_scan.v
tests/scan/scan_shift_tb.v
EOF

# Shift every chain at once
echo "scan shift: simulating, log in $folder/sim.log"
$simulator 2>&1 | tee "$folder/sim.log" | grep -v "warning:"
status=${PIPESTATUS[0]}
result=$(grep -E "^scan shift result: [0-9]+ passed, [0-9]+ failed" "$folder/sim.log" | tail -n 1)
[ -n "$result" ] || give_up "the simulation ended without a result"
passed=$(echo "$result" | awk '{ print $4 }')
failed=$(echo "$result" | awk '{ print $6 }')
if [ "$failed" -eq 0 ] && [ "$status" -ne 0 ]; then
    give_up "the simulator ended with status $status"
fi
finish "$passed" "$failed"
