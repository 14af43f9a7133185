# ------------------------------------------------------------------------
# check_views.py
# Hand-off views read back against the final database
# ------------------------------------------------------------------------

import argparse
import ast
import glob
import gzip
import os
import re
import subprocess
import sys
import tempfile

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LIB_DIR = os.path.join(PLATFORM_DIR, "lib", "NLDM")
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
PROJECT_SDC = {
    "func": ["constraints/cortes_teq_func.sdc"],
    "shift": ["constraints/cortes_teq_shift.sdc", "constraints/cortes_teq_shift_macros.sdc"],
}
MACROS = ["fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64", "fakeregfile_32x46"]
THREADS = 4
SESSION_TIMEOUT_S = 3600

# pin layer of each die edge (doc/floorplan.rst section 3)
EDGE_LAYER = {"west": "M4", "east": "M4", "south": "M5"}
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# sampled arcs: a sample input's setup, a decoded bit's clock-to-output
# and an APB input's hold
SETUP_PORT = "smp_data[0]"
OUTPUT_PORT = "dec_data[0]"
HOLD_PORT = "pwdata[0]"

# The model carries the block's arcs as timed with ideal input drivers and
# without derates; the block is timed the same way for the comparison.
# Checks agree to rounding; the clock-to-output arc is a table on the
# load outside the block, so it misses the block's own wire at the port.
ARC_TOLERANCE_PS = {"setup": 1.0, "hold": 1.0, "clock-to-output": 3.0}

# The view SDC holds the project's port delays as numbers, so it must give
# the same port slacks.
SLACK_TOLERANCE_PS = 0.5

# port groups for the slack comparison
PORT_GROUPS = [
    ("samples-in", "-from", "smp_valid smp_first smp_data[*]"),
    ("samples-out", "-to", "smp_ready"),
    ("decoded-in", "-from", "dec_ready"),
    ("decoded-out", "-to", "dec_valid dec_first dec_last dec_data[*]"),
    ("apb-in", "-from", "paddr[*] psel penable pwrite pwdata[*]"),
    ("apb-out", "-to", "prdata[*] pready pslverr irq"),
    ("resets", "-from", "rst_n presetn"),
    ("scan-in", "-from", "scan_in[*]"),
    ("scan-out", "-to", "scan_out[*]"),
]

failures = 0
items = 0
scratch = None


def report(item, passed, text):
    global failures, items
    items += 1
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'}  {item:<22s} {text}")
    sys.stdout.flush()


def finish():
    if scratch:
        print(f"check_views.py: session scripts and logs in {scratch}")
    print(f"{'FAIL' if failures else 'PASS'}  check_views {failures} of {items} items failed")
    sys.stdout.flush()
    os._exit(1 if failures else 0)


parser = argparse.ArgumentParser(description="Read the hand-off views back against the final database.")
parser.add_argument("views", help="folder of the views (make views writes FLOW_DIR/views)")
parser.add_argument("database", help="final database (8_final.odb)")
parser.add_argument("spef", help="its extracted parasitics (8_final.spef)")
parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
arguments = parser.parse_args()

missing = [path for path in (arguments.views, arguments.database, arguments.spef) if not os.path.exists(path)]
if missing:
    report("input", False, f"missing {' '.join(missing)}")
    finish()

views = os.path.abspath(arguments.views)
scratch = tempfile.mkdtemp(prefix="check_views_")


def view(name):
    return os.path.join(views, name)


# ------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------

