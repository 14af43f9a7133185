#!/usr/bin/env python3
# ----------------------------------------------------------------------
# dft.py
# Scan, four-state, BIST and bench checks on netlists
# ----------------------------------------------------------------------
import argparse
import gzip
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BENCHES = ROOT / "tests" / "dft"
BUILD = ROOT / os.environ.get("DFT_BUILD", "build/dft")
BENCH = ROOT / "tb" / "cortes_teq_tb.sv"
MODELS = sorted((ROOT / "rtl" / "models").glob("*.sv"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
JOBS = int(os.environ.get("DFT_JOBS", "3"))

CHAINS = 32
CHAIN_LIMIT = 500
KIT_CELLS_IN_RTL = ["ICGx1_ASAP7_75t_R", "DFFASRHQNx1_ASAP7_75t_R"]

# macro numbers of BIST_FAIL and MEM_ADDR
MACROS = ["u_smp_ram0", "u_smp_ram1", "u_sys_ram", "u_par1_ram", "u_par2_ram", "u_ext_ram0",
          "u_ext_ram1", "u_apr_ram", "u_ilv_ram", "u_fwd_ram", "u_win_ram0", "u_win_ram1"]


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=ROOT):
    start = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, log in {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
    if result.returncode != 0:
        tail = "".join(Path(log).read_text(errors="replace").splitlines(True)[-15:])
        raise CheckError(f"{command[0]} exited with {result.returncode}, log in {log}\n{tail}")
    return time.time() - start


def replace_if_changed(path, text):
    # An unchanged file keeps its time, so that the simulator is not rebuilt.
    path = Path(path)
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


# ======================================================================
# Cell models from Liberty
# ======================================================================

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_group(tokens, position, kind, args):
    group = Group(kind, args)
    while tokens[position] != "}":
        name = tokens[position]
        if tokens[position + 1] == ":":
            group.attrs[name] = tokens[position + 2].strip('"')
            position += 3
        elif tokens[position + 1] == "(":
            end = tokens.index(")", position)
            inner = [t.strip('"') for t in tokens[position + 2:end] if t != ","]
            position = end + 1
            if tokens[position] == "{":
                child, position = parse_group(tokens, position + 1, name, inner)
                group.groups.append(child)
                continue
        else:
            position += 1
        if tokens[position] == ";":
            position += 1
    return group, position + 1


def cell_text(text, name):
    start = text.find(f"cell ({name})")
    if start < 0:
        return None
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise CheckError(f"cell {name} has no closing brace in Liberty")


def liberty_files():
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            found = sorted(LIB_DIR.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_2111*.lib.gz")) + \
                    sorted(LIB_DIR.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_2201*.lib.gz"))
            if not found:
                raise CheckError(f"no {group} {vt} Liberty in {LIB_DIR}")
            files.append(found[0])
        seq = LIB_DIR / f"asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib"
        if not seq.exists():
            raise CheckError(f"no {seq}")
        files.append(seq)
    return files


def read_cells(names):
    wanted = set(names)
    cells = {}
    for path in liberty_files():
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for name in sorted(wanted - set(cells)):
            block = cell_text(text, name)
            if block:
                block = block.replace("\\\n", " ")
                tokens = TOKEN.findall(block)
                cells[name], _ = parse_group(tokens, 5, "cell", [name])
    missing = wanted - set(cells)
    if missing:
        raise CheckError(f"cells without Liberty: {' '.join(sorted(missing))}")
    return cells


EXPRESSION = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def verilog_expression(text):
    tokens = EXPRESSION.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise CheckError(f"Liberty function not understood: {text}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def conjunction():
        terms = [unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def unary():
        if peek() == "!":
            take()
            return "~" + unary()
        term = primary()
        while peek() == "'":
            take()
            term = "~" + term
        return term

    def primary():
        token = take()
        if token == "(":
            term = either()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function: {text}")
            return term
        if token in ("0", "1"):
            return "1'b" + token
        return token

    result = either()
    if position != len(tokens):
        raise CheckError(f"Liberty function not understood: {text}")
    return result


def cell_model(cell):
    name = cell.args[0]
    pins = [pin for pin in cell.find("pin") if pin.attrs.get("direction") in ("input", "output")]
    inputs = [pin.args[0] for pin in pins if pin.attrs["direction"] == "input"]
    outputs = [pin for pin in pins if pin.attrs["direction"] == "output"]
    lines = [f"module {name} ({', '.join(pin.args[0] for pin in pins)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin.args[0]};" for pin in outputs]

    for ff in cell.find("ff"):
        state, inverse = ff.args
        clock = verilog_expression(ff.attrs["clocked_on"])
        events = [f"posedge {clock}" if re.fullmatch(r"\w+", clock) else "posedge ff_clock"]
        if not re.fullmatch(r"\w+", clock):
            lines.append(f"  wire ff_clock = {clock};")
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        body = []
        clear = ff.attrs.get("clear")
        preset = ff.attrs.get("preset")
        if clear:
            lines.append(f"  wire ff_clear = {verilog_expression(clear)};")
            events.append("posedge ff_clear")
        if preset:
            lines.append(f"  wire ff_preset = {verilog_expression(preset)};")
            events.append("posedge ff_preset")
        if clear and preset:
            both = {"L": "1'b0", "H": "1'b1"}.get(ff.attrs.get("clear_preset_var1"), "1'bx")
            body.append(f"if (ff_clear && ff_preset) {state} <= {both};")
        if clear:
            body.append(f"if (ff_clear) {state} <= 1'b0;")
        if preset:
            body.append(f"if (ff_preset) {state} <= 1'b1;")
        body.append(f"{state} <= {verilog_expression(ff.attrs['next_state'])};")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append("    " + "\n    else ".join(body))

    for latch in cell.find("latch"):
        state, inverse = latch.args
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        lines.append(f"  always @* if ({verilog_expression(latch.attrs['enable'])}) "
                     f"{state} = {verilog_expression(latch.attrs['data_in'])};")

    for table in cell.find("statetable"):
        columns = table.args[0].split()
        state = table.args[1].split()[0]
        lines.append(f"  reg {state};")
        body = []
        holds = []
        for row in table.attrs["table"].split(","):
            fields = [field.split() for field in row.split(":")]
            if len(fields) != 3 or len(fields[0]) != len(columns):
                raise CheckError(f"{name}: statetable row not understood: {row.strip()}")
            terms = [f"{column} == 1'b{'0' if level == 'L' else '1'}"
                     for column, level in zip(columns + [state], fields[0] + fields[1]) if level in ("L", "H")]
            if fields[2][0] in ("L", "H"):
                body.append(f"if ({' && '.join(terms) or '1'}) {state} = 1'b{'0' if fields[2][0] == 'L' else '1'};")
            else:
                holds.append("(" + " && ".join(term.replace("==", "===") for term in terms) + ")")
        # An unknown input outside the holding rows gives an unknown state.
        body.append(f"if (!({' || '.join(holds) or '0'})) {state} = 1'bx;")
        lines.append("  always @*")
        lines.append("    " + "\n    else ".join(body))

    for pin in outputs:
        function = pin.attrs.get("function") or pin.attrs.get("state_function")
        if function is None:
            raise CheckError(f"{name}: output {pin.args[0]} has no function")
        lines.append(f"  assign {pin.args[0]} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_cell_models(names, path):
    cells = read_cells(names)
    header = ["// ----------------------------------------------------------------------",
              f"// {path.name}",
              "// Generated by scripts/dft.py from the ASAP7 Liberty (TT)",
              "// ----------------------------------------------------------------------",
              "`timescale 1ns / 1ps", ""]
    replace_if_changed(path, "\n".join(header) + "\n".join(cell_model(cells[name]) for name in sorted(cells)))
    return path


# ======================================================================
# Netlist
# ======================================================================

PHYSICAL = ["TAPCELL*", "FILLER*", "DECAP*", "FILLERxp5*"]


def write_netlist(odb, path):
    if not Path(odb).exists():
        raise CheckError(f"no database {odb}")
    written = path.with_suffix(".new")
    written.unlink(missing_ok=True)
    script = BUILD / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\n"
                      f"write_verilog -remove_cells {{{' '.join(PHYSICAL)}}} {written}\n")
    seconds = run(["openroad", "-no_init", "-no_splash", "-threads", str(JOBS), "-exit", str(script)],
                  BUILD / "write_netlist.log", 600)
    if not written.exists():
        raise CheckError(f"OpenROAD wrote no {written}")
    replace_if_changed(path, written.read_text())
    written.unlink()
    return seconds


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)(?=\s*[,)]|\s*$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+ |\S+)\s*;", re.M)


def read_netlist(path):
    text = Path(path).read_text()
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        instances[name.strip()] = (master, {pin: net.strip() for pin, net in CONNECTION.findall(body + ")")})
    aliases = {net.strip(): port for port, net in ASSIGN.findall(text)}
    return instances, aliases


def trace_chains(instances, aliases):
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("SI", "A", "D"):
                loads.setdefault(net, []).append((name, master, pin))

    def next_stage(net, chain):
        # Follow buffers and inverters from a scan net to the next chain element.
        found = []
        inversions = {net: 0}
        queue = [net]
        while queue:
            current = queue.pop()
            port = aliases.get(current, current)
            if port == f"scan_out[{chain}]":
                found.append(("port", None, inversions[current]))
            for name, master, pin in loads.get(current, []):
                if pin == "SI" and master.startswith("SDFH"):
                    found.append(("flop", name, inversions[current]))
                elif pin == "D" and master.startswith("DLL"):
                    found.append(("latch", name, inversions[current]))
                elif pin == "A" and re.match(r"(BUF|INV|HB)", master):
                    output = instances[name][1].get("Y")
                    if output and output not in inversions:
                        inversions[output] = inversions[current] + master.startswith("INV")
                        queue.append(output)
        return found

    chains = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        members = []
        latches = inversions = 0
        problem = None
        for _ in range(5 * CHAIN_LIMIT):
            stages = next_stage(net, chain)
            if len(stages) != 1:
                problem = f"{len(stages)} successors of net {net}"
                break
            kind, name, inverters = stages[0]
            inversions += inverters
            if kind == "port":
                break
            if kind == "flop":
                members.append(name)
                inversions += 1
                net = instances[name][1].get("QN")
            else:
                latches += 1
                net = instances[name][1].get("Q")
        else:
            problem = "no end found"
        chains.append({"flops": len(members), "members": members, "latches": latches, "inversions": inversions,
                       "problem": problem})
    return chains


def prepare_netlist(args):
    netlist = BUILD / f"{Path(args.odb).stem}.v"
    figures = {}
    if args.reuse and netlist.exists() and netlist.stat().st_mtime > Path(args.odb).stat().st_mtime:
        figures["netlist_s"] = 0.0
    else:
        figures["netlist_s"] = write_netlist(args.odb, netlist)
    cells = BUILD / "cells.v"
    masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist.read_text(), re.M))
    write_cell_models(sorted(masters), cells)
    return netlist, cells, figures


