# ------------------------------------------------------------------------
# rm11_cones.py
# Changed fan-in cones and the patch that brings them in
# ------------------------------------------------------------------------

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
DRIVE = re.compile(r"^(.*?)x(p?\d+(?:p\d+)?f?)$")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ|MAJI|HA|FA)\d*$")
AND_OR = re.compile(r"^(AO|OA|AOI|OAI|A2O1A1I|A2O1A1O1I|O2A1O1I)\d*$")
SEQUENTIAL = ("DFF", "SDF", "DLL", "DHL", "ICG")
CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SI", "SE"}
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}


def function(master):
    base = SUFFIX.sub("", master)
    match = DRIVE.match(base)
    return match.group(1) if match else base


class Netlist:
    """Flat cells, pins and ports of one dump (rm11_dump.tcl)."""

    def __init__(self, path):
        self.masters = {}
        self.insts = {}
        self.ports = {}
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "I":
                    self.insts[fields[1]] = (fields[2], dict(zip(fields[3::2], fields[4::2])))
                elif fields[0] == "M":
                    self.masters[fields[1]] = (fields[2], dict(zip(fields[3::2], fields[4::2])))
                elif fields[0] == "P":
                    self.ports[fields[1]] = (fields[2], fields[3])
                else:
                    sys.exit(f"rm11_cones: unread line in {path}: {line.rstrip()}")
        if not self.insts or not self.ports:
            sys.exit(f"rm11_cones: no cells or ports in {path}")
        self.kinds = {name: self.kind(name) for name in self.masters}
        self.real = {}
        self.connect()

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.insts.items():
            directions = self.masters[master][1]
            for pin, net in pins.items():
                if directions.get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for name, (direction, net) in self.ports.items():
            if direction == "INPUT":
                self.driver[net] = (None, name)
            else:
                self.loads[net].append((None, name))

    def rename(self, mapping):
        """Cells take the names of the mapping; a cell that stood under
        such a name moves aside. real_name gives each cell's own name."""
        moved = {}
        taken = set(mapping.values())
        for name in list(self.insts):
            if name in taken and name not in mapping:
                aside = name + "#"
                while aside in self.insts or aside in taken:
                    aside += "#"
                moved[name] = aside
        moved.update(mapping)
        insts = {}
        real = {}
        for name, value in self.insts.items():
            key = moved.get(name, name)
            insts[key] = value
            real[key] = self.real.get(name, name)
        self.insts = insts
        self.real = real
        self.connect()

    def real_name(self, name):
        return self.real.get(name, name)

    def kind(self, master):
        if self.masters[master][0] == "block":
            return "macro"
        name = function(master)
        if name.startswith(SEQUENTIAL):
            return "seq"
        if name in BUFFERS:
            return "buf"
        if name == "TIEHI":
            return "hi"
        if name == "TIELO":
            return "lo"
        if name.startswith(("FILLER", "TAPCELL", "DECAP")):
            return "phys"
        return "comb"

    def inst_kind(self, name):
        return self.kinds[self.insts[name][0]]

    def inputs(self, master):
        return sorted(pin for pin, direction in self.masters[master][1].items() if direction == "INPUT")

    def through_buffers(self, net):
        """The net ahead of any chain of buffers that drives this one."""
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            inst, pin = self.driver[net]
            if inst is None or self.inst_kind(inst) != "buf":
                break
            net = self.insts[inst][1].get("A")
        return net


def input_groups(func, pins):
    """Input pins in groups whose members may be swapped."""
    if SYMMETRIC.match(func):
        return [tuple(pins)]
    if AND_OR.match(func):
        groups = defaultdict(list)
        for pin in pins:
            groups[pin.rstrip("0123456789")].append(pin)
        return [tuple(groups[key]) for key in sorted(groups)]
    return [(pin,) for pin in pins]


