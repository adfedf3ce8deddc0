#!/usr/bin/env bash
# builds the testbench with Verilator and runs every entry of the design's bench list
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/sim
mkdir -p "$out"

mapfile -t files < <(python3 -c 'import json; d = json.load(open("designs/mesquite_sgf.json")); print("\n".join(d["files"] + d["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; d = json.load(open("designs/mesquite_sgf.json")); print("\n".join(d["bench"]["plusargs"]))')

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert --top-module sgf_tb -j 4 \
  --Mdir "$out/obj" -o sgf_tb "${files[@]}" tb/models/*.v >"$out/build.log" 2>&1 || {
  tail -n 30 "$out/build.log"
  echo "sim: build failed"
  exit 1
}

passed=0
failed=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/+//g; s/ /,/g')
  log="$out/$name.log"
  # shellcheck disable=SC2086
  timeout 120 "$out/obj/sgf_tb" $args +period_ns=1.25 >"$log" 2>&1
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name: $last"
  fi
  grep -h '^FIGURE ' "$log" | sed 's/^/      /'
done
echo "sim: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
