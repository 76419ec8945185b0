# Flat timing across the partition boundary
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

from timing_summary import (CHECKS, CORNER_NAMES, MODES, SESSIONS, SESSION_SECONDS, Unread, check_figures,
                            constraint_figures, extracted_spef, newest_database)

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


def handoff_inputs(handoff):
    """Netlist and SPEF of each level as handed over."""
    netlists = {level: os.path.join(handoff, level, f"{level}.v") for level in LEVELS}
    spefs = {(level, corner): os.path.join(handoff, level, f"{level}_{corner}.spef")
             for level in LEVELS for corner in CORNER_NAMES}
    missing = [path for path in list(netlists.values()) + list(spefs.values()) if not os.path.isfile(path)]
    return netlists, spefs, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("out_dir")
    parser.add_argument("--handoff", help="hand-off folder: its netlists, SPEFs and the top's SDCs")
    parser.add_argument("--results", help="JSON file of the figures, for the timing summary")
    arguments = parser.parse_args()
    build, out_dir = arguments.build, arguments.out_dir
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

    # Netlist and parasitics of each level, as handed over or from its newest database
    sdc_dir = os.environ.get("FLAT_SDC_DIR", "constraints")
    if arguments.handoff:
        netlists, spefs, missing = handoff_inputs(arguments.handoff)
        for path in missing:
            fail(f"{path} is missing")
        sdc_dir = os.environ.get("FLAT_SDC_DIR", os.path.join(arguments.handoff, "phasemeter"))
        print(f"flat-timing: netlists and parasitics of {arguments.handoff}, constraints of {sdc_dir}")
    else:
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
    settings = []
    for mode in MODES:
        for corner, role, checks in SESSIONS:
            environment = dict(os.environ, SIGNOFF_ROLE=role, SIGNOFF_CORNER=corner, FLAT_MODE=mode, FLAT_CORNER=corner,
                               FLAT_CHECKS=" ".join(checks), FLAT_DIR=out_dir,
                               FLAT_TOP_NETLIST=netlists["phasemeter"], FLAT_PARTITION_NETLIST=netlists["quadrant"],
                               FLAT_TOP_SPEF=spefs[("phasemeter", corner)], FLAT_PARTITION_SPEF=spefs[("quadrant", corner)],
                               FLAT_SDC_DIR=sdc_dir)
            log_path = os.path.join(out_dir, f"{mode}_{corner}_{role}.log")
            print(f"flat-timing: {mode} {corner} ({' '.join(checks)}), log {log_path}")
            status, text = run(command + ["scripts/flat_timing.tcl"], environment, log_path)
            if status is None:
                fail(f"{mode} {corner} ran past {SESSION_SECONDS} s")
                continue
            if status != 0:
                fail(f"{mode} {corner} session exit status {status}")
                continue
            try:
                setting = constraint_figures(os.path.join(out_dir, f"{mode}_{corner}_{role}.sdc"))
            except Unread as error:
                fail(str(error))
                continue
            setting.update(mode=mode, corner=corner, aged=role == "slow",
                           parasitics=f"SPEF {os.path.basename(spefs[('phasemeter', corner)])}, "
                                      f"{os.path.basename(spefs[('quadrant', corner)])}")
            settings.append(setting)
            for found_mode, found_corner, check, design in re.findall(r"^flat-result: (\S+) (\S+) (\S+) (\S+)$", text, re.M):
                try:
                    figures = check_figures(os.path.join(out_dir, f"{mode}_{corner}_{check}"))
                except Unread as error:
                    fail(str(error))
                    continue
                results[(found_mode, found_corner, check)] = dict(figures, mode=mode, corner=corner, check=check,
                                                                  aged=role == "slow", design_wns=float(design))

    # Report every mode, corner and check
    label = " (ESTIMATE)" if estimated else ""
    rows = []
    for mode in MODES:
        for corner in CORNER_NAMES:
            for check in CHECKS:
                if (mode, corner, check) not in results:
                    fail(f"no {check} result for {mode} at {corner}")
                    continue
                row = results[(mode, corner, check)]
                rows.append(row)
                print(f"flat-timing: {mode:5} {corner:4} {check:5} crossing WNS {row['wns']:7.3f} ns  TNS {row['tns']:8.3f} ns  "
                      f"{row['failing']} failing endpoints  worst {row['startpoint']} -> {row['endpoint']}  "
                      f"(whole design WNS {row['design_wns']:.3f} ns){label}")
                if row["wns"] < 0 or row["failing"]:
                    fail(f"{check} across the boundary in {mode} at {corner} misses by {-row['wns']:.3f} ns "
                         f"at {row['failing']} endpoints")
    if estimated:
        print("flat-timing: these figures rest on estimated parasitics and are estimates")

    # Figures for the timing summary
    if arguments.results:
        lines = [f"Paths through a pin of the four partitions, timed flat with the netlists ``{netlists['phasemeter']}`` "
                 f"and ``{netlists['quadrant']}``, the partition's parasitics for each instance, and the top's "
                 f"constraints of ``{sdc_dir}``."]
        with open(arguments.results, "w") as handle:
            json.dump({"rows": rows, "failures": failures, "lines": lines, "settings": settings}, handle, indent=1)
        print(f"flat-timing: wrote {arguments.results}")

    if failures:
        print(f"flat-timing: FAIL {len(failures)} failures")
        sys.exit(1)
    print(f"flat-timing: PASS, every path across the partition boundary meets setup and hold{label}")


if __name__ == "__main__":
    main()
