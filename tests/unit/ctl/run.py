#!/usr/bin/env python3
# Control and test unit benches

import argparse
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
BUILD = ROOT / "build" / "unit_ctl"

LINT = {
    "irl_ring_master": ["rtl/irl_pkg.sv", "rtl/lib/irl_sync.sv", "rtl/top/irl_ring_master.sv"],
    "irl_tap": ["rtl/lib/irl_sync.sv", "rtl/top/irl_tap.sv"],
    "irl_mbist": ["rtl/lib/irl_sync.sv", "rtl/top/irl_mbist.sv"],
    "irl_retry_ram": ["tb/irl_mem_fault_pkg.sv", "models/fakeregfile_64x64.sv", "rtl/top/irl_retry_ram.sv"],
}

BENCHES = {
    "tb_ring_master": ["rtl/irl_pkg.sv", "rtl/lib/irl_sync.sv", "rtl/lib/irl_reset_sync.sv",
                       "rtl/top/irl_ring_master.sv", "tests/unit/ctl/tb_ring_master.sv"],
    "tb_tap": ["rtl/lib/irl_sync.sv", "rtl/top/irl_tap.sv", "tests/unit/ctl/tb_tap.sv"],
    "tb_mbist": ["tb/irl_mem_fault_pkg.sv", "models/fakeregfile_64x64.sv", "rtl/lib/irl_sync.sv",
                 "rtl/lib/irl_reset_sync.sv", "rtl/top/irl_tap.sv", "rtl/top/irl_mbist.sv",
                 "rtl/top/irl_retry_ram.sv", "tests/unit/ctl/tb_mbist.sv"],
}

TIMEOUT = 120


def run(command, log):
    """Run a command, keep its output in log, and return (ok, output)."""
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        log.write_text(f"timed out after {TIMEOUT} s\n")
        return False, f"timed out after {TIMEOUT} s"
    output = result.stdout + result.stderr
    log.write_text(output)
    return result.returncode == 0, output


def lint(module, files):
    log = BUILD / f"lint_{module}.log"
    command = ["verilator", "--lint-only", "-Wall", str(HERE / "lint.vlt"), *files, "--top-module", module]
    ok, output = run(command, log)
    return ok and "%Warning" not in output and "%Error" not in output


def bench_passed(name, ok, output):
    return ok and f"PASS {name}" in output and "ERROR" not in output


def verilator(name, files, jobs, plusargs):
    obj = BUILD / name
    build_log = BUILD / f"{name}_verilator_build.log"
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ps/1ps",
               "-Wno-INITIALDLY", "-CFLAGS", "-O0", *files, "--top-module", name, "-Mdir", str(obj), "-o", name]
    ok, _ = run(command, build_log)
    if not ok:
        print(f"  build failed, see {build_log}")
        return False
    ok, output = run([str(obj / name), *plusargs], BUILD / f"{name}_verilator{log_suffix(plusargs)}.log")
    return bench_passed(name, ok, output)


def log_suffix(plusargs):
    return "_wrong" if plusargs else ""


def icarus(name, files, plusargs):
    timescale = BUILD / "timescale.sv"
    timescale.write_text("`timescale 1ps/1ps\n")
    image = BUILD / f"{name}.vvp"
    build_log = BUILD / f"{name}_icarus_build.log"
    ok, _ = run(["iverilog", "-g2012", "-o", str(image), "-s", name, str(timescale), *files], build_log)
    if not ok:
        print(f"  build failed, see {build_log}")
        return False
    ok, output = run(["vvp", "-n", str(image), *plusargs], BUILD / f"{name}_icarus{log_suffix(plusargs)}.log")
    return bench_passed(name, ok, output)


def main():
    global BUILD
    parser = argparse.ArgumentParser(description="Lint the control and test modules and run their unit benches.")
    parser.add_argument("benches", nargs="*", help=f"benches to run, from {', '.join(BENCHES)} (default: all)")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs for Verilator")
    parser.add_argument("--wrong", action="store_true", help="run each bench with one wrong expectation; each must fail")
    parser.add_argument("--out", type=pathlib.Path, help=f"build and log folder (default: {BUILD.relative_to(ROOT)})")
    args = parser.parse_args()
    if args.out:
        BUILD = args.out.resolve()
    benches = args.benches or list(BENCHES)
    unknown = [name for name in benches if name not in BENCHES]
    if unknown:
        parser.error(f"unknown bench {', '.join(unknown)}")
    plusargs = ["+wrong"] if args.wrong else []

    failures = 0
    for tool in ("verilator", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"FAIL {tool} not found")
            failures += 1
    if failures:
        return 1
    BUILD.mkdir(parents=True, exist_ok=True)

    for module, files in LINT.items():
        ok = lint(module, files)
        print(f"lint {module}: {'clean' if ok else 'FAIL'}", flush=True)
        failures += not ok

    for name in benches:
        for simulator in ("verilator", "icarus"):
            started = time.monotonic()
            if simulator == "verilator":
                passed = verilator(name, BENCHES[name], args.jobs, plusargs)
            else:
                passed = icarus(name, BENCHES[name], plusargs)
            seconds = time.monotonic() - started
            if args.wrong:
                ok = not passed
                verdict = "failed as it must" if ok else "FAIL: passed with a wrong expectation"
            else:
                ok = passed
                verdict = "PASS" if ok else "FAIL"
            print(f"{simulator} {name}: {verdict} ({seconds:.1f} s, log in {BUILD})", flush=True)
            failures += not ok

    print(f"{'PASS' if failures == 0 else 'FAIL'}: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
