"""Plans a functional ECO: the registers whose next state differs between the routed netlist and
the resynthesized RTL, and the cells that rebuild their fan-in cones in the routed database.

Both netlists are simulated on the same random values of every register output, input port and
macro output, with scan_en and test_mode held low. An endpoint (a register or clock gate input,
a macro input, an output port) whose values differ has changed. Its cone is copied from the new
netlist back to the first nets whose values some net of the routed netlist already has, and those
nets are reused. Equal values over the random words are not a proof: sign-off's equiv check
compares the finished netlist with the new one. Endpoints named with --prove are also proved by
SAT where the random words find them equal.

A register of the new netlist only is added as the scan twin of its cell, under its own name, on
the clock and scan enable nets of a neighbour named with --neighbour, and joins the scan chain
just ahead of the neighbour's successor. --scan-report then writes the chain report with it.
With --defer-registers the inputs of an added register are built after the cone that reached
it, so that registers whose cones share logic (the bits of a counter) share its cells.
"""

import argparse
import random
import subprocess
import re
import sys
from collections import defaultdict
from pathlib import Path

WORDS = 256
PLAIN = False
WIDTH = 64 * WORDS
MASK = (1 << WIDTH) - 1
HELD_LOW = {"scan_en", "test_mode"}


# Each 64-bit word of a source has its ones at a rate of 1/2, or raised or lowered to 3/4, 7/8,
# 15/16, 1/4, 1/8 or 1/16, the same for every source in most words and drawn for each source in
# the rest, so that wide ANDs and ORs of the cones also take both values.
RATES = ["half", "or2", "and2", "or3", "and3", "or4", "and4", "mixed"]


def biased_word(rate):
    if rate == "mixed":
        rate = random.choice(RATES[:-1])
    if rate == "half":
        return random.getrandbits(64)
    count = int(rate[-1])
    word = random.getrandbits(64)
    for _ in range(count - 1):
        other = random.getrandbits(64)
        word = word | other if rate.startswith("or") else word & other
    return word


def random_value():
    value = 0
    for index in range(WORDS):
        rate = "half" if PLAIN else RATES[index % len(RATES)]
        value |= biased_word(rate) << (64 * index)
    return value


def parse_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body))
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                position = pin_start
                while depth:
                    brace = body.find("{", position)
                    close = body.find("}", position)
                    if brace != -1 and brace < close:
                        depth += 1
                        position = brace + 1
                    else:
                        depth -= 1
                        position = close + 1
                pin_body = body[pin_start:position]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body).group(1)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction, function.group(1) if function else None)
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                head = body[bus.end():bus.end() + 2000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head).group(1)
                pins[bus.group(1)] = (direction, None)
            cells[name] = {"sequential": sequential, "pins": pins, "macro": name.startswith("RM_")}
    return cells