class Signatures:
    """Structural signature of every net: the function of its cone back to
    flop, macro and port leaves, with buffers, sizes and thresholds left
    out. One table serves all netlists, so that signatures compare."""

    def __init__(self):
        self.table = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def compute(self, netlist):
        sig = {}
        groups = {}
        loops = 0

        def leaf_or_deps(net):
            if net is None:
                return self.intern(("N",)), None
            if net not in netlist.driver:
                return self.intern(("U",)), None
            inst, pin = netlist.driver[net]
            if inst is None:
                return self.intern(("P", pin)), None
            master = netlist.insts[inst][0]
            kind = netlist.kinds[master]
            if kind in ("seq", "macro"):
                return self.intern(("S", inst, pin)), None
            if kind in ("hi", "lo"):
                return self.intern(("K", kind)), None
            pins = netlist.insts[inst][1]
            if kind == "buf":
                return None, [pins.get("A")]
            return None, [pins.get(name) for name in netlist.inputs(master)]

        def input_value(net):
            nonlocal loops
            if net is None:
                return self.intern(("N",))
            if net not in sig:
                # a loop is cut at the net that closes it
                sig[net] = self.intern(("L", net))
                loops += 1
            return sig[net]

        for start in list(netlist.driver) + list(netlist.loads):
            if start in sig:
                continue
            stack = [start]
            visiting = set()
            while stack:
                net = stack[-1]
                if net in sig:
                    stack.pop()
                    continue
                value, deps = leaf_or_deps(net)
                if value is not None:
                    sig[net] = value
                    stack.pop()
                    continue
                pending = [dep for dep in deps if dep is not None and dep not in sig]
                if pending and net not in visiting:
                    visiting.add(net)
                    stack.extend(dep for dep in pending if dep not in visiting)
                    continue
                stack.pop()
                visiting.discard(net)
                inst, pin = netlist.driver[net]
                master = netlist.insts[inst][0]
                pins = netlist.insts[inst][1]
                if netlist.kinds[master] == "buf":
                    dep = pins.get("A")
                    sig[net] = sig[dep] if dep is not None else self.intern(("N",))
                    continue
                func = function(master)
                key = groups.get(master)
                if key is None:
                    key = groups[master] = input_groups(func, netlist.inputs(master))
                values = []
                for group in key:
                    values.append(tuple(sorted(input_value(pins.get(name)) for name in group)))
                sig[net] = self.intern((func, pin, tuple(values)))
        return sig, loops


def endpoints(netlist):
    """Data inputs of flops, clock gates and macros, and output ports,
    each with its net; clock pins apart."""
    data = {}
    clocks = {}
    for name, (master, pins) in netlist.insts.items():
        kind = netlist.kinds[master]
        if kind not in ("seq", "macro"):
            continue
        func = function(master)
        if func.startswith("DLL"):
            continue
        for pin in netlist.inputs(master):
            if pin in CLOCK_PINS:
                clocks[(name, pin)] = pins.get(pin)
            elif not (func.startswith("SDF") and pin in SCAN_PINS):
                data[(name, pin)] = pins.get(pin)
    for name, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT":
            data[(None, name)] = net
    return data, clocks


def value(sig, signatures, net):
    return sig.get(net, signatures.intern(("N",))) if net is not None else signatures.intern(("N",))


def describe(endpoint):
    inst, pin = endpoint
    return pin if inst is None else f"{inst}/{pin}"


def tcl(word):
    if "{" in word or "}" in word or word.endswith("\\"):
        sys.exit(f"rm11_cones: name not writable as a Tcl word: {word}")
    return "{" + word + "}"


def scan_master(master):
    match = re.match(r"^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$", master)
    if match:
        return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
    return master


def renamed(name, prefix="rm11_"):
    split = name.rfind("/")
    return name[:split + 1] + prefix + name[split + 1:]


# ------------------------------------------------------------------------
# Registers under other names
# ------------------------------------------------------------------------

# Synthesis names a register after its RTL signal and its type (such as
# $_DFFE_PP_), or numbers it where the signal has no name. A register
# whose type changes, and a numbered register whose number moves, is the
# same register under a new name.
NUMBERED = re.compile(r"^_\d+_$")
TYPE = re.compile(r"\$_[A-Z0-9_]+_$")


def local_name(name):
    return name[name.rfind("/") + 1:]


