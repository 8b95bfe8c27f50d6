#!/usr/bin/env bash
# Grebe-BTC smoke test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${SMOKE_BUILD:-$root/build/control/smoke}
jobs=${SMOKE_JOBS:-4}
mkdir -p "$build"

echo "smoke: vectors from the model"
python3 "$root/tests/smoke/make_vectors.py" "$build"

echo "smoke: building"
sources=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
(cd "$root" && verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  --top-module smoke_tb --Mdir "$build/obj" -o smoke \
  tests/smoke/icg_model.sv tb/models/fakeregfile_128x64.sv $sources tests/smoke/smoke_tb.sv) \
  >"$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  echo "smoke: build failed"
  exit 1
}

echo "smoke: running"
"$build/obj/smoke" +vectors="$build" | tee "$build/run.log"
grep -q "^SMOKE PASS" "$build/run.log"

# Check that a wrong expected beat is caught
echo "smoke: fault self-test"
mkdir -p "$build/fault"
cp "$build/beats.hex" "$build/counters.hex" "$build/fault/"
awk 'NR == 10 { $0 = substr($0, 1, 16) (substr($0, 17, 1) == "0" ? "1" : "0") }; { print }' \
  "$build/expect.hex" >"$build/fault/expect.hex"
if "$build/obj/smoke" +vectors="$build/fault" >"$build/fault/run.log" 2>&1 \
   && grep -q "^SMOKE PASS" "$build/fault/run.log"; then
  echo "smoke: a corrupted expected beat passed"
  exit 1
fi
echo "smoke: corrupted expected beat caught"
echo "SMOKE PASS"
