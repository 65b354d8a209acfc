#!/usr/bin/env python3
"""Shift simulation through every scan chain of a level's netlist, with the kit's cell models."""

import argparse
import os
import re
import shlex
import subprocess
import sys

PATTERN_BITS = 64
CLOCK_PORT = re.compile(r"clk\d*$")
RESET_PORT = re.compile(r"(rst_n\d*|^presetn)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")
MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
               "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


class Reader:
    """Structural Verilog as the layout tools write it: ports, wires, cell instances and assigns."""

    def __init__(self, words):
        self.words = words
        self.position = 0

    def peek(self):
        return self.words[self.position] if self.position < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None or (expected is not None and word != expected):
            raise NetlistError("expected %s, found %s near word %d" % (expected, word, self.position))
        self.position += 1
        return word

    def bits(self, widths):
        """The net bits of an expression, most significant first."""
        if self.peek() == "{":
            self.take("{")
            found = self.bits(widths)
            while self.peek() == ",":
                self.take(",")
                found += self.bits(widths)
            self.take("}")
            return found
        word = self.take()
        if "'" in word:
            size, value = word.split("'")
            digits = bin(int(value[1:], {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:].zfill(int(size))
            return ["1'b" + digit for digit in digits]
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            if self.peek() == ":":
                raise NetlistError("part select of %s is not read" % word)
            self.take("]")
            return ["%s[%s]" % (word, index)]
        if word in widths:
            high, low = widths[word]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (word, bit) for bit in range(high, low + step, step)]
        return [word]


def read_modules(paths):
    """Ports, instances and assigns of every module in the netlists."""
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError("missing netlist %s" % path)
        with open(path) as handle:
            reader = Reader(tokens(handle.read()))
        while reader.peek() is not None:
            reader.take("module")
            name = reader.take()
            while reader.take() != ";":
                pass
            module = {"ports": {}, "widths": {}, "instances": [], "assigns": []}
            while reader.peek() != "endmodule":
                keyword = reader.take()
                if keyword in ("input", "output", "inout", "wire"):
                    width = None
                    if reader.peek() == "[":
                        reader.take("[")
                        high = int(reader.take())
                        reader.take(":")
                        low = int(reader.take())
                        reader.take("]")
                        width = (high, low)
                    names = [reader.take()]
                    while reader.peek() == ",":
                        reader.take(",")
                        names.append(reader.take())
                    reader.take(";")
                    for net in names:
                        if width:
                            module["widths"][net] = width
                        if keyword != "wire":
                            module["ports"][net] = keyword
                elif keyword == "assign":
                    left = reader.bits(module["widths"])
                    reader.take("=")
                    right = reader.bits(module["widths"])
                    reader.take(";")
                    module["assigns"] += list(zip(left, right))
                else:
                    instance = reader.take()
                    pins = {}
                    reader.take("(")
                    while reader.peek() == ".":
                        reader.take(".")
                        pin = reader.take()
                        reader.take("(")
                        pins[pin] = reader.bits(module["widths"]) if reader.peek() != ")" else []
                        reader.take(")")
                        if reader.peek() == ",":
                            reader.take(",")
                    reader.take(")")
                    reader.take(";")
                    module["instances"].append((keyword, instance, pins))
            reader.take("endmodule")
            modules[name] = module
    return modules


def read_cell_outputs(paths):
    """Output pins of every cell and macro model, in either port style."""
    outputs = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError("missing model %s" % path)
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            names = set()
            for group in re.findall(r"\boutput\s+([^;)]+)", match.group(0)):
                group = re.sub(r"\b(logic|reg|wire)\b|\[[^\]]*\]", " ", group)
                names |= {name.strip() for name in group.split(",") if re.fullmatch(r"\s*\w+\s*", name)}
            outputs[match.group(1)] = names
    return outputs


def model_name(master):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)


def port_bits(module, port):
    if port in module["widths"]:
        high, low = module["widths"][port]
        return ["%s[%d]" % (port, bit) for bit in range(min(high, low), max(high, low) + 1)]
    return [port]