expected = ["cortes_teq.lef", "cortes_teq.gds", "cortes_teq.v", "cortes_teq.spef"]
expected += [f"cortes_teq_{corner}.lib" for corner in CORNERS]
expected += [f"cortes_teq_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
absent = [name for name in expected if not os.path.isfile(view(name)) or os.path.getsize(view(name)) == 0]
report("files", not absent, f"{len(expected) - len(absent)} of {len(expected)} views present"
       + (f", missing or empty: {' '.join(absent)}" if absent else ""))

# ------------------------------------------------------------------------
# Facts of the final database and the floorplan check
# ------------------------------------------------------------------------

database = odb.dbDatabase.create()
database = odb.read_db(database, os.path.abspath(arguments.database))
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_um = (die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu)
bands = sorted((box.xMin() / dbu, box.xMax() / dbu)
               for box in (obstruction.getBBox() for obstruction in block.getObstructions())
               if box.getTechLayer() is not None and box.getTechLayer().getName() == "M7")
bterm_boxes = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    bterm_boxes[bterm.getName()] = sorted(
        (box.getTechLayer().getName(), box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
        for pin in bterm.getBPins() for box in pin.getBoxes())

odb.dbDatabase.destroy(database)

# The pin sides are those that check_floorplan.py holds the layout to.
port_edges = None
try:
    tree = ast.parse(open(os.path.join(ROOT, "scripts", "check_floorplan.py")).read())
    for node in tree.body:
        if isinstance(node, ast.Assign) and any(getattr(target, "id", "") == "PORT_EDGE" for target in node.targets):
            port_edges = ast.literal_eval(node.value)
except (OSError, SyntaxError, ValueError) as error:
    port_edges = None
    print(f"check_views.py: {error}")


def wanted_edge(name):
    return next((side for pattern, side in port_edges if re.search(pattern, name)), None)


# ------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------

# ports of the top module as {bit: direction}, and the declarations
def read_ports(path):
    ports, declarations, inside = {}, [], False
    with open(path) as netlist:
        for line in netlist:
            text = line.strip()
            if text.startswith("module cortes_teq"):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", text)
            if match:
                direction, _, high, low, name = match.groups()
                declarations.append((direction, name, high, low))
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif declarations and not text.startswith(("input", "output", "inout")) and text:
                break
    return ports, declarations


ports, declarations = ({}, [])
if os.path.isfile(view("cortes_teq.v")):
    ports, declarations = read_ports(view("cortes_teq.v"))
database_ports = set(bterm_boxes)
report("netlist", bool(ports) and set(ports) == database_ports,
       f"{len(ports)} port bits in module cortes_teq, "
       + ("the same as the database's" if set(ports) == database_ports
          else f"{len(set(ports) ^ database_ports)} differ from the database's"))

# ------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------


def read_lef(path):
    macro = {"name": None, "class": None, "size": None, "pins": {}, "obs": []}
    pin = None
    section = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro["name"] = words[1]
            elif keyword == "CLASS" and section is None and pin is None:
                macro["class"] = words[1]
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1].lower()
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword in ("PORT", "OBS"):
                section = keyword
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                rect = tuple(float(word) for word in words[1:5])
                if section == "PORT" and pin is not None:
                    pin["shapes"].append((layer,) + rect)
                elif section == "OBS":
                    macro["obs"].append((layer,) + rect)
            elif keyword == "END":
                if section is not None:
                    section = None
                elif pin is not None:
                    pin = None
    return macro


lef = None
if os.path.isfile(view("cortes_teq.lef")):
    lef = read_lef(view("cortes_teq.lef"))
if lef is None or lef["size"] is None:
    report("lef-macro", False, "no readable abstract")
    report("lef-ports", False, "no readable abstract")
    report("lef-edges", False, "no readable abstract")
    report("lef-shapes", False, "no readable abstract")
    report("lef-obs", False, "no readable abstract")
    report("lef-m7", False, "no readable abstract")
else:
    width, height = lef["size"]
    die_width, die_height = die_um[2] - die_um[0], die_um[3] - die_um[1]
    same_size = abs(width - die_width) < 0.001 and abs(height - die_height) < 0.001
    report("lef-macro", lef["name"] == "cortes_teq" and lef["class"] == "BLOCK" and same_size,
           f"MACRO {lef['name']} CLASS {lef['class']} SIZE {width:.3f} x {height:.3f} um "
           f"(database {die_width:.3f} x {die_height:.3f})")

    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {pin["use"]: name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    wrong_direction = [name for name, pin in signal.items() if name in ports and pin["direction"] != ports[name]]
    extra = sorted(set(signal) - set(ports))
    absent_pins = sorted(set(ports) - set(signal))
    report("lef-ports", bool(ports) and not extra and not absent_pins and not wrong_direction
           and set(supplies) == {"POWER", "GROUND"},
           f"{len(signal)} signal pins for {len(ports)} netlist ports, supplies "
           f"{' '.join(f'{name} ({use})' for use, name in sorted(supplies.items()))}"
           + (f"; not in the netlist: {' '.join(extra[:6])}" if extra else "")
           + (f"; no pin: {' '.join(absent_pins[:6])}" if absent_pins else "")
           + (f"; direction differs: {' '.join(wrong_direction[:6])}" if wrong_direction else ""))

    def lef_edge(shape):
        _, x0, y0, x1, y1 = shape
        if x0 <= 0.0005:
            return "west"
        if x1 >= width - 0.0005:
            return "east"
        if y0 <= 0.0005:
            return "south"
        if y1 >= height - 0.0005:
            return "north"
        return "inside"

    if port_edges is None:
        report("lef-edges", False, "no PORT_EDGE list in scripts/check_floorplan.py")
    else:
        misplaced = []
        for name, pin in sorted(signal.items()):
            wanted = wanted_edge(name)
            if not pin["shapes"]:
                misplaced.append(f"{name} no shape")
                continue
            for shape in pin["shapes"]:
                edge = lef_edge(shape)
                if edge != wanted or shape[0] != EDGE_LAYER.get(wanted):
                    misplaced.append(f"{name} {edge} {shape[0]} (wanted {wanted} {EDGE_LAYER.get(wanted)})")
                    break
        report("lef-edges", not misplaced,
               f"{len(signal) - len(misplaced)} of {len(signal)} pins on their edges and layers"
               + (f"; {' '.join(misplaced[:4])}" if misplaced else ""))

    moved = []
    for name, pin in sorted(signal.items()):
        shapes = sorted(pin["shapes"])
        placed = bterm_boxes.get(name, [])
        if len(shapes) != len(placed) or any(
                a[0] != b[0] or max(abs(p - q) for p, q in zip(a[1:], b[1:])) > 0.0015
                for a, b in zip(shapes, placed)):
            moved.append(name)
    report("lef-shapes", not moved,
           f"{len(signal) - len(moved)} of {len(signal)} pin shapes as placed in the database"
           + (f"; differ: {' '.join(moved[:6])}" if moved else ""))

    # Layers other than M7: one obstruction over the whole die
    covered = {layer for layer, x0, y0, x1, y1 in lef["obs"]
               if x0 <= 0.0005 and y0 <= 0.0005 and x1 >= width - 0.0005 and y1 >= height - 0.0005}
    open_layers = [layer for layer in ROUTING_LAYERS if layer != "M7" and layer not in covered]
    report("lef-obs", not open_layers,
           "M1 to M6, M8 and M9 obstructed over the whole die" if not open_layers
           else f"not wholly obstructed: {' '.join(open_layers)}")

    # M7: the gaps between its obstructions are the database's bands
    m7 = sorted((x0, x1) for layer, x0, y0, x1, y1 in lef["obs"]
                if layer == "M7" and y0 <= 0.0005 and y1 >= height - 0.0005)
    partial = [rect for rect in lef["obs"] if rect[0] == "M7" and not (rect[2] <= 0.0005 and rect[4] >= height - 0.0005)]
    gaps, x = [], 0.0
    for x0, x1 in m7:
        if x0 > x + 0.0005:
            gaps.append((x, x0))
        x = max(x, x1)
    if x < width - 0.0005:
        gaps.append((x, width))
    same_bands = len(gaps) == len(bands) and all(
        abs(a0 - b0) < 0.0015 and abs(a1 - b1) < 0.0015 for (a0, a1), (b0, b1) in zip(gaps, bands))
    report("lef-m7", len(bands) == 4 and same_bands and not partial,
           f"M7 open in {len(gaps)} full-height gaps ({', '.join(f'{a:.3f}-{b:.3f}' for a, b in gaps)} um); "
           f"database bands {', '.join(f'{a:.3f}-{b:.3f}' for a, b in bands)}")

# ------------------------------------------------------------------------
# Layout and parasitics
# ------------------------------------------------------------------------

gds_script = os.path.join(scratch, "gds.py")
with open(gds_script, "w") as script:
    script.write(
        "import os\n"
        "import pya\n"
        "layout = pya.Layout()\n"
        "layout.read(os.environ['CHECK_GDS'])\n"
        "for cell in layout.top_cells():\n"
        "    box = cell.dbbox()\n"
        "    print(f'check: top {cell.name} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}')\n")
if os.path.isfile(view("cortes_teq.gds")):
    try:
        result = subprocess.run(["klayout", "-b", "-r", gds_script], capture_output=True, text=True,
                                timeout=SESSION_TIMEOUT_S, env=dict(os.environ, CHECK_GDS=view("cortes_teq.gds")))
        tops = [line.split()[2:] for line in result.stdout.splitlines() if line.startswith("check: top ")]
    except (OSError, subprocess.TimeoutExpired) as error:
        tops = []
        print(f"check_views.py: klayout: {error}")
    if len(tops) == 1:
        name, *box = tops[0]
        box = [float(value) for value in box]
        inside = box[0] >= die_um[0] - 0.001 and box[1] >= die_um[1] - 0.001 \
            and box[2] <= die_um[2] + 0.001 and box[3] <= die_um[3] + 0.001
        spans = box[2] - box[0] >= die_um[2] - die_um[0] - 1.0 and box[3] - box[1] >= die_um[3] - die_um[1] - 1.0
        report("gds", name == "cortes_teq" and inside and spans,
               f"top cell {name}, {box[0]:.3f} {box[1]:.3f} to {box[2]:.3f} {box[3]:.3f} um "
               f"(die {die_um[2]:.3f} x {die_um[3]:.3f})")
    else:
        report("gds", False, f"{len(tops)} top cells read by klayout ({' '.join(top[0] for top in tops)})")
else:
    report("gds", False, "no cortes_teq.gds")

# One SPEF a corner of the kit's extraction rules (ASAP7 has one)
rules = os.path.join(PLATFORM_DIR, "rcx_patterns.rules")
rule_corners = len(re.findall(r"^DensityModel\s", open(rules).read(), re.M)) if os.path.isfile(rules) else 0
spef_files = sorted(glob.glob(view("cortes_teq*.spef")))
designs = []
for path in spef_files:
    with open(path) as spef:
        head = spef.read(4096)
    match = re.search(r'^\*DESIGN\s+"([^"]+)"', head, re.M)
    designs.append(match.group(1) if match else "none")
report("spef", rule_corners >= 1 and len(spef_files) == rule_corners and set(designs) == {"cortes_teq"},
       f"{len(spef_files)} SPEF for {rule_corners} extraction corners of the kit's rules, "
       f"designs {' '.join(designs) or 'none'}")

# ------------------------------------------------------------------------
# Constraints as text
# ------------------------------------------------------------------------

# A view SDC stands alone: no sourced or read file, no reference pin and
# none of the sign-off's procedures.
FORBIDDEN = [
    (r"^\s*(source|read_\w+|include|load|package)\b", "reads a file"),
    (r"-reference_pin", "reference pin"),
    (r"at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff", "sign-off procedure"),
]
for mode in arguments.modes:
    for corner in arguments.corners:
        name = f"cortes_teq_{mode}_{corner}.sdc"
        if not os.path.isfile(view(name)):
            report(f"sdc-text-{mode}-{corner}", False, f"no {name}")
            continue
        found = []
        delays = 0
        for number, line in enumerate(open(view(name)), 1):
            code = line.split("#", 1)[0]
            delays += bool(re.match(r"\s*set_(input|output)_delay\s", code))
            for pattern, what in FORBIDDEN:
                if re.search(pattern, code):
                    found.append(f"line {number} {what}")
        report(f"sdc-text-{mode}-{corner}", not found and delays > 0,
               f"{delays} port delays as numbers, nothing read or sourced" if not found
               else "; ".join(found[:4]))

# ------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------


def tcl_list(values):
    return " ".join("{" + value + "}" for value in values)


def liberty_tcl(corner):
    return f"""
set lib_dir {LIB_DIR}
foreach vt {{RVT LVT SLVT}} {{
  foreach group {{AO INVBUF OA SIMPLE}} {{
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${{group}}_${{vt}}_{corner}_nldm_2111*.lib.gz $lib_dir/asap7sc7p5t_${{group}}_${{vt}}_{corner}_nldm_2201*.lib.gz]] 0]
  }}
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${{vt}}_{corner}_nldm_220123.lib
}}
foreach macro {{{' '.join(MACROS)}}} {{
  read_liberty $lib_dir/$macro.lib
}}
"""


SLACK_TCL = """
proc ui {time} {
  return [format %.3f [sta::time_sta_ui $time]]
}

proc worst_slack {direction ports side} {
  set worst ""
  set objects [get_ports -quiet $ports]
  if {![llength $objects]} {
    return none
  }
  foreach path_end [find_timing_paths $direction $objects -path_delay $side -group_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

# outputs port by port, inputs by group
proc print_slacks {groups} {
  foreach {label direction ports} $groups {
    foreach side {max min} {
      if {$direction eq "-to"} {
        foreach port [get_ports -quiet $ports] {
          set name [get_full_name $port]
          puts "check: slack $name $side [worst_slack -to $name $side]"
        }
      } else {
        puts "check: slack $label $side [worst_slack $direction $ports $side]"
      }
    }
  }
}
"""


def groups_tcl():
    return "set check_groups {" + " ".join(f"{label} {direction} {{{ports}}}" for label, direction, ports in PORT_GROUPS) + "}\n"


def run_session(tool, name, text):
    path = os.path.join(scratch, f"{name}.tcl")
    with open(path, "w") as script:
        script.write(text)
    command = [tool, "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", path]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=SESSION_TIMEOUT_S, cwd=ROOT,
                                env=dict(os.environ, PLATFORM_DIR=PLATFORM_DIR))
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"check_views.py: {name}: {error}")
        return None, ""
    output = result.stdout + result.stderr
    with open(os.path.join(scratch, f"{name}.log"), "w") as log:
        log.write(output)
    if result.returncode != 0 or "check: done" not in output:
        tail = " | ".join(line for line in output.splitlines()[-3:])
        print(f"check_views.py: {name} ended with {result.returncode}: {tail}")
        return None, output
    values = {}
    for line in output.splitlines():
        if line.startswith("check: "):
            words = line.split()[1:]
            values[" ".join(words[:-1])] = words[-1]
    return values, output


