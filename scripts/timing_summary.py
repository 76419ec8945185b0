# Timing summary by mode and corner
import glob
import os
import re
import shlex
import subprocess
import sys

MODES = ("func", "shift")
CORNER_NAMES = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SESSION_SECONDS = 900

# The grade ages cell delays only under the slow role, so hold at the slow
# corner runs under the fast role to leave the aging derate out.
SESSIONS = (
    ("slow", "slow", ("setup",)),
    ("slow", "fast", ("hold",)),
    ("fast", "fast", ("setup", "hold")),
)


def newest_database(level_dir):
    """Newest of the placed, clock tree and routed checkpoints."""
    found = [os.path.join(level_dir, f"{stage}.odb") for stage in ("place", "cts", "route")]
    found = [path for path in found if os.path.isfile(path)]
    return max(found, key=os.path.getmtime) if found else None


def extracted_spef(build, level, corner, database):
    """Newest extracted SPEF of the level and corner under build/, if newer than the database."""
    name = CORNER_NAMES[corner]
    found = [path for path in glob.glob(os.path.join(build, "**", "parasitics", f"{name}.spef"), recursive=True)
             if os.path.basename(os.path.dirname(os.path.dirname(path))).startswith(level)]
    if not found:
        return None, "no extracted SPEF under build/"
    newest = max(found, key=os.path.getmtime)
    if os.path.getmtime(newest) < os.path.getmtime(database):
        return None, f"{newest} is older than the database"
    return newest, newest


def main():
    level, level_dir = sys.argv[1], sys.argv[2]
    out_dir = sys.argv[3] if len(sys.argv) > 3 else level_dir
    build = os.path.dirname(os.path.normpath(level_dir))
    failures = []

    def fail(message):
        failures.append(message)
        print(f"timing-summary: FAIL {message}")

    database = newest_database(level_dir)
    if database is None:
        print(f"timing-summary: FAIL no database in {level_dir}")
        sys.exit(1)
    sdc_dir = os.environ.get("SUMMARY_SDC_DIR", "constraints")
    print(f"timing-summary: {level}, {database}, constraints from {sdc_dir}/")
    report_dir = os.path.join(out_dir, "timing_summary")
    os.makedirs(report_dir, exist_ok=True)
    command = shlex.split(os.environ.get("PNR_RUN", ""))
    if not command:
        print("timing-summary: FAIL PNR_RUN is not set")
        sys.exit(1)

    # Pick parasitics for each corner
    spefs = {}
    for corner in CORNER_NAMES:
        spefs[corner], note = extracted_spef(build, level, corner, database)
        print(f"timing-summary: {corner} parasitics: {note}")

    # One session for each mode, corner and grade role
    results = {}
    for mode in MODES:
        for corner, role, checks in SESSIONS:
            environment = dict(os.environ, STAGE_INPUT=database, SIGNOFF_ROLE=role, SIGNOFF_CORNER=corner,
                               SUMMARY_MODE=mode, SUMMARY_CORNER=corner, SUMMARY_CHECKS=" ".join(checks),
                               SUMMARY_DIR=report_dir)
            environment.pop("SUMMARY_SPEF", None)
            if spefs[corner]:
                environment["SUMMARY_SPEF"] = spefs[corner]
            log_path = os.path.join(report_dir, f"{mode}_{corner}_{role}.log")
            print(f"timing-summary: {mode} {corner} ({' '.join(checks)}), log {log_path}")
            try:
                with open(log_path, "w") as log:
                    status = subprocess.run(command + ["scripts/timing_summary.tcl"], env=environment, stdout=log,
                                            stderr=subprocess.STDOUT, timeout=SESSION_SECONDS).returncode
            except subprocess.TimeoutExpired:
                fail(f"{mode} {corner} ran past {SESSION_SECONDS} s")
                continue
            with open(log_path) as log:
                text = log.read()
            if status != 0:
                fail(f"{mode} {corner} session exit status {status}")
            for line in re.findall(r"^summary-result: (.*)$", text, re.M):
                found_mode, found_corner, check, worst, total, source = re.match(r"(\S+) (\S+) (\S+) (\S+) (\S+) \{(.*)\}", line).groups()
                results[(found_mode, found_corner, check)] = (float(worst), float(total), source, role)

    # Every mode and corner must have both checks
    rows = []
    for mode in MODES:
        for corner in CORNER_NAMES:
            for check in ("setup", "hold"):
                if (mode, corner, check) not in results:
                    fail(f"no {check} result for {mode} at {corner}")
                    continue
                worst, total, source, role = results[(mode, corner, check)]
                aged = "yes" if role == "slow" else "no"
                print(f"timing-summary: {mode:5} {corner:4} {check:5} WNS {worst:7.3f} ns  TNS {total:8.3f} ns  aged {aged:3}  {source}")
                if worst < 0:
                    fail(f"{check} in {mode} at {corner} misses by {-worst:.3f} ns")
                rows.append((mode, corner, check, aged, worst, total, source))

    # Table for the hand-off
    table_path = os.path.join(out_dir, "timing_summary.rst")
    with open(table_path, "w") as handle:
        title = f"Timing summary: {level}"
        handle.write(f"{title}\n{'=' * len(title)}\n\n")
        handle.write(f"Database ``{database}``. Setup carries the grade's end-of-life derate at the slow corner, "
                     "hold carries only the 5% OCV.\n\n")
        handle.write(".. list-table::\n   :header-rows: 1\n\n")
        header = ("Mode", "Corner", "Check", "Aging derate", "WNS (ns)", "TNS (ns)", "Parasitics")
        for row in [header] + [(m, c, k, a, f"{w:.3f}", f"{t:.3f}", s) for m, c, k, a, w, t, s in rows]:
            handle.write("   * - " + "\n     - ".join(row) + "\n")
        if failures:
            handle.write("\nFailures:\n\n" + "".join(f"- {message}\n" for message in failures))
    print(f"timing-summary: wrote {table_path}")

    if failures:
        print(f"timing-summary: FAIL {level}, {len(failures)} failures")
        sys.exit(1)
    print(f"timing-summary: PASS {level}, {len(rows)} checks met")


if __name__ == "__main__":
    main()
