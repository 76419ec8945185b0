# Timing summary by mode and corner
import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys

MODES = ("func", "shift")
CHECKS = ("setup", "hold")
CORNER_NAMES = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SESSION_SECONDS = 900

# The grade ages cell delays only under the slow role, so hold at the slow
# corner runs under the fast role to leave the aging derate out.
SESSIONS = (
    ("slow", "slow", ("setup",)),
    ("slow", "fast", ("hold",)),
    ("fast", "fast", ("setup", "hold")),
)

END_LINE = re.compile(r"^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$")
END_HEADERS = re.compile(r"^((max|min)_delay/(setup|hold) group \S+|Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+|No paths found\.)$")


class Unread(Exception):
    pass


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


def read_text(path):
    if not os.path.isfile(path):
        raise Unread(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def worst_path(path):
    """Slack, startpoint and endpoint of the first path of a report sorted by slack."""
    text = read_text(path)
    if text.strip() == "No paths found.":
        return None
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", text, re.M)
    if not (start and end and slack):
        raise Unread(f"no worst path read from {path}")
    return float(slack.group(1)), start.group(1), end.group(1)


def failing_endpoints(path):
    """Worst negative slack of each endpoint in an end-format report."""
    failing = {}
    for line in read_text(path).splitlines():
        line = line.strip()
        if not line or END_HEADERS.match(line) or line.startswith("[INFO "):
            continue
        match = END_LINE.match(line)
        if not match:
            raise Unread(f"unread line in {path}: {line}")
        endpoint, slack = match.group(1), float(match.group(5))
        if slack < 0:
            failing[endpoint] = min(slack, failing.get(endpoint, 0.0))
    return failing


def check_figures(stem):
    """WNS, TNS, failing endpoints and the worst path of one check's reports."""
    worst = worst_path(f"{stem}.worst.rpt")
    failing = failing_endpoints(f"{stem}.failing.rpt")
    if worst is None:
        raise Unread(f"no path timed in {stem}.worst.rpt")
    slack, start, end = worst
    return {"wns": slack, "tns": round(sum(failing.values()), 3), "failing": len(failing),
            "startpoint": start, "endpoint": end}


def constraint_figures(path):
    """Derates and uncertainty of the constraints that the timer wrote back."""
    text = read_text(path)
    derates = []
    for options, value in re.findall(r"^set_timing_derate((?: -\S+)+) ([0-9.]+)\s*$", text, re.M):
        words = [word.lstrip("-") for word in options.split()]
        side = "early" if "early" in words else "late"
        kind = " ".join(word.replace("_delay", "") for word in words if word not in ("early", "late")) or "cell and net"
        derates.append(f"{kind} {side} {float(value):.2f}")
    uncertainty = [f"{clock} {side} {float(value):.2f}" for side, value, clock
                   in re.findall(r"^set_clock_uncertainty -(setup|hold) ([0-9.]+) (?:\[get_clocks \{)?(\w+)", text, re.M)]
    if not derates or not uncertainty:
        raise Unread(f"no derate or uncertainty read from {path}")
    return {"derates": ", ".join(derates), "uncertainty": ", ".join(sorted(uncertainty))}


def table_text(title, underline, lines, settings, rows, failures):
    header = ("Mode", "Corner", "Check", "Aging derate", "WNS (ns)", "TNS (ns)", "Failing endpoints",
              "Worst startpoint", "Worst endpoint")
    text = f"{title}\n{underline * len(title)}\n\n" + "".join(f"{line}\n\n" for line in lines)
    text += settings_text(settings) + ".. list-table::\n   :header-rows: 1\n\n"
    body = [(row["mode"], row["corner"], row["check"], "yes" if row["aged"] else "no", f"{row['wns']:.3f}",
             f"{row['tns']:.3f}", str(row["failing"]), f"``{row['startpoint']}``", f"``{row['endpoint']}``")
            for row in rows]
    for row in [header] + body:
        text += "   * - " + "\n     - ".join(row) + "\n"
    if failures:
        text += "\nFailures:\n\n" + "".join(f"- {message}\n" for message in failures)
    return text


def settings_text(settings):
    """Table of the derates, uncertainty and parasitics of each session."""
    text = ".. list-table::\n   :header-rows: 1\n\n"
    header = ("Mode", "Corner", "Aging derate", "Derates", "Uncertainty (ns)", "Parasitics")
    body = [(setting["mode"], setting["corner"], "yes" if setting["aged"] else "no", setting["derates"],
             setting["uncertainty"], setting["parasitics"]) for setting in settings]
    for row in [header] + body:
        text += "   * - " + "\n     - ".join(row) + "\n"
    return text + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("level_dir", help="the level's build folder, or its hand-off folder with --views")
    parser.add_argument("out_dir", nargs="?")
    parser.add_argument("--sdc-dir", default=os.environ.get("SUMMARY_SDC_DIR", "constraints"))
    parser.add_argument("--spef-dir", help="folder of LEVEL_CORNER.spef, in place of sign-off's extraction")
    parser.add_argument("--flat", help="results of flat_timing.py to add as the boundary's section")
    parser.add_argument("--table", help="where the table goes, by default beside the reports")
    parser.add_argument("--views", action="store_true",
                        help="time the netlist, SPEF and SDC of a hand-off folder in OpenSTA, not the database")
    parser.add_argument("--partition", action="append", default=[],
                        help="path and stem of a partition's handed-over Liberty, with --views")
    arguments = parser.parse_args()
    level, level_dir = arguments.level, arguments.level_dir
    out_dir = arguments.out_dir or level_dir
    build = os.path.dirname(os.path.normpath(level_dir))
    failures = []

    def fail(message):
        failures.append(message)
        print(f"timing-summary: FAIL {message}")

    # Hand-off views in OpenSTA, or the newest database in the layout tool
    if arguments.views:
        database = None
        design = os.path.join(level_dir, f"{level}.v")
        sdc_dir = level_dir
        arguments.spef_dir = level_dir
        command = shlex.split(os.environ.get("STA_RUN", "sta -no_init -exit"))
        script = "scripts/handoff_summary.tcl"
        if not os.path.isfile(design):
            print(f"timing-summary: FAIL {design} is missing")
            sys.exit(1)
    else:
        database = design = newest_database(level_dir)
        if database is None:
            print(f"timing-summary: FAIL no database in {level_dir}")
            sys.exit(1)
        sdc_dir = arguments.sdc_dir
        command = shlex.split(os.environ.get("PNR_RUN", ""))
        script = "scripts/timing_summary.tcl"
        if not command:
            print("timing-summary: FAIL PNR_RUN is not set")
            sys.exit(1)
    print(f"timing-summary: {level}, {design}, constraints from {sdc_dir}/, timed by {command[0]}")
    report_dir = os.path.join(out_dir, "timing_summary")
    os.makedirs(report_dir, exist_ok=True)

    # Pick parasitics for each corner
    spefs = {}
    for corner in CORNER_NAMES:
        if arguments.spef_dir:
            spefs[corner] = os.path.join(arguments.spef_dir, f"{level}_{corner}.spef")
            if not os.path.isfile(spefs[corner]):
                fail(f"{spefs[corner]} is missing")
                spefs[corner] = None
            note = spefs[corner]
        else:
            spefs[corner], note = extracted_spef(build, level, corner, database)
        print(f"timing-summary: {corner} parasitics: {note}")
    if arguments.spef_dir and None in spefs.values():
        sys.exit(1)

    # One session for each mode, corner and grade role
    results = {}
    sessions = []
    for mode in MODES:
        for corner, role, checks in SESSIONS:
            environment = dict(os.environ, SIGNOFF_ROLE=role, SIGNOFF_CORNER=corner,
                               SUMMARY_MODE=mode, SUMMARY_CORNER=corner, SUMMARY_CHECKS=" ".join(checks),
                               SUMMARY_DIR=report_dir, SUMMARY_SDC_DIR=sdc_dir)
            if database:
                environment["STAGE_INPUT"] = database
            else:
                environment.update(LEVEL=level, SUMMARY_VIEW_DIR=level_dir, SUMMARY_PARTITIONS=" ".join(arguments.partition))
            environment.pop("SUMMARY_SPEF", None)
            if spefs[corner]:
                environment["SUMMARY_SPEF"] = spefs[corner]
            log_path = os.path.join(report_dir, f"{mode}_{corner}_{role}.log")
            print(f"timing-summary: {mode} {corner} ({' '.join(checks)}), log {log_path}")
            for check in checks:
                for suffix in ("worst.rpt", "failing.rpt"):
                    stale = os.path.join(report_dir, f"{mode}_{corner}_{check}.{suffix}")
                    if os.path.exists(stale):
                        os.remove(stale)
            try:
                with open(log_path, "w") as log:
                    status = subprocess.run(command + [script], env=environment, stdout=log,
                                            stderr=subprocess.STDOUT, timeout=SESSION_SECONDS).returncode
            except subprocess.TimeoutExpired:
                fail(f"{mode} {corner} ran past {SESSION_SECONDS} s")
                continue
            text = read_text(log_path)
            if status != 0:
                fail(f"{mode} {corner} session exit status {status}")
                continue

            # Fail on a constraint that names nothing, which OpenSTA only warns about
            if arguments.views:
                for line in re.findall(r"^.*(?:Warning|Error).*$", text, re.M):
                    fail(f"{mode} {corner} session: {line.strip()}")
                if "summary: done" not in text:
                    fail(f"{mode} {corner} session stopped before its last report")
                    continue
            try:
                setting = constraint_figures(os.path.join(report_dir, f"{mode}_{corner}_{role}.sdc"))
            except Unread as error:
                fail(str(error))
                continue
            source = None
            for line in re.findall(r"^summary-result: (.*)$", text, re.M):
                found = re.match(r"(\S+) (\S+) (\S+) (\S+) (\S+) \{(.*)\}$", line)
                if not found:
                    fail(f"unread result line in {log_path}: {line}")
                    continue
                found_mode, found_corner, check, worst, total, source = found.groups()
                stem = os.path.join(report_dir, f"{mode}_{corner}_{check}")
                try:
                    figures = check_figures(stem)
                except Unread as error:
                    fail(str(error))
                    continue
                # The reports and the timer's own totals must agree
                if abs(figures["wns"] - float(worst)) > 0.0015 or abs(figures["tns"] - min(float(total), 0.0)) > 0.0015 * max(1, figures["failing"]):
                    fail(f"{check} in {mode} at {corner}: reports give {figures['wns']:.3f}/{figures['tns']:.3f}, "
                         f"the timer {worst}/{total}")
                results[(found_mode, found_corner, check)] = dict(figures, mode=mode, corner=corner, check=check,
                                                                  aged=role == "slow", role=role)
            setting.update(mode=mode, corner=corner, aged=role == "slow", parasitics=source or "not read")
            sessions.append(setting)

    # Every mode and corner must have both checks
    rows = []
    for mode in MODES:
        for corner in CORNER_NAMES:
            for check in CHECKS:
                if (mode, corner, check) not in results:
                    fail(f"no {check} result for {mode} at {corner}")
                    continue
                row = results[(mode, corner, check)]
                print(f"timing-summary: {mode:5} {corner:4} {check:5} WNS {row['wns']:7.3f} ns  TNS {row['tns']:8.3f} ns  "
                      f"{row['failing']:4} failing  aged {'yes' if row['aged'] else 'no':3}  worst {row['startpoint']} -> {row['endpoint']}")
                if row["wns"] < 0 or row["failing"]:
                    fail(f"{check} in {mode} at {corner} misses by {-row['wns']:.3f} ns at {row['failing']} endpoints")
                rows.append(row)

    # Paths across the partition boundary, from flat timing
    flat_rows = []
    flat_lines = []
    flat_settings = []
    if arguments.flat:
        try:
            flat = json.loads(read_text(arguments.flat))
        except (Unread, ValueError) as error:
            fail(f"flat timing results not read: {error}")
            flat = {"rows": [], "failures": [], "lines": []}
        flat_lines = flat.get("lines", [])
        flat_settings = flat.get("settings", [])
        for message in flat.get("failures", []):
            fail(f"flat timing: {message}")
        found = {(row["mode"], row["corner"], row["check"]): row for row in flat.get("rows", [])}
        for mode in MODES:
            for corner in CORNER_NAMES:
                for check in CHECKS:
                    if (mode, corner, check) not in found:
                        fail(f"no flat {check} result for {mode} at {corner}")
                        continue
                    flat_rows.append(found[(mode, corner, check)])

    # Table for the hand-off
    table_path = arguments.table or os.path.join(out_dir, "timing_summary.rst")
    if database:
        origin = f"Database ``{database}`` with the constraints of ``{sdc_dir}``."
    else:
        origin = (f"Netlist ``{design}`` timed in OpenSTA with the Liberty of each corner and the SPEF and "
                  f"constraints of ``{sdc_dir}``.")
    lines = [f"{origin} Setup at the slow corner carries "
             "the grade's end-of-life derate on cell delays, and every other check the 5% OCV alone. A failing "
             "endpoint has a negative slack, and TNS sums the worst slack of each. Derates and uncertainty are "
             "read back from the timer."]
    text = table_text(f"Timing summary: {level}", "=", lines, sessions, rows, failures)
    if arguments.flat:
        text += "\n" + table_text("Across the partition boundary", "-", flat_lines, flat_settings, flat_rows, [])
    with open(table_path, "w") as handle:
        handle.write(text)
    with open(os.path.join(out_dir, "timing_summary.json"), "w") as handle:
        json.dump({"level": level, "rows": rows, "failures": failures}, handle, indent=1)
    print(f"timing-summary: wrote {table_path}")

    if failures:
        print(f"timing-summary: FAIL {level}, {len(failures)} failures")
        sys.exit(1)
    print(f"timing-summary: PASS {level}, {len(rows) + len(flat_rows)} checks met")


if __name__ == "__main__":
    main()