def match_registers(old, new):
    """Release 1.0's names of registers that the new netlist names
    otherwise: numbered ones, matched in each module by the nets at their
    D and clock pins and else in order, and named ones whose type suffix
    changed. Returns old name to new name."""
    old_regs = {name for name in old.insts if old.inst_kind(name) == "seq"}
    new_regs = {name for name in new.insts if new.inst_kind(name) == "seq"}
    mapping = {}

    def numbered(netlist, regs):
        groups = defaultdict(list)
        for name in regs:
            if NUMBERED.match(local_name(name)):
                groups[name[:name.rfind("/") + 1]].append(name)
        return groups

    def key(netlist, name):
        master, pins = netlist.insts[name]
        return (function(master), pins.get("D"), pins.get("CLK"))

    old_numbered = numbered(old, old_regs)
    new_numbered = numbered(new, new_regs)
    for module in sorted(set(old_numbered) & set(new_numbered)):
        olds = sorted(old_numbered[module], key=lambda name: int(local_name(name).strip("_")))
        news = sorted(new_numbered[module], key=lambda name: int(local_name(name).strip("_")))
        old_keys = Counter(key(old, name) for name in olds)
        new_keys = Counter(key(new, name) for name in news)
        by_key = {key(new, name): name for name in news if new_keys[key(new, name)] == 1}
        for name in olds:
            found = by_key.get(key(old, name))
            if old_keys[key(old, name)] == 1 and found is not None:
                mapping[name] = found
        rest_old = [name for name in olds if name not in mapping]
        rest_new = [name for name in news if name not in set(mapping.values())]
        if len(rest_old) == len(rest_new):
            mapping.update(zip(rest_old, rest_new))

    named_old = defaultdict(list)
    for name in old_regs - new_regs:
        if not NUMBERED.match(local_name(name)):
            named_old[TYPE.sub("", name)].append(name)
    named_new = defaultdict(list)
    for name in new_regs - old_regs:
        if not NUMBERED.match(local_name(name)):
            named_new[TYPE.sub("", name)].append(name)
    for base, names in named_old.items():
        if len(names) == 1 and len(named_new.get(base, [])) == 1:
            if function(old.insts[names[0]][0]) == function(new.insts[named_new[base][0]][0]):
                mapping[names[0]] = named_new[base][0]
    return {name: target for name, target in mapping.items() if name != target}


# ------------------------------------------------------------------------
# Equal function
# ------------------------------------------------------------------------

# Synthesis of the new RTL can map a module whose RTL is unchanged to
# other gates, since the tool's internal numbering moves. A cone that
# differs in structure only is proved equal on every input pattern of its
# leaves and keeps release 1.0's gates. Cones with more leaves than
# EXHAUSTIVE_LEAVES are brought in.
EXHAUSTIVE_LEAVES = 20


