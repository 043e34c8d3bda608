# ==============================================================
#  layout_data.py
#  Netlist, LEF and settings readers for the floorplan scripts
# ==============================================================
import re

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054

# Rows, M4 tracks and the 2.16 um power pitch all meet on this grid
Y_GRID = 2.16
X_GRID = 0.432


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r'^\s*([A-Z_]+)\s*=\s*(.*?)\s*$', line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                name = words[1]
            elif name and len(words) >= 4 and words[0] == 'SIZE':
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ['END', name]:
                name = None
    return sizes


INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'reg', 'endmodule'}


def read_instances(netlist):
    found = []
    for line in open(netlist):
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            name = match.group(2)
            if name.startswith('\\'):
                name = name[1:]
            found.append((match.group(1), name))
    return found


def read_ports(netlist):
    ports = []
    for line in open(netlist):
        match = re.match(r'^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\\?\S+?)\s*[;,]', line)
        if match:
            name = match.group(5).lstrip('\\')
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.append('%s[%d]' % (name, bit))
            else:
                ports.append(name)
    return ports


def index_of(name, pattern):
    for match in re.finditer(pattern, name):
        for group in match.groups():
            if group is not None:
                return int(group)
    raise SystemExit('no index in instance name %s' % name)


def snap_up(value, grid):
    return grid * -(-value // grid) if value % grid > 1e-9 else value


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_down(value, grid):
    return round((value + 1e-9) // grid * grid, 4)


def scan_area(master, sizes):
    # plain flops become SDFH of the same drive and Vt in the scan stage
    match = re.match(r'DFFHQNx(\d)_ASAP7_75t_(\w+)$', master)
    if match:
        twin = 'SDFHx%s_ASAP7_75t_%s' % match.groups()
        if twin in sizes:
            width, height = sizes[twin]
            return width * height
    width, height = sizes[master]
    return width * height
