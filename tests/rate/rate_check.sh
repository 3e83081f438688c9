#!/usr/bin/env bash
# Usage: tests/rate/rate_check.sh ROOT OUT PLUSARG...
set -uo pipefail
figures="no figures"
verdict=""
trap '[ -n "$verdict" ] || echo "RATE CHECK FAIL $figures"' EXIT
root=$(cd "${1:?tree root}" && pwd) || exit 1
out=${2:?output folder}
shift 2
run="$*"
[[ " $run " == *" +segment_floor_pixels="* && " $run " == *" +segment_ceiling_gap="* ]] \
  || { echo "rate check: the run sets no segment floor and ceiling"; exit 1; }
mkdir -p "$out" && out=$(cd "$out" && pwd) || exit 1

# DESIGN AND BENCH
settings=$(python3 - "$root/designs/fbd_top.json" <<'END'
import json, shlex, sys

design = json.load(open(sys.argv[1]))
bench = design["bench"]
files = ["tb/models/*.sv"] + design["files"] + bench["files"]
print(f"sources=({' '.join(shlex.quote(name) for name in files)})")
print(f"includes=({' '.join(shlex.quote(name) for name in design.get('inc', []) + bench.get('inc', []))})")
print(f"bench_top={shlex.quote(bench['top'])}")
print(f"timescale={shlex.quote(bench.get('timescale') or '1ns/1ps')}")
print(f"period_ns={design['clocks'][0]['period_ns']}")
print(f"run_seconds={bench.get('seconds') or 40}")
END
) || exit 1
eval "$settings"
flags=(-I"$root")
for folder in "${includes[@]}"; do
  flags+=(-I"$root/$folder")
done

# BUILD
# The same Verilator settings as the Gray check, without its checker
rm -rf "$out/obj"
if ! (cd "$root" && nice -n 10 verilator --binary -j 2 --timing --timescale "$timescale" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1 OBJCACHE=" \
    --top-module "$bench_top" --Mdir "$out/obj" -o bench "${flags[@]}" ${sources[@]}) \
    > "$out/build.log" 2>&1; then
  grep -m 10 '%Error' "$out/build.log" || tail -n 10 "$out/build.log"
  echo "rate check: build failed, see $out/build.log"
  exit 1
fi

# RUN
log=$out/run.log
status=0
(cd "$root" && timeout "$run_seconds" nice -n 10 "$out/obj/bench" +verilator+seed+1 $run +period_ns="$period_ns") \
  > "$log" 2>&1 || status=$?
grep '^segment window:' "$log"
line=$(sed -n 's/^segment window: .*pixels_per_kcycle \([0-9]*\), superblock_cycles \([0-9]*\) .*/\1 \2/p' "$log")
if [ -n "$line" ]; then
  figures="pixels_per_kcycle ${line% *} superblock_cycles ${line#* }"
fi
if [ "$status" -eq 124 ]; then
  echo "rate check: timed out after $run_seconds s"
elif [ "$status" -ne 0 ]; then
  echo "rate check: exit status $status"
fi
grep -m 3 -E '%Error|Assertion failed|BENCH FAIL|^ERROR' "$log"

if [ "$status" -eq 0 ] && [ -n "$line" ] && grep -qx 'BENCH PASS' "$log"; then
  verdict=pass
  echo "RATE CHECK PASS $figures"
else
  verdict=fail
  echo "RATE CHECK FAIL $figures"
  exit 1
fi