class Functions:
    """Output functions of the kit's cells, from its Liberty files."""

    def __init__(self, lib_dir):
        self.code = {}
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            names = sorted(name for name in os.listdir(lib_dir)
                           if name.startswith(f"asap7sc7p5t_{group}_RVT_SS_nldm_") and name.endswith(".lib.gz"))
            if not names:
                sys.exit(f"rm11_cones: no {group} Liberty file in {lib_dir}")
            self.read(os.path.join(lib_dir, names[0]))
        if not self.code:
            sys.exit(f"rm11_cones: no cell function read from {lib_dir}")

    def read(self, path):
        cell = pin = None
        with gzip.open(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*(\S+?)\s*\)", line)
                if match:
                    cell = function(match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*(\S+?)\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell is not None and pin is not None:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    self.code.setdefault(cell, {})[pin] = compile(text, f"{cell}/{pin}", "eval")

    def evaluate(self, func, pin, values):
        try:
            return eval(self.code[func][pin], {}, values)
        except KeyError:
            raise KeyError(f"no function for {func}/{pin}")


def leaf_key(netlist, net):
    """The leaf a net stands for, or None for a gate's output."""
    if net is None:
        return ("N",)
    if net not in netlist.driver:
        return ("U",)
    inst, pin = netlist.driver[net]
    if inst is None:
        return ("P", pin)
    kind = netlist.inst_kind(inst)
    if kind in ("seq", "macro"):
        return ("S", inst, pin)
    if kind in ("hi", "lo"):
        return ("K", kind)
    return None


def cone_leaves(netlist, net, limit):
    """Leaves of a cone, or None past the limit."""
    leaves = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        key = leaf_key(netlist, current)
        if key is not None:
            if key[0] in ("S", "P", "U"):
                leaves.add(key)
                if len(leaves) > limit:
                    return None
            continue
        inst = netlist.driver[current][0]
        stack.extend(net for pin, net in netlist.insts[inst][1].items()
                     if netlist.masters[netlist.insts[inst][0]][1].get(pin) == "INPUT")
    return leaves


def simulate(netlist, net, values, mask, functions):
    """Value of a net over all patterns, as one integer of bits."""
    result = {}
    stack = [net]
    while stack:
        current = stack[-1]
        if current in result:
            stack.pop()
            continue
        key = leaf_key(netlist, current)
        if key is not None:
            result[current] = mask if key == ("K", "hi") else values.get(key, 0)
            stack.pop()
            continue
        inst, pin = netlist.driver[current]
        master, pins = netlist.insts[inst]
        inputs = {name: pins.get(name) for name in netlist.inputs(master)}
        pending = [dep for dep in inputs.values() if dep is not None and dep not in result]
        if pending:
            stack.extend(pending)
            continue
        stack.pop()
        arguments = {name: (result[dep] if dep is not None else 0) for name, dep in inputs.items()}
        if netlist.inst_kind(inst) == "buf":
            result[current] = arguments["A"]
        else:
            result[current] = functions.evaluate(function(master), pin, arguments) & mask
    return result[net]


def pattern(index, count):
    """Bit j is bit index of j, over 2**count patterns."""
    width = 1 << index
    bits = ((1 << width) - 1) << width
    width *= 2
    while width < (1 << count):
        bits |= bits << width
        width *= 2
    return bits & ((1 << (1 << count)) - 1)


def cone_nets(netlist, net):
    """Gate outputs of a cone in order from the leaves, and its leaves."""
    order = []
    leaves = set()
    seen = set()
    stack = [(net, False)]
    while stack:
        current, done = stack.pop()
        if done:
            order.append(current)
            continue
        if current in seen:
            continue
        seen.add(current)
        key = leaf_key(netlist, current)
        if key is not None:
            leaves.add(key)
            continue
        stack.append((current, True))
        inst = netlist.driver[current][0]
        master, pins = netlist.insts[inst]
        stack.extend((pins[name], False) for name in netlist.inputs(master) if pins.get(name) is not None)
    return order, leaves


def write_blif(path, netlist, net, leaves, functions):
    """One cone as a BLIF model with one input for each leaf."""
    order, _ = cone_nets(netlist, net)
    names = {}
    lines = [".model cone", ".inputs " + " ".join(f"i{index}" for index in range(len(leaves))), ".outputs o"]

    def name(current):
        key = leaf_key(netlist, current)
        if key is not None and key in leaves:
            return f"i{leaves[key]}"
        if key is not None:
            constant = f"k{1 if key == ('K', 'hi') else 0}"
            if constant not in names:
                names[constant] = constant
                lines.append(f".names {constant}" + ("\n1" if constant == "k1" else ""))
            return constant
        return names.setdefault(current, f"n{len(names)}")

    for current in order:
        inst, pin = netlist.driver[current]
        master, pins = netlist.insts[inst]
        inputs = netlist.inputs(master)
        if netlist.inst_kind(inst) == "buf":
            lines.append(f".names {name(pins['A'])} {name(current)}\n1 1")
            continue
        count = len(inputs)
        values = {input_pin: pattern(index, count) for index, input_pin in enumerate(inputs)}
        table = functions.evaluate(function(master), pin, values) & ((1 << (1 << count)) - 1)
        lines.append(".names " + " ".join(name(pins[input_pin]) if input_pin in pins else "k0" for input_pin in inputs)
                     + f" {name(current)}")
        for row in range(1 << count):
            if table >> row & 1:
                lines.append("".join(str(row >> index & 1) for index in range(count)) + " 1")
    lines.append(f".names {name(net)} o\n1 1")
    lines.append(".end")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


RANDOM_PATTERNS = 1 << 14


def same_function(old, old_net, new, new_net, functions):
    """True where both cones give the same value on every pattern of
    their leaves, False where a pattern tells them apart, and the leaves
    where only a proof can decide."""
    _, old_leaves = cone_nets(old, old_net)
    _, new_leaves = cone_nets(new, new_net)
    leaves = sorted(key for key in old_leaves | new_leaves if key[0] in ("S", "P", "U"))
    if len(leaves) <= EXHAUSTIVE_LEAVES:
        mask = (1 << (1 << len(leaves))) - 1
        values = {key: pattern(index, len(leaves)) for index, key in enumerate(leaves)}
    else:
        generator = random.Random(len(leaves))
        mask = (1 << RANDOM_PATTERNS) - 1
        values = {key: generator.getrandbits(RANDOM_PATTERNS) for key in leaves}
    if simulate(old, old_net, values, mask, functions) != simulate(new, new_net, values, mask, functions):
        return False
    if len(leaves) <= EXHAUSTIVE_LEAVES:
        return True
    return {key: index for index, key in enumerate(leaves)}


def prove_equal(pairs, old, new, functions, folder):
    """ABC's combinational equivalence check of each pair of cones; the
    indices of the pairs proved equal."""
    if not pairs:
        return set()
    commands = []
    for index, (old_net, new_net, leaves) in enumerate(pairs):
        write_blif(os.path.join(folder, f"old{index}.blif"), old, old_net, leaves, functions)
        write_blif(os.path.join(folder, f"new{index}.blif"), new, new_net, leaves, functions)
        commands.append(f"cec -T 20 {folder}/old{index}.blif {folder}/new{index}.blif")
    result = subprocess.run(["yosys-abc", "-c", "; ".join(commands)], capture_output=True, text=True)
    verdicts = re.findall(r"Networks are (equivalent|NOT EQUIVALENT|UNDECIDED)", result.stdout)
    if len(verdicts) != len(pairs):
        sys.exit(f"rm11_cones: ABC gave {len(verdicts)} verdicts for {len(pairs)} cones:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return {index for index, verdict in enumerate(verdicts) if verdict == "equivalent"}


# ------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------


def make_patch(old, new, db, reuse, functions, patch_file, report_file, equal_file):
    # Registers that synthesis named otherwise take their new names here,
    # in release 1.0's netlist and the database alike. A named one is
    # renamed in the database too; a numbered one keeps its own name there.
    mapping = match_registers(old, new)
    old.rename(mapping)
    db.rename({name: target for name, target in mapping.items() if name in db.insts})
    renames = {name: target for name, target in mapping.items() if not NUMBERED.match(local_name(name))}
    for target in renames.values():
        if target in db.real.values():
            sys.exit(f"rm11_cones: register {target} has the name of a cell of the database")
        db.real[target] = target

    signatures = Signatures()
    old_sig, old_loops = signatures.compute(old)
    new_sig, new_loops = signatures.compute(new)
    db_sig, db_loops = signatures.compute(db)
    old_data, old_clocks = endpoints(old)
    new_data, new_clocks = endpoints(new)
    db_data, db_clocks = endpoints(db)
    lines = []
    errors = []

    # Registers keep their names, so a cell of one name is the same
    # register in every netlist.
    old_seq = {name for name in old.insts if old.inst_kind(name) in ("seq", "macro")}
    new_seq = {name for name in new.insts if new.inst_kind(name) in ("seq", "macro")}
    added_seq = sorted(new_seq - old_seq)
    removed_seq = sorted(old_seq - new_seq)
    for name in sorted(old_seq & new_seq):
        if function(old.insts[name][0]) != function(new.insts[name][0]):
            errors.append(f"{name} changes from {old.insts[name][0]} to {new.insts[name][0]}")
    # A new numbered register takes a name of its own, since its number
    # may stand for another cell of the database.
    added_name = {name: renamed(name) if NUMBERED.match(local_name(name)) else name for name in added_seq}
    real = db.real_name
    for name in added_seq:
        if added_name[name] in db.real.values() or added_name[name] in db.insts:
            errors.append(f"new register {added_name[name]} has the name of a cell of the database")
        if new.inst_kind(name) == "macro":
            errors.append(f"new macro {name}")
    for name in removed_seq:
        if name not in db.insts:
            errors.append(f"removed register {name} is not in the database")
        elif old.inst_kind(name) == "macro":
            errors.append(f"removed macro {name}")

    # The database against release 1.0's netlist, endpoint by endpoint:
    # where they agree, the database's nets stand for the netlist's.
    agree = 0
    differ = []
    for endpoint, net in old_data.items():
        if endpoint[0] is not None and endpoint[0] not in db.insts:
            differ.append(endpoint)
            continue
        db_net = db_data.get(endpoint)
        if endpoint[0] is None:
            db_net = db.ports.get(endpoint[1], (None, None))[1]
        if value(db_sig, signatures, db_net) == value(old_sig, signatures, net):
            agree += 1
        else:
            differ.append(endpoint)

    changed = []
    equal = []
    candidates = []
    undecided = 0
    unlike = set(differ)
    for endpoint, net in sorted(new_data.items(), key=lambda item: describe(item[0])):
        if endpoint not in old_data:
            changed.append(endpoint)
            continue
        if value(new_sig, signatures, net) == value(old_sig, signatures, old_data[endpoint]):
            continue
        verdict = False
        if functions is not None and endpoint not in unlike and net is not None and old_data[endpoint] is not None:
            verdict = same_function(old, old_data[endpoint], new, net, functions)
        if verdict is True:
            equal.append(endpoint)
        elif verdict is False:
            changed.append(endpoint)
        else:
            candidates.append((endpoint, (old_data[endpoint], net, verdict)))
    with tempfile.TemporaryDirectory() as folder:
        proved = prove_equal([pair for endpoint, pair in candidates], old, new, functions, folder)
    for index, (endpoint, pair) in enumerate(candidates):
        if index in proved:
            equal.append(endpoint)
        else:
            undecided += 1
            changed.append(endpoint)
    changed.sort(key=describe)
    for endpoint, net in new_clocks.items():
        if endpoint in old_clocks and value(new_sig, signatures, net) != value(old_sig, signatures, old_clocks[endpoint]):
            errors.append(f"the clock of {describe(endpoint)} changes")

    # Database nets by signature, nearest the driver first: cones of the
    # new netlist end where the database already has their function.
    by_sig = {}
    if reuse:
        for net, (inst, pin) in db.driver.items():
            if inst is not None and db.inst_kind(inst) == "comb":
                by_sig.setdefault(db_sig[net], (inst, pin))

    created = {}
    net_names = {}
    reused = Counter()
    leaves = Counter()
    clock_groups = {}

    def db_port_ref(port):
        net = db.ports[port][1]
        users = db.loads.get(net, [])
        if len(users) == 1 and users[0][0] is not None and db.inst_kind(users[0][0]) == "buf":
            buffer = users[0][0]
            output = next(pin for pin, direction in db.masters[db.insts[buffer][0]][1].items()
                          if direction == "OUTPUT")
            return ["iterm", real(buffer), output]
        return ["bterm", port]

    def new_net_name(net):
        if net not in net_names:
            name = renamed(net)
            if name in db.driver or name in db.loads:
                errors.append(f"new net {name} has the name of a net of the database")
            net_names[net] = name
        return net_names[net]

    work = []

    def resolve(net):
        net = new.through_buffers(net)
        if net is None or net not in new.driver:
            errors.append(f"undriven net {net} in the new netlist")
            return ["tie", "lo"]
        inst, pin = new.driver[net]
        if inst is None:
            leaves["port"] += 1
            return db_port_ref(pin)
        kind = new.inst_kind(inst)
        if kind in ("hi", "lo"):
            leaves["tie"] += 1
            return ["tie", kind]
        if kind in ("seq", "macro"):
            if inst in old_seq and inst in db.insts:
                leaves["register"] += 1
                return ["iterm", real(inst), pin]
            return ["new", new_net_name(net)]
        if reuse and new_sig[net] in by_sig:
            reused[function(new.insts[inst][0])] += 1
            driver = by_sig[new_sig[net]]
            return ["iterm", real(driver[0]), driver[1]]
        if inst not in created:
            created[inst] = renamed(inst)
            if created[inst] in db.insts or created[inst] in db.real.values():
                errors.append(f"new cell {created[inst]} has the name of a cell of the database")
            work.append(inst)
        return ["new", new_net_name(net)]

    def ref_text(ref):
        return "[list " + " ".join(tcl(word) for word in ref) + "]"

    body = []
    endpoint_lines = []
    for endpoint in changed:
        inst, pin = endpoint
        ref = resolve(new_data[endpoint]) if new_data[endpoint] is not None else ["tie", "lo"]
        if inst is None:
            db_net = db.ports[pin][1]
            driver = db.driver.get(db_net)
            if driver is not None and driver[0] is not None and db.inst_kind(driver[0]) == "buf":
                endpoint_lines.append(f"rm11_reconnect {tcl(real(driver[0]))} A {ref_text(ref)}")
            else:
                endpoint_lines.append(f"rm11_reconnect_port {tcl(pin)} {ref_text(ref)}")
        elif inst in added_seq:
            endpoint_lines.append(f"rm11_connect {tcl(added_name[inst])} {tcl(pin)} {ref_text(ref)}")
        else:
            endpoint_lines.append(f"rm11_reconnect {tcl(real(inst))} {tcl(pin)} {ref_text(ref)}")

    while work:
        inst = work.pop()
        master, pins = new.insts[inst]
        for pin in new.inputs(master):
            if pin in pins:
                body.append(f"rm11_connect {tcl(created[inst])} {tcl(pin)} {ref_text(resolve(pins[pin]))}")
        for pin, net in pins.items():
            if new.masters[master][1].get(pin) == "OUTPUT":
                body.append(f"rm11_connect {tcl(created[inst])} {tcl(pin)} {ref_text(['new', new_net_name(net)])}")

    # New registers: their outputs, and a clock taken at the nearest
    # register of the same clock (rm11_place.tcl).
    for inst in added_seq:
        master, pins = new.insts[inst]
        for pin, net in pins.items():
            if new.masters[master][1].get(pin) == "OUTPUT":
                body.append(f"rm11_connect {tcl(added_name[inst])} {tcl(pin)} {ref_text(['new', new_net_name(net)])}")
        for pin in new.inputs(master):
            if pin in CLOCK_PINS:
                clock = value(new_sig, signatures, pins.get(pin))
                if clock not in clock_groups:
                    members = [real(name) for (name, clock_pin), net in old_clocks.items()
                               if name in db.insts and name not in removed_seq
                               and value(old_sig, signatures, net) == clock]
                    if not members:
                        errors.append(f"no register of the database shares the clock of {inst}")
                    clock_groups[clock] = (len(clock_groups), members)
                body.append(f"rm11_clock {tcl(added_name[inst])} {tcl(pin)} {clock_groups[clock][0]}")

    lines.append("# Generated by flow/scripts/rm11_cones.py; do not edit.")
    for name, target in sorted(renames.items()):
        lines.append(f"rm11_rename {tcl(name)} {tcl(target)}")
    for clock, (index, members) in sorted(clock_groups.items(), key=lambda item: item[1][0]):
        lines.append(f"rm11_clock_group {index} [list " + " ".join(tcl(name) for name in members) + "]")
    for inst in sorted(set(net_names.values())):
        lines.append(f"rm11_net {tcl(inst)}")
    for inst in added_seq:
        lines.append(f"rm11_cell {tcl(added_name[inst])} {tcl(scan_master(new.insts[inst][0]))}")
    for inst in sorted(created):
        lines.append(f"rm11_cell {tcl(created[inst])} {tcl(new.insts[inst][0])}")
    lines.extend(body)
    lines.extend(endpoint_lines)
    for inst in removed_seq:
        lines.append(f"rm11_remove {tcl(real(inst))}")

    cell_functions = Counter(function(new.insts[inst][0]) for inst in created)
    kinds = Counter("port" if inst is None else ("new register" if inst in added_seq else
                    new.inst_kind(inst)) for inst, pin in changed)
    with open(report_file, "w") as out:
        out.write(f"endpoints compared            {len(new_data):8d}\n")
        out.write(f"endpoints equal in function   {len(equal):8d}  (kept; {undecided} more not proved)\n")
        out.write(f"endpoints changed             {len(changed):8d}  "
                  + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) + "\n")
        out.write(f"registers added               {len(added_seq):8d}\n")
        out.write(f"registers removed             {len(removed_seq):8d}\n")
        out.write(f"registers renamed             {len(renames):8d}  (and {len(mapping) - len(renames)} numbered ones matched)\n")
        out.write(f"cells brought in              {len(created):8d}  "
                  + ", ".join(f"{name} {count}" for name, count in cell_functions.most_common()) + "\n")
        out.write(f"database nets taken again     {sum(reused.values()):8d}\n")
        out.write(f"leaves                        {sum(leaves.values()):8d}  "
                  + ", ".join(f"{name} {count}" for name, count in sorted(leaves.items())) + "\n")
        out.write(f"database endpoints as in 1.0  {agree:8d} of {len(old_data)}\n")
        out.write(f"loops cut (old, new, db)      {old_loops}, {new_loops}, {db_loops}\n")
        for inst, pin in changed:
            name = None if inst is None else (added_name[inst] if inst in added_seq else real(inst))
            out.write(f"changed   {describe((name, pin))}\n")
        for name, target in sorted(renames.items()):
            out.write(f"renamed   {name} {target}\n")
        for inst in added_seq:
            out.write(f"added     {inst} {new.insts[inst][0]}\n")
        for inst in removed_seq:
            out.write(f"removed   {inst} {old.insts[inst][0]}\n")
        for endpoint in differ[:50]:
            out.write(f"unlike 1.0 in the database: {describe(endpoint)}\n")
        for error in errors:
            out.write(f"ERROR {error}\n")
    with open(patch_file, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(equal_file, "w") as out:
        for endpoint in equal:
            out.write(f"equal {describe(endpoint)}\n")
        for name in db.insts:
            if real(name) != name and not name.endswith("#"):
                out.write(f"alias {name} {real(name)}\n")
        for name in added_seq:
            if added_name[name] != name:
                out.write(f"alias {name} {added_name[name]}\n")
    with open(report_file) as handle:
        print("".join(handle.readlines()[:11]).rstrip())
    if errors:
        for error in errors[:20]:
            print(f"rm11_cones: {error}")
        sys.exit(f"rm11_cones: {len(errors)} errors, no patch")
    if differ:
        print(f"rm11_cones: note: {len(differ)} endpoints of the database differ from release 1.0's netlist")


# ------------------------------------------------------------------------
# Check of a patched database
# ------------------------------------------------------------------------


def check_patch(new, db, report_file, equal_file):
    """Every endpoint of the patched database has the new netlist's cone,
    but those that the patch kept as equal in function."""
    kept = set()
    aliases = {}
    with open(equal_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[0] == "equal":
                kept.add(fields[1])
            elif len(fields) == 3 and fields[0] == "alias":
                aliases[fields[2]] = fields[1]
            elif fields:
                sys.exit(f"rm11_cones: unread line in {equal_file}: {line.rstrip()}")
    db.rename({name: target for name, target in aliases.items() if name in db.insts})
    signatures = Signatures()
    new_sig, _ = signatures.compute(new)
    db_sig, _ = signatures.compute(db)
    new_data, new_clocks = endpoints(new)
    db_data, db_clocks = endpoints(db)
    differ = []
    for endpoint, net in new_data.items():
        if endpoint[0] is None and endpoint[1].startswith("scan_out"):
            # the chains' outputs, tied low in the RTL
            continue
        if describe(endpoint) in kept:
            continue
        if endpoint[0] is None:
            db_net = db.ports.get(endpoint[1], (None, None))[1]
        elif endpoint not in db_data:
            differ.append(f"{describe(endpoint)} missing")
            continue
        else:
            db_net = db_data[endpoint]
        if value(db_sig, signatures, db_net) != value(new_sig, signatures, net):
            differ.append(describe(endpoint))
    new_seq = {name for name in new.insts if new.inst_kind(name) in ("seq", "macro")}
    extra = [name for name in db.insts if db.inst_kind(name) in ("seq", "macro")
             and name not in new_seq and not function(db.insts[name][0]).startswith("DLL")]
    with open(report_file, "w") as out:
        out.write(f"endpoints compared  {len(new_data)}\n")
        out.write(f"endpoints unlike the new netlist  {len(differ)}\n")
        out.write(f"registers not in the new netlist  {len(extra)}\n")
        for text in differ + extra:
            out.write(f"FAIL {text}\n")
    print(f"rm11_cones: {len(new_data)} endpoints, {len(differ)} unlike the new netlist, "
          f"{len(extra)} registers not in it")
    if differ or extra:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Changed fan-in cones between two netlists")
    parser.add_argument("--check", action="store_true", help="compare NEW with a patched database DB")
    parser.add_argument("--no-reuse", action="store_true", help="bring in whole cones down to the leaves")
    parser.add_argument("--structure", action="store_true", help="bring in every cone that differs in structure")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "lib", "NLDM"),
                        help="folder of the kit's Liberty files")
    parser.add_argument("dumps", nargs="+")
    args = parser.parse_args()
    if args.check:
        if len(args.dumps) != 4:
            sys.exit("usage: rm11_cones.py --check NEW DB EQUAL REPORT")
        check_patch(Netlist(args.dumps[0]), Netlist(args.dumps[1]), args.dumps[3], args.dumps[2])
        return
    if len(args.dumps) != 6:
        sys.exit("usage: rm11_cones.py OLD NEW DB PATCH EQUAL REPORT")
    old, new, db = (Netlist(path) for path in args.dumps[:3])
    functions = None if args.structure else Functions(args.liberty)
    make_patch(old, new, db, not args.no_reuse, functions, args.dumps[3], args.dumps[5], args.dumps[4])


if __name__ == "__main__":
    main()
