"""Build and run one unit testbench of the south band in the simulator."""

import os
import pathlib
import re
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
BUILD = ROOT / "build" / "south"
SRAM = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"

UNITS = [
    "rtl/liger_rfi_pkg.sv",
    "rtl/sram_1p_512x16.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/bin_reorder.sv",
    "rtl/log_fraction_table.sv",
    "rtl/log_power.sv",
    "rtl/south_frame_control.sv",
    "rtl/south_window.sv",
    "rtl/history_banks.sv",
    "rtl/flagger.sv",
]

MACROS = [
    "RM_IHPSG13_1P_512x16_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_512x16_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]


def judge_delay():
    """The south band's compare timing, as the top level sets it."""
    text = (ROOT / "rtl" / "liger_rfi.sv").read_text()
    return int(re.search(r"localparam int JUDGE_DELAY = (\d+);", text).group(1))


def median_latency():
    text = (ROOT / "rtl" / "liger_rfi_pkg.sv").read_text()
    return int(re.search(r"parameter int MEDIAN_LATENCY = (\d+);", text).group(1))


def boundary_delay():
    """Cycles from a frame's spectrum_start to the start of its judging, where snapshots are taken."""
    return judge_delay() - median_latency() - 8


def build(name, top, sources, include=(), parameters=None):
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    files = [str(ROOT / path) for path in UNITS] + [str(SRAM / macro) for macro in MACROS]
    files += [str(HERE / source) for source in sources]
    command = ["verilator", "--binary", "--timing", "-j", "1", "--build-jobs", "1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--assert",
               "--top-module", top, "--Mdir", str(folder / "obj"), "-o", top]
    command += [f"-I{path}" for path in include]
    command += [f"-G{key}={value}" for key, value in (parameters or {}).items()]
    subprocess.run(command + files, check=True, cwd=folder, stdout=subprocess.DEVNULL)
    return folder / "obj" / top


def run(binary, arguments):
    result = subprocess.run([str(binary)] + [f"+{key}={value}" for key, value in arguments.items()],
                            capture_output=True, text=True)
    if result.returncode != 0 or "%Error" in result.stdout or "%Error" in result.stderr:
        raise RuntimeError(f"{binary.name} failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return result.stdout
