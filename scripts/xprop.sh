#!/usr/bin/env bash
# Four-state simulation of bte_top in Icarus from minimum resets (tb/bte_xprop_tb.sv)
# Usage: scripts/xprop.sh [RTL_DIR=rtl] [OUT=build/xprop] [TIMEOUT=300]
set -euo pipefail
cd "$(dirname "$0")/.."

RTL_DIR=${RTL_DIR:-rtl}
OUT=${OUT:-${BUILD:-build}/xprop}
TIMEOUT=${TIMEOUT:-300}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell

# Outputs and the reset after whose release each is checked
# Control outputs are never unknown. Data outputs may be unknown only where
# the testbench marks it allowed: ahb_hrdata in the response to a read of a
# memory word or pending mark not written since power-up. Every output of
# bte_top must be listed here, and every one-bit or valid, ready or response
# output as control.
control_outputs=(
  "demod_handover_valid core_rst_n"
  "steer_valid steer_rst_n"
  "ahb_hreadyout ahb_hresetn"
  "ahb_hresp ahb_hresetn"
)
data_outputs=(
  "demod_handover_beam core_rst_n"
  "demod_handover_candidate core_rst_n"
  "steer_beam steer_rst_n"
  "steer_azimuth steer_rst_n"
  "steer_elevation steer_rst_n"
  "ahb_hrdata ahb_hresetn"
  "scan_out core_rst_n"
)

fail() {
  echo "XPROP FAIL: $*"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog is not installed"
[[ -d $RTL_DIR ]] || fail "no RTL directory $RTL_DIR"
for file in "$CELLS"/asap7sc7p5t_SEQ_RVT_*.v "$CELLS"/asap7sc7p5t_AO_RVT_*.v; do
  [[ -f $file ]] || fail "kit cell models missing: $file"
done
mkdir -p "$OUT"

# Sources from design.json, with rtl/ swapped for RTL_DIR
mapfile -t sources < <(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name)
' "$RTL_DIR")
for file in "${sources[@]}" "$RTL_DIR"/models/*.sv; do
  [[ -f $file ]] || fail "source $file is missing"
done

# Lists against the ports of bte_top
printf '%s\n' "${control_outputs[@]}" > "$OUT/control.txt"
printf '%s\n' "${data_outputs[@]}" > "$OUT/data.txt"
python3 - "$OUT" "${sources[@]}" <<'EOF' || fail "output lists do not match bte_top"
import re, sys
out, sources = sys.argv[1], sys.argv[2:]
header = None
for source in sources:
    match = re.search(r"\bmodule\s+bte_top\b.*?\)\s*;", open(source).read(), re.S)
    if match:
        header = re.sub(r"//[^\n]*|/\*.*?\*/", "", match.group(0), flags=re.S)
if header is None:
    sys.exit("module bte_top not found in the sources")
outputs = {}
for direction, width, name in re.findall(r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:signed\s*)?(\[[^\]]*\])?\s*(\w+)", header):
    if direction == "output":
        outputs[name] = width
if not outputs:
    sys.exit("no outputs found in the header of bte_top")
listed = {}
for kind in ("control", "data"):
    for line in open(f"{out}/{kind}.txt"):
        name, reset = line.split()
        if reset not in ("core_rst_n", "ahb_hresetn", "steer_rst_n"):
            sys.exit(f"{name}: unknown reset {reset}")
        listed[name] = (kind, reset)
faults = [f"{name} is listed but is not an output of bte_top" for name in listed if name not in outputs]
for name, width in outputs.items():
    if name not in listed:
        faults.append(f"output {name} of bte_top is not listed")
    elif listed[name][0] != "control" and (not width or re.search(r"_(valid|ready|readyout|resp)$", name)):
        faults.append(f"output {name} of bte_top must be listed as control")
for fault in faults:
    print(fault)
if faults:
    sys.exit(1)
with open(f"{out}/bte_xprop_outputs.svh", "w") as svh:
    svh.write("// Written by scripts/xprop.sh from its output lists\n")
    svh.write("task automatic check_outputs(input string clock);\n  edges_checked++;\n")
    domains = {"core_rst_n": "core", "ahb_hresetn": "ahb", "steer_rst_n": "steer"}
    for name, (kind, reset) in listed.items():
        domain = domains[reset]
        svh.write(f'  if ({domain}_released && $isunknown(dut.{name}))\n')
        svh.write(f'    report_unknown("{name}", "{kind}", "{reset}", {domain}_release_time, $sformatf("%b", dut.{name}), clock);\n')
    svh.write("endtask\n")
print(f"{len(outputs)} outputs of bte_top checked: " + " ".join(sorted(outputs)))
EOF

# Compile
# Icarus warns that it widens the sensitivity of always_comb blocks with
# constant selects and ignores the kit's conditional edge paths in specify
# blocks. Both are harmless here; any other message stops the check.
start=$SECONDS
compile_status=0
iverilog -g2012 -o "$OUT/bte_xprop.vvp" -s bte_xprop_tb -I "$RTL_DIR" -I "$OUT" \
  "${sources[@]}" "$RTL_DIR"/models/*.sv tb/bte_xprop_tb.sv \
  -l "$CELLS"/asap7sc7p5t_SEQ_RVT_*.v -l "$CELLS"/asap7sc7p5t_AO_RVT_*.v \
  > "$OUT/compile.log" 2>&1 || compile_status=$?
unexpected=$(grep -v -e 'sorry: constant selects in always_\* processes are not fully supported' \
  -e "^$CELLS/.*sorry: ifnone with an edge-sensitive path is not supported" "$OUT/compile.log" || true)
if [[ $compile_status -ne 0 || -n $unexpected ]]; then
  echo "$unexpected" | head -40
  fail "Icarus did not compile the design cleanly (status $compile_status, messages above, $OUT/compile.log)"
fi
echo "Compiled in $((SECONDS - start)) s"

# Simulate
start=$SECONDS
run_status=0
timeout "$TIMEOUT" vvp -n "$OUT/bte_xprop.vvp" > "$OUT/sim.log" 2>&1 || run_status=$?
grep -v -e '^VCD' "$OUT/sim.log" | tail -5
echo "Simulated in $((SECONDS - start)) s"
if [[ $run_status -eq 124 ]]; then
  fail "simulation timed out after $TIMEOUT s"
fi
if [[ $run_status -ne 0 ]]; then
  fail "vvp stopped with status $run_status"
fi
if grep -q -i -e '^VVP ERROR' -e 'internal error' -e '^ERROR' "$OUT/sim.log"; then
  fail "vvp reported an error: $(grep -m1 -i -e '^VVP ERROR' -e 'internal error' -e '^ERROR' "$OUT/sim.log")"
fi
if grep -q '^XPROP FAIL' "$OUT/sim.log"; then
  fail "$(grep -m1 '^XPROP FAIL' "$OUT/sim.log" | sed 's/^XPROP FAIL //')"
fi
if [[ $(grep -v '\$finish called' "$OUT/sim.log" | tail -1) != "XPROP PASS" ]]; then
  fail "the simulation ended without a verdict ($OUT/sim.log)"
fi
echo "XPROP PASS"
