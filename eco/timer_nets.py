#!/usr/bin/env python3
"""Find the nets of the line timer's decisions in a gate netlist of release 1.1.

Synthesis keeps no name for abort, cut or fire, so each net of the frame timing's register cones
is simulated on random register and input values, and compared with the RTL's expressions for
those signals. The nets found are written as a Tcl array for eco/timer_fix.tcl.

usage: timer_nets.py LIBERTY NETLIST OUT.tcl
"""
import collections
import random
import re
import sys

PREFIX = "u_filter.u_frame_timing."
PATTERNS = 4096
ALL = (1 << PATTERNS) - 1


def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = block(text, match.end())
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = block(body, pin.end())
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
        sequential = bool(re.search(r'\n\s*(ff|latch|statetable)\s*\(', body))
        cells[match.group(1)] = (pins, sequential)
    return cells


def block(text, start):
    depth = 1
    end = start
    while depth:
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    return text[start:end]


def compile_function(expression, inputs):
    # Liberty: ! not, * or juxtaposition and, + or, ^ xor
    text = expression.replace("!", "~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    text = re.sub(r"(\w|\))\s+(?=(\w|\(|~))", lambda m: m.group(1) + " & ", text)
    return eval("lambda " + ",".join(inputs) + ", mask: (" + text + ") & mask")


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        text = open(path).read()
        self.alias = {}
        for left, right in re.findall(r"\n\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text):
            self.alias[clean(left)] = clean(right)
        self.insts = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for match in re.finditer(r"\n\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
            cell, name = match.group(1), clean(match.group(2))
            conns = {pin: self.canon(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
            self.insts[name] = (cell, conns)
            for pin, net in conns.items():
                direction = cells[cell][0].get(pin, (None,))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))

    def canon(self, net):
        net = clean(net)
        for _ in range(10):
            if net not in self.alias:
                break
            net = self.alias[net]
        return net

    def combinational(self, name):
        cell = self.insts[name][0]
        return not self.cells[cell][1] and "lgcp" not in cell

    def inputs(self, net):
        name, pin = self.driver[net]
        cell, conns = self.insts[name]
        return [conns[p] for p, (d, f) in self.cells[cell][0].items() if d == "input" and p in conns]

    def cone(self, nets):
        gates, seen, stack = [], set(), list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.driver and self.combinational(self.driver[net][0]):
                gates.append(net)
                stack.extend(self.inputs(net))
        return gates, sorted(seen - set(gates))

    def fanout_registers(self, nets):
        registers, seen, stack = set(), set(), list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if self.combinational(name):
                    cell, conns = self.insts[name]
                    stack.extend(conns[p] for p, (d, f) in self.cells[cell][0].items() if d == "output" and p in conns)
                else:
                    registers.add(name)
        return registers

    def outputs(self, name):
        cell, conns = self.insts[name]
        return [conns[p] for p, (d, f) in self.cells[cell][0].items() if d == "output" and p in conns]

    def simulate(self, values, nets):
        functions = {}
        for target in nets:
            stack = [target]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                missing = [m for m in self.inputs(net) if m not in values]
                if missing:
                    stack.extend(missing)
                    continue
                name, pin = self.driver[net]
                cell, conns = self.insts[name]
                inputs = [p for p, (d, f) in self.cells[cell][0].items() if d == "input"]
                key = (cell, pin)
                if key not in functions:
                    functions[key] = compile_function(self.cells[cell][0][pin][1], inputs)
                values[net] = functions[key](*[values.get(conns.get(p), 0) for p in inputs], ALL)
                stack.pop()
        return values


def clean(net):
    return net.strip().lstrip("\\").strip().replace(" [", "[")


def random_values(leaves, seed=1):
    rng = random.Random(seed)
    values = {net: rng.getrandbits(PATTERNS) for net in leaves}
    values["1'b1"] = ALL
    values["1'b0"] = 0

    # the compares that the timer decides on are rare under uniform values
    def word(name, width, pick):
        words = [pick(k) for k in range(PATTERNS)]
        for bit in range(width):
            net = "%s%s[%d]" % (PREFIX, name, bit)
            if net in values:
                values[net] = sum(((w >> bit) & 1) << k for k, w in enumerate(words))

    period = [rng.getrandbits(16) for _ in range(PATTERNS)]
    word("timer_period", 16, lambda k: period[k])
    word("timer_count", 16, lambda k: period[k] if rng.random() < 0.5 else period[k] ^ (1 << rng.randrange(16)))
    word("line_index", 8, lambda k: rng.choice([0, 1, 170, 171, 255, rng.getrandbits(8)]))
    word("pixel_count", 9, lambda k: rng.choice([0, 1, 223, 224, 225, rng.getrandbits(9)]))
    return values


def rtl_signals(values):
    """The release 1.1 expressions of frame_timing, bit-parallel over the patterns."""
    def reg(name):
        return values[PREFIX + name]

    def bits(name, width):
        return [values["%s%s[%d]" % (PREFIX, name, bit)] for bit in range(width)]

    def equals(vector, constant):
        result = ALL
        for bit, value in enumerate(vector):
            result &= value if (constant >> bit) & 1 else ALL ^ value
        return result

    valid = values["u_filter.input_valid"]
    frame = valid & values["u_filter.input_frame_start"]
    subframe_mark = valid & (values["u_filter.input_frame_start"] | values["u_filter.input_subframe_start"])
    line_mark = subframe_mark | (valid & values["u_filter.input_line_start"])
    taken = (frame & values["configured"]) | (~frame & valid & reg("accepting") & ALL)
    subframe_begin = taken & subframe_mark
    line_begin = taken & line_mark & ~subframe_mark & ALL
    line_index = bits("line_index", 8)
    last_line = equals(line_index, 171)
    line_next = line_begin & ~last_line & ALL
    new_line = subframe_begin | line_next
    row_from_one = ((line_next & ~equals(line_index, 255)) | (~new_line & ~equals(line_index, 0))) & ALL
    abort = new_line & row_from_one & ALL
    cut = subframe_begin & reg("have_subframe") & ~last_line & ALL
    arm_full = line_next & equals(line_index, 170)
    lines = bits("timer_lines", 2)
    same = ALL
    for count, period in zip(bits("timer_count", 16), bits("timer_period", 16)):
        same &= ~(count ^ period)
    fire_due = reg("timer_active") & (lines[0] | lines[1]) & same
    fire_plain = fire_due & ~abort & ~arm_full & ALL
    count = bits("pixel_count", 9)
    column_in_line = ~(count[8] | (count[7] & count[6] & count[5])) & ALL
    pixel_kept = taken & ~(line_begin & last_line) & (new_line | column_in_line) & ALL
    return {
        "abort": abort,
        "cut": cut,
        "arm_full": arm_full,
        "fire_plain": fire_plain,
        "fire_due": fire_due,
        "fire": cut | fire_plain,
        "new_line": new_line,
        "input_centre": pixel_kept & row_from_one,
    }


def main():
    liberty, netlist_path, out_path = sys.argv[1:4]
    netlist = Netlist(netlist_path, read_liberty(liberty))
    targets = []
    for name, (cell, conns) in netlist.insts.items():
        if name.startswith(PREFIX) and netlist.cells[cell][1] and "D" in conns:
            targets.append(conns["D"])
    if not targets:
        sys.exit("timer_nets: no frame_timing register in " + netlist_path)
    gates, leaves = netlist.cone(targets)
    values = netlist.simulate(random_values(leaves), gates)
    signals = rtl_signals(values)

    by_value = collections.defaultdict(list)
    for net in gates:
        by_value[values[net]].append(net)
    found = {name: by_value.get(value, []) for name, value in signals.items()}
    inverted = {name: by_value.get(ALL ^ value, []) for name, value in signals.items()}

    def driven_from(net, kind):
        members = set(found[kind]) | set(inverted[kind])
        return [m for m in netlist.inputs(net) if m in members]

    def root(net, kind):
        # back through the buffers and inverters that repair put on the net
        members = set(found[kind]) | set(inverted[kind])
        while True:
            name, pin = netlist.driver[net]
            cell = netlist.insts[name][0]
            source = netlist.inputs(net)
            if not (cell.startswith("sg13g2_buf_") or cell.startswith("sg13g2_inv_")) or source[0] not in members:
                return net
            net = source[0]

    def positive(net, kind):
        net = root(net, kind)
        if net not in found[kind]:
            sys.exit("timer_nets: %s is formed only in inverted form (%s)" % (kind, net))
        return net

    def main_copies(kind):
        # positive copies in the largest tree of buffers and inverters below one root
        best = []
        for start, polarity in roots(kind):
            tree, stack = [], [(start, polarity)]
            while stack:
                net, positive = stack.pop()
                tree.append((net, positive))
                for name, pin in netlist.loads[net]:
                    cell = netlist.insts[name][0]
                    if cell.startswith("sg13g2_buf_") or cell.startswith("sg13g2_inv_"):
                        stack.append((netlist.outputs(name)[0], positive == cell.startswith("sg13g2_buf_")))
            if sum(len(netlist.loads[n]) for n, p in tree) > sum(len(netlist.loads[n]) for n, p in best):
                best = tree
        copies = [n for n, positive in best if positive]
        if not copies:
            sys.exit("timer_nets: no copy of %s in its own polarity" % kind)
        return copies

    def roots(kind):
        members = set(found[kind]) | set(inverted[kind])
        return [(n, n in found[kind]) for n in sorted(members) if root(n, kind) == n]

    # fire is the gate that joins the cut and the timer's own fire
    fire = [n for n in found["fire"] if driven_from(n, "cut") and driven_from(n, "fire_plain")]
    if len(fire) != 1:
        sys.exit("timer_nets: %d gates join cut and fire_plain, expected one" % len(fire))
    cut = positive(driven_from(fire[0], "cut")[0], "cut")
    plain = [n for n in found["fire_plain"] + inverted["fire_plain"] if driven_from(n, "abort")]
    if len(plain) != 1:
        sys.exit("timer_nets: %d gates form fire_plain from abort, expected one" % len(plain))
    abort = positive(driven_from(plain[0], "abort")[0], "abort")
    # every net that forms the centre event before the timer's share is taken
    centre = roots("input_centre")
    for kind in ("arm_full", "new_line", "fire_due"):
        if not found[kind]:
            sys.exit("timer_nets: no net carries " + kind)
    if not centre:
        sys.exit("timer_nets: no net carries input_centre")

    # every net that computes fire_due itself, not as a copy of another
    fire_due = roots("fire_due")

    # gates that serve FORMAT_ERROR alone keep the cut as the mark made it
    error = {PREFIX + "format_error$_DFFE_PN0P_"}
    error_loads = []
    error_inverted_loads = []
    stack = [(cut, True)]
    while stack:
        net, polarity = stack.pop()
        for name, pin in netlist.loads[net]:
            cell = netlist.insts[name][0]
            if cell.startswith("sg13g2_buf_") or cell.startswith("sg13g2_inv_"):
                stack.append((netlist.outputs(name)[0], polarity == cell.startswith("sg13g2_buf_")))
            elif netlist.fanout_registers(netlist.outputs(name)) == error:
                (error_loads if polarity else error_inverted_loads).append(name + "/" + pin)

    with open(out_path, "w") as out:
        out.write("# written by eco/timer_nets.py from %s\n" % netlist_path)
        out.write("set ::timer_net(fire_due) {%s}\n" % " ".join("{%s %d}" % n for n in fire_due))
        # the new gates read arm_full and new_line from the tree of buffers and inverters on the
        # gate that forms each for the timer, where the copy with the most fanout to spare is taken;
        # a gate elsewhere may agree on every random value and still differ
        spare = {kind: min(main_copies(kind), key=lambda n: len(netlist.loads[n])) for kind in ("arm_full", "new_line")}
        for key, net in (("abort", abort), ("cut", cut), ("arm_full", spare["arm_full"]), ("new_line", spare["new_line"])):
            out.write("set ::timer_net(%s) {%s}\n" % (key, net))
        out.write("set ::timer_net(input_centre) {%s}\n" % " ".join("{%s %d}" % n for n in centre))
        for kind in ("abort", "cut"):
            out.write("# roots of %s: %s\n" % (kind, " ".join("%s%s" % ("" if p else "!", n) for n, p in roots(kind))))
        out.write("set ::timer_net(error_loads) {%s}\n" % " ".join("{%s}" % x for x in error_loads))
        out.write("set ::timer_net(error_inverted_loads) {%s}\n" % " ".join("{%s}" % x for x in error_inverted_loads))
    print("timer_nets: abort %s, cut %s, fire_due %s, input_centre %s, %d gates of FORMAT_ERROR alone on the cut"
          % (abort, cut, " ".join(n for n, p in fire_due), " ".join(n for n, p in centre), len(error_loads) + len(error_inverted_loads)))


if __name__ == "__main__":
    main()
