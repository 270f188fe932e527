#!/bin/sh
# Proves a layout netlist equal to the RTL in functional mode.
# Usage: tools/equiv.sh [--spares PATCH] OUT NETLIST HINTS RTL...
set -eu
spares=""
if [ "$1" = "--spares" ]; then
  spares=$(realpath "$2")
  shift 2
fi
out=$(realpath -m "$1")
netlist=$2
hints=$(realpath "$3")
shift 3
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

libs=""
for vt in LVT RVT SLVT; do
  libs="$libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
libs="$libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_128x64.lib"

rm -rf "$out"
mkdir -p "$out/in"

# reference without the scan outputs, which only the layout drives
lib_args=$(for lib in $libs; do printf ' --lib %s' "$lib"; done)
gatesyn ref --top mmu $lib_args --remove-port scan_out \
  --findings "$out/in/findings.txt" -o "$out/in/reference.v" "$@"

# netlist copy in which scan_out is an inner wire
# A spare flop that a metal-only ECO took over keeps its spare name, and the
# search then pairs nothing with it or with the registers that it feeds. The
# copy gives it the name of the register that the spare mapping says it
# holds, which has the same output polarity. A name only guides the search,
# and the proof does not rest on it.
python3 - "$netlist" "$out/in/netlist.v" "$spares" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
ports = [port.strip() for port in head[head.index("(") + 1:head.rindex(")")].split(",")]
if "scan_out" not in ports:
    sys.exit("the netlist has no port scan_out")
ports.remove("scan_out")
head = head[:head.index("(") + 1] + ",\n    ".join(ports) + ")"
body, count = re.subn(r"\boutput (\[7:0\] )?scan_out;", r"wire \1scan_out;", body, count=1)
if count != 1:
    sys.exit("the netlist declares no output scan_out")

if sys.argv[3]:
    taken = 0
    for line in open(sys.argv[3]):
        fields = line.split()
        if not fields or fields[0] != "spare":
            continue
        if len(fields) != 4:
            sys.exit(f"unread line of the spare mapping: {line.strip()}")
        spare, master, register = fields[1:]
        if not re.match(r"(SDF|DFF)", master):
            continue
        if re.search(r"\\" + re.escape(register) + r" ", body):
            sys.exit(f"{register} is in the netlist already")
        body, count = re.subn(r"(\b" + re.escape(master) + r"\s+)" + re.escape(spare) + r"(\s*\()",
                              lambda match: match.group(1) + "\\" + register + " " + match.group(2), body)
        if count != 1:
            sys.exit(f"spare flop {spare} ({master}) is not in the netlist")
        print(f"spare flop {spare} named {register}")
        taken += 1
    if taken == 0:
        sys.exit("the spare mapping names no spare flop")
open(sys.argv[2], "w").write(head + ";" + body)
PY

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'mmu'
verilog_design2_top: 'mmu'
liberty_files: [${lib_list%, }]
# Each key below that lets something off is named again in the verdict line.
# The netlist may power up in any state and has to act as the RTL does from
# some power-up, since most data registers have no reset.
mode: replace
golden_x: free
# The reference holds word-level cells.
coarse_cells: true
clock: ['clk', 'axi_clk']
# Functional mode only. The scan shift simulation covers the chains.
constants: {scan_en: 0}
# The pulse guard takes one clock. With clk and axi_clk the crossings are
# left to the sign-off crossing check.
control_rule: off
hints: ['$hints']
threads: ${EQUIV_THREADS:-8}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'equiv.log'
JOB

cd "$out"
eqcheck --config job.yaml
