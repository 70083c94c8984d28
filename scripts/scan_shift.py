# ============================================================================
# scan_shift.py : scan shift simulation of every chain
# ============================================================================
# Usage: openroad -python scan_shift.py DESIGN.odb [--netlist FILE] [--out DIR]

import argparse
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                           "platforms/asap7/verilog/stdcell")
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
CHAINS = 16
EXTRA_CYCLES = 128


def fail(message):
    sys.exit(f"scan_shift: FAIL, {message}")


# ----------------------------------------------------------------------------
# Chains from the database
# ----------------------------------------------------------------------------

# Scan inputs and output ports behind a net, through buffers, HB delay
# cells and inverters
def follow(net, inverted):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            yield bterm.getName(), inverted
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
            yield inst, inverted
        elif master.startswith(("BUF", "HB", "INV")):
            output = inst.findITerm("Y").getNet()
            if output:
                yield from follow(output, inverted ^ master.startswith("INV"))


# A built tree puts a dozen buffers, delay buffers and a clock gate between
# the port and a flop, so the search goes deep.
def clock_port(net):
    for _ in range(64):
        if net is None:
            return "none"
        for bterm in net.getBTerms():
            return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return "none"
        inst = drivers[0].getInst()
        net = (inst.findITerm("CLK") or inst.findITerm("A")).getNet()
    return "none"


def trace_chain(block, index):
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        return None, f"no net on scan_in[{index}]"
    net, inverted, flops, seen = port.getNet(), False, [], set()
    while True:
        steps = [(sink, parity) for sink, parity in follow(net, inverted)
                 if not isinstance(sink, str) or sink.startswith("scan_out")]
        if len(steps) != 1:
            return None, f"{len(steps)} scan loads after {len(flops)} flops"
        sink, inverted = steps[0]
        if isinstance(sink, str):
            if sink != f"scan_out[{index}]":
                return None, f"ends on {sink}"
            break
        if sink.getName() in seen:
            return None, f"loops at {sink.getName()}"
        seen.add(sink.getName())
        flops.append(sink)
        net = sink.findITerm("QN").getNet()
        inverted = not inverted
        if net is None:
            return None, f"{sink.getName()} drives no net"

    clocks = sorted({clock_port(flop.findITerm("CLK").getNet()) for flop in flops})
    if len(clocks) != 1 or clocks[0] not in ("clk", "hclk"):
        return None, f"clocked from {', '.join(clocks)}"
    return {"index": index, "flops": [flop.getName() for flop in flops],
            "clock": clocks[0], "inverted": inverted}, None


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit ships RVT models only, so every module is copied under the L and
# SL names. Each flop output gets a 10 ps delay, because at zero delay a flop
# behind a clock gate samples its neighbour after that neighbour has updated.
def write_cell_library(path):
    primitives, modules = {}, []
    for name in CELL_FILES:
        text = open(os.path.join(CELL_MODELS, name)).read()
        for match in re.finditer(r"^(primitive|module)\s+(\w+).*?^end\1\b", text, re.S | re.M):
            body = match.group(0)
            if match.group(1) == "primitive":
                primitives.setdefault(match.group(2), body)
                continue
            if "altos_dff" in body:
                body = re.sub(r"\bbuf \((QN?),", r"buf #0.01 (\1,", body)
            for flavour in ("R", "L", "SL"):
                modules.append(re.sub(r"^(module \w+_ASAP7_75t_)R\b", rf"\g<1>{flavour}", body))
    with open(path, "w") as library:
        library.write("`timescale 1ns/10ps\n\n")
        library.write("\n\n".join(list(primitives.values()) + modules) + "\n")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(out, netlist, cycles, hclk_chains):
    library = os.path.join(out, "asap7_cells.v")
    write_cell_library(library)
    macros = [os.path.join(ROOT, "tb/models", name) for name in sorted(os.listdir(os.path.join(ROOT, "tb/models")))]
    compile_command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", os.path.join(out, "scan_shift.vvp"),
                       os.path.join(ROOT, "tests/scan/scan_shift_tb.sv"), netlist, library] + macros
    with open(os.path.join(out, "build.log"), "w") as log:
        if subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"iverilog failed, see {out}/build.log")
    with open(os.path.join(out, "run.log"), "w") as log:
        run = subprocess.run(["vvp", "-n", "scan_shift.vvp", f"+cycles={cycles}", f"+hclk_chains={hclk_chains:04x}"],
                             cwd=out, stdout=log, stderr=subprocess.STDOUT)
    if run.returncode or "SCAN BENCH DONE" not in open(os.path.join(out, "run.log")).read():
        fail(f"simulation did not finish, see {out}/run.log")

    samples = {"clk": [], "hclk": []}
    for line in open(os.path.join(out, "scan_out.log")):
        clock, cycle, bits = line.split()
        if int(cycle) != len(samples[clock]) or len(bits) != CHAINS:
            fail(f"unparsed sample '{line.strip()}'")
        samples[clock].append(bits)
    if any(len(rows) != cycles for rows in samples.values()):
        fail("scan_out.log is incomplete")
    return samples


