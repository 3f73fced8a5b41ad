# ============================================================================
# gate_sim.py : file list and run of a netlist simulation
# ============================================================================
import os
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MODELS = [
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
SIMULATE = os.path.join(ROOT, "tools", "netlist_sim.sh")


def missing(netlists, benches):
    """Inputs of a run that do not exist."""
    paths = [SIMULATE, *MODELS, *netlists, *(os.path.join(ROOT, b) for b in benches)]
    return [path for path in paths if not os.path.exists(path)]


def simulate(work, netlists, benches, plusargs, seed):
    """Runs the bench top tb on the netlists; returns the exit code and the log."""
    os.makedirs(work, exist_ok=True)
    files = os.path.join(work, "files.f")
    with open(files, "w") as handle:
        handle.write("+define+FUNCTIONAL\n")
        for path in [*MODELS, *(os.path.abspath(n) for n in netlists), *(os.path.join(ROOT, b) for b in benches)]:
            handle.write(path + "\n")
        for name, value in plusargs.items():
            handle.write(f"+{name}={value}\n")
    log = os.path.join(work, "simulation.log")
    status = subprocess.run([SIMULATE, files, "tb", str(seed), log]).returncode
    return status, log
