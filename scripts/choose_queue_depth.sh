#!/usr/bin/env bash
# Queue depth by the specification's rule: for each depth, the partition's cell
# count from the flow's synthesis, the update rate of the workload run and of the
# hotspot run's rate frames, and the lowest rate of the scene sweep.
# Usage: scripts/choose_queue_depth.sh DEPTH[/CREDITS]... (results in build/depth/)
# CREDITS sets LANE_UPD_CREDITS for that point; without it the committed value stands.
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
work="$root/build/depth"
model="$work/sg13g2_slgcp_1.v"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$work"

# behavioural model of the clock gate for Verilator, outside the repository
cat > "$model" <<'VERILOG'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always @(CLK or GATE or SCE) if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
VERILOG

run_depth() {
  local point="$1"
  local depth="${point%/*}"
  local tree="$work/${point//\//_}"
  rm -rf "$tree"
  mkdir -p "$tree"
  cp -r "$root/rtl" "$root/flow" "$root/tb" "$root/tests" "$root/model" "$root/scripts" "$tree/"
  sed -i "s/localparam int UPDATE_QUEUE_DEPTH = [0-9]*;/localparam int UPDATE_QUEUE_DEPTH = $depth;/" "$tree/rtl/dbs_pkg.sv"
  if [ "$point" != "$depth" ]; then
    sed -i "s/localparam int LANE_UPD_CREDITS = [0-9]*;/localparam int LANE_UPD_CREDITS = ${point#*/};/" "$tree/rtl/dbs_pkg.sv"
  fi
  local credits
  credits=$(sed -n 's/.*localparam int LANE_UPD_CREDITS = \([0-9]*\);.*/\1/p' "$tree/rtl/dbs_pkg.sv")

  # synthesis as the flow does it
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$tree/flow/dbs_lane/config.mk" \
    PROJECT_ROOT="$tree" WORK_HOME="$tree/work" NUM_CORES=1 synth > "$tree/synth.log" 2>&1
  local netlist="$tree/work/results/ihp-sg13g2/dbs_lane/base/1_2_yosys.v"
  local all logic
  all=$(grep -cE '^\s*sg13g2_\w+\s' "$netlist")
  logic=$(grep -E '^\s*sg13g2_\w+\s' "$netlist" | grep -vcE '^\s*sg13g2_(buf_|tiehi|tielo)')

  # workload run
  (cd "$tree" && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module dbs_top_tb \
     -Mdir "$tree/obj" rtl/dbs_pkg.sv $(ls rtl/*.sv | grep -v dbs_pkg) tb/dbs_top_tb.sv "$model" \
     "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
     "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
     +define+FUNCTIONAL > "$tree/build.log" 2>&1)
  local rate verdict hotspot hotspot_verdict
  (cd "$tree" && ./obj/Vdbs_top_tb +test=workload +period_ns=8.333 > "$tree/workload.log" 2>&1) || true
  rate=$(awk '/FIGURE updates_per_cycle/ {print $3}' "$tree/workload.log")
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$tree/workload.log" | tail -1 | awk '{print $2}')

  # hotspot's rate frames are the compact four-radar scenes
  (cd "$tree" && ./obj/Vdbs_top_tb +test=hotspot +period_ns=8.333 > "$tree/hotspot.log" 2>&1) || true
  hotspot=$(awk '/^rate frame/ {printf "%s%.3f", sep, $4 / $6; sep = ","}' "$tree/hotspot.log")
  hotspot_verdict=$(grep -E '^BENCH (PASS|FAIL)' "$tree/hotspot.log" | tail -1 | awk '{print $2}')

  local sweep
  bash "$tree/scripts/rate_scenes.sh" --work "$tree/rate_scenes" > "$tree/rate_scenes.log" 2>&1 || true
  sweep=$(awk '/^lowest/ {print $2 "/" $4 "_below"}' "$tree/rate_scenes.log")

  echo "$depth $credits $all $logic ${rate:-none} ${verdict:-none} ${hotspot:-none} ${hotspot_verdict:-none} ${sweep:-none}" > "$tree/result.txt"
}

for depth in "$@"; do
  run_depth "$depth" &
done
wait
echo "depth credits synthesized_cells logic_cells workload verdict hotspot_rate_frames verdict sweep_lowest/below"
for point in "$@"; do
  cat "$work/${point//\//_}/result.txt"
done
