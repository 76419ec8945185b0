# Clock-path slew against the SDC's clock-path limit
#
# Sign-off's electrical check holds every pin to Liberty's limits and the
# SDC's design-wide max_transition, but not to the lower limit that the
# grade script sets on clock paths (set_max_transition -clock_path). This
# check times the routed database on sign-off's own extracted parasitics,
# at each mode and corner, and fails on any pin of the clock network that
# the timer reports over its limit. Data-path pins over a limit are listed
# and left to sign-off's electrical check.
import argparse
import os
import re
import shlex
import subprocess
import sys

MODES = ("func", "shift")
CORNER_NAMES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SESSION_SECONDS = 900

LIMIT_LINE = re.compile(r"^set_max_transition -clock_path ([0-9.]+) \[get_clocks \{(\S+)\}\]$", re.M)
VIOLATOR_LINE = re.compile(r"^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$")
REPORT_HEADERS = re.compile(r"^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$")
PIN_LINE = re.compile(r"^(\S+) ([0-9.]+(?:e-?[0-9]+)?)$")


class Unread(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Unread(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def session_figures(stem):
    """Clock-path limits, the timer's violators and the clock pins' slews of one session."""
    limits = {clock: float(value) for value, clock in LIMIT_LINE.findall(read_text(f"{stem}.sdc"))}
    if not limits:
        raise Unread(f"no clock-path limit in {stem}.sdc")
    violators = []
    for line in read_text(f"{stem}.violators.rpt").splitlines():
        line = line.strip()
        if not line or REPORT_HEADERS.match(line) or line.startswith("[INFO "):
            continue
        match = VIOLATOR_LINE.match(line)
        if not match:
            raise Unread(f"unread line in {stem}.violators.rpt: {line}")
        violators.append((match.group(1), float(match.group(2)), float(match.group(3))))
    slews = {}
    for line in read_text(f"{stem}.clock_pins.txt").splitlines():
        match = PIN_LINE.match(line.strip())
        if not match:
            raise Unread(f"unread line in {stem}.clock_pins.txt: {line}")
        slews[match.group(1)] = float(match.group(2))
    if not slews:
        raise Unread(f"no clock pin in {stem}.clock_pins.txt")
    return limits, violators, slews


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("database", help="the routed database")
    parser.add_argument("spef_dir", help="sign-off's parasitics folder of the level")
    parser.add_argument("out_dir")
    parser.add_argument("--sdc-dir", default="constraints")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNER_NAMES))
    arguments = parser.parse_args()
    level = arguments.level
    failures = []

    def fail(message):
        failures.append(message)
        print(f"clock-slew: FAIL {message}")

    command = shlex.split(os.environ.get("PNR_RUN", ""))
    if not command:
        print("clock-slew: FAIL PNR_RUN is not set")
        sys.exit(1)
    if not os.path.isfile(arguments.database):
        print(f"clock-slew: FAIL {arguments.database} is missing")
        sys.exit(1)
    os.makedirs(arguments.out_dir, exist_ok=True)
    print(f"clock-slew: {level}, {arguments.database}, constraints from {arguments.sdc_dir}/, "
          f"parasitics from {arguments.spef_dir}/")

    rows = []
    for mode in arguments.modes.split(","):
        for corner in arguments.corners.split(","):
            spef = os.path.join(arguments.spef_dir, f"{CORNER_NAMES[corner]}.spef")
            if not os.path.isfile(spef):
                fail(f"{mode} {corner}: {spef} is missing")
                continue
            if os.path.getmtime(spef) < os.path.getmtime(arguments.database):
                fail(f"{mode} {corner}: {spef} is older than {arguments.database}")
                continue
            stem = os.path.join(arguments.out_dir, f"{mode}_{corner}")
            for suffix in ("sdc", "violators.rpt", "clock_pins.txt"):
                if os.path.exists(f"{stem}.{suffix}"):
                    os.remove(f"{stem}.{suffix}")
            environment = dict(os.environ, LEVEL=level, STAGE_INPUT=arguments.database, SLEW_MODE=mode,
                               SLEW_CORNER=corner, SLEW_DIR=arguments.out_dir, SLEW_SDC_DIR=arguments.sdc_dir,
                               SLEW_SPEF=spef, SIGNOFF_CORNER=corner, SIGNOFF_ROLE="slow" if corner == "slow" else "fast")
            log_path = f"{stem}.log"
            try:
                with open(log_path, "w") as log:
                    status = subprocess.run(command + ["scripts/clock_slew.tcl"], env=environment, stdout=log,
                                            stderr=subprocess.STDOUT, timeout=SESSION_SECONDS).returncode
            except subprocess.TimeoutExpired:
                fail(f"{mode} {corner} ran past {SESSION_SECONDS} s")
                continue
            if status != 0 or f"clock-slew-result: {mode} {corner} " not in read_text(log_path):
                fail(f"{mode} {corner} session exit status {status}, log {log_path}")
                continue
            try:
                limits, violators, slews = session_figures(stem)
            except Unread as error:
                fail(f"{mode} {corner}: {error}")
                continue

            # Fail on each clock pin that the timer reports, and on a clock
            # pin over the lowest clock-path limit that the timer let pass
            limit = min(limits.values())
            clock_violators = [entry for entry in violators if entry[0] in slews]
            for pin, pin_limit, slew in clock_violators:
                fail(f"{mode} {corner}: {pin} {slew:.4f} ns, over the SDC's clock-path limit of {pin_limit:.4f} ns")
            worst_pin = max(slews, key=slews.get)
            if slews[worst_pin] > limit and not clock_violators:
                fail(f"{mode} {corner}: {worst_pin} {slews[worst_pin]:.4f} ns is over {limit:.4f} ns, "
                     "but the timer reported no clock pin")
            for pin, pin_limit, slew in violators:
                if pin not in slews:
                    print(f"clock-slew: note {mode} {corner}: data pin {pin} {slew:.4f} ns over {pin_limit:.4f} ns, "
                          "left to sign-off's electrical check")
            rows.append((mode, corner, len(slews), worst_pin, slews[worst_pin], limit, len(clock_violators)))
            print(f"clock-slew: {mode} {corner}: {len(slews)} clock pins, worst {worst_pin} {slews[worst_pin]:.4f} ns, "
                  f"limit {limit:.4f} ns, {len(clock_violators)} over")

    with open(os.path.join(arguments.out_dir, "clock_slew.rst"), "w") as table:
        table.write(f"Clock-path slew, {level}\n{'=' * (17 + len(level))}\n\n"
                    f"Written by scripts/clock_slew.py from {arguments.database} and {arguments.spef_dir}/.\n\n"
                    ".. list-table::\n   :header-rows: 1\n\n")
        header = ("Mode", "Corner", "Clock pins", "Worst pin", "Slew (ns)", "Limit (ns)", "Over")
        for row in [header] + [(mode, corner, str(count), f"``{pin}``", f"{slew:.4f}", f"{limit:.2f}", str(over))
                               for mode, corner, count, pin, slew, limit, over in rows]:
            table.write("   * - " + "\n     - ".join(row) + "\n")
        if failures:
            table.write("\nFailures:\n\n" + "".join(f"- {message}\n" for message in failures))
    if failures:
        print(f"clock-slew: FAIL {level}, {len(failures)} failures")
        sys.exit(1)
    print(f"clock-slew: PASS {level}, {len(rows)} sessions")


if __name__ == "__main__":
    main()