def number(values, key):
    try:
        return float(values[key])
    except (KeyError, TypeError, ValueError):
        return None


# The block with its own constraints. For the arcs the input drivers are
# left out while the constraints are read, and the derates are unset,
# which is how the model is written; a session of its own then gives the
# slacks with the constraints as they stand.
def block_tcl(corner, mode, arcs):
    files = [os.path.join(ROOT, path) for path in PROJECT_SDC[mode]]
    setup = f"""
rename set_driving_cell check_set_driving_cell
proc set_driving_cell {{args}} {{}}
foreach file {{{tcl_list(files)}}} {{
  read_sdc $file
}}
rename set_driving_cell {{}}
rename check_set_driving_cell set_driving_cell
unset_timing_derate
set path_end [lindex [find_timing_paths -from [get_ports {{{SETUP_PORT}}}] -path_delay max -sort_by_slack] 0]
if {{$path_end ne ""}} {{
  set start [[[$path_end path] start_path] arrival]
  puts "check: arc setup [ui [expr {{[$path_end data_arrival_time] - $start - [$path_end target_clk_delay] + [$path_end margin]}}]]"
}}
set path_end [lindex [find_timing_paths -from [get_ports {{{HOLD_PORT}}}] -path_delay min -sort_by_slack] 0]
if {{$path_end ne ""}} {{
  set start [[[$path_end path] start_path] arrival]
  puts "check: arc hold [ui [expr {{[$path_end target_clk_delay] - ([$path_end data_arrival_time] - $start) + [$path_end margin]}}]]"
}}
set path_end [lindex [find_timing_paths -to [get_ports {{{OUTPUT_PORT}}}] -path_delay max -sort_by_slack] 0]
if {{$path_end ne ""}} {{
  puts "check: arc clock-to-output [ui [$path_end data_arrival_time]]"
}}
""" if arcs else f"""
foreach file {{{tcl_list(files)}}} {{
  read_sdc $file
}}
print_slacks $check_groups
"""
    return liberty_tcl(corner) + SLACK_TCL + groups_tcl() + f"""
read_db {os.path.abspath(arguments.database)}
read_spef {os.path.abspath(arguments.spef)}
report_parasitic_annotation
set ::clock_tree_built 1
{setup}
puts "check: done"
"""