def verilate(top, sources, directory, log):
    binary = directory / top
    newest = max(Path(source).stat().st_mtime for source in sources)
    if binary.exists() and binary.stat().st_mtime > newest:
        return 0.0
    if directory.exists():
        shutil.rmtree(directory)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-COMBDLY", "-Wno-UNOPTFLAT", "--x-assign", "unique",
               "--x-initial", "unique", "--top-module", top, "-j", str(JOBS), "--output-split", "20000",
               "-CFLAGS", "-O1", "--Mdir", str(directory), "-o", top]
    command += [str(source) for source in sources]
    return run(command, log, 3600)


# ======================================================================
# Scan shift
# ======================================================================

FLUSH = 600
SEARCH = 600


def scan_stimulus():
    streams = []
    for chain in range(CHAINS):
        pattern = [0] * CHAINS
        pattern[chain] = 1
        generator = random.Random(0xC7E0 + chain)
        pattern += [generator.randint(0, 1) for _ in range(128)]
        streams.append([0] * FLUSH + pattern + [0] * SEARCH)
    return streams


def break_chain(netlist, members, chain, path):
    # Tie the scan input of one flop halfway along the chain low.
    if not members:
        raise CheckError(f"chain {chain} has no traced flop to break")
    name = members[len(members) // 2]
    text = netlist.read_text()
    pattern = re.compile(r"(SDFHx\d_ASAP7_75t_\w+\s+" + re.escape(name) + r"\s*\(.*?\.SI\()(.*?)(\))", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + "1'b0" + match.group(3), text, count=1)
    if count != 1:
        raise CheckError(f"could not break chain {chain} at {name}")
    replace_if_changed(path, text)
    return name


def scan_shift(args):
    BUILD.mkdir(parents=True, exist_ok=True)
    start = time.time()
    netlist, cells, figures = prepare_netlist(args)
    instances, aliases = read_netlist(netlist)
    tag = Path(args.odb).stem
    if args.break_chain is not None:
        broken = BUILD / f"{tag}_broken.v"
        members = trace_chains(instances, aliases)[args.break_chain]["members"]
        name = break_chain(netlist, members, args.break_chain, broken)
        print(f"variant: scan input of {name} (chain {args.break_chain}) tied low")
        netlist = broken
        instances, aliases = read_netlist(netlist)
        tag += "_broken"
    traced = trace_chains(instances, aliases)

    streams = scan_stimulus()
    cycles = len(streams[0])
    stimulus = BUILD / "scan_in.hex"
    words = [sum(streams[chain][cycle] << chain for chain in range(CHAINS)) for cycle in range(cycles)]
    replace_if_changed(stimulus, "".join(f"{word:08x}\n" for word in words))

    directory = BUILD / f"obj_scan_{tag}"
    figures["build_s"] = verilate("scan_shift_tb", [BENCHES / "scan_shift_tb.sv", netlist, cells] + MODELS,
                                  directory, BUILD / f"scan_{tag}_build.log")
    log = BUILD / f"scan_{tag}.log"
    figures["run_s"] = run([str(directory / "scan_shift_tb"), f"+stimulus={stimulus}", f"+cycles={cycles}",
                            "+verilator+rand+reset+2", "+verilator+seed+7"], log, 600)
    output = [int(word, 16) for word in re.findall(r"^OUT ([0-9a-fxzXZ]+)$", log.read_text(), re.M)]
    if "SCAN DONE" not in log.read_text() or len(output) != cycles:
        raise CheckError(f"scan bench stopped early ({len(output)} of {cycles} cycles), log in {log}")

    failures = 0
    lengths = []
    for chain in range(CHAINS):
        stream = streams[chain]
        seen = [(word >> chain) & 1 for word in output]
        matches = [delay for delay in range(1, SEARCH + 1)
                   if all(seen[n] == stream[n - delay] ^ (delay & 1) for n in range(FLUSH, cycles))]
        trace = traced[chain]
        words = [f"chain {chain:2d}:"]
        faults = []
        if len(matches) != 1:
            faults.append("pattern not seen at scan_out" if not matches else f"ambiguous delays {matches[:4]}")
        else:
            length = matches[0]
            lengths.append(length)
            words.append(f"length {length}")
            if length > CHAIN_LIMIT:
                faults.append(f"over the limit of {CHAIN_LIMIT}")
        if trace["problem"]:
            faults.append(f"trace: {trace['problem']} after {trace['flops']} flops")
        elif matches and len(matches) == 1:
            if matches[0] != trace["flops"]:
                faults.append(f"but {trace['flops']} flops traced")
            if trace["inversions"] % 2 != matches[0] % 2:
                faults.append(f"but {trace['inversions']} inversions traced")
        if trace["latches"]:
            words.append(f"with {trace['latches']} lockup latch")
        failures += bool(faults)
        print(" ".join(words + faults + ["FAIL" if faults else "ok"]))
    good = len(lengths) == CHAINS and max(lengths) - min(lengths) <= 1
    spread = f", lengths {min(lengths)} to {max(lengths)}" if lengths else ""
    print(f"chains: {len(lengths)} of {CHAINS} shift, {sum(lengths)} flops{spread} {'ok' if good else 'FAIL'}")
    failures += not good
    print(f"time: netlist {figures['netlist_s']:.0f} s, build {figures['build_s']:.0f} s, "
          f"run {figures['run_s']:.0f} s, total {time.time() - start:.0f} s")
    return failures


# ======================================================================
# Four-state reset check
# ======================================================================

UNRESET = ("rtl/teq_dec_out.sv",
           "{dec_first, dec_last, dec_data} <= 34'd0;",
           "{dec_first, dec_last, dec_data} <= {dec_first, dec_last, dec_data};")


def rtl_as_verilog(cells, variant_dir, unreset):
    design = json.loads((ROOT / "design.json").read_text())
    sources = []
    for name in design["files"]:
        source = ROOT / name
        if unreset and name == UNRESET[0]:
            text = source.read_text()
            if UNRESET[1] not in text:
                raise CheckError(f"{UNRESET[0]} no longer holds the reset to remove")
            source = variant_dir / source.name
            source.write_text(text.replace(UNRESET[1], UNRESET[2]))
        sources.append(str(source))
    output = variant_dir / "cortes_teq_rtl.v"
    lanes = re.search(r"LANES\s*\?=\s*(\d+)", (ROOT / "flow" / "config.mk").read_text()).group(1)
    script = variant_dir / "rtl.ys"
    script.write_text(f"read_verilog -lib {cells}\n"
                      f"read_verilog -sv -lib {' '.join(str(model) for model in MODELS)}\n"
                      f"read_slang -D SYNTHESIS --top {design['top']} -G LANES={lanes} {' '.join(sources)}\n"
                      f"hierarchy -top {design['top']}\n"
                      "proc\nbmuxmap\ndemuxmap\nbwmuxmap\nopt_clean\n"
                      f"write_verilog -noattr {output}\n")
    seconds = run(["yosys", "-q", "-l", str(variant_dir / "rtl_yosys.log"), "-s", str(script)],
                  variant_dir / "rtl_yosys.out", 900)
    return output, seconds


def unreset_netlist(netlist, path):
    # The output flops of dec_first and dec_last hold their value in place
    # of their reset (D = Q).
    text = netlist.read_text()
    count = 0
    for port in ("dec_first", "dec_last"):
        pattern = re.compile(r"(SDFHx\d_ASAP7_75t_\w+\s+\\u_dec_out\." + port + r"\S*\s*\()(.*?)(\);)", re.S)
        match = pattern.search(text)
        if not match:
            continue
        pins = match.group(2)
        output = re.search(r"\.QN\((.*?)\)", pins).group(1)
        pins, found = re.subn(r"\.D\((.*?)\)(?=,|\s*$)", f".D(~{output})", pins, count=1)
        count += found
        text = text[:match.start(2)] + pins + text[match.end(2):]
    if count != 2:
        raise CheckError("output flops of dec_first and dec_last not found in the netlist")
    replace_if_changed(path, text)
    return path


def four_state(args):
    start = time.time()
    variant = ("netlist" if args.netlist else "rtl") + ("_unreset" if args.unreset else "")
    directory = BUILD / f"four_state_{variant}"
    directory.mkdir(parents=True, exist_ok=True)
    if args.netlist:
        netlist, cells, figures = prepare_netlist(args)
        if args.unreset:
            print("variant: output flops of dec_first and dec_last hold their value in place of their reset")
            netlist = unreset_netlist(netlist, directory / f"{netlist.stem}_unreset.v")
        sources = [netlist, cells] + MODELS
        convert_s = figures["netlist_s"]
    else:
        cells = write_cell_models(KIT_CELLS_IN_RTL, directory / "kit_cells.v")
        if args.unreset:
            print(f"variant: reset of dec_first, dec_last and dec_data removed in a copy of {UNRESET[0]}")
        design, convert_s = rtl_as_verilog(cells, directory, args.unreset)
        sources = [design, cells] + MODELS

    binary = directory / "four_state.vvp"
    build_s = run(["iverilog", "-g2012", "-o", str(binary), "-s", "four_state_tb",
                   str(BENCHES / "four_state_tb.sv")] + [str(source) for source in sources],
                  directory / "iverilog.log", 900)
    log = directory / "four_state.log"
    run_s = run(["vvp", "-n", str(binary)], log, 1800)
    text = log.read_text()
    if "FOUR-STATE DONE" not in text:
        raise CheckError(f"four-state bench stopped early, log in {log}")
    failures = 0
    for line in re.findall(r"^ITEM (.*)$", text, re.M):
        print(line)
        failures += not line.endswith(" ok")
    if not re.search(r"^ITEM ", text, re.M):
        raise CheckError(f"four-state bench printed no items, log in {log}")
    print(f"time: convert {convert_s:.0f} s, build {build_s:.0f} s, run {run_s:.0f} s, "
          f"total {time.time() - start:.0f} s")
    return failures


# ======================================================================
# Memory BIST on the netlist
# ======================================================================

STUCK_WORD = 77
STUCK_BIT = 5
INJECTED = 3


def stuck_variant(netlist, macro, path):
    # The macro's model is copied under a new name with one read bit stuck at 1,
    # and only the chosen instance is switched to it.
    text = netlist.read_text()
    instance = f"\\{macro}/u_macro "
    match = re.search(r"^\s*(\w+)\s+" + re.escape(instance), text, re.M)
    if not match:
        raise CheckError(f"no instance {instance.strip()} in {netlist}")
    master = match.group(1)
    text = text[:match.start(1)] + f"{master}_stuck" + text[match.end(1):]
    replace_if_changed(path, text)

    model = (ROOT / "rtl" / "models" / f"{master}.sv").read_text()
    read = re.search(r"(\w+) <= mem\[(\w+)\];", model)
    if not read:
        raise CheckError(f"no read of mem[] found in the model of {master}")
    width = int(re.search(r"logic \[(\d+):0\]\s+" + read.group(1), model).group(1)) + 1
    stuck = (f"{read.group(1)} <= mem[{read.group(2)}] | ({width}'({read.group(2)} == {STUCK_WORD}) "
             f"<< {STUCK_BIT});")
    model = model.replace(read.group(0), stuck, 1)
    model = re.sub(rf"\bmodule {master}\b", f"module {master}_stuck", model)
    stuck_model = path.with_name(f"{master}_stuck.sv")
    replace_if_changed(stuck_model, model)
    return stuck_model


def bist_run(netlist, cells, tag, stuck, expected, label):
    sources = [BENCHES / "bist_netlist_tb.sv", cells] + MODELS
    if stuck is not None:
        variant = BUILD / f"{tag}_stuck{stuck}.v"
        sources.append(stuck_variant(netlist, MACROS[stuck], variant))
        netlist = variant
        tag += f"_stuck{stuck}"
    directory = BUILD / f"obj_bist_{tag}"
    build_s = verilate("bist_netlist_tb", sources + [netlist], directory, BUILD / f"bist_{tag}_build.log")
    log = BUILD / f"bist_{tag}.log"
    run_s = run([str(directory / "bist_netlist_tb"), "+verilator+rand+reset+2", "+verilator+seed+11"], log, 900)
    text = log.read_text()
    result = re.search(r"^BIST status ([0-9a-f]+) fail ([0-9a-f]+) errors (\d+) clk_cycles (\d+)$", text, re.M)
    if "BIST DONE" not in text or not result:
        raise CheckError(f"BIST bench stopped early, log in {log}")
    status, fail, errors, cycles = (int(result.group(1), 16), int(result.group(2), 16),
                                    int(result.group(3)), int(result.group(4)))
    for line in re.findall(r"^ERROR (.*)$", text, re.M):
        print(f"{label}: bench: {line}")
    failures = 0
    done = bool(status & 0x20) and not status & 0x10
    print(f"{label}: BIST done after {cycles} clk cycles, STATUS {status:02x} {'ok' if done else 'FAIL'}")
    failures += not done
    good = fail == expected and bool(status & 0x40) == bool(expected) and errors == 0
    macros = ", ".join(MACROS[bit] for bit in range(12) if fail >> bit & 1) or "none"
    print(f"{label}: BIST_FAIL {fail:03x} ({macros}), expected {expected:03x}, {errors} APB errors "
          f"{'ok' if good else 'FAIL'}")
    failures += not good
    print(f"{label}: time build {build_s:.0f} s, run {run_s:.0f} s")
    return failures


def bist_netlist(args):
    BUILD.mkdir(parents=True, exist_ok=True)
    start = time.time()
    netlist, cells, figures = prepare_netlist(args)
    tag = Path(args.odb).stem
    print(f"netlist: {netlist.name} written in {figures['netlist_s']:.0f} s")
    if args.stuck is not None:
        # the design itself carries the fault, so BIST must still read 0
        print(f"variant: bit {STUCK_BIT} of word {STUCK_WORD} of {MACROS[args.stuck]} stuck at 1 in the design")
        failures = bist_run(netlist, cells, tag, args.stuck, 0, "design")
    else:
        failures = bist_run(netlist, cells, tag, None, 0, "design")
        print(f"injected: bit {STUCK_BIT} of word {STUCK_WORD} of {MACROS[INJECTED]} stuck at 1")
        failures += bist_run(netlist, cells, tag, INJECTED, 1 << INJECTED, "injected")
    print(f"time: total {time.time() - start:.0f} s")
    return failures


# ======================================================================
# Top-level testbench on the netlist
# ======================================================================

# runs that hold the decoded-stream, rst_n pulse and stream-fault checks
BENCH_TESTS = ["qam16", "reset_core", "qam32"]
BENCH_PRINTED = 12


def bench_run(binary, test, log, timeout):
    # The bench ends a failed run with $error, so the exit code alone does
    # not tell a failed check from a run that could not complete.
    command = [str(binary), f"+test={test}", "+period_ns=1.176", "+verilator+rand+reset+2", "+verilator+seed+3"]
    start = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"run {test} timed out after {timeout} s, log in {log}")
    text = Path(log).read_text(errors="replace")
    failed = [line for line in text.splitlines() if line.startswith("FAIL ")]
    if "BENCH FAIL" in text:
        verdict = "FAIL"
    elif result.returncode == 0 and re.search(r"^BENCH PASS\s*$", text, re.M) and not failed:
        verdict = "PASS"
    else:
        raise CheckError(f"run {test} gave no verdict (exit {result.returncode}), log in {log}")
    summary = re.search(r"^\S+: \d+ checks, .*$", text, re.M)
    return verdict, failed, summary.group(0) if summary else "", time.time() - start


