#!/usr/bin/env bash
# scan_shift.sh NETLIST WORK: trace the chains, then shift through them in simulation
set -u
netlist=$1
work=$2
threads=${CHECK_THREADS:-4}
cell_library=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_libraries=$(ls $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_{1P_256x64,1P_64x64,2P_256x32}_c2_bm_bist_typ_1p20V_25C.lib)
mkdir -p "$work"

# cell models from Liberty, SRAMs as empty boxes
if [ ! -s "$work/cells.v" ] || [ ! -s "$work/srams.v" ]; then
    yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $cell_library; write_verilog -noattr $work/cells.v" || exit 1
    yosys -q -p "$(for lib in $sram_libraries; do echo "read_liberty -lib $lib;"; done) write_verilog -noattr -blackboxes $work/srams.v" || exit 1
fi

tclsh checks/scan_chains.tcl "$netlist" "$work/chains.svh" | tee "$work/trace.log"
traced=${PIPESTATUS[0]}

# The trace only supplies the lengths, so the simulation runs after a failed trace too.
# Port buffers may share their names with their nets, which Verilator refuses,
# so every instance gets a prefix.
sed -E 's/^(\s*)(sg13g2_\w+|RM_IHPSG13_\w+)(\s+)(\\?)/\1\2\3\4cell_/' "$netlist" > "$work/netlist.v"
rm -rf "$work/obj"
start=$SECONDS
verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --top-module scan_shift_tb -I"$work" -Mdir "$work/obj" \
    "$work/cells.v" checks/scan_cells.v "$work/srams.v" "$work/netlist.v" checks/scan_shift_tb.sv \
    > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }
echo "build: $((SECONDS - start)) s"
start=$SECONDS
"$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+1 | tee "$work/shift.log"
shifted=${PIPESTATUS[0]}
echo "shift: $((SECONDS - start)) s"

[ "$traced" -eq 0 ] && [ "$shifted" -eq 0 ] && grep -q "^SCAN SHIFT PASS" "$work/shift.log"
