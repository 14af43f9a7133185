# ------------------------------------------------------------------------
# break_views.py
# Hand-off views with known faults
# ------------------------------------------------------------------------

import os
import re
import sys

if len(sys.argv) != 3 or not os.path.isdir(sys.argv[1]):
    sys.exit("usage: break_views.py VIEWS TARGET")
source, target = sys.argv[1], sys.argv[2]
os.makedirs(target, exist_ok=True)


def damage(name, change):
    with open(os.path.join(source, name)) as view:
        text = view.read()
    damaged, note = change(text)
    if damaged == text:
        sys.exit(f"break_views.py: {name} left as it was")
    with open(os.path.join(target, name), "w") as view:
        view.write(damaged)
    print(f"break_views.py: {name}: {note}")


# Views left whole are linked, since the GDS and SPEF are large.
for name in sorted(os.listdir(source)):
    os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))
for name in ("cortes_teq.lef", "cortes_teq_SS.lib", "cortes_teq_func_SS.sdc"):
    os.remove(os.path.join(target, name))


# smp_valid moved from the west edge to the north edge
def move_pin(text):
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    height = float(size.group(2))
    pin = re.search(r"(PIN smp_valid\n.*?RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)(\s*;)", text, re.S)
    x0, y0, x1, y1 = (float(value) for value in pin.group(2, 3, 4, 5))
    rect = f"{50.0:.3f} {height - (y1 - y0):.3f} {50.0 + x1 - x0:.3f} {height:.3f}"
    return text[:pin.start(2)] + rect + text[pin.end(5):], f"smp_valid moved to the north edge ({rect})"


# setup of smp_data[0] to clk 50 ps longer
def slow_arc(text):
    pin = re.search(r'pin\("smp_data\[0\]"\)\s*\{.*?timing_type : setup_rising;(.*?)\n      \}', text, re.S)
    arc = pin.group(1)
    longer = re.sub(r'values\("([-\d.]+)"\)', lambda value: f'values("{float(value.group(1)) + 50.0:.5f}")', arc)
    return text[:pin.start(1)] + longer + text[pin.end(1):], "setup of smp_data[0] 50 ps longer"


# the sign-off's procedures sourced again, and a decoded bit's budget 40 ps longer
def loosen_sdc(text):
    lines = text.split("\n")
    first = next(index for index, line in enumerate(lines) if not line.startswith("#"))
    lines.insert(first, "source /opt/signoff/sdc.tcl")
    pattern = r"^(set_output_delay )([-\d.]+)( -max .*\[get_ports \{dec_data\[0\]\}\])$"
    index = next(index for index, line in enumerate(lines) if re.match(pattern, line))
    lines[index] = re.sub(pattern, lambda match: f"{match.group(1)}{float(match.group(2)) + 40.0:.4f}{match.group(3)}",
                          lines[index])
    return "\n".join(lines), "sources /opt/signoff/sdc.tcl, dec_data[0] output delay -max 40 ps longer"


damage("cortes_teq.lef", move_pin)
damage("cortes_teq_SS.lib", slow_arc)
damage("cortes_teq_func_SS.sdc", loosen_sdc)