def bench_netlist(args):
    BUILD.mkdir(parents=True, exist_ok=True)
    start = time.time()
    known = re.findall(r'^\s*"(\w+)":\s+run_\w+\(', BENCH.read_text(), re.M)
    unknown = [test for test in args.test or BENCH_TESTS if test not in known]
    if unknown:
        raise CheckError(f"no run {' '.join(unknown)} in {BENCH.name}")
    netlist, cells, figures = prepare_netlist(args)
    tag = Path(args.odb).stem
    print(f"netlist: {netlist.name} written in {figures['netlist_s']:.0f} s")
    directory = BUILD / f"obj_bench_{tag}"
    build_s = verilate("cortes_teq_tb", [BENCH, cells] + MODELS + [netlist], directory, BUILD / f"bench_{tag}_build.log")
    print(f"build: {build_s:.0f} s")
    failures = 0
    for test in args.test or BENCH_TESTS:
        log = BUILD / f"bench_{tag}_{test}.log"
        verdict, failed, summary, seconds = bench_run(directory / "cortes_teq_tb", test, log, args.timeout)
        for line in failed[:BENCH_PRINTED]:
            print(f"{test}: {line}")
        if len(failed) > BENCH_PRINTED:
            print(f"{test}: {len(failed) - BENCH_PRINTED} more failed checks in {log}")
        print(f"{summary or test + ':'}, {seconds:.0f} s {'ok' if verdict == 'PASS' else 'FAIL'}")
        failures += verdict != "PASS"
    print(f"time: total {time.time() - start:.0f} s")
    return failures


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("scan-shift", "four-state", "bist-netlist", "bench-netlist"):
        command = commands.add_parser(name)
        command.add_argument("--odb", default=str(ROOT / "build" / "flow" / "5_place.odb"))
        command.add_argument("--reuse", action="store_true", help="keep a netlist newer than the database")
    commands.choices["scan-shift"].add_argument("--break-chain", type=int, metavar="CHAIN")
    commands.choices["four-state"].add_argument("--unreset", action="store_true")
    commands.choices["four-state"].add_argument("--netlist", action="store_true")
    commands.choices["bist-netlist"].add_argument("--stuck", type=int, metavar="MACRO")
    commands.choices["bench-netlist"].add_argument("--test", action="append", metavar="NAME",
                                                   help=f"run of the testbench (default {' '.join(BENCH_TESTS)})")
    commands.choices["bench-netlist"].add_argument("--timeout", type=int, default=3600, help="seconds for each run")
    args = parser.parse_args()

    BUILD.mkdir(parents=True, exist_ok=True)
    try:
        check = {"scan-shift": scan_shift, "four-state": four_state, "bist-netlist": bist_netlist,
                 "bench-netlist": bench_netlist}[args.command]
        failures = check(args)
    except CheckError as error:
        print(f"{args.command}: ERROR {error}")
        return 2
    except Exception as error:
        # A crash must never read as a detected fault (exit 1).
        print(f"{args.command}: ERROR {type(error).__name__}: {error}")
        return 2
    print(f"{args.command}: {'PASS' if failures == 0 else f'FAIL ({failures})'}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
