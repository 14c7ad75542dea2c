#!/bin/bash
# build and run one unit testbench: tests/unit/run.sh NAME
set -euo pipefail
name=$1

# make unit passes the simulator as a command that takes the top, the sources and the plusargs
simulate=${UNIT_SIMULATE:?UNIT_SIMULATE is not set, run the benches through make unit}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=build/unit/$name
mkdir -p "$work"

packages="rtl/csi_pkg.sv rtl/csi_tables_pkg.sv"
behavioural_gate=tests/unit/clock_gate_model.sv
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
front="rtl/csi_clock_gate.sv rtl/csi_reset_sync.sv rtl/csi_sram_256x32.sv rtl/csi_sram_128x64.sv sim/fakeram7_256x32.sv sim/fakeram7_128x64.sv $kit_cells"
plusargs=""
run_folder=$root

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
    plusargs="+vectors=$root/$work/sequencer_vectors.hex" ;;
  sram_256x32) files="$front" ;;
  chan_store)  files="$front rtl/csi_chan_store.sv" ;;
  beam_proj)
    files="$front rtl/csi_cmac_lane.sv rtl/csi_beam_proj.sv"
    python3 tests/unit/csi_beam_proj_vectors.py "$work/proj_vectors.hex" 600
    run_folder=$root/$work ;;
  *) echo "unknown unit bench $name" >&2; exit 2 ;;
esac

sources=()
for file in $packages $files "tests/unit/csi_${name}_tb.sv"; do
  case $file in
    /*) sources+=("$file") ;;
    *)  sources+=("$root/$file") ;;
  esac
done

# the bench reads its vectors relative to the folder it runs in
log=$root/$work/run.log
(cd "$run_folder" && $simulate "csi_${name}_tb" "${sources[@]}" $plusargs) > "$log" 2>&1 || { tail -20 "$log"; exit 1; }
grep -iE "pass|fail" "$log" | tail -1
