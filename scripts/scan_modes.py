# Scan mode change simulation
import os
import re
import shlex
import subprocess
import sys
import threading

import netlist
import scan_shift

scan_shift.LABEL = "scan-modes"
SIM_SECONDS = 900
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CELL = re.compile(r"sg13g2_([a-z]+)(\d*)")
GATE = re.compile(r"sg13g2_slgcp_\d+$")
MEMORY = re.compile(r"RM_IHPSG13_")

# Reset pins that a capture asserts, one at a time
RESET_CASES = {
    "quadrant": [("rst_n", {"rst_n": 0})],
    "phasemeter": [("rst_core_n", {"rst_core_n": 0, "rst_link_n": 1}),
                   ("rst_link_n", {"rst_core_n": 1, "rst_link_n": 0})],
}

# Steps of each testbench, in order
STEPS = {
    "quadrant": ["entry-low", "exit-low", "exit-high", "reset-rst_n", "resume-1",
                 "entry-high", "exit-high-2", "exit-low-2", "resume-2"],
    "phasemeter": ["entry-low", "exit-low", "exit-high", "reset-rst_core_n", "reset-rst_link_n", "resume-1",
                   "entry-high", "exit-high-2", "exit-low-2", "resume-2"],
}


def fail(message):
    print(f"scan-modes: FAIL {message}")
    sys.exit(1)


def unknown_and(values):
    return 0 if 0 in values else 1 if all(value == 1 for value in values) else None


def unknown_or(values):
    return 1 if 1 in values else 0 if all(value == 0 for value in values) else None


def unknown_not(value):
    return None if value is None else 1 - value


def cell_output(master, pin, value, pins):
    """Value of a cell's output from its input values, None where unknown or not modelled."""
    match = CELL.match(master)
    if not match or pin not in ("X", "Y", "L_HI", "L_LO"):
        return None
    kind, inputs = match.group(1), match.group(2)
    if kind == "tiehi":
        return 1
    if kind == "tielo":
        return 0
    if kind in ("buf", "dlygate", "dlyb"):
        return value("A")
    if kind == "inv":
        return unknown_not(value("A"))
    if kind == "mux":
        select = value("S")
        if select is None:
            return value("A0") if value("A0") == value("A1") else None
        return value("A1") if select else value("A0")
    if kind in ("and", "nand", "or", "nor") and inputs:
        values = [unknown_not(value(f"{name}_N")) if f"{name}_N" in pins else value(name)
                  for name in "ABCD"[:int(inputs)]]
        combined = unknown_and(values) if kind in ("and", "nand") else unknown_or(values)
        return unknown_not(combined) if kind in ("nand", "nor") else combined
    if kind == "a" and inputs == "21":
        combined = unknown_or([unknown_and([value("A1"), value("A2")]), value("B1")])
        return combined if master.startswith("sg13g2_a21o_") else unknown_not(combined)
    if kind == "o" and inputs == "21":
        return unknown_not(unknown_and([unknown_or([value("A1"), value("A2")]), value("B1")]))
    return None


class Evaluator:
    """Three-valued values of a module's nets, with its ports given and every flop unknown."""

    def __init__(self, module, ports, modules):
        self.module = module
        self.ports = ports
        self.modules = modules
        self.values = {}
        self.drivers = {}
        self.blocks = {}
        for name, (master, connections) in module.instances.items():
            for pin, bits in connections.items():
                if pin in OUTPUT_PINS:
                    for bit in bits:
                        self.drivers[self.canonical(bit)] = (name, master, pin)

    def canonical(self, net):
        return self.module.aliases.get(net, net)

    def net(self, net):
        net = self.canonical(net)
        if net in ("1'b0", "1'b1"):
            return int(net[-1])
        if net not in self.values:
            self.values[net] = None
            if net in self.ports:
                self.values[net] = self.ports[net]
            elif net in self.drivers:
                name, master, pin = self.drivers[net]
                connections = self.module.instances[name][1]
                self.values[net] = cell_output(master, pin, lambda input_pin: self.net(connections[input_pin][0])
                                               if input_pin in connections else None, connections)
        return self.values[net]

    def block(self, name):
        """Evaluator of a partition instance, its single-bit inputs taken from this level."""
        if name not in self.blocks:
            master, connections = self.module.instances[name]
            ports = {pin: self.net(bits[0]) for pin, bits in connections.items() if len(bits) == 1}
            self.blocks[name] = Evaluator(self.modules[master], ports, self.modules)
        return self.blocks[name]


