#!/usr/bin/env python3
# Flat timing of the link edge

import argparse
import concurrent.futures
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "timing" / "flat_sta.tcl"
MODES = ["func", "shift", "capture", "mbist"]
# Name the parasitics of each corner as the sign-off runs do
CORNERS = {"slow": "SS", "fast": "FF"}
MAX_SESSIONS = 4
SUMMARY = re.compile(r"^FLAT (\S+) (\S+) (-?\d+\.\d{3}) (-?\d+\.\d{3}) (\d+)( \(estimate: [^()]+\))?$")
PRINTING = threading.Lock()
RUNNING = set()


def say(message):
    with PRINTING:
        print(message, flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Time irl_edge flat, with every tile linked from its netlist. "
                                     "Relative paths are taken from the project's root.")
    parser.add_argument("--top", default="build/signoff/irl_edge", help="sign-off output folder of the top")
    parser.add_argument("--tile", default="build/signoff/irl_tile", help="sign-off output folder of the tile")
    parser.add_argument("--top-netlist", help="top netlist, instead of the top folder's layout/final.v")
    parser.add_argument("--tile-netlist", help="tile netlist, instead of the tile folder's layout/final.v")
    parser.add_argument("--constraints", default="constraints/irl_edge", help="folder of the modes' SDC files")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--no-parasitics", action="store_true",
                        help="time without SPEF, as an estimate before the final layouts exist")
    parser.add_argument("--ideal-clocks", action="store_true",
                        help="keep the clocks ideal, as an estimate on a netlist without a clock tree")
    parser.add_argument("--out", default="build/flat_timing/run")
    parser.add_argument("--jobs", type=int, default=MAX_SESSIONS)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    return parser.parse_args()


def from_root(path):
    path = Path(os.path.expandvars(path))
    return path if path.is_absolute() else ROOT / path


def tcl_word(text):
    return "{" + str(text) + "}"


def session_inputs(args, corner):
    top = from_root(args.top)
    tile = from_root(args.tile)
    inputs = {
        "top_netlist": from_root(args.top_netlist) if args.top_netlist else top / "layout" / "final.v",
        "tile_netlist": from_root(args.tile_netlist) if args.tile_netlist else tile / "layout" / "final.v",
    }
    if not args.no_parasitics:
        inputs["top_spef"] = top / "parasitics" / f"{CORNERS[corner]}.spef"
        inputs["tile_spef"] = tile / "parasitics" / f"{CORNERS[corner]}.spef"
    return inputs


def write_session(args, mode, corner, folder):
    settings = dict(session_inputs(args, corner))
    settings.update({
        "mode": mode,
        "corner": corner,
        "sdc": from_root(args.constraints) / f"{mode}.sdc",
        "parasitics": 0 if args.no_parasitics else 1,
        "clocks": "ideal" if args.ideal_clocks else "propagated",
        "out": folder,
    })
    lines = [f"set flat({key}) {tcl_word(value)}" for key, value in settings.items()]
    lines.append(f"source {tcl_word(SCRIPT)}")
    session = folder / "session.tcl"
    session.write_text("\n".join(lines) + "\n")
    return session


# Use sta alone. OpenROAD keeps a hierarchy only with link_design -hier, which it marks as in development,
# and which linked one tile of eight on the small case.
def timing_tool():
    if shutil.which("sta"):
        return ["sta", "-no_splash", "-threads", "1", "-exit"]
    return None


def stop_session(process):
    try:
        os.killpg(process.pid, signal.SIGTERM)
        process.wait(timeout=30)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
    except ProcessLookupError:
        pass


# Stop the sessions when the driver is stopped, since each runs in a process group of its own
def stop_all(signal_number, frame):
    for process in list(RUNNING):
        stop_session(process)
    say(f"FLAT ERROR: stopped by signal {signal_number}")
    os._exit(1)


