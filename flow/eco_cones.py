#!/usr/bin/env python3
# ============================================================================
# eco_cones.py  Changed registers and their fan-in cones
# ============================================================================

"""Changed registers of a new netlist and the edits that bring their cones
into the layout."""

import argparse
import random
import re
import sys
from collections import defaultdict

WORD_BITS = 16384


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            pins = {}
            functions = {}
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
                pins[pin.group(2)] = direction.group(1) if direction else "input"
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if function and pin.group(1) == "pin":
                    functions[pin.group(2)] = function.group(1)
            outputs = [pin for pin, direction in pins.items() if direction == "output"]
            sequential = bool(re.search(r'\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(', body)
                              or "clock_gating_integrated_cell" in body
                              or any(pin not in functions for pin in outputs))
            cells[name] = {"pins": pins, "functions": functions, "sequential": sequential}
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty group")


def compile_function(expression):
    python = expression.replace("!", "~").replace("*", " & ").replace("+", " | ").strip()
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile(python, expression, "eval")
    return names, code


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.parse(list(tokens(open(path).read())))

    def parse(self, items):
        position = 0
        count = len(items)

        def take():
            nonlocal position
            position += 1
            return items[position - 1]

        while position < count and items[position] != "module":
            position += 1
        while take() != ";":
            pass
        while position < count:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                span = None
                if items[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    span = (min(low, high), max(low, high))
                while True:
                    name = take()
                    self.widths[name] = span
                    if word != "wire":
                        self.ports[name] = word
                    if take() == ";":
                        break
            elif word == "assign":
                left = self.reference(items, position)
                position = left[1]
                take()
                right = self.reference(items, position)
                position = right[1]
                take()
                for target, source in zip(left[0], right[0]):
                    self.aliases[target] = source
            else:
                master = word
                name = take()
                assert take() == "("
                pins = {}
                while items[position] != ")":
                    if items[position] == ",":
                        take()
                        continue
                    assert take() == "."
                    pin = take()
                    assert take() == "("
                    if items[position] == ")":
                        take()
                        continue
                    bits, position = self.reference(items, position)
                    assert take() == ")"
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            pins["%s[%d]" % (pin, index)] = bit
                take()
                assert take() == ";"
                self.instances[name] = (master, pins)

    def reference(self, items, position):
        """Bits of one expression, most significant first."""
        if items[position] == "{":
            position += 1
            bits = []
            while items[position] != "}":
                if items[position] == ",":
                    position += 1
                    continue
                part, position = self.reference(items, position)
                bits.extend(part)
            return bits, position + 1
        word = items[position]
        position += 1
        constant = re.match(r"(\d+)'[bB]([01_]+)$", word)
        if constant:
            digits = constant.group(2).replace("_", "").rjust(int(constant.group(1)), "0")
            return ["1'b" + digit for digit in digits], position
        if position < len(items) and items[position] == "[":
            index = int(items[position + 1])
            if items[position + 2] == ":":
                low = int(items[position + 3])
                return ["%s[%d]" % (word, bit) for bit in range(index, low - 1, -1)], position + 5
            return ["%s[%d]" % (word, index)], position + 3
        if self.widths.get(word) is not None:
            low, high = self.widths[word]
            return ["%s[%d]" % (word, bit) for bit in range(high, low - 1, -1)], position
        return [word], position

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


# ----------------------------------------------------------------------------
# Cut netlist
# ----------------------------------------------------------------------------

class Cut:
    """A netlist cut at sequential cells, macros and black boxes."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.sources = {}
        self.sinks = {}
        for name, (master, pins) in netlist.instances.items():
            info = cells.get(master)
            for pin, net in pins.items():
                net = netlist.resolve(net)
                direction = pin_direction(info, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                    if info is None or info["sequential"]:
                        self.sources[net] = name + "/" + pin
                else:
                    self.loads[net].append((name, pin))
                    if info is None or info["sequential"]:
                        self.sinks[name + "/" + pin] = net
        for port, direction in netlist.ports.items():
            for bit in port_bits(netlist, port):
                if direction == "input":
                    self.sources[bit] = "port:" + bit
                else:
                    self.sinks["port:" + bit] = netlist.resolve(bit)

    def is_combinational(self, name):
        info = self.cells.get(self.netlist.instances[name][0])
        return info is not None and not info["sequential"]

    def simulate(self, seed_words):
        values = {}
        mask = (1 << WORD_BITS) - 1
        compiled = {}

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current in ("1'b0", "1'b1"):
                    values[current] = mask if current == "1'b1" else 0
                    stack.pop()
                    continue
                if current in self.sources:
                    values[current] = seed_words(self.sources[current])
                    stack.pop()
                    continue
                if current not in self.driver:
                    values[current] = 0
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                master, pins = self.netlist.instances[name]
                function = self.cells[master]["functions"][pin]
                if function not in compiled:
                    compiled[function] = compile_function(function)
                names, code = compiled[function]
                missing = [self.netlist.resolve(pins[input_name]) for input_name in names
                           if self.netlist.resolve(pins.get(input_name, "1'b0")) not in values]
                if missing:
                    stack.extend(missing)
                    continue
                arguments = {input_name: values[self.netlist.resolve(pins.get(input_name, "1'b0"))]
                             for input_name in names}
                values[current] = eval(code, {}, arguments) & mask
                stack.pop()
            return values[net]

        sinks = {sink: value(net) for sink, net in self.sinks.items()}
        return sinks, values

    def cone(self, net, reused):
        """Combinational cells behind a net, up to the cut or a reused net."""
        found = []
        seen = set()
        stack = [self.netlist.resolve(net)]
        first = stack[0]
        while stack:
            current = stack.pop()
            if current in seen or current in self.sources or current not in self.driver:
                continue
            if current != first and current in reused:
                continue
            seen.add(current)
            name, pin = self.driver[current]
            if name in found:
                continue
            found.append(name)
            for input_pin, input_net in self.netlist.instances[name][1].items():
                if pin_direction(self.cells[self.netlist.instances[name][0]], input_pin) != "output":
                    stack.append(self.netlist.resolve(input_net))
        return found


def pin_direction(info, pin):
    if info is None:
        return None
    base = pin.split("[")[0]
    return info["pins"].get(pin, info["pins"].get(base))


def port_bits(netlist, port):
    if netlist.widths.get(port) is None:
        return [port]
    low, high = netlist.widths[port]
    return ["%s[%d]" % (port, bit) for bit in range(low, high + 1)]


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def random_words(seed, density=0):
    """Random words, with ones at 1/2**(density + 1) or, below zero, zeros."""
    cache = {}
    mask = (1 << WORD_BITS) - 1

    def words(key):
        if key not in cache:
            generator = random.Random("%s:%s" % (seed, key))
            word = generator.getrandbits(WORD_BITS)
            for _ in range(abs(density)):
                word &= generator.getrandbits(WORD_BITS)
            cache[key] = word if density >= 0 else word ^ mask
        return cache[key]
    return words


# Both netlists are cut at every sequential cell, macro and black box, and
# each cut output and input port gets the same random words in both. A sink
# whose words differ, or that only the new netlist has, is changed. Equal
# words are no proof, so the final netlist is proved against the new
# synthesis afterwards.
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--layout", help="netlist of the layout, whose gates may be reused")
    parser.add_argument("--seed", default="eco")
    options = parser.parse_args()

    cells = read_liberty(options.liberty)
    old = Cut(Netlist(options.old), cells)
    new = Cut(Netlist(options.new), cells)

    # Registers and sinks
    old_registers = {name for name, (master, _) in old.netlist.instances.items()
                     if cells.get(master, {}).get("sequential")}
    new_registers = {name for name, (master, _) in new.netlist.instances.items()
                     if cells.get(master, {}).get("sequential")}
    removed = sorted(old_registers - new_registers)
    if removed:
        sys.exit("eco_cones: registers removed by the change are not handled: %s" % " ".join(removed[:10]))
    added = sorted(new_registers - old_registers)

    old_words, old_values = old.simulate(random_words(options.seed))
    new_words, new_values = new.simulate(random_words(options.seed))
    lost = sorted(set(old_words) - set(new_words))
    if lost:
        sys.exit("eco_cones: sinks missing from the new netlist: %s" % " ".join(lost[:10]))
    changed = sorted(sink for sink, word in new_words.items()
                     if sink not in old_words or old_words[sink] != word)

    # Sinks of the new registers other than D keep the net of a register
    # that shares it in the new netlist.
    shared = {}
    for register in added:
        master, pins = new.netlist.instances[register]
        for pin, net in pins.items():
            if pin == "D" or pin_direction(cells[master], pin) == "output":
                continue
            net = new.netlist.resolve(net)
            peers = sorted(name for name, load_pin in new.loads[net]
                           if load_pin == pin and name in old_registers)
            if not peers:
                sys.exit("eco_cones: %s/%s shares its net with no old register" % (register, pin))
            shared[register + "/" + pin] = peers

    rewired = [sink for sink in changed if sink not in shared]
    for sink in rewired:
        if sink.startswith("port:"):
            sys.exit("eco_cones: output port %s changed, which is not handled" % sink)
        name, pin = sink.rsplit("/", 1)
        if pin != "D":
            sys.exit("eco_cones: %s changed at a pin other than D" % sink)

    # A net of the new netlist whose words equal those of a gate output in
    # the layout is taken from that gate. The layout's own netlist is
    # simulated for this, because timing repair there has rebuilt some
    # gates of the synthesis under their old names. Words with fewer than
    # 64 ones or zeros are too sparse to match on.
    by_words = {}
    layout = None
    if options.layout:
        layout = Cut(Netlist(options.layout), cells)
        _, layout_values = layout.simulate(random_words(options.seed))
        for net, word in layout_values.items():
            ones = bin(word).count("1")
            if min(ones, WORD_BITS - ones) < 64 or net not in layout.driver or net in layout.sources:
                continue
            by_words.setdefault(word, layout.driver[net])
    reused = {}
    for net, word in new_values.items():
        if net in new.driver and net not in new.sources and word in by_words:
            reused[net] = by_words[word]

    # Uniform words miss differences that need many bits alike, as in a wide
    # compare, so each match must also hold under words biased to ones and
    # to zeros.
    if layout:
        for round_index in range(4):
            for density in (2, -2, 3, -3):
                seed = "%s:bias%d" % (options.seed, round_index)
                _, new_biased = new.simulate(random_words(seed, density))
                _, layout_biased = layout.simulate(random_words(seed, density))
                for net in list(reused):
                    if new_biased.get(net) != layout_biased.get(layout.netlist.resolve(
                            layout.netlist.instances[reused[net][0]][1][reused[net][1]])):
                        del reused[net]

    # Cones and names
    cone_cells = []
    for sink in rewired:
        for name in new.cone(new.sinks[sink], reused):
            if name not in cone_cells:
                cone_cells.append(name)
    cell_names = {name: "%s_g%d" % (options.prefix, index) for index, name in enumerate(cone_cells)}
    net_names = {}

    def net_name(net):
        if net not in net_names:
            net_names[net] = "%s_n%d" % (options.prefix, len(net_names))
        return net_names[net]

    def connection(net):
        net = new.netlist.resolve(net)
        if net in ("1'b0", "1'b1"):
            return "const " + net[-1]
        if net in reused:
            return "from %s %s" % reused[net]
        if net in new.sources:
            source = new.sources[net]
            if source.startswith("port:"):
                return "port " + source[5:]
            name, pin = source.rsplit("/", 1)
            if name in added:
                return "net " + net_name(net)
            return "from %s %s" % (name, pin)
        return "net " + net_name(net)

    lines = ["# changed sinks: %d, added registers: %d, cone cells: %d"
             % (len(changed), len(added), len(cone_cells))]
    for register in added:
        lines.append("register %s %s" % (register, new.netlist.instances[register][0]))
    for name in cone_cells:
        lines.append("cell %s %s %s" % (cell_names[name], new.netlist.instances[name][0], name))
    for register in added:
        master, pins = new.netlist.instances[register]
        for pin, net in sorted(pins.items()):
            if pin == "D":
                continue
            if pin_direction(cells[master], pin) == "output":
                lines.append("pin %s %s net %s" % (register, pin, net_name(new.netlist.resolve(net))))
            else:
                lines.append("pin %s %s like %s" % (register, pin, " ".join(shared[register + "/" + pin])))
    for name in cone_cells:
        master, pins = new.netlist.instances[name]
        for pin, net in sorted(pins.items()):
            lines.append("pin %s %s %s" % (cell_names[name], pin, connection(net)))
    for sink in rewired:
        name, pin = sink.rsplit("/", 1)
        lines.append("%s %s %s %s" % ("pin" if name in added else "rewire", name, pin,
                                      connection(new.sinks[sink])))
    # The rewired registers' old cones in the layout bound the gates that
    # the change can leave dead.
    old_cone = set()
    if layout:
        for sink in rewired:
            if sink in layout.sinks:
                old_cone.update(layout.cone(layout.sinks[sink], {}))
    lines.insert(1, "# old cone cells in the layout: %d" % len(old_cone))
    with open(options.edits, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print("eco_cones: %d changed sinks, %d added registers, %d cone cells, %d old cone cells in the layout"
          % (len(changed), len(added), len(cone_cells), len(old_cone)))
    for sink in rewired:
        print("  rewired %s" % sink)


if __name__ == "__main__":
    main()
