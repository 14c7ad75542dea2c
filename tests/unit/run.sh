#!/bin/bash
# build and run one unit testbench: tests/unit/run.sh NAME [THREADS]
set -euo pipefail
name=$1
threads=${2:-2}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=build/unit/$name
mkdir -p "$work"

packages="rtl/csi_pkg.sv rtl/csi_tables_pkg.sv"
behavioural_gate=tests/unit/clock_gate_model.sv
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
front="rtl/csi_clock_gate.sv rtl/csi_reset_sync.sv rtl/csi_sram_256x32.sv rtl/csi_sram_128x64.sv sim/fakeram7_256x32.sv sim/fakeram7_128x64.sv $kit_cells"
plusargs=""

case $name in
  rsqrt)      files="$behavioural_gate rtl/csi_rsqrt.sv" ;;
  log2)       files="$behavioural_gate rtl/csi_log2.sv" ;;
  gram)       files="$behavioural_gate rtl/csi_gram.sv" ;;
  tri_update) files="$behavioural_gate rtl/csi_rsqrt.sv rtl/csi_tri_update.sv" ;;
  scorer)     files="$behavioural_gate rtl/csi_log2.sv rtl/csi_scorer.sv" ;;
  ranker)     files="$behavioural_gate rtl/csi_ranker.sv" ;;
  report_tx)  files="$behavioural_gate rtl/csi_reset_sync.sv rtl/csi_report_tx.sv" ;;
  regs)       files="$behavioural_gate rtl/csi_reset_sync.sv rtl/csi_regs.sv" ;;
  sequencer)
    files="$behavioural_gate rtl/csi_sequencer.sv"
    python3 tests/unit/csi_sequencer_vectors.py "$work/sequencer_vectors.hex"
    plusargs="+vectors=$work/sequencer_vectors.hex" ;;
  sram_256x32) files="$front" ;;
  chan_store)  files="$front rtl/csi_chan_store.sv" ;;
  beam_proj)   files="$front rtl/csi_cmac_lane.sv rtl/csi_beam_proj.sv" ;;
  *) echo "unknown unit bench $name" >&2; exit 2 ;;
esac

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
  --Mdir "$work/obj" --top-module "csi_${name}_tb" $packages $files "tests/unit/csi_${name}_tb.sv" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

if [ "$name" = beam_proj ]; then
  python3 tests/unit/csi_beam_proj_vectors.py "$work/proj_vectors.hex" 600
  cd "$work"
  "./obj/Vcsi_${name}_tb" $plusargs > run.log 2>&1 || { tail -20 run.log; exit 1; }
  grep -iE "pass|fail" run.log | tail -1
else
  "$work/obj/Vcsi_${name}_tb" $plusargs > "$work/run.log" 2>&1 || { tail -20 "$work/run.log"; exit 1; }
  grep -iE "pass|fail" "$work/run.log" | tail -1
fi
