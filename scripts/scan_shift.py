# Scan shift simulation
import os
import re
import shlex
import subprocess
import sys

import netlist

PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate|dlyb)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
SPARE = re.compile(r"spare_i\d+_flop_\d+$")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")
SIM_SECONDS = 1800

# Progress and failure lines name the check that traces the chains
LABEL = "scan-shift"

# Repair can string dozens of buffers and inverters behind one flop
BUFFER_DEPTH = 100


def fail(message):
    print(f"{LABEL}: FAIL {message}")
    sys.exit(1)


def loads_by_net(module):
    loads = {}
    for name, (master, connections) in module.instances.items():
        for pin, bits in connections.items():
            for index, bit in enumerate(bits):
                pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                loads.setdefault(module.aliases.get(bit, bit), []).append((name, master, pin_bit))
    return loads


def scan_loads(module, loads, outputs, blocks, net):
    """Scan loads that a net reaches, directly or through buffers and inverters."""
    found = []
    frontier = [(net, False)]
    seen = {net}
    for _ in range(BUFFER_DEPTH):
        following = []
        for current, invert in frontier:
            if current in outputs:
                found.append((None, current, 0, invert))
                continue
            for name, master, pin in loads.get(current, []):
                connections = module.instances[name][1]
                if SCAN_FLOP.match(master) and pin == "SCD":
                    found.append((name, connections["Q"][0], 1, invert))
                elif PASS_THROUGH.match(master) and pin == "A":
                    following.append((module.aliases.get(connections["X"][0], connections["X"][0]), invert))
                elif INVERTER.match(master) and pin == "A":
                    following.append((module.aliases.get(connections["Y"][0], connections["Y"][0]), not invert))
                elif master in blocks and pin.startswith("scan_in["):
                    end, length, flipped = blocks[master][pin]
                    bits = connections["scan_out"]
                    bit = int(end[len("scan_out["):-1])
                    found.append((name, bits[len(bits) - 1 - bit], length, invert ^ flipped))
        frontier = [(current, invert) for current, invert in following if current not in seen]
        seen.update(current for current, _ in frontier)
    return found


def trace(module, start, blocks):
    """Follow one chain from a scan input, return its end port, flops and inversion."""
    loads = loads_by_net(module)
    outputs = {module.aliases.get(bit, bit): bit for bit in module.port_bits("scan_out")}
    net = start
    flops = []
    invert = False
    while True:
        net = module.aliases.get(net, net)
        hops = scan_loads(module, loads, outputs, blocks, net)
        if len(hops) != 1:
            where = f"after {flops[-1]}" if flops else f"at {start}"
            return None, flops, f"{len(hops)} scan loads on net {net} {where}"
        name, net, length, flipped = hops[0]
        invert ^= flipped
        if name is None:
            return outputs[net], flops, invert
        flops.extend([name] * length)
        if len(flops) > 200000:
            return None, flops, f"no end found from {start}"


def unused_spare(module, name):
    """A spare flop whose every pin but its output is on a tie cell's net."""
    if not SPARE.match(name):
        return False
    master, connections = module.instances[name]
    ties = {module.aliases.get(bit, bit) for other, (cell, pins) in module.instances.items() if TIE.match(cell)
            for bits in pins.values() for bit in bits} if not hasattr(module, "tie_nets") else module.tie_nets
    module.tie_nets = ties
    for pin, bits in connections.items():
        if pin in ("Q", "Q_N"):
            continue
        if any(module.aliases.get(bit, bit) not in ties for bit in bits):
            return False
    return True