def trace_chains(name, modules, cell_outputs, child_chains):
    """Length, inversion and end of each chain from the module's scan_in bits."""
    module = modules[name]
    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in module["assigns"]:
        if root(left) != root(right):
            alias[root(left)] = root(right)

    loads = {}
    drives = {}
    for master, instance, pins in module["instances"]:
        if master in modules:
            child = modules[master]
            for pin, nets in pins.items():
                pin_bits = port_bits(child, pin)[::-1]
                if len(pin_bits) != len(nets):
                    raise NetlistError("%s.%s has %d bits, connected to %d" % (instance, pin, len(pin_bits), len(nets)))
                for bit, net in zip(pin_bits, nets):
                    if child["ports"].get(pin) == "output":
                        drives[(instance, bit)] = root(net)
                    else:
                        loads.setdefault(root(net), []).append((master, instance, bit))
            continue
        outputs = cell_outputs.get(model_name(master))
        if outputs is None:
            raise NetlistError("no cell or macro model for %s (%s)" % (master, instance))
        for pin, nets in pins.items():
            if len(nets) != 1:
                continue
            if pin in outputs:
                drives[(instance, pin)] = root(nets[0])
            else:
                loads.setdefault(root(nets[0]), []).append((master, instance, pin))
    scan_outs = {root(bit): bit for bit in port_bits(module, "scan_out")}

    # Chain sinks reached from a net through buffers and inverters (repair also uses the clock
    # inverters as data inverters), with the inversion on the way.
    def sinks(net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in scan_outs:
                found.append(("port", scan_outs[current], inverted))
            for master, instance, pin in loads.get(current, []):
                if master in modules and pin.startswith("scan_in["):
                    found.append(("child", (master, instance, pin), inverted))
                elif pin == "SI":
                    found.append(("flop", instance, inverted))
                elif pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", master) and (instance, "Y") in drives:
                    pending.append((drives[(instance, "Y")], inverted ^ bool(re.match(r"(INV|CKINV)", master))))
        return found

    chains = {}
    for start in port_bits(module, "scan_in"):
        net = root(start)
        length = 0
        inverted = 0
        visited = set()
        while True:
            found = sinks(net)
            if len(found) != 1:
                raise NetlistError("%s chain %s: %d scan loads after %d flops at net %s"
                                   % (name, start, len(found), length, net))
            kind, target, path_inversion = found[0]
            inverted ^= path_inversion
            if kind == "port":
                chains[start] = {"length": length, "inverted": inverted, "end": target}
                break
            if target in visited:
                raise NetlistError("%s chain %s loops at %s" % (name, start, target))
            visited.add(target)
            if kind == "flop":
                length += 1
                inverted ^= (target, "QN") in drives
                net = drives.get((target, "QN")) or drives.get((target, "Q"))
            else:
                master, instance, pin = target
                inner = child_chains[master][pin]
                length += inner["length"]
                inverted ^= inner["inverted"]
                net = drives.get((instance, inner["end"]))
            if net is None:
                raise NetlistError("%s chain %s stops at %s, whose output drives nothing" % (name, start, target))
    return chains


def flop_with_delay(match):
    return re.sub(r"\bbuf \((QN?), ", r"buf #0.01 (\1, ", match.group(0))


def write_models(model_dir, work_dir):
    """Run-time copies of the cell models; flop outputs get a small delay, since a zero-delay
    clock tree otherwise lets a bit race through two flops in one edge."""
    paths = []
    for file_name in MODEL_FILES:
        source = os.path.join(model_dir, file_name)
        if not os.path.isfile(source):
            raise NetlistError("missing cell model %s" % source)
        with open(source) as handle:
            text = handle.read()
        if "_SEQ_" in file_name:
            text = re.sub(r"^module\s+(?:DFF|SDF)\w*.*?^endmodule", flop_with_delay, text, flags=re.S | re.M)
        path = os.path.join(work_dir, file_name)
        with open(path, "w") as handle:
            handle.write(text)
        paths.append(path)
    return paths


def write_netlist(source, work_dir, index):
    """A copy whose cells all name the RVT models, which stand for every threshold flavor."""
    with open(source) as handle:
        text = handle.read()
    path = os.path.join(work_dir, "netlist_%d.v" % index)
    with open(path, "w") as handle:
        handle.write(re.sub(r"(\w+)_ASAP7_75t_(L|SL)\b", r"\1_ASAP7_75t_R", text))
    return path


def write_testbench(path, top, module, chains):
    order = sorted(chains, key=lambda bit: int(re.search(r"\[(\d+)\]", bit).group(1)))
    count = len(order)
    lengths = ", ".join(str(chains[bit]["length"]) for bit in order)
    inversions = ", ".join(str(chains[bit]["inverted"]) for bit in order)
    longest = max(chains[bit]["length"] for bit in order)
    connections = []
    for port, direction in module["ports"].items():
        if port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif port in ("scan_en", "test_mode"):
            connections.append(".%s(1'b1)" % port)
        elif direction == "input" and CLOCK_PORT.search(port):
            connections.append(".%s(test_clock)" % port)
        elif direction == "input" and RESET_PORT.search(port):
            connections.append(".%s(1'b1)" % port)
        elif direction == "input":
            connections.append(".%s('0)" % port)
    text = """`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = %(count)d;
  localparam int LONGEST = %(longest)d;
  localparam int PATTERN = %(pattern)d;
  localparam int LENGTH [CHAINS] = '{%(lengths)s};
  localparam bit INVERTED [CHAINS] = '{%(inversions)s};

  logic test_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit sent [CHAINS][LONGEST + PATTERN];
  int mismatches [CHAINS];
  int checked [CHAINS];
  logic [15:0] lfsr [CHAINS];

  %(top)s dut (%(connections)s);

  // Every chain gets its own pseudo-random bits, changed at the falling edge and
  // compared there LENGTH rising edges after they went in.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 16'hace1 ^ 16'(chain * 40503);
    for (int cycle = 0; cycle < LONGEST + PATTERN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
      #5 test_clock = 1'b1;
      #5 test_clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= LENGTH[chain] && cycle + 1 < LENGTH[chain] + PATTERN) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle + 1 - LENGTH[chain]] ^ INVERTED[chain]))
            mismatches[chain]++;
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %%0d: %%0d flops, %%0d of %%0d bits wrong", chain, LENGTH[chain], mismatches[chain], checked[chain]);
      if (mismatches[chain] != 0 || checked[chain] != PATTERN)
        $error("chain %%0d does not shift", chain);
    end
    $display("scan shift simulation done");
    $finish;
  end
endmodule
""" % {"count": count, "longest": longest, "pattern": PATTERN_BITS, "lengths": lengths, "inversions": inversions,
       "top": top, "connections": ",\n      ".join(connections)}
    with open(path, "w") as handle:
        handle.write(text)
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="level netlist; the top first, then its partitions")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--model", action="append", default=[], help="model of a macro, such as an SRAM")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top} in place of the file list and top")
    parser.add_argument("--work", required=True, help="folder for the run")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    try:
        models = write_models(arguments.cell_models, arguments.work)
        cell_outputs = read_cell_outputs(models + arguments.model)
        modules = read_modules(arguments.netlist)
        if arguments.top not in modules:
            raise NetlistError("no module %s in the netlists" % arguments.top)

        # Partitions first, so that the top's chains run through theirs.
        child_chains = {}
        for name in modules:
            if name != arguments.top:
                child_chains[name] = {bit: chain for bit, chain in trace_chains(name, modules, cell_outputs, {}).items()}
        chains = trace_chains(arguments.top, modules, cell_outputs, child_chains)
        if not chains:
            raise NetlistError("%s has no scan_in port" % arguments.top)
        for start, chain in sorted(chains.items()):
            if chain["end"] != start.replace("scan_in", "scan_out"):
                raise NetlistError("chain %s ends at %s" % (start, chain["end"]))
            if chain["length"] == 0:
                raise NetlistError("chain %s holds no flop" % start)
    except NetlistError as error:
        print("FAIL: %s" % error)
        print("scan shift: FAIL")
        return 1

    testbench = os.path.join(arguments.work, "scan_shift_tb.sv")
    order = write_testbench(testbench, arguments.top, modules[arguments.top], chains)
    netlists = [write_netlist(path, arguments.work, index) for index, path in enumerate(arguments.netlist)]
    file_list = os.path.join(arguments.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(models + [os.path.abspath(path) for path in arguments.model] + netlists + [testbench]) + "\n")

    command = [word.format(files=file_list, top="scan_shift_tb") for word in shlex.split(arguments.simulator)]
    print("simulation: %s" % " ".join(command))
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        print("FAIL: the simulator did not run: %s" % error)
        print("scan shift: FAIL")
        return 1
    with open(os.path.join(arguments.work, "simulation.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)

    lines = {}
    for match in re.finditer(r"^chain (\d+): (\d+) flops, (\d+) of (\d+) bits wrong$", result.stdout, re.M):
        lines[int(match.group(1))] = match.groups()[1:]
    failures = 0
    for index, start in enumerate(order):
        if index not in lines:
            print("FAIL: no result for chain %d" % index)
            failures += 1
            continue
        flops, wrong, checked = (int(value) for value in lines[index])
        print("FIGURE scan_chain_%d_flops %d" % (index, flops))
        if wrong or checked != PATTERN_BITS or flops != chains[start]["length"]:
            print("FAIL: chain %d (%d flops) shifted %d of %d bits wrong" % (index, flops, wrong, checked))
            failures += 1
    if result.returncode != 0 or "scan shift simulation done" not in result.stdout:
        print("FAIL: the simulation ended with exit %d; see %s/simulation.log" % (result.returncode, arguments.work))
        failures += 1
    print("FIGURE scan_chains %d" % len(order))
    print("scan shift: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