def python_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if expression.strip() == "0":
        return "0"
    if expression.strip() == "1":
        return "MASK"
    return expression


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def parse_netlist(path):
    text = Path(path).read_text()
    body = text[text.find(";") + 1:]
    ports = {}
    for kind, width, names in re.findall(r"\b(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = net_name(name)
            if width:
                high, low = [int(value) for value in re.findall(r"\d+", width)]
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = kind
            else:
                ports[name] = kind
    cells = {}
    aliases = []
    statement = re.compile(r"(?:^|\n)\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
    for match in statement.finditer(body):
        master = match.group(1)
        if master in {"module", "input", "output", "inout", "wire", "assign"}:
            continue
        name = net_name(match.group(2))
        cells[name] = (master, parse_pins(match.group(3)))
    for left, right in re.findall(r"\n\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body):
        if "{" in left or "{" in right:
            continue
        aliases.append((net_name(left), net_name(right)))
    return ports, cells, aliases


NET = re.compile(r"\\\S+\s|[^,{}\s\[]+(?:\s*\[\s*\d+\s*\])?")


def parse_pins(text):
    pins = {}
    for match in re.finditer(r"\.(\w+)\s*\(", text):
        depth = 1
        position = match.end()
        while depth:
            if text[position] == "(":
                depth += 1
            elif text[position] == ")":
                depth -= 1
            position += 1
        content = text[match.end():position - 1].strip()
        if not content:
            continue
        if content.startswith("{"):
            nets = [net_name(item) for item in NET.findall(content[1:content.rindex("}")] + " ")]
            for index, net in enumerate(reversed(nets)):
                pins[f"{match.group(1)}[{index}]"] = net
        else:
            pins[match.group(1)] = net_name(content)
    return pins


def pin_info(cell, pin):
    return cell["pins"].get(pin.split("[", 1)[0], ("input", None))


def register_key(name):
    return name.split("$_", 1)[0]


class Netlist:
    def __init__(self, path, library):
        self.ports, self.cells, self.aliases = parse_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.sources = {}
        unknown = sorted({master for master, _ in self.cells.values() if master not in library})
        if unknown:
            raise SystemExit(f"{path}: cells without Liberty: {' '.join(unknown)}")
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = pin_info(library[master], pin)[0]
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has several drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def source_name(self, cell, pin):
        master = self.cells[cell][0]
        if self.library[master]["macro"]:
            return f"macro {cell}/{pin}"
        return f"register {register_key(cell)}/{pin}"

    def simulate(self, values):
        """values: source name to a random word; returns each net's word."""
        known = {}
        for port, kind in self.ports.items():
            if kind == "input":
                known[port] = 0 if port in HELD_LOW else values[f"port {port}"]
        order = []
        waiting = {}
        ready = []
        for name, (master, pins) in self.cells.items():
            cell = self.library[master]
            if cell["sequential"] or cell["macro"]:
                for pin, net in pins.items():
                    if pin_info(cell, pin)[0] == "output":
                        key = self.source_name(name, pin)
                        if pin.endswith("_N") or pin == "QN":
                            known[net] = ~values.setdefault(self.source_name(name, pin[:-2] if pin.endswith("_N") else "Q"),
                                                             random_value()) & MASK
                        else:
                            known[net] = values.setdefault(key, random_value())
                continue
            inputs = [net for pin, net in pins.items() if pin_info(cell, pin)[0] != "output"]
            waiting[name] = len(inputs)
            if not inputs:
                ready.append(name)
        for left, right in self.aliases:
            if right in ("1'b0", "1'h0"):
                known[left] = 0
            elif right in ("1'b1", "1'h1"):
                known[left] = MASK
        pending_loads = defaultdict(list)
        for name in waiting:
            for pin, net in self.cells[name][1].items():
                master = self.cells[name][0]
                if pin_info(self.library[master], pin)[0] != "output":
                    pending_loads[net].append(name)
        for net in list(known):
            for name in pending_loads.get(net, []):
                waiting[name] -= 1
                if waiting[name] == 0:
                    ready.append(name)
        compiled = {}
        while ready:
            name = ready.pop()
            master, pins = self.cells[name]
            cell = self.library[master]
            scope = {"MASK": MASK}
            for pin, net in pins.items():
                if pin_info(cell, pin)[0] != "output":
                    scope[pin] = known[net]
            for pin, net in pins.items():
                direction, function = pin_info(cell, pin)
                if direction != "output":
                    continue
                if function is None:
                    raise SystemExit(f"{master}/{pin}: no function")
                code = compiled.setdefault((master, pin), compile(python_function(function), master, "eval"))
                known[net] = eval(code, scope) & MASK
                for load in pending_loads.get(net, []):
                    waiting[load] -= 1
                    if waiting[load] == 0:
                        ready.append(load)
            order.append(name)
        for left, right in self.aliases:
            if right in known:
                known[left] = known[right]
        stuck = [name for name, count in waiting.items() if count > 0]
        if stuck:
            raise SystemExit(f"{len(stuck)} cells never evaluated (a loop or an undriven input), first {stuck[:5]}")
        return known

    def endpoints(self):
        """(key, net): every input of a register, clock gate or macro, and every output port."""
        found = {}
        for name, (master, pins) in self.cells.items():
            cell = self.library[master]
            if not (cell["sequential"] or cell["macro"]):
                continue
            for pin, net in pins.items():
                if pin_info(cell, pin)[0] == "output" or pin in ("CLK",):
                    continue
                if cell["macro"]:
                    found[f"macro {name}/{pin}"] = net
                else:
                    found[f"register {register_key(name)}/{pin}"] = net
        for port, kind in self.ports.items():
            if kind == "output":
                found[f"port {port}"] = port
        return found


def cone_lines(netlist, top, prefix, names, inputs):
    """assigns of the combinational fan-in of net top, down to sources, as Verilog"""
    lines = []
    seen = set()
    stack = [top]

    def wire(net):
        key = (prefix, net)
        if key not in names:
            names[key] = f"{prefix}{len(names)}"
        return names[key]

    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.ports and netlist.ports[net] == "input":
            source = f"port {net}"
            if net in HELD_LOW:
                lines.append(f"  assign {wire(net)} = 1'b0;")
                continue
        elif net not in netlist.driver:
            alias = dict(netlist.aliases).get(net)
            if alias in ("1'b0", "1'h0", "1'b1", "1'h1"):
                lines.append(f"  assign {wire(net)} = {alias};")
                continue
            raise SystemExit(f"net {net} has no driver")
        else:
            cell, pin = netlist.driver[net]
            master, pins = netlist.cells[cell]
            library = netlist.library[master]
            if not (library["sequential"] or library["macro"]):
                function = pin_info(library, pin)[1]
                expression = function
                for name in sorted(pins, key=len, reverse=True):
                    if pin_info(library, name)[0] != "output":
                        expression = re.sub(rf"\b{name}\b", wire(pins[name]), expression)
                        stack.append(pins[name])
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                lines.append(f"  assign {wire(net)} = {expression};")
                continue
            if pin.endswith("_N"):
                source = netlist.source_name(cell, pin[:-2])
                inputs.setdefault(source, f"source{len(inputs)}")
                lines.append(f"  assign {wire(net)} = ~{inputs[source]};")
                continue
            source = netlist.source_name(cell, pin)
        inputs.setdefault(source, f"source{len(inputs)}")
        lines.append(f"  assign {wire(net)} = {inputs[source]};")
    return lines


def prove_equal(routed, routed_net, new, new_net, inverted, folder, index):
    """yosys' sat proves that a net of the routed netlist equals (or inverts) one of the new"""
    names = {}
    inputs = {}
    body = cone_lines(routed, routed_net, "a", names, inputs)
    body += cone_lines(new, new_net, "b", names, inputs)
    path = Path(folder) / f"reuse_{index}.v"
    with open(path, "w") as stream:
        stream.write(f"module reuse_{index} ({', '.join(inputs.values())}{', ' if inputs else ''}miter);\n")
        for name in inputs.values():
            stream.write(f"  input {name};\n")
        stream.write("  output miter;\n")
        for key, name in names.items():
            stream.write(f"  wire {name};\n")
        stream.write("\n".join(body) + "\n")
        invert = " ^ 1'b1" if inverted else ""
        stream.write(f"  assign miter = {names[('a', routed_net)]} ^ {names[('b', new_net)]}{invert};\n")
        stream.write("endmodule\n")
    script = f"read_verilog {path}; hierarchy -top reuse_{index}; proc; opt_clean; sat -prove miter 0 -verify"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode == 0:
        return True
    if "proof did fail" in result.stdout + result.stderr:
        return False
    raise SystemExit(f"sat on {path} did not run: {(result.stdout + result.stderr).strip()[-400:]}")


def main():
    global WORDS, WIDTH, MASK, PLAIN
    parser = argparse.ArgumentParser(description="plans a functional ECO from two netlists")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist of the resynthesized RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="plan for the ECO session")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", required=True, help="name of the ECO, which starts each new cell and net name")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-fanout", type=int, default=8, help="the constraints' fanout limit")
    parser.add_argument("--words", type=int, default=WORDS, help="random words of 64 bits")
    parser.add_argument("--plain", action="store_true", help="ones at a rate of 1/2 only")
    parser.add_argument("--prove", help="pattern of endpoints that are proved by sat where the random words find them equal")
    parser.add_argument("--scan-to-buffer", action="store_true",
                        help="a source still over the fanout limit through its buffer hands its scan loads to it")
    parser.add_argument("--defer-registers", action="store_true",
                        help="build an added register's inputs once the cone that reached it is complete")
    parser.add_argument("--neighbour", action="append", default=[], metavar="NEW=REGISTER[,REGISTER...]",
                        help="a register of the new netlist only, and registers of the routed netlist whose clock "
                             "and scan enable it takes, the first with room on both; it follows that one on its chain")
    parser.add_argument("--scan-report", nargs=2, metavar=("START", "OUT"),
                        help="chain report of the start, and the report with the added registers")
    args = parser.parse_args()
    WORDS = args.words
    WIDTH = 64 * WORDS
    MASK = (1 << WIDTH) - 1
    PLAIN = args.plain
    random.seed(args.seed)

    library = parse_liberty(args.liberty)
    routed = Netlist(args.routed, library)
    new = Netlist(args.new, library)
    values = {}
    for port, kind in new.ports.items():
        if kind == "input":
            values[f"port {port}"] = random_value()
    for port, kind in routed.ports.items():
        if kind == "input":
            values.setdefault(f"port {port}", random_value())
    new_values = new.simulate(values)
    routed_values = routed.simulate(values)

    # endpoints of each netlist; a clock gate cloned at the tree is compared with its original
    routed_endpoints = routed.endpoints()
    new_endpoints = new.endpoints()
    changed = []
    unmatched = []
    for key, net in sorted(routed_endpoints.items()):
        original = re.sub(r"_leaf\d+(/\w+)$", r"\1", key)
        if original not in new_endpoints:
            if key.endswith(("/SCD", "/SCE")):
                continue
            unmatched.append(key)
            continue
        if key.startswith("port scan_out"):
            continue
        if routed_values[net] != new_values[new_endpoints[original]]:
            changed.append((key, original))
    # A random word seldom meets one exact code of a one-hot state register, so a changed next state
    # that only such a code reaches can look equal. The endpoints of the patched unit are proved.
    proof_folder = Path(args.tcl).parent / f"{args.prefix}_proofs"
    proof_folder.mkdir(parents=True, exist_ok=True)
    endpoint_proofs = []
    if args.prove:
        pattern = re.compile(args.prove)
        changed_keys = {key for key, _ in changed}
        for key, net in sorted(routed_endpoints.items()):
            original = re.sub(r"_leaf\d+(/\w+)$", r"\1", key)
            if key in changed_keys or original not in new_endpoints or not pattern.search(key):
                continue
            equal = prove_equal(routed, net, new, new_endpoints[original], False, proof_folder,
                                f"endpoint_{len(endpoint_proofs)}")
            endpoint_proofs.append((key, equal))
            if not equal:
                changed.append((key, original))
        changed.sort()
        print(f"endpoints proved {len(endpoint_proofs)}, disproved {sum(1 for _, equal in endpoint_proofs if not equal)}")
    missing = [key for key in new_endpoints if key not in routed_endpoints
               and not any(re.sub(r"_leaf\d+(/\w+)$", r"\1", other) == key for other in [])]
    registers_new = {register_key(name) for name, (master, _) in new.cells.items()
                     if library[master]["sequential"]}
    registers_routed = {register_key(name) for name, (master, _) in routed.cells.items()
                        if library[master]["sequential"]}
    added_registers = sorted(registers_new - registers_routed)
    neighbours = {}
    for entry in args.neighbour:
        register, _, names = entry.partition("=")
        neighbours[register] = names.split(",")
    if unmatched or set(added_registers) != set(neighbours):
        raise SystemExit(f"endpoints of the routed netlist without a counterpart: {unmatched[:10]}; "
                         f"registers only in the new netlist: {added_registers[:10]}, "
                         f"with a neighbour: {sorted(neighbours)}")

    # nets of the routed netlist by value; a net driven by a logic cell is preferred to a buffer's
    def rank(net):
        if net not in routed.driver:
            return 0
        master = routed.cells[routed.driver[net][0]][0]
        if master.startswith("sg13g2_dlygate"):
            return 3
        if master.startswith(("sg13g2_buf", "sg13g2_antenna")):
            return 2
        return 1
    by_value = defaultdict(list)
    for net, value in routed_values.items():
        if value in (0, MASK):
            continue
        by_value[value].append(net)
    for nets in by_value.values():
        nets.sort(key=lambda net: (rank(net), len(routed.loads[net]), net))

    # cones from the new netlist, cut where the routed netlist has the value
    source_net = {}
    for name, (master, pins) in routed.cells.items():
        cell = library[master]
        if cell["sequential"] or cell["macro"]:
            for pin, net in pins.items():
                if pin_info(cell, pin)[0] == "output":
                    source_net[routed.source_name(name, pin)] = net

    # Each added register takes the clock net of the first of its neighbours whose clock net has
    # room for a load, and the scan enable net likewise. It joins the chain just ahead of the first
    # neighbour's successor, the SCD pin that the neighbour's Q reaches through buffers.
    def instance_of(register):
        found = [name for name, (master, _) in routed.cells.items()
                 if register_key(name) == register and library[master]["sequential"]]
        if len(found) != 1:
            raise SystemExit(f"register {register}: {len(found)} cells in the routed netlist")
        return found[0]

    def followers(instance):
        pending = [routed.cells[instance][1]["Q"]]
        found = []
        while pending:
            net = pending.pop()
            if re.fullmatch(r"scan_out\[\d+\]", net) and routed.ports.get(net) == "output":
                found.append((None, net))
            for cell, pin in routed.loads[net]:
                master, pins = routed.cells[cell]
                if pin == "SCD" and library[master]["sequential"]:
                    found.append((cell, net))
                elif master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                    pending.extend(net for pin, net in pins.items() if pin_info(library[master], pin)[0] == "output")
        return found

    def successor(instance):
        found = followers(instance)
        if len(found) != 1 or found[0][0] is None:
            raise SystemExit(f"{instance}: no single scan flop follows it on its chain ({found})")
        return found[0]

    chosen = {}
    taken = defaultdict(int)
    shared = defaultdict(dict)
    for register, names in sorted(neighbours.items()):
        instances = [instance_of(name) for name in names]
        chosen[register] = instances[0]
        for pin in ("CLK", "SCE"):
            for instance in instances:
                net = routed.cells[instance][1][pin]
                if len(routed.loads[net]) + taken[net] < args.max_fanout:
                    taken[net] += 1
                    shared[register][pin] = net
                    break
            else:
                raise SystemExit(f"added register {register}: no neighbour with room on its {pin} net")

    def scan_master(master):
        twin = re.sub(r"^sg13g2_df", "sg13g2_sdf", master)
        if twin == master or twin not in library:
            raise SystemExit(f"{master}: no scan twin")
        return twin

    def plan(forbidden, buffered, handed):
        # a reused net takes a load more, so a net already at the fanout limit is passed over
        max_fanout = args.max_fanout
        added_loads = defaultdict(int)
        buffers = {}

        # a register output or input port that the new cones would load past the limit feeds them
        # through one buffer of its own
        def source(net):
            if net not in buffered:
                return net
            if net not in buffers:
                index = len(new_cells) + 1
                buffers[net] = f"{args.prefix}_net_{index}"
                added_loads[net] += 1
                new_cells.append((f"{args.prefix}_cell_{index}", "sg13g2_buf_2", {"A": net, "X": buffers[net]},
                                  f"buffer of {net}"))
            return buffers[net]

        def reusable(value):
            for net in by_value.get(value, []):
                if net in forbidden or net in buffered or net in routed.ports:
                    continue
                if len(routed.loads[net]) + added_loads[net] < max_fanout:
                    return net
            return None

        built = {}
        new_cells = []
        reused = []
        added = []

        def port_copy(value):
            for net in by_value.get(value, []):
                if net in routed.driver and net not in forbidden and net not in buffered \
                        and len(routed.loads[net]) + added_loads[net] < max_fanout:
                    return net
            return None

        # an added register: its own name, the neighbour's clock and scan enable, its inputs built
        def add_register(cell, net):
            register = register_key(cell)
            master, pins = new.cells[cell]
            index = len(new_cells) + 1
            result = f"{args.prefix}_net_{index}"
            built[net] = result
            connections = {"Q": result, **shared[register]}
            new_cells.append((cell, scan_master(master), connections, f"added register {register}"))
            added.append((register, result, connections))
            added_loads[connections["CLK"]] += 1
            added_loads[connections["SCE"]] += 1
            if args.defer_registers:
                deferred.append((master, pins, connections))
            else:
                register_inputs(master, pins, connections)
            return result

        def register_inputs(master, pins, connections):
            for pin, input_net in sorted(pins.items()):
                if pin == "CLK" or pin_info(library[master], pin)[0] == "output":
                    continue
                connections[pin] = build(input_net)
                added_loads[connections[pin]] += 1

        # With --defer-registers an added register's inputs are built once the cone being built
        # is complete, so that a net of that cone is never built twice, as it would be when the
        # register's own cone reached it again while it was still on the stack.
        deferred = []

        def build_deferred():
            while deferred:
                register_inputs(*deferred.pop(0))

        def build(net):
            if net in built:
                return built[net]
            value = new_values[net]
            if net in new.ports and new.ports[net] == "input" and port_copy(value):
                # an input port is read behind its hold delay and input buffer, as its other loads are
                result = port_copy(value)
                reused.append((result, net, False))
            elif net in new.ports and new.ports[net] == "input" and net not in HELD_LOW:
                # with no copy that has room, the port drives a buffer of its own for the new loads
                buffered.add(net)
                result = source(net)
            elif net in new.ports and new.ports[net] == "input":
                result = source(net)
            elif net in new.driver and (library[new.cells[new.driver[net][0]][0]]["sequential"]
                                        or library[new.cells[new.driver[net][0]][0]]["macro"]):
                cell, pin = new.driver[net]
                if new.source_name(cell, pin) in source_net:
                    result = source(source_net[new.source_name(cell, pin)])
                elif register_key(cell) in chosen and pin == "Q":
                    result = add_register(cell, net)
                else:
                    raise SystemExit(f"{cell}/{pin}: a source only in the new netlist")
            elif reusable(value):
                result = reusable(value)
                reused.append((result, net, False))
            elif net in new.driver and new.cells[new.driver[net][0]][0].startswith("sg13g2_buf_"):
                # synthesis buffers are left to the repairs, as the flow's placement stage does
                result = build(new.cells[new.driver[net][0]][1]["A"])
            elif reusable(~value & MASK):
                complement = reusable(~value & MASK)
                added_loads[complement] += 1
                reused.append((complement, net, True))
                index = len(new_cells) + 1
                result = f"{args.prefix}_net_{index}"
                new_cells.append((f"{args.prefix}_cell_{index}", "sg13g2_inv_1", {"A": complement, "Y": result},
                                  f"complement of {complement}"))
            else:
                if net not in new.driver:
                    raise SystemExit(f"net {net} of the new netlist has no driver")
                cell, output = new.driver[net]
                master, pins = new.cells[cell]
                connections = {}
                for pin, input_net in sorted(pins.items()):
                    if pin_info(library[master], pin)[0] == "output":
                        continue
                    connections[pin] = build(input_net)
                    added_loads[connections[pin]] += 1
                index = len(new_cells) + 1
                result = f"{args.prefix}_net_{index}"
                connections[output] = result
                new_cells.append((f"{args.prefix}_cell_{index}", master, connections, cell))
            built[net] = result
            return result

        rewired = []
        for key, original in changed:
            if not key.startswith("register "):
                raise SystemExit(f"changed endpoint {key}: only register and clock gate inputs are rebuilt")
            register, pin = key[len("register "):].rsplit("/", 1)
            instances = [name for name, (master, _) in routed.cells.items()
                         if register_key(name) == register and library[master]["sequential"]]
            if len(instances) != 1:
                raise SystemExit(f"register {register}: {len(instances)} cells in the routed netlist")
            net = build(new_endpoints[original])
            build_deferred()
            added_loads[net] += 1
            rewired.append((instances[0], pin, net, routed_endpoints[key]))

        # every added register, also one that no changed cone reads, and its place on the chain
        for cell, (master, pins) in sorted(new.cells.items()):
            if register_key(cell) in chosen and library[master]["sequential"] and pins["Q"] not in built:
                build(pins["Q"])
                build_deferred()
        scan_inputs = {}
        for register, result, connections in added:
            follower, original = successor(chosen[register])
            connections["SCD"] = scan_inputs.get(follower, original)
            added_loads[connections["SCD"]] += 1
            scan_inputs[follower] = result
        for follower, result in sorted(scan_inputs.items()):
            original = routed.cells[follower][1]["SCD"]
            added_loads[result] += 1
            rewired.append((follower, "SCD", result, original))

        # The scan input of the next flop in the chain is the load of a source that is timed only
        # in shift mode, so it moves onto the source's buffer where the source has no room left.
        for net in sorted(handed):
            for cell, pin in routed.loads[net]:
                if pin == "SCD" and library[routed.cells[cell][0]]["sequential"]:
                    added_loads[source(net)] += 1
                    rewired.append((cell, pin, source(net), net))

        return new_cells, reused, rewired, added_loads, added

    # Every reused net is proved equal to the net of the new netlist that it replaces. A net that
    # fails (equal on the random words by chance) is barred, and the cones are planned again.
    # loads of each routed net once the changed registers take their new nets and every cell left
    # without a load is removed, as the splice does
    def loads_after_splice(added_loads, rewired):
        remaining = defaultdict(int)
        for net, loads in routed.loads.items():
            remaining[net] = len(loads)
        for net, count in added_loads.items():
            remaining[net] += count
        dead = []
        for instance, pin, net, old_net in rewired:
            remaining[old_net] -= 1
            if remaining[old_net] == 0:
                dead.append(old_net)
        removed = set()
        while dead:
            net = dead.pop()
            if net not in routed.driver:
                continue
            cell = routed.driver[net][0]
            master, pins = routed.cells[cell]
            if cell in removed or library[master]["sequential"] or library[master]["macro"]:
                continue
            outputs = [pin for pin in pins if pin_info(library[master], pin)[0] == "output"]
            if any(remaining[pins[pin]] > 0 for pin in outputs):
                continue
            removed.add(cell)
            for pin, input_net in pins.items():
                if pin not in outputs:
                    remaining[input_net] -= 1
                    if remaining[input_net] == 0:
                        dead.append(input_net)
        return remaining

    forbidden = set()
    buffered = set()
    handed = set()
    fanout_barred = set()
    proved = {}
    for attempt in range(1, 11):
        new_cells, reused, rewired, added_loads, added = plan(forbidden, buffered, handed)
        failed = []
        for routed_net, new_net, inverted in reused:
            key = (routed_net, new_net, inverted)
            if key not in proved:
                proved[key] = prove_equal(routed, routed_net, new, new_net, inverted, proof_folder, len(proved))
            if not proved[key]:
                failed.append(routed_net)
        # A net of the routed netlist may take several new loads, so the limit is checked on the
        # whole plan, with the loads that the splice removes along the old cones taken off. A
        # reused net over it is barred, and a source goes through a buffer.
        remaining = loads_after_splice(added_loads, rewired)
        over = sorted(net for net, count in added_loads.items()
                      if count and (net in routed.driver or net in routed.ports) and remaining[net] > args.max_fanout)
        sources = [net for net in over if net in routed.ports
                   or library[routed.cells[routed.driver[net][0]][0]]["sequential"]
                   or library[routed.cells[routed.driver[net][0]][0]]["macro"]]
        if set(sources) & buffered and (not args.scan_to_buffer or set(sources) & buffered & handed):
            raise SystemExit(f"sources over the fanout limit through their buffer: {sorted(set(sources) & buffered)}")
        handed.update(set(sources) & buffered)
        print(f"plan {attempt}: {len(new_cells)} cells, {len(reused)} nets reused, {len(failed)} disproved"
              + (f", {len(over)} over the fanout limit" if over else ""))
        if not failed and not over:
            break
        forbidden.update(failed)
        fanout_barred.update(net for net in over if net not in sources and net not in forbidden)
        forbidden.update(net for net in over if net not in sources)
        buffered.update(sources)
    else:
        raise SystemExit("reused nets still disproved or over the fanout limit after 10 plans")

    with open(args.tcl, "w") as stream:
        stream.write("# written by flow/eco_plan.py\n")
        stream.write("set eco_cells {\n")
        for name, master, connections, origin in new_cells:
            pairs = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
            # the database escapes the brackets of a cell name, as read_verilog stores the
            # synthesized cells, so that the SPEF and the netlist written from it name it alike
            # (in braces, which keep the backslashes through Tcl's list parsing)
            if "[" in name:
                name = "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"
            stream.write(f"    {{{name} {master} {{{pairs}}}}}\n")
        stream.write("}\nset eco_rewired {\n")
        for instance, pin, net, old_net in rewired:
            stream.write(f"    {{{{{instance}}} {pin} {{{net}}} {{{old_net}}}}}\n")
        stream.write("}\n")

    with open(args.report, "w") as stream:
        stream.write(f"random words {WORDS} of 64 bits{', rate 1/2 only' if PLAIN else ', biased'}, seed {args.seed}\n")
        stream.write(f"endpoints compared {len(routed_endpoints)}, changed {len(changed)}\n")
        if args.prove:
            disproved = {key for key, equal in endpoint_proofs if not equal}
            stream.write(f"endpoints matching {args.prove} proved by sat {len(endpoint_proofs)}, "
                         f"disproved {len(disproved)}\n")
        for key, original in changed:
            stream.write(f"changed {key}{' (equal on the random words, disproved)' if args.prove and key in disproved else ''}\n")
        stream.write(f"cells added {len(new_cells)}\n")
        for name, master, connections, origin in new_cells:
            stream.write(f"cell {name} {master} (from {origin})\n")
        stream.write(f"nets reused {len(reused)}, each proved equal by sat, {len(forbidden)} barred\n")
        for net, origin, inverted in sorted(reused):
            stream.write(f"reused {net} ({'inverted, ' if inverted else ''}for {origin})\n")
        for net in sorted(forbidden):
            if net in fanout_barred:
                stream.write(f"barred {net} (over the fanout limit)\n")
            else:
                stream.write(f"barred {net} (equal on the random words, disproved)\n")
        for net in sorted(buffered):
            stream.write(f"buffered {net} (over the fanout limit)\n")
        for net in sorted(handed):
            stream.write(f"scan load of {net} moved to its buffer (over the fanout limit through the buffer)\n")
        for register, result, connections in added:
            stream.write(f"added register {register} on the clock {connections['CLK']} and scan enable "
                         f"{connections['SCE']}, after {chosen[register]} on its chain, scan input {connections['SCD']}\n")

    # chain report with the added registers, each counted on the chain of its successor
    if args.scan_report:
        lines = Path(args.scan_report[0]).read_text().splitlines()
        lengths = {}
        for register, result, connections in added:
            instance = chosen[register]
            for _ in range(100000):
                found = followers(instance)
                if len(found) != 1:
                    raise SystemExit(f"{instance}: {len(found)} scan loads on its chain")
                instance, net = found[0]
                if instance is None:
                    break
            else:
                raise SystemExit(f"the chain of {chosen[register]} does not end")
            match = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if not match:
                raise SystemExit(f"the chain of {chosen[register]} ends on {net}")
            lengths[match.group(1)] = lengths.get(match.group(1), 0) + 1
        with open(args.scan_report[1], "w") as stream:
            for line in lines:
                fields = line.split()
                if len(fields) != 6 or fields[0] != "chain":
                    raise SystemExit(f"unparsed chain report line: {line}")
                fields[3] = str(int(fields[3]) + lengths.pop(fields[1], 0))
                stream.write(" ".join(fields) + "\n")
        if lengths:
            raise SystemExit(f"chains {sorted(lengths)} are not in {args.scan_report[0]}")
    print(Path(args.report).read_text(), end="")


if __name__ == "__main__":
    main()
