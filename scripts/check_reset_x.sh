#!/usr/bin/env bash
# Four-state reset check of pcu in Icarus Verilog
set -u
cd "$(dirname "$0")/.."

out=build/reset_x
mkdir -p "$out"

for tool in python3 iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "RESET CHECK FAIL: $tool is not on PATH"
    exit 1
  fi
done

# Sources
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/pcu.json"))["files"]))') || {
  echo "RESET CHECK FAIL: designs/pcu.json could not be read"
  exit 1
}

# Build
# Icarus answers some always_comb part selects with "sorry: constant selects", which only widens the sensitivity.
if ! iverilog -g2012 -o "$out/pcu_reset_tb.vvp" -s pcu_reset_tb $rtl \
     tb/models/fakeregfile_64x64.sv tb/models/ICGx1_ASAP7_75t_L.sv tb/pcu_reset_tb.sv > "$out/build.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/build.log" | tail -n 20
  echo "RESET CHECK FAIL: iverilog build failed, see $out/build.log"
  exit 1
fi

# Run
limit=300
timeout $limit vvp -n "$out/pcu_reset_tb.vvp" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
if [ $status -eq 124 ]; then
  echo "RESET CHECK FAIL: simulation timed out after $limit s"
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "RESET CHECK FAIL: simulation exited with status $status"
  exit 1
fi
if ! grep -q "^RESET CHECK PASS" "$out/run.log"; then
  echo "RESET CHECK FAIL: the run printed no PASS line"
  exit 1
fi
