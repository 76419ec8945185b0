# Hand-off SDC without the budget helper
import os
import re
import shlex
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
SESSION_SECONDS = 900
HELPER_SOURCE = re.compile(r"^[ \t]*source[ \t]+\S*/signoff/sdc\.tcl[ \t]*$", re.M)
BUDGET_LINE = re.compile(r"^([ \t]*)set[ \t]+(\w+)[ \t]+\[at_mean_arrival[ \t]+(\w+)\][ \t]*$", re.M)
HELPER_WORDS = ("at_mean_arrival", "mean_clock_arrival", "/signoff/sdc.tcl", "clock_arrival::")


def resolve(level, mode, source_text, database, spef_dir, log_path):
    """Reference pin and arrivals of each clock that the SDC counts budgets from."""
    clocks = sorted(set(clock for _, _, clock in BUDGET_LINE.findall(source_text)))
    if not clocks:
        return {}, {}
    environment = dict(os.environ, STAGE_INPUT=database, STANDALONE_MODE=mode, STANDALONE_SPEF_DIR=spef_dir,
                       STANDALONE_CLOCKS=" ".join(clocks), SIGNOFF_ROLE="fast", SIGNOFF_CORNER="fast")
    command = shlex.split(os.environ.get("PNR_RUN", "")) + ["scripts/standalone_sdc.tcl"]
    print(f"standalone-sdc: {level} {mode}, clocks {' '.join(clocks)}, log {log_path}")
    with open(log_path, "w") as log:
        status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                timeout=SESSION_SECONDS).returncode
    with open(log_path) as log:
        text = log.read()
    if status != 0:
        raise RuntimeError(f"{level} {mode} session exit status {status}")
    pins = dict(re.findall(r"^standalone-pin: (\S+) (.+)$", text, re.M))
    arrivals = {}
    for clock, corner, mean, early, late in re.findall(r"^standalone-arrival: (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        arrivals[(clock, corner)] = (float(mean), float(early), float(late))
    for clock in clocks:
        if clock not in pins:
            raise RuntimeError(f"no reference pin read for {clock} in {mode}")
        for corner in CORNERS:
            if (clock, corner) not in arrivals:
                raise RuntimeError(f"no arrival read for {clock} at {corner} in {mode}")
    return pins, arrivals


def rewrite(source_text, pins, arrivals):
    def budget(match):
        indent, variable, clock = match.groups()
        lines = [f"{indent}# Arrival of {clock} at {pins[clock]} without the end-of-life",
                 f"{indent}# derate, early to late, and the mean over every register (ns):"]
        for corner in CORNERS:
            mean, early, late = arrivals[(clock, corner)]
            lines.append(f"{indent}#   {corner:4} {early:.3f} to {late:.3f}, mean {mean:.3f}")
        lines.append(f"{indent}set {variable} [list -clock {clock} -reference_pin [get_pins {{{pins[clock]}}}]]")
        return "\n".join(lines)

    propagated = ("# Propagate the routed tree, and count each clock's budgets from the\n"
                  "# register clock pin nearest the mean arrival\n"
                  "set_propagated_clock [all_clocks]\n")
    text, sources = HELPER_SOURCE.subn(propagated, source_text)
    if sources != 1 and pins:
        raise RuntimeError(f"expected one source of the budget helper, found {sources}")
    text = BUDGET_LINE.sub(budget, text)
    left = [word for word in HELPER_WORDS if word in text]
    if left:
        raise RuntimeError(f"the helper is still named after the rewrite: {', '.join(left)}")
    return text


def main():
    level, database, spef_dir, out_dir = sys.argv[1:5]
    sdc_dir = sys.argv[5] if len(sys.argv) > 5 else "constraints"
    work_dir = os.path.join(out_dir, "work")
    os.makedirs(work_dir, exist_ok=True)
    if not os.environ.get("PNR_RUN"):
        print("standalone-sdc: FAIL PNR_RUN is not set")
        return 1

    failed = False
    for mode in MODES:
        source_path = os.path.join(sdc_dir, f"{level}.{mode}.sdc")
        target_path = os.path.join(out_dir, f"{level}.{mode}.sdc")
        try:
            with open(source_path) as handle:
                source_text = handle.read()
            pins, arrivals = resolve(level, mode, source_text, database, spef_dir,
                                     os.path.join(work_dir, f"standalone_{mode}.log"))
            text = rewrite(source_text, pins, arrivals)
        except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
            print(f"standalone-sdc: FAIL {level} {mode}: {error}")
            failed = True
            continue
        with open(target_path, "w") as handle:
            handle.write(text)
        for clock, pin in sorted(pins.items()):
            slow, fast = arrivals[(clock, "slow")], arrivals[(clock, "fast")]
            print(f"standalone-sdc: {level} {mode} {clock} from {pin}, mean {slow[0]:.3f} ns slow, {fast[0]:.3f} ns fast")
        print(f"standalone-sdc: wrote {target_path}")

    if failed:
        print(f"standalone-sdc: FAIL {level}")
        return 1
    print(f"standalone-sdc: PASS {level}, {len(MODES)} modes without the helper")
    return 0


if __name__ == "__main__":
    sys.exit(main())