def chain_flops(module, start, blocks, inner, loads, outputs):
    """Flops of one chain from scan input to output, each with its path and inversion from the scan input."""
    flops = []
    net = start
    parity = False
    while True:
        hops = scan_shift.scan_loads(module, loads, outputs, blocks, module.aliases.get(net, net))
        if len(hops) != 1:
            fail(f"chain from {start} forks or breaks at {net}")
        name, net, length, invert = hops[0]
        if name is None:
            return flops, parity ^ invert
        master = module.instances[name][0]
        if master in blocks:
            bits = module.instances[name][1]["scan_out"]
            end = f"scan_out[{len(bits) - 1 - bits.index(net)}]"
            pin = next(pin for pin, (chain_end, _, _) in blocks[master].items() if chain_end == end)
            entry = parity ^ invert ^ blocks[master][pin][2]
            flops += [((name,) + path, entry ^ inside) for path, inside in inner[master][pin]]
        parity ^= invert
        if master not in blocks:
            flops.append(((name,), parity))


def level_chains(module, blocks, inner):
    """Flops of every chain of a level, by scan input."""
    loads = scan_shift.loads_by_net(module)
    outputs = {module.aliases.get(bit, bit): bit for bit in module.port_bits("scan_out")}
    return {port: chain_flops(module, port, blocks, inner, loads, outputs)
            for port in module.port_bits("scan_in")}


def hierarchy(top, path):
    """Hierarchical name below an instance of the testbench, escaped names closed by a space."""
    return ".".join([top] + [f"{part} " if part.startswith("\\") else part for part in path])


def cells(modules, level, pattern):
    """Paths of the cells whose master matches, partition instances included."""
    found = []
    for name, (master, _) in modules[level].instances.items():
        if pattern.match(master) and not name.startswith("spare_"):
            found.append((name,))
        elif master in modules:
            found += [(name,) + path for path in cells(modules, master, pattern)]
    return found


def flop_reset(evaluator, modules, level, path):
    """Value of a flop's reset pin, following the path down through partition instances."""
    module = modules[level]
    for name in path[:-1]:
        evaluator = evaluator.block(name)
        module = modules[module.instances[name][0]]
    return evaluator.net(module.instances[path[-1]][1]["RESET_B"][0])


