#!/bin/bash
set -euo pipefail

usage() {
  echo "usage: $0 [-b enable|link] [-w folder] sar_channel NETLIST" >&2
  echo "       $0 [-b enable|link] [-w folder] ananas_sar NETLIST PARTITION_NETLIST" >&2
  echo "A netlist is Verilog or an OpenROAD database. -b breaks one chain, and the run must fail." >&2
  exit 2
}

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
threads=${THREADS:-4}

broken=""
work=""
while getopts "b:w:" option; do
  case $option in
    b) broken=$OPTARG ;;
    w) work=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))

level=${1:-}
netlist=${2:-}
partition_netlist=${3:-}
case $level in
  sar_channel) [[ -n $netlist ]] || usage ;;
  ananas_sar) [[ -n $netlist && -n $partition_netlist ]] || usage ;;
  *) usage ;;
esac
work=${work:-$root/build/scan_shift/$level${broken:+-$broken}}
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# netlists, written from the database where needed
to_verilog() {
  if [[ $1 == *.odb ]]; then
    printf 'read_db %s\nwrite_verilog %s\n' "$(realpath "$1")" "$2" > "$work/write_verilog.tcl"
    openroad -no_init -exit -threads "$threads" "$work/write_verilog.tcl" > "$work/write_verilog.log" 2>&1
  else
    cp "$1" "$2"
  fi
}

to_verilog "$netlist" "$work/$level.v"
if [[ -n $partition_netlist ]]; then
  to_verilog "$partition_netlist" "$work/sar_channel.v"
fi

# failure case, on the first scan flip-flop of the level's own netlist
case $broken in
  "") ;;
  enable) sed -i "0,/\.SE([^)]*)/s//.SE(1'b0)/" "$work/$level.v" ;;
  link) sed -i "0,/\.SI([^)]*)/s//.SI(1'b0)/" "$work/$level.v" ;;
  *) usage ;;
esac

# the kit's combinational models in every threshold flavour, with the
# sequential ones replaced by tests/cases/asap7_sequential.v
for flavour in R L SL; do
  for file in "$cells"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_RVT_TT_201020.v "$cells/empty.v" \
      "$root/tests/cases/asap7_sequential.v"; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file"
  done
done > "$work/cells.v"

# chains
sources=()
partition_table=()
if [[ -n $partition_netlist ]]; then
  python3 "$here/scan_chains.py" "$work/sar_channel.v" sar_channel --table "$work/sar_channel.json" \
    --testbench "$work" > "$work/sar_channel.chains"
  partition_table=(--partition "$work/sar_channel.json")
  sources=("$work/sar_channel.v" "$root/tb/models/fakeram_256x128.sv")
fi
python3 "$here/scan_chains.py" "$work/$level.v" "$level" "${partition_table[@]}" --table "$work/$level.json" \
  --testbench "$work" | tee "$work/$level.chains"

# simulation
# scan_mode and scan_en are constants, so Verilator drops the functional logic
# of every flip-flop whose SE pin is on scan_en. --flatten lets that reach into
# the four partitions, and halves the build of the top.
verilator --binary --timing --flatten -j "$threads" --build-jobs "$threads" -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module scan_shift_tb -I"$work" -Mdir "$work/obj" \
  "$here/scan_shift_tb.sv" "$work/cells.v" "$work/$level.v" "${sources[@]}" > "$work/verilator.log" 2>&1 \
  || { tail -20 "$work/verilator.log"; echo "scan_shift: $level does not build" >&2; exit 1; }
"$work/obj/Vscan_shift_tb" | tee "$work/simulation.log"
grep -q "SCAN SHIFT PASS" "$work/simulation.log"
echo "scan_shift: $level passed in $((SECONDS - start)) s"
