#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${LANES3_BUILD:-build/lanes3}
rm -rf "$work"
mkdir -p "$work/rtl"

# RTL COPY AT THREE LANES
sources=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  cp "$file" "$work/rtl/"
  sources+=("$work/rtl/$(basename "$file")")
done
sed -i -E 's/localparam int LANES = [0-9]+;/localparam int LANES = 3;/' "$work/rtl/hortator_pkg.sv"
if ! grep -q 'localparam int LANES = 3;' "$work/rtl/hortator_pkg.sv"; then
  echo "lanes3: no LANES line in rtl/hortator_pkg.sv to set"
  exit 1
fi

# The clock gate wrapper instantiates a kit cell, which needs a simulation model here.
cat > "$work/icg_model.sv" <<'MODEL'
module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_latch;
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

# BUILD AND RUN
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 2 \
    --top-module hortator_tb -Mdir "$work/obj" -o sim \
    "${sources[@]}" "$work/icg_model.sv" tb/macros/*.sv tb/*.sv > "$work/build.log" 2>&1; then
  tail -30 "$work/build.log"
  echo "lanes3: build failed"
  exit 1
fi
status=0
"$work/obj/sim" +test=lanes3 +period_ns=0.889 > "$work/sim.log" 2>&1 || status=$?
grep -v '^- ' "$work/sim.log" | tail -20
last=$(grep -v '^- ' "$work/sim.log" | tail -1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] \
    || grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$work/sim.log"; then
  echo "lanes3: FAIL"
  exit 1
fi
echo "lanes3: PASS"
