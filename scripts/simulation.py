import os
import re
import signal
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIMULATOR = os.environ.get("SIM", str(ROOT / "tools/sim.sh"))
KIT_MODELS = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "empty.v",
]
MACRO_MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_128x64.sv"]


def kit_models(names=KIT_MODELS):
    folder = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/verilog/stdcell"
    return [folder / name for name in names]


def missing(paths):
    return [str(path) for path in paths if not Path(ROOT, path).is_file()]


def netlist_copy(source, target):
    # The kit has models of its RVT cells only. The LVT and SLVT cells have
    # the same function, so a copy of the netlist names the RVT ones.
    text = Path(source).read_text()
    Path(target).write_text(re.sub(r"^(\s*\w+_ASAP7_75t_)(?:L|SL)(?=\s)", r"\1R", text, flags=re.M))


def simulate(files, top, plusargs, log, timeout):
    """Runs one simulation and returns its exit code, None after a time-out, and its output."""
    log = Path(log)
    listing = log.with_suffix(".f")
    listing.write_text("".join(f"{Path(ROOT, path)}\n" for path in files))
    with open(log, "w") as output:
        process = subprocess.Popen([SIMULATOR, str(listing), top, *plusargs], cwd=ROOT,
                                   stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    return code, log.read_text(errors="replace")