def trace_level(module, blocks, label):
    """Trace every chain of a level; give {scan_in bit: (scan_out bit, length, inversion)}."""
    chains = {}
    chained = set()
    for port in reversed(module.port_bits("scan_in")):
        end, flops, invert = trace(module, port, blocks)
        if end is None:
            fail(f"{label} chain from {port} is broken: {invert}")
        own = [flop for flop in flops if flop in module.instances and SCAN_FLOP.match(module.instances[flop][0])]
        chained.update(own)
        chains[port] = (end, len(flops), invert)
        print(f"{LABEL}: {label} {port} -> {end}, {len(flops)} flops ({len(own)} of its own), "
              f"{'inverted' if invert else 'not inverted'}")
    flops = [name for name, (master, _) in module.instances.items() if SCAN_FLOP.match(master)]
    spares = [name for name in flops if name not in chained and unused_spare(module, name)]
    if spares:
        print(f"{LABEL}: {label} {len(spares)} unused spare flops on no chain, every input tied")
    missing = [name for name in flops if name not in chained and name not in spares]
    if missing:
        fail(f"{label}: {len(missing)} of {len(flops)} scan flops are on no chain, first {missing[0]}")
    print(f"{LABEL}: {label} has {len(flops)} scan flops, all on its {len(chains)} chains")
    return chains


def sram_models(modules):
    """The kit's models of the SRAM macros that the netlists use."""
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    masters = {master for module in modules.values() for master, _ in module.instances.values()}
    files = [os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    files += sorted(os.path.join(sram, f"{master}.v") for master in masters if master.startswith("RM_IHPSG13"))
    return files


def main():
    level, out_dir, level_netlist = sys.argv[1:4]
    partition_netlist = sys.argv[4] if len(sys.argv) > 4 else None
    os.makedirs(out_dir, exist_ok=True)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

    # Read the netlists
    paths = [level_netlist] + ([partition_netlist] if partition_netlist else [])
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no netlist {path}")
        print(f"scan-shift: reading {path}")
    modules = netlist.read(paths)
    if level not in modules:
        fail(f"no module {level} in {level_netlist}")

    # Trace the partition's chains first, then the level's
    blocks = {}
    if partition_netlist:
        blocks["quadrant"] = trace_level(modules["quadrant"], {}, "quadrant")
    chains = trace_level(modules[level], blocks, level)

    # Chain table for the testbench: scan_in bit, length, inversion
    ordered = sorted(chains.items(), key=lambda item: int(item[0][len("scan_in["):-1]))
    chain_file = os.path.join(out_dir, "scan_chains.txt")
    with open(chain_file, "w") as handle:
        for port, (end, length, invert) in ordered:
            if end != port.replace("scan_in", "scan_out"):
                fail(f"{port} ends at {end}")
            handle.write(f"{port[len('scan_in['):-1]} {length} {int(invert)}\n")

    # File list: SRAM models, netlists, testbench
    files = sram_models(modules) + [os.path.abspath(path) for path in reversed(paths)]
    files += [os.path.join(root, "tests", "scan_shift_checker.sv"),
              os.path.join(root, "tests", f"scan_shift_{level}_tb.sv")]
    file_list = os.path.join(out_dir, "scan_shift.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    # Shift in the simulator
    command = shlex.split(os.environ.get("SIM_RUN", "")) + [f"scan_shift_{level}_tb", file_list, f"+chains={chain_file}"]
    if len(command) == 3:
        fail("SIM_RUN is not set")
    log_path = os.path.join(out_dir, "scan_shift.log")
    print(f"scan-shift: simulating, log {log_path}")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=SIM_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {SIM_SECONDS} s")
    with open(log_path) as log:
        text = log.read()
    for line in text.splitlines():
        if line.startswith("scan:") or "error" in line.lower():
            print(f"  {line}")

    # Every chain must report, and the run must end cleanly
    reported = re.findall(r"^scan: chain (\d+), (\d+) flops, (\d+) bits compared, (\d+) wrong", text, re.M)
    wrong = [chain for chain, _, _, errors in reported if int(errors)]
    if wrong:
        fail(f"chains {' '.join(wrong)} shifted wrong bits")
    if result.returncode != 0:
        fail(f"simulator exit status {result.returncode}")
    if "scan: shift done" not in text or len(reported) != len(ordered):
        fail(f"{len(reported)} of {len(ordered)} chains reported")
    total = sum(int(length) for _, length, _, _ in reported)
    print(f"scan-shift: PASS {level}, {len(reported)} chains, {total} flops shifted")


if __name__ == "__main__":
    main()