# The views alone: netlist, SPEF and the view SDC, with the kit's cells
def view_tcl(corner, mode):
    return liberty_tcl(corner) + SLACK_TCL + groups_tcl() + f"""
read_verilog {view('cortes_teq.v')}
link_design cortes_teq
read_spef {view('cortes_teq.spef')}
report_parasitic_annotation
puts "check: sdc begin"
read_sdc {view(f'cortes_teq_{mode}_{corner}.sdc')}
puts "check: sdc end"
print_slacks $check_groups
puts "check: done"
"""


def wrapper_verilog():
    names = [name for _, name, _, _ in declarations]
    lines = [f"module views_top ({', '.join(names)});"]
    for direction, name, high, low in declarations:
        lines.append(f"  {direction} {'' if high is None else f'[{high}:{low}] '}{name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines.append(f"  cortes_teq u_block ({connections});")
    lines.append("endmodule")
    path = os.path.join(scratch, "views_top.v")
    with open(path, "w") as wrapper:
        wrapper.write("\n".join(lines) + "\n")
    return path


# The model alone, in a top that holds only the block
def model_tcl(corner, load):
    return f"""
proc ui {{time}} {{
  return [format %.3f [sta::time_sta_ui $time]]
}}
read_liberty {view(f'cortes_teq_{corner}.lib')}
set cell [get_lib_cells -quiet */cortes_teq]
puts "check: cells [llength $cell]"
foreach pin [get_lib_pins -quiet */cortes_teq/*] {{
  puts "check: pin [get_full_name $pin] [get_property $pin direction]"
}}
read_verilog {wrapper_verilog()}
link_design views_top
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports {{{SETUP_PORT}}}]
set_input_delay 0 -clock pclk [get_ports {{{HOLD_PORT}}}]
set_output_delay 0 -clock clk [get_ports {{{OUTPUT_PORT}}}]
set_load {load} [get_ports {{{OUTPUT_PORT}}}]
set path_end [lindex [find_timing_paths -from [get_ports {{{SETUP_PORT}}}] -path_delay max -sort_by_slack] 0]
if {{$path_end ne ""}} {{
  puts "check: arc setup [ui [$path_end margin]]"
}}
set path_end [lindex [find_timing_paths -from [get_ports {{{HOLD_PORT}}}] -path_delay min -sort_by_slack] 0]
if {{$path_end ne ""}} {{
  puts "check: arc hold [ui [$path_end margin]]"
}}
set path_end [lindex [find_timing_paths -to [get_ports {{{OUTPUT_PORT}}}] -path_delay max -sort_by_slack] 0]
if {{$path_end ne ""}} {{
  puts "check: arc clock-to-output [ui [$path_end data_arrival_time]]"
}}
puts "check: done"
"""


def kit_voltage(corner):
    paths = sorted(glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_*.lib.gz")))
    if not paths:
        return None
    with gzip.open(paths[0], "rt") as kit:
        match = re.search(r"nom_voltage\s*:\s*([\d.]+)", kit.read(20000))
    return float(match.group(1)) if match else None


def output_load(corner):
    path = view(f"cortes_teq_func_{corner}.sdc")
    if not os.path.isfile(path):
        return None
    pattern = r"set_load\s+(?:-pin_load\s+)?([\d.]+)\s+\[get_ports \{" + re.escape(OUTPUT_PORT) + r"\}\]"
    match = re.search(pattern, open(path).read())
    return float(match.group(1)) if match else None


# ------------------------------------------------------------------------
# Timing models and constraints at each corner
# ------------------------------------------------------------------------

for corner in arguments.corners:
    library = view(f"cortes_teq_{corner}.lib")
    model = None
    if os.path.isfile(library) and declarations:
        load = output_load(corner)
        model, output = run_session("sta", f"model_{corner}", model_tcl(corner, load if load is not None else 0.0))
        if load is None:
            model = None
            print(f"check_views.py: no set_load on {OUTPUT_PORT} in cortes_teq_func_{corner}.sdc")
        lib_pins = set()
        for line in output.splitlines():
            match = re.match(r"check: pin (\S+) (\w+)", line)
            if match:
                lib_pins.add((match.group(1), match.group(2)))
        buses = {name.split("[")[0] for name, _ in lib_pins if "[" in name}
        lib_bits = {(name, direction) for name, direction in lib_pins if name not in buses}
        text = open(library).read()
        match = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
        voltage = float(match.group(1)) if match else None
        wanted = kit_voltage(corner)
        supplies = re.findall(r'pg_pin\("(\w+)"\)\s*\{[^}]*pg_type\s*:\s*(\w+)', text)
        same_ports = lib_bits == set(ports.items())
        report(f"lib-{corner}", model is not None and model.get("cells") == "1" and same_ports
               and voltage is not None and voltage == wanted
               and sorted(supplies) == [("VDD", "primary_power"), ("VSS", "primary_ground")],
               f"loads in OpenSTA, cell cortes_teq with {len(lib_bits)} port bits "
               f"({'as the netlist' if same_ports else 'not as the netlist'}), "
               f"supplies {' '.join(f'{net} {kind}' for net, kind in supplies) or 'none'}, "
               f"nominal {voltage} V (kit {corner} {wanted} V)")
    else:
        report(f"lib-{corner}", False, f"no cortes_teq_{corner}.lib or no netlist ports")

    if "func" in arguments.modes:
        block, _ = run_session("openroad", f"arcs_{corner}", block_tcl(corner, "func", True))
    for kind, port in (("setup", SETUP_PORT), ("hold", HOLD_PORT), ("clock-to-output", OUTPUT_PORT)):
        if "func" not in arguments.modes:
            break
        modelled = number(model, f"arc {kind}") if model else None
        timed = number(block, f"arc {kind}") if block else None
        if modelled is None or timed is None:
            report(f"arc-{corner}-{kind}", False,
                   f"{port}: model {modelled}, block {timed} (a session failed or found no path)")
            continue
        difference = modelled - timed
        report(f"arc-{corner}-{kind}", abs(difference) <= ARC_TOLERANCE_PS[kind],
               f"{port}: model {modelled:.2f} ps, block {timed:.2f} ps, "
               f"difference {difference:+.2f} (tolerance {ARC_TOLERANCE_PS[kind]:g})")

    for mode in arguments.modes:
        project, project_output = run_session("openroad", f"block_{mode}_{corner}", block_tcl(corner, mode, False))
        alone, output = run_session("sta", f"view_{mode}_{corner}", view_tcl(corner, mode))
        item = f"sdc-{mode}-{corner}"
        if project is None or alone is None:
            report(item, False, "a session failed (see its log)")
            continue
        sdc_text = output.split("check: sdc begin", 1)[-1].split("check: sdc end", 1)[0]
        complaints = [line for line in sdc_text.splitlines() if re.search(r"(?i)\b(warning|error)\b", line)]
        unannotated = re.findall(r"Found (\d+) unannotated drivers", output)
        unannotated_project = re.findall(r"Found (\d+) unannotated drivers", project_output)
        keys = [key for key in project if key.startswith("slack ")]
        differences = []
        for key in keys:
            mine, theirs = alone.get(key), project.get(key)
            if mine == theirs == "none":
                continue
            try:
                differences.append((abs(float(mine) - float(theirs)), key, mine, theirs))
            except (TypeError, ValueError):
                differences.append((float("inf"), key, mine, theirs))
        worst = max(differences, default=(0.0, "", "", ""))
        same_annotation = bool(unannotated) and unannotated == unannotated_project
        report(item, not complaints and same_annotation and keys and worst[0] <= SLACK_TOLERANCE_PS,
               f"read with the views alone ({len(complaints)} warnings, "
               f"{unannotated[0] if unannotated else '?'} unannotated drivers against "
               f"{unannotated_project[0] if unannotated_project else '?'} in the database), "
               f"{len(differences)} port slacks against the project SDC's, worst "
               + (f"{worst[1][6:]} {worst[2]} against {worst[3]} ps" if worst[1] else "none")
               + f" (tolerance {SLACK_TOLERANCE_PS:g})"
               + (f"; {complaints[0].strip()}" if complaints else ""))

finish()