def run_session(tool, args, mode, corner):
    folder = from_root(args.out) / mode / corner
    folder.mkdir(parents=True, exist_ok=True)
    for stale in list(folder.glob("*.rpt")) + [folder / "summary.txt"]:
        stale.unlink(missing_ok=True)
    session = write_session(args, mode, corner, folder)
    log_path = folder / "sta.log"
    say(f"started {mode} {corner}: {log_path}")
    began = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(tool + [str(session)], cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        RUNNING.add(process)
        try:
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            stop_session(process)
            return mode, corner, "ERROR", f"timed out after {args.timeout} s, see {log_path}"
        finally:
            RUNNING.discard(process)
    seconds = time.monotonic() - began
    return (mode, corner) + judge(mode, corner, code, folder, log_path, seconds)


def judge(mode, corner, code, folder, log_path, seconds):
    log_text = log_path.read_text(errors="replace")
    errors = [line for line in log_text.splitlines() if line.startswith(("FLAT ERROR", "Error"))]
    if code not in (0, 2):
        reason = errors[-1] if errors else f"exit {code} with no error line"
        return "ERROR", f"{reason} (see {log_path})"
    summary_path = folder / "summary.txt"
    if not summary_path.is_file():
        return "ERROR", f"exit {code} without a summary, see {log_path}"
    line = summary_path.read_text().strip()
    match = SUMMARY.match(line)
    if not match or match.group(1) != mode or match.group(2) != corner:
        return "ERROR", f"unparsed summary '{line}' in {summary_path}"
    negative = float(match.group(3)) < 0 or float(match.group(4)) < 0
    if negative != (code == 2):
        return "ERROR", f"exit {code} disagrees with the summary '{line}'"
    return ("FAIL" if negative else "PASS"), f"{line}  [{seconds:.0f} s]"


def main():
    args = parse_arguments()
    unknown = [mode for mode in args.modes if mode not in MODES]
    if unknown:
        say(f"FLAT ERROR: unknown modes {unknown}; the modes are {MODES}")
        return 1
    if not 1 <= args.jobs <= MAX_SESSIONS:
        say(f"FLAT ERROR: --jobs must be 1 to {MAX_SESSIONS}")
        return 1

    # Check the tools and every input before starting a session
    tool = timing_tool()
    if tool is None:
        say("FLAT ERROR: OpenSTA (sta) is not on the PATH")
        return 1
    if not os.environ.get("FLOW_HOME"):
        say("FLAT ERROR: FLOW_HOME is not set, so the ASAP7 libraries can't be found")
        return 1
    missing = []
    for corner in args.corners:
        for key, path in session_inputs(args, corner).items():
            if not path.is_file():
                missing.append(f"{key} {path}")
    for mode in args.modes:
        sdc = from_root(args.constraints) / f"{mode}.sdc"
        if not sdc.is_file():
            missing.append(f"sdc {sdc}")
    if missing:
        for item in sorted(set(missing)):
            say(f"FLAT ERROR: missing {item}")
        return 1
    if args.no_parasitics or args.ideal_clocks:
        say("Note: this run is an estimate" + (", without parasitics" if args.no_parasitics else "")
            + (", with ideal clocks" if args.ideal_clocks else ""))

    # Run every mode and corner in a session of its own
    signal.signal(signal.SIGTERM, stop_all)
    signal.signal(signal.SIGINT, stop_all)
    out = from_root(args.out)
    out.mkdir(parents=True, exist_ok=True)
    say(f"timing {len(args.modes) * len(args.corners)} sessions with {tool[0]}, {args.jobs} at a time, into {out}")
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_session, tool, args, mode, corner)
                   for mode in args.modes for corner in args.corners]
        for future in concurrent.futures.as_completed(futures):
            mode, corner, verdict, detail = future.result()
            say(f"{verdict:5s} {mode} {corner}: {detail}")
            results.append((mode, corner, verdict, detail))

    # Summarise in mode and corner order
    results.sort(key=lambda result: (args.modes.index(result[0]), args.corners.index(result[1])))
    lines = [f"{verdict:5s} {detail}" if verdict != "ERROR" else f"ERROR {mode} {corner}: {detail}"
             for mode, corner, verdict, detail in results]
    passed = all(verdict == "PASS" for _, _, verdict, _ in results)
    estimate = " (estimate)" if args.no_parasitics or args.ideal_clocks else ""
    lines.append("FLAT TIMING " + ("PASS" if passed else "FAIL") + estimate)
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    say("")
    for line in lines:
        say(line)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
