# Hand-off views against the timing summary
import json
import os
import re
import shlex
import subprocess
import sys

from timing_summary import CHECKS, CORNER_NAMES, MODES, Unread, check_figures, read_text

SESSION_SECONDS = 1800

# Both reports print slack to 1 ps, so equal timing can differ by one unit
ROUNDING = 0.0011


def main():
    level, handoff_dir, summary_path, report_dir = sys.argv[1:5]
    views = sys.argv[5:]
    os.makedirs(report_dir, exist_ok=True)
    command = shlex.split(os.environ.get("STA_RUN", "sta -no_init -exit"))
    failures = []

    def fail(message):
        failures.append(message)
        print(f"handoff-check: FAIL {message}")

    try:
        summary = json.loads(read_text(summary_path))
    except (Unread, ValueError) as error:
        print(f"handoff-check: FAIL no timing summary to compare with: {error}")
        return 1
    expected = {(row["mode"], row["corner"], row["check"]): row for row in summary["rows"]}

    # Time the views in one plain session
    for stale in os.listdir(report_dir):
        if stale.endswith(".rpt"):
            os.remove(os.path.join(report_dir, stale))
    environment = dict(os.environ, CHECK_LEVEL=level, CHECK_HANDOFF_DIR=handoff_dir, CHECK_REPORT_DIR=report_dir,
                       CHECK_VIEWS=" ".join(views))
    log_path = os.path.join(report_dir, "session.log")
    print(f"handoff-check: {level}, views of {handoff_dir}{', partition views ' + ' '.join(views) if views else ''}, log {log_path}")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command + ["scripts/handoff_check.tcl"], env=environment, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS).returncode
    except subprocess.TimeoutExpired:
        print(f"handoff-check: FAIL the session ran past {SESSION_SECONDS} s")
        return 1
    text = read_text(log_path)
    if status != 0 or "check: done" not in text:
        print(f"handoff-check: FAIL the session stopped (exit status {status})")
        print("\n".join(text.splitlines()[-10:]))
        return 1

    # A constraint that names nothing would time a different design
    for line in re.findall(r"^.*(?:Warning|Error).*$", text, re.M):
        fail(f"session: {line.strip()}")

    # Compare every check with the summary
    for mode in MODES:
        for corner in CORNER_NAMES:
            for check in CHECKS:
                key = (mode, corner, check)
                if key not in expected:
                    fail(f"the summary has no {check} for {mode} at {corner}")
                    continue
                try:
                    found = check_figures(os.path.join(report_dir, f"{mode}_{corner}_{check}"))
                except Unread as error:
                    fail(str(error))
                    continue
                want = expected[key]
                slack_gap = abs(found["wns"] - want["wns"])
                total_gap = abs(found["tns"] - want["tns"])
                same = (slack_gap <= ROUNDING and total_gap <= ROUNDING * max(1, want["failing"])
                        and found["failing"] == want["failing"])
                print(f"handoff-check: {mode:5} {corner:4} {check:5} WNS {found['wns']:7.3f} ns (summary {want['wns']:7.3f})  "
                      f"TNS {found['tns']:8.3f} ns (summary {want['tns']:8.3f})  failing {found['failing']} "
                      f"(summary {want['failing']})  {'same' if same else 'DIFFERENT'}")
                if not same:
                    fail(f"{check} in {mode} at {corner} differs from the summary")
                if (found["startpoint"], found["endpoint"]) != (want["startpoint"], want["endpoint"]):
                    print(f"handoff-check: {mode} {corner} {check} worst path {found['startpoint']} -> {found['endpoint']}, "
                          f"summary {want['startpoint']} -> {want['endpoint']}")

    if failures:
        print(f"handoff-check: FAIL {level}, {len(failures)} differences")
        return 1
    print(f"handoff-check: PASS {level}, the hand-off views time to the summary's figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
