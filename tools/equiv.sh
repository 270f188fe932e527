#!/bin/sh
# Proves a layout netlist equal to the RTL in functional mode.
# Usage: tools/equiv.sh OUT NETLIST HINTS RTL...
set -eu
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
python3 - "$netlist" "$out/in/netlist.v" <<'PY'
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
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'axi_clk']
constants: {scan_en: 0}
control_rule: off
hints: ['$hints']
threads: 8
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'equiv.log'
JOB

cd "$out"
eqcheck --config job.yaml