def main():
    level, out_dir, level_netlist = sys.argv[1:4]
    partition_netlist = sys.argv[4] if len(sys.argv) > 4 else None
    os.makedirs(out_dir, exist_ok=True)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    if level not in STEPS:
        fail(f"no level {level}")

    # Read the netlists
    paths = [level_netlist] + ([partition_netlist] if partition_netlist else [])
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no netlist {path}")
        print(f"scan-modes: reading {path}")
    modules = netlist.read(paths)
    if level not in modules:
        fail(f"no module {level} in {level_netlist}")

    # Trace the chains, the partition's first
    blocks = {}
    inner = {}
    if partition_netlist:
        blocks["quadrant"] = scan_shift.trace_level(modules["quadrant"], {}, "quadrant")
        inner["quadrant"] = {port: flops for port, (flops, _) in level_chains(modules["quadrant"], {}, {}).items()}
    chains = scan_shift.trace_level(modules[level], blocks, level)
    flops = level_chains(modules[level], blocks, inner)
    ordered = sorted(chains, key=lambda port: int(port[len("scan_in["):-1]))
    for port in ordered:
        end, length, invert = chains[port]
        if end != port.replace("scan_in", "scan_out"):
            fail(f"{port} ends at {end}")
        if len(flops[port][0]) != length or flops[port][1] != invert:
            fail(f"{port}: {len(flops[port][0])} flops listed against {length} traced")

    # Write the chain table: scan_in bit, length, inversion
    chain_file = os.path.join(out_dir, "scan_chains.txt")
    with open(chain_file, "w") as handle:
        for port in ordered:
            handle.write(f"{port[len('scan_in['):-1]} {chains[port][1]} {int(chains[port][2])}\n")

    # Write a task that takes the test instance's chains in the order in
    # which they shift out
    longest = max(length for _, length, _ in chains.values())
    with open(os.path.join(out_dir, "chain_state.svh"), "w") as handle:
        handle.write(f"localparam int STATE_BITS = {longest};\n")
        handle.write("logic [STATE_BITS-1:0] entry_state [CHAINS];\n\n")
        handle.write("task automatic take_entry_state();\n")
        for port in ordered:
            index = int(port[len("scan_in["):-1])
            listed, total = flops[port]
            for bit, (path, parity) in enumerate(reversed(listed)):
                handle.write(f"  entry_state[{index}][{bit}] = {hierarchy('dut_test', path)}.Q ^ 1'b{int(parity ^ total)};\n")
        handle.write("endtask\n")

        # Name each chain's last flop, the one at its scan_out
        handle.write("\nfunction automatic string tail_flop(input int chain);\n  case (chain)\n")
        for port in ordered:
            path = flops[port][0][-1][0]
            name = ".".join(part.lstrip("\\") for part in path)
            handle.write(f'    {port[len("scan_in["):-1]}: return "{name}";\n')
        handle.write('    default: return "";\n  endcase\nendfunction\n')

        # Count the test instance's clock gates that their latch holds
        # closed. The latch's output is a net inside the kit's cell model.
        gates = cells(modules, level, GATE)
        handle.write(f"\nlocalparam int GATES = {len(gates)};\n\n"
                     "function automatic logic [GATES-1:0] closed_gates();\n")
        for index, path in enumerate(gates):
            handle.write(f"  closed_gates[{index}] = {hierarchy('dut_test', path)}.int_fwire_int_GATE !== 1'b1;\n")
        handle.write("endfunction\n\nfunction automatic string gate_name(input int index);\n  case (index)\n")
        for index, path in enumerate(gates):
            name = ".".join(part.lstrip("\\") for part in path)
            handle.write(f'    {index}: return "{name}";\n')
        handle.write('    default: return "";\n  endcase\nendfunction\n')

        # Start every SRAM word at random in both instances, and copy the
        # reference's words into the test instance
        arrays = [f"{hierarchy(top, path)}.i_SRAM_1P_behavioral_bm_bist.memory"
                  for path in cells(modules, level, MEMORY) for top in ("dut_ref", "dut_test")]
        handle.write("\ntask automatic fill_memories();\n")
        for reference_array in arrays[::2]:
            handle.write(f"  foreach ({reference_array}[word]) {reference_array}[word] = {{$urandom, $urandom}};\n")
        handle.write("  copy_memories();\nendtask\n\ntask automatic copy_memories();\n")
        for reference_array, test_array in zip(arrays[::2], arrays[1::2]):
            handle.write(f"  {test_array} = {reference_array};\n")
        handle.write("endtask\n")

    # List the bits that each reset pin must clear: 0 or 1 at the far end, -
    # for a flop that the pin does not clear and ? where the netlist does not
    # say
    reset_file = os.path.join(out_dir, "scan_resets.txt")
    cleared_bits = {}
    tail_cleared = set()
    with open(reset_file, "w") as handle:
        for case, pins in RESET_CASES[level]:
            evaluator = Evaluator(modules[level], dict(pins, scan_mode=1, scan_en=0), modules)
            cleared = unknown = 0
            for port in ordered:
                listed, total = flops[port]
                expected = []
                for path, parity in reversed(listed):
                    value = flop_reset(evaluator, modules, level, path)
                    if value == 0:
                        expected.append(str(int(parity ^ total)))
                        cleared += 1
                    else:
                        expected.append("-" if value == 1 else "?")
                        unknown += value is None
                handle.write(f"{case} {port[len('scan_in['):-1]} {''.join(expected)}\n")
                if expected and expected[0] in "01":
                    tail_cleared.add(port)
            cleared_bits[case] = cleared
            total_flops = sum(chains[port][1] for port in ordered)
            print(f"scan-modes: {case} low in capture clears {cleared} of {total_flops} chained flops"
                  f"{f', {unknown} left unknown by the netlist' if unknown else ''}")
            if cleared == 0:
                fail(f"{case} clears no flop")

    # Name the chains whose last flop no reset clears: their scan_out bit is
    # compared after a reset only from the cycle in which both instances agree
    late = [port.replace("scan_in", "scan_out") for port in ordered if port not in tail_cleared]
    for port in ordered:
        if port not in tail_cleared:
            name = ".".join(part.lstrip("\\") for part in flops[port][0][-1][0])
            print(f"scan-modes: {port.replace('scan_in', 'scan_out')} ends at {name}, which no reset clears; "
                  f"compared after a reset from the first cycle both instances agree")

    # List the SRAM models, netlists and testbench
    files = scan_shift.sram_models(modules) + [os.path.abspath(path) for path in reversed(paths)]
    files.append(os.path.join(root, "tests", f"scan_modes_{level}_tb.sv"))
    file_list = os.path.join(out_dir, "scan_modes.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    # Include the generated tasks and the shared steps
    command = shlex.split(os.environ.get("SIM_RUN", ""))
    include = os.environ.get("SIM_INCDIR", "")
    if not command or not include:
        fail("SIM_RUN or SIM_INCDIR is not set")
    command += [f"scan_modes_{level}_tb", file_list, f"{include}{os.path.abspath(out_dir)}",
                f"{include}{os.path.join(root, 'tests')}", f"+chains={chain_file}", f"+resets={reset_file}"]

    # Simulate, showing the progress and a chain only when it failed
    log_path = os.path.join(out_dir, "scan_modes.log")
    print(f"scan-modes: simulating, log {log_path}", flush=True)
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        expired = threading.Event()
        timer = threading.Timer(SIM_SECONDS, lambda: (expired.set(), process.kill()))
        timer.start()
        for line in process.stdout:
            log.write(line)
            quiet = re.match(r"modes: \S+ chain \d+: .* 0 wrong, \d+ unknown; \d+ pattern bits, 0 wrong$", line)
            if (line.startswith("modes:") and not quiet) or re.search(r"error|fatal", line, re.I):
                print(f"  {line.rstrip()}", flush=True)
        returncode = process.wait()
        timer.cancel()
    if expired.is_set():
        fail(f"simulation ran past {SIM_SECONDS} s")
    with open(log_path) as log:
        text = log.read()

    # Check that every step reported every chain, or its compared cycles,
    # with nothing wrong
    chain_lines = re.findall(r"^modes: (\S+) chain (\d+): (\d+) state bits, (\d+) wrong, (\d+) unknown; "
                             r"(\d+) pattern bits, (\d+) wrong", text, re.M)
    resume_lines = re.findall(r"^modes: (resume-\d+): (\d+) cycles compared, (\d+) mismatches", text, re.M)
    failures = []
    for step, chain, state, wrong, unknown, pattern, pattern_wrong in chain_lines:
        if int(wrong) or int(pattern_wrong):
            failures.append(f"{step} chain {chain} ({wrong} of {state} state bits wrong, {unknown} unknown, "
                            f"{pattern_wrong} pattern bits wrong)")
    for step, cycles, mismatches in resume_lines:
        if int(mismatches):
            failures.append(f"{step} ({mismatches} mismatches in {cycles} cycles)")
    late_lines = re.findall(r"^modes: (resume-\d+), (scan_out\[\d+\]) \(last flop \S+, no reset\) "
                            r"(?:compared from cycle (\d+)|(never agreed))$", text, re.M)
    for step in STEPS[level]:
        if step.startswith("resume"):
            found = sorted(port for found_step, port, *_ in late_lines if found_step == step)
            if found != sorted(late):
                failures.append(f"{step} reported late comparisons of {', '.join(found) or 'no bit'}, "
                                f"expected {', '.join(late) or 'none'}")
    if failures:
        fail(f"{level}: {'; '.join(failures)}")
    if returncode != 0:
        fail(f"simulator exit status {returncode}")
    closed = dict(re.findall(r"^modes: (entry-\w+), (\d+) of \d+ clock gates closed as scan_en rose", text, re.M))
    for step in STEPS[level]:
        if step.startswith("entry") and int(closed.get(step, 0)) == 0:
            fail(f"{step} found no clock gate closed, so it tested no closed gate")
    gates = re.search(r"^modes: (\d+) of (\d+) clock gates closed at an entry", text, re.M)
    if not gates:
        fail("no count of the clock gates closed at an entry")
    for case, cleared in cleared_bits.items():
        if f"modes: reset-{case}, {cleared} bits cleared by {case} checked" not in text:
            fail(f"reset-{case} did not check the {cleared} bits that {case} clears")
    reported = {step for step, *_ in chain_lines}
    for step in STEPS[level]:
        if step.startswith("resume"):
            if not any(found == step and int(cycles) > 0 for found, cycles, _ in resume_lines):
                fail(f"no comparison reported for {step}")
        elif sum(found == step for found, *_ in chain_lines) != len(ordered):
            fail(f"{step}: {sum(found == step for found, *_ in chain_lines)} of {len(ordered)} chains reported")
    if reported - set(STEPS[level]) or "modes: done" not in text:
        fail("the testbench's steps differ from those expected")
    state = sum(int(line[2]) for line in chain_lines)
    pattern = sum(int(line[5]) for line in chain_lines)
    cycles = sum(int(line[1]) for line in resume_lines)
    print(f"scan-modes: PASS {level}, {len(STEPS[level])} steps on {len(ordered)} chains, "
          f"{gates.group(1)} of {gates.group(2)} clock gates closed at an entry, "
          f"{state} state bits and {pattern} pattern bits shifted out, {cycles} cycles compared after resets")


if __name__ == "__main__":
    main()
