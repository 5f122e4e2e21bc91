#!/usr/bin/env bash
# usage: scripts/glitch_power.sh [--window START_NS END_NS]
#   --window  take the activity over this span in place of the workload's
#             virus window (a sample, when the whole window takes too long)
set -euo pipefail
cd "$(dirname "$0")/.."

out=$(realpath -m "${OUT:-build/checks/glitch_power}")
odb=${ODB:-build/orfs/results/ihp-sg13g2/mozarkite_xic/eco/6_final.odb}
spef=${SPEF:-build/signoff/mozarkite_xic/parasitics/typ_1p20V_25C.spef}
limit=${TIMEOUT:-10800}
window=()
while [ $# -gt 0 ]; do
  case $1 in
    --window) window=("$2" "$3"); shift 3 ;;
    *) echo "usage: $0 [--window START_NS END_NS]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "GLITCH-POWER FAIL: $*"
  exit 1
}

took() {
  echo "GLITCH-POWER $1 took $(($(date +%s) - $2)) s"
}

[ -s "$odb" ] || fail "no database $odb"
[ -s "$spef" ] || fail "no parasitics $spef"
mkdir -p "$out"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period=$(python3 -c 'import json; print([c for c in json.load(open("design.json"))["clocks"] if c["port"] == "pix_clk"][0]["period_ns"])')
half_period=$(python3 -c "print($period / 2)")
# the pixel input's budget, which every other input's covers
input_delay=3.9

# netlist and typical delays
start=$(date +%s)
STEP=views ODB=$odb SPEF=$spef OUT=$out/views openroad -no_init -threads 2 -exit scripts/glitch_power.tcl \
  >"$out/views.log" 2>&1 || fail "netlist and SDF, see $out/views.log"
grep -q "^GLITCH-POWER written" "$out/views.log" || fail "netlist and SDF, see $out/views.log"
python3 scripts/glitch_sdf.py "$out/views/netlist.v" "$out/views/typical.sdf" "$out/views/icarus.sdf" \
  || fail "SDF for the simulator"
took "netlist and SDF" "$start"

# port stimulus of the workload run
start=$(date +%s)
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# shellcheck disable=SC2086
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir "$out/record" --binary --top-module mozarkite_xic_tb \
  -o bench --x-initial unique --x-assign unique -j 2 -Itests/glitch $rtl tests/models/cell_models.v \
  tests/models/sram_512x64_checked.v tb/mozarkite_xic_tb.sv tests/glitch/port_recorder.sv \
  >"$out/record.log" 2>&1 || fail "bench build, see $out/record.log"
"$out/record/bench" +verilator+seed+1 +test=workload +seed=1 +period_ns="$period" \
  +stimulus="$out/stimulus.txt" +responses="$out/responses.txt" >"$out/bench.log" 2>&1 \
  || fail "workload run, see $out/bench.log"