def compare(chain, samples, pattern):
    length, bit = len(chain["flops"]), CHAINS - 1 - chain["index"]
    received = [row[bit] for row in samples[chain["clock"]]][length:]
    expected = [str(((word >> chain["index"]) & 1) ^ chain["inverted"]) for word in pattern]
    unknown = sum(value not in "01" for value in received)
    mismatches = [cycle + length for cycle, value in enumerate(received)
                  if value in "01" and value != expected[cycle]]
    if unknown == len(received) or len(set(received)) == 1:
        return "FAIL", "no response"
    if unknown or mismatches:
        first = f", first mismatch at cycle {mismatches[0]}" if mismatches else ""
        return "FAIL", f"{len(mismatches)} mismatches, {unknown} unknown{first}"
    return "PASS", f"{len(received)} bits compared"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--netlist", help="simulate this netlist instead of one written from the database")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/scan"))
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    if not os.path.exists(args.odb):
        fail(f"no database {args.odb}")
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import slices
    design, block = slices.load(args.odb)

    chains, errors = [], []
    for index in range(CHAINS):
        chain, error = trace_chain(block, index)
        if error:
            errors.append(f"chain {index}: {error}")
        else:
            chains.append(chain)
    if errors:
        fail("; ".join(errors))
    scan_flops = sum(inst.getMaster().getName().startswith("SDFH") for inst in block.getInsts())
    chained = sum(len(chain["flops"]) for chain in chains)
    if chained != scan_flops:
        fail(f"{scan_flops - chained} of {scan_flops} scan flops are on no chain")
    with open(os.path.join(out, "chains.txt"), "w") as order:
        for chain in chains:
            for position, name in enumerate(chain["flops"]):
                order.write(f"{chain['index']} {position} {name.replace(chr(92), '')}\n")

    netlist = os.path.abspath(args.netlist) if args.netlist else os.path.join(out, "saker_irc.v")
    if not args.netlist:
        design.evalTclString(f"write_verilog {netlist}")
    if not os.path.exists(netlist):
        fail(f"no netlist {netlist}")

    cycles = max(len(chain["flops"]) for chain in chains) + EXTRA_CYCLES
    generator = random.Random(args.seed)
    pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    with open(os.path.join(out, "pattern.hex"), "w") as hex_file:
        hex_file.write("".join(f"{word:04x}\n" for word in pattern))
    hclk_chains = sum(1 << chain["index"] for chain in chains if chain["clock"] == "hclk")
    samples = simulate(out, netlist, cycles, hclk_chains)

    failed = 0
    lines = [f"{'chain':>5}  {'flops':>5}  {'clock':<5}  {'inverted':<8}  {'result':<6}  detail"]
    for chain in chains:
        result, detail = compare(chain, samples, pattern)
        failed += result == "FAIL"
        lines.append(f"{chain['index']:>5}  {len(chain['flops']):>5}  {chain['clock']:<5}  "
                     f"{'yes' if chain['inverted'] else 'no':<8}  {result:<6}  {detail}")
    report = "\n".join(lines)
    print(report)
    open(os.path.join(out, "report.txt"), "w").write(report + "\n")
    if failed:
        fail(f"{failed} of {CHAINS} chains, netlist {netlist}")
    verdict = f"scan_shift: PASS, {CHAINS} chains and {chained} flops shift through {os.path.basename(netlist)}"
    print(verdict)
    open(os.path.join(out, "report.txt"), "a").write(verdict + "\n")


if __name__ == "__main__":
    main()
