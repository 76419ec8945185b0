# Flat timing across the partition boundary
import os
import re
import shlex
import subprocess
import sys

from timing_summary import CORNER_NAMES, MODES, SESSIONS, SESSION_SECONDS, extracted_spef, newest_database

LEVELS = ("quadrant", "phasemeter")


def run(command, environment, log_path):
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS).returncode
    except subprocess.TimeoutExpired:
        return None, ""
    with open(log_path) as log:
        return status, log.read()


def level_environment(level, build):
    sram = os.environ[f"{level.upper()}_SRAMS"]
    return dict(os.environ, LEVEL=level, LEVEL_DIR=os.path.join(build, level), SRAM_MACROS=sram,
                SDC_FUNC=f"constraints/{level}.func.sdc")


def main():
    build, out_dir = sys.argv[1], sys.argv[2]
    os.makedirs(out_dir, exist_ok=True)
    command = shlex.split(os.environ.get("PNR_RUN", ""))
    failures = []
    estimated = False

    def fail(message):
        failures.append(message)
        print(f"flat-timing: FAIL {message}")

    if not command:
        fail("PNR_RUN is not set")
        sys.exit(1)

    # Netlist and parasitics of each level, from its newest database
    netlists = {}
    spefs = {}
    for level in LEVELS:
        level_dir = os.path.join(build, level)
        database = newest_database(level_dir)
        if database is None:
            fail(f"no database in {level_dir}")
            continue
        final = os.path.join(level_dir, "final", f"{level}.v")
        routed = database.endswith("route.odb")
        netlists[level] = final if routed and os.path.isfile(final) else None
        for corner in CORNER_NAMES:
            spefs[(level, corner)], note = extracted_spef(build, level, corner, database)
            print(f"flat-timing: {level} {corner} parasitics: {note}")
        if netlists[level] is None or None in (spefs[(level, corner)] for corner in CORNER_NAMES):
            level_out = os.path.join(out_dir, level)
            os.makedirs(level_out, exist_ok=True)
            environment = dict(level_environment(level, build), STAGE_INPUT=database, FLAT_DIR=level_out,
                               QUADRANT_VIEW_DIR=os.path.join(build, "quadrant", "views"))
            status, text = run(command + ["scripts/flat_parasitics.tcl"], environment, os.path.join(level_out, "parasitics.log"))
            if status != 0:
                fail(f"writing the netlist and parasitics of {database} failed")
                continue
            if netlists[level] is None:
                netlists[level] = os.path.join(level_out, f"{level}.v")
            for corner in CORNER_NAMES:
                if spefs[(level, corner)] is None:
                    spefs[(level, corner)] = os.path.join(level_out, f"{level}.spef")
            if not routed:
                estimated = True
                print(f"flat-timing: {level} has no extracted parasitics yet, using placement ESTIMATES from {database}")
            else:
                print(f"flat-timing: {level} extracted here from {database}, one RC model for both corners")
        print(f"flat-timing: {level} netlist {netlists[level]}")
    if failures:
        print("flat-timing: FAIL inputs missing")
        sys.exit(1)

    # One session for each mode, corner and grade role
    results = {}
    for mode in MODES:
        for corner, role, checks in SESSIONS:
            environment = dict(os.environ, SIGNOFF_ROLE=role, SIGNOFF_CORNER=corner, FLAT_MODE=mode, FLAT_CORNER=corner,
                               FLAT_CHECKS=" ".join(checks), FLAT_DIR=out_dir,
                               FLAT_TOP_NETLIST=netlists["phasemeter"], FLAT_PARTITION_NETLIST=netlists["quadrant"],
                               FLAT_TOP_SPEF=spefs[("phasemeter", corner)], FLAT_PARTITION_SPEF=spefs[("quadrant", corner)])
            log_path = os.path.join(out_dir, f"{mode}_{corner}_{role}.log")
            print(f"flat-timing: {mode} {corner} ({' '.join(checks)}), log {log_path}")
            status, text = run(command + ["scripts/flat_timing.tcl"], environment, log_path)
            if status is None:
                fail(f"{mode} {corner} ran past {SESSION_SECONDS} s")
                continue
            if status != 0:
                fail(f"{mode} {corner} session exit status {status}")
            for found in re.findall(r"^flat-result: (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
                results[found[:3]] = tuple(float(value) for value in found[3:])

    # Report every mode, corner and check
    label = " (ESTIMATE)" if estimated else ""
    for mode in MODES:
        for corner in CORNER_NAMES:
            for check in ("setup", "hold"):
                if (mode, corner, check) not in results:
                    fail(f"no {check} result for {mode} at {corner}")
                    continue
                worst, total, failing, design = results[(mode, corner, check)]
                print(f"flat-timing: {mode:5} {corner:4} {check:5} crossing WNS {worst:7.3f} ns  TNS {total:8.3f} ns  "
                      f"{int(failing)} failing endpoints  (whole design WNS {design:.3f} ns){label}")
                if worst < 0:
                    fail(f"{check} across the boundary in {mode} at {corner} misses by {-worst:.3f} ns")
    if estimated:
        print("flat-timing: these figures rest on estimated parasitics and are estimates")
    if failures:
        print(f"flat-timing: FAIL {len(failures)} failures")
        sys.exit(1)
    print(f"flat-timing: PASS, every path across the partition boundary meets setup and hold{label}")


if __name__ == "__main__":
    main()
