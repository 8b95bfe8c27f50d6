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
