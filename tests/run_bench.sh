#!/bin/sh
# Usage: tests/run_bench.sh [RUN ...], with RUN named as in the summary (test=random,seed=2).
# COMPARE_DEPTH=32 builds the RTL and the testbench at that depth, in a folder of its own.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/tb/bench
depth=${COMPARE_DEPTH:-}
parameters=
if [ -n "$depth" ]; then
  out=build/tb/bench_depth$depth
  parameters=-DBENCH_COMPARE_DEPTH=$depth
fi
threads=${BENCH_THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

mkdir -p "$out"
python3 - "$out" <<'EOF'
import json, sys
design = json.load(open("design.json"))
bench = design["bench"]
out = sys.argv[1]
period = design["clocks"][0]["period_ns"]
with open(f"{out}/sources.f", "w") as listing:
    for path in design["files"] + bench["files"]:
        listing.write(path + "\n")
with open(f"{out}/runs.txt", "w") as runs:
    for entry in bench["plusargs"]:
        words = entry.split()
        name = ",".join(word[1:] for word in words)
        runs.write(f"{name} {' '.join(words)} +period_ns={period:g}\n")
with open(f"{out}/macros.txt", "w") as macros:
    macros.write("\n".join(design.get("macros") or []) + "\n")
with open(f"{out}/top.txt", "w") as top:
    top.write(bench["top"] + "\n")
EOF

# KIT MODELS
# The cell models time their inputs through specify blocks, which Verilator drops,
# so the delayed copies of the pins are tied to the pins in a run-time copy.
cells=$(grep -ho 'sg13g2_[a-z0-9_]*' $(grep '^rtl/' "$out/sources.f") | sort -u)
python3 - "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$out/kit_cells.v" $cells <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
wanted = set(sys.argv[3:])
parts = ["`timescale 1ns/10ps"]
for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, re.S | re.M):
    if match[1] not in wanted:
        continue
    body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", match[0], flags=re.S)
    ties = "".join(f"\n  assign delayed_{pin} = {pin};" for pin in sorted(set(re.findall(r"\bdelayed_(\w+)", body))))
    parts.append(body.replace("endmodule", ties + "\nendmodule"))
    wanted.discard(match[1])
if wanted:
    sys.exit("no kit model for " + " ".join(sorted(wanted)))
open(sys.argv[2], "w").write("\n".join(parts) + "\n")
EOF

models="$out/kit_cells.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
for macro in $(cat "$out/macros.txt"); do
  models="$models $kit/sg13g2_sram/verilog/$macro.v"
done
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# BUILD
verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -Wno-MODDUP -DFUNCTIONAL --x-initial unique --x-assign unique \
  --top-module "$(cat "$out/top.txt")" -Itb -Irtl --Mdir "$out/obj" -o bench $parameters \
  $models $(cat "$out/sources.f") > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
make -s -C "$out/obj" -f "V$(cat "$out/top.txt").mk" -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 \
  >> "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

# RUNS
failed=0
while read -r name args; do
  if [ $# -gt 0 ]; then
    case " $* " in
      *" $name "*) ;;
      *) continue ;;
    esac
  fi
  log="$out/run.$name.log"
  start=$(date +%s.%N)
  "$out/obj/bench" +verilator+seed+1 $args > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v '^FIGURE \|^- \|^$' "$log" | tail -1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    printf '%-22s pass  %6.1f s\n' "$name" "$seconds"
  else
    printf '%-22s FAIL  %6.1f s  %s\n' "$name" "$seconds" "$(grep -m1 'BENCH FAIL\|%Error' "$log" || echo "$verdict")"
    failed=1
  fi
  grep '^FIGURE ' "$log" | sed 's/^/    /' || true
done < "$out/runs.txt"
exit $failed