grep -q "^BENCH PASS" "$out/bench.log" || fail "workload run, see $out/bench.log"
if [ ${#window[@]} -eq 0 ]; then
  window=("$(awk '/^FIGURE virus_start_ns/ {print $3}' "$out/bench.log")"
          "$(awk '/^FIGURE virus_end_ns/ {print $3}' "$out/bench.log")")
fi
[ -n "${window[0]}" ] && [ -n "${window[1]}" ] || fail "no virus window in $out/bench.log"
echo "GLITCH-POWER window ${window[0]} to ${window[1]} ns"
took "workload run" "$start"

# Both simulations take the same netlist and stimulus. The zero-delay one
# gives flip-flop and latch outputs 10 ps, so that a register behind clock
# buffers does not sample its neighbour's new value.
sed -e 's/^\(\s*\)buf (\(Q\|Q_N\), /\1buf #0.01 (\2, /' "$cells/sg13g2_stdcell.v" >"$out/cells_zero.v"
design=("$out/views/netlist.v" "$cells/sg13g2_udp.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
iverilog -g2012 -DFUNCTIONAL -Itests/glitch -s replay_tb -o "$out/zero.vvp" tests/glitch/replay_tb.sv \
  "${design[@]}" "$out/cells_zero.v" >"$out/zero_compile.log" 2>&1 || fail "compilation, see $out/zero_compile.log"
# The macro's read delay is a module path only in the kit model's timing branch.
iverilog -g2012 -gspecify -ginterconnect -DTIMED -Itests/glitch -s replay_tb -o "$out/timed.vvp" \
  tests/glitch/replay_tb.sv "${design[@]}" "$cells/sg13g2_stdcell.v" >"$out/timed_compile.log" 2>&1 \
  || fail "compilation, see $out/timed_compile.log"

simulate() {
  local name=$1
  shift
  local status=0
  timeout "$limit" vvp -n "$out/$name.vvp" +stimulus="$out/stimulus.txt" +responses="$out/responses.txt" \
    +start_ns="${window[0]}" +end_ns="${window[1]}" +input_delay_ns=$input_delay +half_period_ns="$half_period" \
    +vcd="$out/$name.vcd" "$@" >"$out/$name.log" 2>&1 || status=$?
  echo "$status" >"$out/$name.status"
}

start=$(date +%s)
simulate zero &
simulate timed +sdf="$out/views/icarus.sdf" &
wait
took "simulations" "$start"
for name in zero timed; do
  status=$(cat "$out/$name.status")
  [ "$status" -eq 124 ] && fail "$name simulation timed out after $limit s, see $out/$name.log"
  [ "$status" -eq 0 ] || fail "$name simulation exit status $status, see $out/$name.log"
  grep -q "^REPLAY PASS" "$out/$name.log" || fail "$name simulation, see $out/$name.log"
  grep "^REPLAY compared" "$out/$name.log" | sed "s/^/$name: /"
done
[ "$(grep -a -c -E "SDF (ERROR|WARNING)|VPI error" "$out/timed.log")" -eq 0 ] || fail "SDF not read in full, see $out/timed.log"

# power from each activity
start=$(date +%s)
for name in zero timed; do
  STEP=power ODB=$odb SPEF=$spef VCD=$out/$name.vcd SCOPE=replay_tb/dut OUT=$out/${name}_power.txt \
    openroad -no_init -threads 1 -exit scripts/glitch_power.tcl >"$out/${name}_power.log" 2>&1 &
done
wait
took "power" "$start"
# Macro data outputs (bus pins) and a few clock buffers near the roots take
# no activity from the VCD, about 1.4% of the output pins.
for name in zero timed; do
  [ -s "$out/${name}_power.txt" ] || fail "$name power, see $out/${name}_power.log"
  line=$(grep "^GLITCH-POWER output pins" "$out/${name}_power.log") || fail "$name power, see $out/${name}_power.log"
  echo "$name: $line"
  read -r annotated missing < <(sed -E 's/.*VCD: ([0-9]+), not in it: ([0-9]+).*/\1 \2/' <<<"$line")
  [ $((missing * 50)) -le $((annotated + missing)) ] \
    || fail "$name: $missing of $((annotated + missing)) output pins have no activity from the VCD"
done

python3 - "$out" <<'PYTHON' | tee "$out/summary.txt"
import sys

folder = sys.argv[1]
power = {}
for name in ("zero", "timed"):
    with open(f"{folder}/{name}_power.txt") as stream:
        power[name] = {line.split()[0]: [float(value) for value in line.split()[1:]] for line in stream}
print(f"{'group':<14} {'zero-delay mW':>14} {'timed mW':>10} {'glitch mW':>10} {'share':>7}")
for group in ("sequential", "combinational", "clock", "macro", "total"):
    zero = 1e3 * power["zero"][group][3]
    timed = 1e3 * power["timed"][group][3]
    share = (timed - zero) / timed if timed else 0.0
    print(f"{group:<14} {zero:>14.2f} {timed:>10.2f} {timed - zero:>10.2f} {100 * share:>6.1f}%")

units = {}
for name in ("zero", "timed"):
    with open(f"{folder}/{name}_power_units.txt") as stream:
        for line in stream:
            unit, total = line.split()
            units.setdefault(unit, {})[name] = 1e3 * float(total)
print()
print(f"{'unit':<20} {'zero-delay mW':>14} {'timed mW':>10} {'glitch mW':>10}")
for unit, total in sorted(units.items(), key=lambda item: item[1]["zero"] - item[1]["timed"]):
    print(f"{unit:<20} {total['zero']:>14.2f} {total['timed']:>10.2f} {total['timed'] - total['zero']:>10.2f}")
PYTHON
