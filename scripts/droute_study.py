import collections
import math
import os
import re
import sys

import odb

# SETTINGS
# Run as: openroad -python -no_init -threads 2 -exit scripts/droute_study.py
# Every path can be given in the environment; the defaults are the repository's build folders.
ROOT = os.environ.get('STUDY_ROOT', os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..')))
TOP_RUN = f'{ROOT}/build/tmu/results/asap7/tmu/base'
TOP_REPORTS = f'{ROOT}/build/tmu/reports/asap7/tmu'
TOP_LOGS = f'{ROOT}/build/tmu/logs/asap7/tmu'
PIPE_RUN = f'{ROOT}/build/tmu_pipe/results/asap7/tmu_pipe/base'
PIPE_LOGS = f'{ROOT}/build/tmu_pipe/logs/asap7/tmu_pipe/base'

TOP_GRT = os.environ.get('STUDY_TOP_GRT', f'{TOP_RUN}/5_1_grt.odb')
TOP_ROUTED = os.environ.get('STUDY_TOP_ROUTED', f'{TOP_RUN}/6_final.odb')
TOP_GRT_LOG = os.environ.get('STUDY_TOP_GRT_LOG', f'{TOP_LOGS}/base/5_1_grt.log')
TOP_ROUTE_LOGS = os.environ.get('STUDY_TOP_LOGS',
                                f'{TOP_LOGS}/base/5_2_route.log {TOP_LOGS}/eco/6_0_eco_route.log').split()
PIPE_GRT = os.environ.get('STUDY_PIPE_GRT', f'{PIPE_RUN}/5_1_grt.odb')
PIPE_ROUTED = os.environ.get('STUDY_PIPE_ROUTED', f'{PIPE_RUN}/6_final.odb')
PIPE_GRT_LOG = os.environ.get('STUDY_PIPE_GRT_LOG', f'{PIPE_LOGS}/5_1_grt.log')
PIPE_ROUTE_LOG = os.environ.get('STUDY_PIPE_LOG', f'{PIPE_LOGS}/5_2_route.log')
PIPE_LEF = os.environ.get('STUDY_PIPE_LEF', f'{ROOT}/build/tmu_pipe/results/asap7/tmu_pipe/eco/tmu_pipe.lef')
MARKER_FILES = os.environ.get('STUDY_MARKERS', f'{TOP_REPORTS}/base/5_route_drc.rpt-5.rpt '
                              f'{TOP_REPORTS}/eco/6_0_eco_drc.rpt-5.rpt').split()
CONGESTION_FILES = os.environ.get('STUDY_CONGESTION', ' '.join(
    f'{TOP_REPORTS}/base/congestion-{step}.rpt' for step in (5, 10, 15))).split()
TRIAL_GRT = os.environ.get('STUDY_TRIAL_GRT', '')
TRIAL_GRT_LOG = os.environ.get('STUDY_TRIAL_GRT_LOG', '')
OUT = os.environ.get('STUDY_OUT', '/tmp/droute_study')
TILE_UM = float(os.environ.get('STUDY_TILE_UM', '10'))

LAYERS = ['M2', 'M3', 'M4', 'M5', 'M6', 'M7']
ZONES = ['spine', 'sram_end', 'channel', 'over_partition']
WORKER_GCELLS = 7
POWER = ('POWER', 'GROUND')


def fail(message):
    print(f'droute_study: {message}', file=sys.stderr)
    sys.exit(1)


def short(path):
    return os.path.relpath(path, ROOT) if path.startswith(ROOT) else path


for path in [TOP_GRT, TOP_ROUTED, TOP_GRT_LOG, PIPE_GRT, PIPE_ROUTED, PIPE_GRT_LOG, PIPE_ROUTE_LOG, PIPE_LEF] \
        + TOP_ROUTE_LOGS + MARKER_FILES + CONGESTION_FILES:
    if not os.path.isfile(path):
        fail(f'missing input {path}')
if bool(TRIAL_GRT) != bool(TRIAL_GRT_LOG):
    fail('a trial global route needs both STUDY_TRIAL_GRT and STUDY_TRIAL_GRT_LOG')
for path in [TRIAL_GRT, TRIAL_GRT_LOG]:
    if path and not os.path.isfile(path):
        fail(f'missing input {path}')
os.makedirs(OUT, exist_ok=True)
lines = []


def say(text=''):
    lines.append(text)
    print(text)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    if block is None:
        fail(f'{path} holds no block')
    return database, block


# ZONES
# The spine is the band between the partition rows, its SRAM end starts at the west edge of the first
# staging SRAM, and the channel lies between the partition columns outside the spine.
class Floorplan:
    def __init__(self, block):
        dbu = block.getDbUnitsPerMicron()
        self.width = block.getDieArea().xMax() / dbu
        self.height = block.getDieArea().yMax() / dbu
        self.partitions = []
        self.srams = []
        for inst in block.getInsts():
            if not inst.getMaster().isBlock():
                continue
            box = inst.getBBox()
            rect = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
            if inst.getMaster().getName() == 'tmu_pipe':
                self.partitions.append(rect)
            else:
                self.srams.append(rect)
        if len(self.partitions) != 4 or not self.srams:
            fail(f'expected four partitions and the staging SRAMs, found {len(self.partitions)} and '
                 f'{len(self.srams)}')
        middle_y = self.height / 2
        middle_x = self.width / 2
        self.spine_low = max(rect[3] for rect in self.partitions if rect[1] < middle_y)
        self.spine_high = min(rect[1] for rect in self.partitions if rect[1] > middle_y)
        self.channel_low = max(rect[2] for rect in self.partitions if rect[0] < middle_x)
        self.channel_high = min(rect[0] for rect in self.partitions if rect[0] > middle_x)
        self.sram_x = min(rect[0] for rect in self.srams)

    def zone(self, x, y):
        x = min(max(x, 0.0), self.width - 1e-3)
        y = min(max(y, 0.0), self.height - 1e-3)
        if self.spine_low <= y < self.spine_high:
            return 'sram_end' if x >= self.sram_x else 'spine'
        if self.channel_low <= x < self.channel_high:
            return 'channel'
        return 'over_partition'

    def in_macro(self, x, y):
        return any(rect[0] <= x < rect[2] and rect[1] <= y < rect[3] for rect in self.partitions + self.srams)

    def areas(self, step=0.25):
        total = collections.Counter()
        free = collections.Counter()
        for i in range(int(self.width / step)):
            for j in range(int(self.height / step)):
                x = (i + 0.5) * step
                y = (j + 0.5) * step
                zone = self.zone(x, y)
                total[zone] += step * step
                if not self.in_macro(x, y):
                    free[zone] += step * step
        return total, free


class Partition:
    """The partition as one zone, with its SRAMs as macros."""
    def __init__(self, block):
        dbu = block.getDbUnitsPerMicron()
        self.width = block.getDieArea().xMax() / dbu
        self.height = block.getDieArea().yMax() / dbu
        self.macros = 0.0
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                box = inst.getBBox()
                self.macros += box.getDX() * box.getDY() / dbu / dbu

    def zone(self, x, y):
        return 'partition'

    def areas(self):
        area = self.width * self.height
        return {'partition': area}, {'partition': area - self.macros}


# GRIDS
# Values are kept on two grids: tiles of STUDY_TILE_UM for the maps, and the router's first-pass
# workers of 7 x 7 gcells.
class Grid:
    def __init__(self, width, height, edge):
        self.edge = edge
        self.columns = int(math.ceil(width / edge - 1e-9))
        self.rows = int(math.ceil(height / edge - 1e-9))
        self.data = collections.defaultdict(collections.Counter)
        self.nets = collections.defaultdict(set)

    def key(self, x, y):
        return (min(max(int(x / self.edge), 0), self.columns - 1), min(max(int(y / self.edge), 0), self.rows - 1))

    def add(self, x, y, name, value=1.0):
        self.data[self.key(x, y)][name] += value

    def keys_of(self, box):
        first = self.key(box[0], box[1])
        last = self.key(box[2] - 1e-6, box[3] - 1e-6)
        for column in range(first[0], last[0] + 1):
            for row in range(first[1], last[1] + 1):
                yield column, row

    def spread(self, box, name, total):
        """Spreads total over the grid cells that box covers, by overlap area."""
        x0, y0, x1, y1 = box
        area = max((x1 - x0) * (y1 - y0), 1e-12)
        for column, row in self.keys_of(box):
            dx = min(x1, (column + 1) * self.edge) - max(x0, column * self.edge)
            dy = min(y1, (row + 1) * self.edge) - max(y0, row * self.edge)
            if dx > 0 and dy > 0:
                self.data[(column, row)][name] += total * dx * dy / area


# DESIGN DATA
# Cells, signal pins and guides come from the global-route database, wires and vias from the routed
# one. A guide of n gcells along its layer's direction is n - 1 gcell edges of global-route demand.
def read_guides(block, plan, tiles, workers, totals):
    dbu = block.getDbUnitsPerMicron()
    grid_x = block.getGCellGrid().getGridX()
    gcell = (grid_x[1] - grid_x[0]) / dbu
    guide_count = 0
    for net in block.getNets():
        for guide in net.getGuides():
            layer = guide.getLayer().getName()
            box = guide.getBox()
            rect = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
            along = max(rect[2] - rect[0], rect[3] - rect[1])
            edges = max(int(round(along / gcell)) - 1, 0)
            gcells = (rect[2] - rect[0]) * (rect[3] - rect[1]) / gcell / gcell
            if tiles is not None:
                tiles.spread(rect, f'demand_{layer}', edges)
                workers.spread(rect, 'guide_gcells', gcells)
                for key in workers.keys_of(rect):
                    workers.nets[key].add(net.getId())
            count = max(int(round(along / gcell)), 1)
            horizontal = rect[2] - rect[0] >= rect[3] - rect[1]
            for step in range(count):
                if horizontal:
                    x, y = rect[0] + (step + 0.5) * gcell, (rect[1] + rect[3]) / 2
                else:
                    x, y = (rect[0] + rect[2]) / 2, rect[1] + (step + 0.5) * gcell
                totals[plan.zone(x, y)][f'demand_{layer}'] += edges / count
            guide_count += 1
    if guide_count == 0:
        fail('a global-route database holds no guides')
    return guide_count


def read_design(grt_path, routed_path, plan, tiles, workers, totals):
    _, block = load(grt_path)
    dbu = block.getDbUnitsPerMicron()
    grid_x = block.getGCellGrid().getGridX()
    gcell = (grid_x[1] - grid_x[0]) / dbu
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2 / dbu
        y = (box.yMin() + box.yMax()) / 2 / dbu
        pins = 0
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and net.getSigType() not in POWER:
                pins += 1
                workers.nets[workers.key(x, y)].add(net.getId())
        zone = plan.zone(x, y)
        for name, value in (('cells', 1), ('cell_area', master.getWidth() * master.getHeight() / dbu / dbu),
                            ('pins', pins)):
            tiles.add(x, y, name, value)
            workers.add(x, y, name, value)
            totals[zone][name] += value

    guide_count = read_guides(block, plan, tiles, workers, totals)
    for key, nets in workers.nets.items():
        workers.data[key]['nets'] = len(nets)

    _, routed = load(routed_path)
    decoder_type = odb.dbWireDecoder
    path_codes = (decoder_type.PATH, decoder_type.JUNCTION, decoder_type.SHORT, decoder_type.VWIRE)
    wired = 0
    for net in routed.getNets():
        wire = net.getWire()
        if net.getSigType() in POWER or wire is None:
            continue
        wired += 1
        decoder = decoder_type()
        decoder.begin(wire)
        layer = None
        last = None
        code = decoder.next()
        while code != decoder_type.END_DECODE:
            if code in path_codes:
                layer = decoder.getLayer().getName()
                last = None
            elif code in (decoder_type.POINT, decoder_type.POINT_EXT):
                point = decoder.getPoint() if code == decoder_type.POINT else decoder.getPoint_ext()[:2]
                point = (point[0] / dbu, point[1] / dbu)
                if last is not None and point != last:
                    x0, x1 = sorted((last[0], point[0]))
                    y0, y1 = sorted((last[1], point[1]))
                    length = x1 - x0 + y1 - y0
                    box = (x0, y0, max(x1, x0 + 1e-3), max(y1, y0 + 1e-3))
                    tiles.spread(box, f'wire_{layer}', length)
                    workers.spread(box, 'wire', length)
                    totals[plan.zone((x0 + x1) / 2, (y0 + y1) / 2)][f'wire_{layer}'] += length
                last = point
            elif code in (decoder_type.TECH_VIA, decoder_type.VIA) and last is not None:
                tiles.add(last[0], last[1], 'vias')
                workers.add(last[0], last[1], 'vias')
                totals[plan.zone(last[0], last[1])]['vias'] += 1
                layer = decoder.getLayer().getName()
            code = decoder.next()
    if wired == 0:
        fail(f'{routed_path} holds no signal wires')
    return gcell, guide_count


# LOGS AND REPORTS
def seconds(stamp):
    hours, minutes, rest = stamp.split(':')
    return int(hours) * 3600 + int(minutes) * 60 + int(rest)


def read_route_log(path):
    passes = []
    current = None
    pin_access = None
    for line in open(path):
        found = re.search(r'DRT-0195\] Start (\d+)\w* (.+) iteration', line)
        if found:
            current = {'pass': int(found.group(1)), 'flow': found.group(2), 'stamps': []}
            continue
        found = re.search(r'Completing (\d+)% with (\d+) violations', line)
        if found and current is not None:
            current['stamps'].append([int(found.group(1)), None])
            continue
        found = re.search(r'^\s+elapsed time = (\d+:\d+:\d+)', line)
        if found and current is not None and current['stamps']:
            current['stamps'][-1][1] = seconds(found.group(1))
            continue
        found = re.search(r'Number of violations = (\d+)', line)
        if found and current is not None:
            current['violations'] = int(found.group(1))
            continue
        found = re.search(r'DRT-0267\] cpu time = (\S+), elapsed time = (\S+),', line)
        if found:
            if current is not None and 'violations' in current:
                current['cpu'] = seconds(found.group(1))
                current['elapsed'] = seconds(found.group(2))
                passes.append(current)
                current = None
            elif pin_access is None and not passes:
                pin_access = (seconds(found.group(1)), seconds(found.group(2)))
    if not passes or pin_access is None:
        fail(f'{path} holds no pin access time or no finished pass')
    first = passes[0]
    first['stamps'] = {percent: elapsed for percent, elapsed in first['stamps'] if elapsed is not None}
    first['stamps'][100] = first['elapsed']
    if any(percent not in first['stamps'] for percent in range(10, 101, 10)):
        fail(f'{path}: the first pass lacks a progress stamp')
    return pin_access, passes


def read_grt_usage(path):
    text = open(path).read()
    table = text.split('Final congestion report')
    resources = text.split('Routing resources analysis')
    if len(table) < 2 or len(resources) < 2:
        fail(f'{path} has no resource table or no final congestion report')
    original = {layer: int(value) for layer, value in
                re.findall(r'^(M\d+)\s+\w+\s+(\d+)\s+\d+\s+[\d.]+%', resources[-1], re.M)}
    usage = {}
    for layer, resource, demand in re.findall(r'^(M\d+)\s+(\d+)\s+(\d+)\s+[\d.]+%', table[-1], re.M):
        usage[layer] = (int(resource), int(demand), original.get(layer, 0))
    overflow = re.search(r'^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)', table[-1], re.M)
    if not usage or overflow is None:
        fail(f'{path}: the congestion report has no layer rows or no total')
    usage['overflow'] = int(overflow.group(1))
    return usage


def read_markers(path):
    found = []
    for entry in open(path).read().split('violation type:')[1:]:
        kind = entry.split('\n', 1)[0].strip()
        box = re.search(r'bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\) on Layer (\S+)',
                        entry)
        if not box:
            fail(f'a marker of kind {kind} in {path} has no box')
        found.append((kind, box.group(5), (float(box.group(1)) + float(box.group(3))) / 2,
                      (float(box.group(2)) + float(box.group(4))) / 2))
    return found


def read_abstract(path):
    text = open(path).read()
    pins = collections.Counter()
    signals = 0
    for name, body in re.findall(r'PIN (\S+)(.*?)END \1', text, re.S):
        signals += 'USE SIGNAL' in body
        for layer, rects in re.findall(r'LAYER (\S+) ;((?:\s*RECT[^;]*;)+)', body):
            pins[layer] += rects.count('RECT')
    obstruction = re.search(r'\bOBS\b(.*?)\bEND\b', text, re.S)
    if obstruction is None:
        fail(f'{path} has no OBS section')
    shapes = collections.Counter()
    for layer, rects in re.findall(r'LAYER (\S+) ;((?:\s*RECT[^;]*;)+)', obstruction.group(1)):
        shapes[layer] += rects.count('RECT')
    return signals, pins, shapes


# FIRST-PASS COST
# The first pass runs its workers in four checkerboard classes, one after another, and each class in
# column order from west to east (FlexDR::optimizationFlow). Within a class, two stretches between
# progress stamps therefore compare the cost of two spans of columns, whatever the class's own speed.
# A cost per worker of (fixed + proxy) is fitted to those four ratios.
def worker_order(workers):
    classes = [[], [], [], []]
    for column in range(workers.columns):
        for row in range(workers.rows):
            classes[(column % 2) * 2 + row % 2].append((column, row))
    return classes[0] + classes[1] + classes[2] + classes[3]


def stretches(order, stamps):
    total = len(order)

    def index(percent):
        return int(math.ceil(percent / 100.0 * total))

    pairs = [(0, 10, 20), (30, 40, 50), (50, 60, 70), (80, 90, 100)]
    found = []
    for start, middle, end in pairs:
        before = stamps[middle] - (stamps[start] if start else 0)
        after = stamps[end] - stamps[middle]
        found.append(((index(start), index(middle)), (index(middle), index(end)), before / after))
    return found


def fit_fixed_cost(order, proxy, spans):
    mean = sum(proxy[key] for key in order) / len(order)
    best = None
    for step in range(0, 2001):
        fixed = step * 0.0005 * mean
        cost = [fixed + proxy[key] for key in order]
        error = 0.0
        for first, second, observed in spans:
            predicted = sum(cost[first[0]:first[1]]) / max(sum(cost[second[0]:second[1]]), 1e-12)
            error += (math.log(max(predicted, 1e-12)) - math.log(observed)) ** 2
        if best is None or error < best[0]:
            best = (error, fixed)
    return best[1] / mean, math.sqrt(best[0] / len(spans))


# The log's usage of a layer is shared out by each zone's part of the demand against its part of the
# layer's free area: M2 to M4 stop at every macro, M5 only at the partitions' obstructions.
def usage_rows(plan, area, free, totals, usage):
    sram_area = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in plan.srams)
    rows = []
    for zone in ZONES:
        row = f'{zone:16}'
        for layer in LAYERS:
            if layer in ('M2', 'M3', 'M4'):
                capacity = dict(free)
            elif layer == 'M5':
                capacity = {name: free[name] + (sram_area if name == 'sram_end' else 0.0) for name in ZONES}
            else:
                capacity = dict(area)
            all_demand = sum(totals[name][f'demand_{layer}'] for name in ZONES)
            if capacity[zone] < 1.0 or all_demand == 0:
                row += f'{"-":>8}'
                continue
            share = (totals[zone][f'demand_{layer}'] / all_demand) / (capacity[zone] / sum(capacity.values()))
            row += f'{usage[layer][1] / usage[layer][0] * share:8.1%}'
        rows.append(row)
    return rows


def gcell_edges(block, layer):
    grid = block.getGCellGrid()
    columns = len(grid.getGridX())
    rows = len(grid.getGridY())
    horizontal = block.getDataBase().getTech().findLayer(layer).getDirection() == 'HORIZONTAL'
    return (columns - 1) * rows if horizontal else columns * (rows - 1)


def main():
    # TOP
    _, top = load(TOP_GRT)
    plan = Floorplan(top)
    dbu = top.getDbUnitsPerMicron()
    tracks = {}
    for grid in top.getTrackGrids():
        layer = grid.getTechLayer()
        horizontal = layer.getDirection() == 'HORIZONTAL'
        count = grid.getNumGridPatternsY() if horizontal else grid.getNumGridPatternsX()
        steps = [(grid.getGridPatternY(i) if horizontal else grid.getGridPatternX(i))[2] for i in range(count)]
        tracks[layer.getName()] = sum(dbu / step for step in steps)
    grid_x = top.getGCellGrid().getGridX()
    gcell = (grid_x[1] - grid_x[0]) / dbu
    tiles = Grid(plan.width, plan.height, TILE_UM)
    workers = Grid(plan.width, plan.height, gcell * WORKER_GCELLS)
    totals = collections.defaultdict(collections.Counter)
    _, top_guides = read_design(TOP_GRT, TOP_ROUTED, plan, tiles, workers, totals)
    area, free = plan.areas()
    for zone in ZONES:
        area[zone] += 0.0
        free[zone] += 0.0

    # PARTITION
    _, pipe_block = load(PIPE_GRT)
    pipe = Partition(pipe_block)
    pipe_gcell_x = pipe_block.getGCellGrid().getGridX()
    pipe_gcell = (pipe_gcell_x[1] - pipe_gcell_x[0]) / pipe_block.getDbUnitsPerMicron()
    pipe_tiles = Grid(pipe.width, pipe.height, TILE_UM)
    pipe_workers = Grid(pipe.width, pipe.height, pipe_gcell * WORKER_GCELLS)
    pipe_totals = collections.defaultdict(collections.Counter)
    _, pipe_guides = read_design(PIPE_GRT, PIPE_ROUTED, pipe, pipe_tiles, pipe_workers, pipe_totals)
    pipe_area, pipe_free = pipe.areas()

    # FLOORPLAN
    say(f'die {plan.width:.2f} x {plan.height:.2f} um; spine y {plan.spine_low:.2f} to {plan.spine_high:.2f} um; '
        f'channel x {plan.channel_low:.2f} to {plan.channel_high:.2f} um; SRAM end from x {plan.sram_x:.2f} um')
    say(f'gcell {gcell:.3f} um, first-pass worker {gcell * WORKER_GCELLS:.2f} um; tracks per um '
        + ', '.join(f'{layer} {tracks[layer]:.1f}' for layer in LAYERS))
    say(f'tmu_pipe {pipe.width:.2f} x {pipe.height:.2f} um, SRAMs {pipe.macros:.0f} um2')
    say()

    # CELLS AND PINS BY ZONE
    say('cells and pins by zone (density over the area outside macros)')
    say(f'{"zone":16}{"area um2":>9}{"free um2":>9}{"cells":>8}{"cell um2":>9}{"density":>8}{"pins":>8}'
        f'{"pins/um2":>9}{"vias":>8}{"vias/um2":>9}')
    rows = [(zone, area[zone], free[zone], totals[zone]) for zone in ZONES]
    rows.append(('tmu_pipe', pipe_area['partition'], pipe_free['partition'], pipe_totals['partition']))
    for zone, zone_area, zone_free, values in rows:
        density = values['cell_area'] / zone_free if zone_free else 0.0
        pins = values['pins'] / zone_free if zone_free else 0.0
        say(f'{zone:16}{zone_area:9.0f}{zone_free:9.0f}{values["cells"]:8.0f}{values["cell_area"]:9.0f}'
            f'{density:8.1%}{values["pins"]:8.0f}{pins:9.2f}{values["vias"]:8.0f}{values["vias"] / zone_area:9.2f}')
    say()

    # TILE SPREAD
    say(f'spread over {TILE_UM:.0f} um tiles lying wholly in one zone: median and 90th percentile')
    say(f'{"zone":16}{"density":>16}{"pins/um2":>16}{"vias/um2":>16}')

    def spread(grid, zone_of, zone, tile_free):
        values = {'density': [], 'pins': [], 'vias': []}
        for column in range(grid.columns):
            for row in range(grid.rows):
                corners = [zone_of(column * grid.edge + dx, row * grid.edge + dy)
                           for dx in (0.01, grid.edge - 0.01) for dy in (0.01, grid.edge - 0.01)]
                if any(corner != zone for corner in corners) or (column + 1) * grid.edge > grid.columns * grid.edge:
                    continue
                data = grid.data[(column, row)]
                usable = tile_free(column, row)
                if usable < 0.5 * grid.edge * grid.edge:
                    continue
                values['density'].append(data['cell_area'] / usable)
                values['pins'].append(data['pins'] / usable)
                values['vias'].append(data['vias'] / (grid.edge * grid.edge))
        return values

    def top_free(column, row):
        step = 0.5
        count = int(TILE_UM / step)
        return sum(step * step for i in range(count) for j in range(count)
                   if not plan.in_macro(column * TILE_UM + (i + 0.5) * step, row * TILE_UM + (j + 0.5) * step))

    def pipe_free_tile(column, row):
        return TILE_UM * TILE_UM

    def quantiles(values):
        ordered = sorted(values)
        if not ordered:
            return '-'
        return f'{ordered[len(ordered) // 2]:.2f} / {ordered[int(0.9 * (len(ordered) - 1))]:.2f}'

    for zone in ('spine', 'sram_end'):
        values = spread(tiles, plan.zone, zone, top_free)
        say(f'{zone:16}{quantiles(values["density"]):>16}{quantiles(values["pins"]):>16}'
            f'{quantiles(values["vias"]):>16}  ({len(values["density"])} tiles)')
    values = spread(pipe_tiles, pipe.zone, 'partition', pipe_free_tile)
    say(f'{"tmu_pipe":16}{quantiles(values["density"]):>16}{quantiles(values["pins"]):>16}'
        f'{quantiles(values["vias"]):>16}  ({len(values["density"])} tiles, SRAM tiles included)')
    say()

    # GLOBAL-ROUTE USAGE BY ZONE
    top_usage = read_grt_usage(TOP_GRT_LOG)
    pipe_usage = read_grt_usage(PIPE_GRT_LOG)
    say('global-route usage by zone and layer (demand over derated capacity)')
    say(f'{"zone":16}' + ''.join(f'{layer:>8}' for layer in LAYERS))
    for row in usage_rows(plan, area, free, totals, top_usage):
        say(row)
    say(f'{"tmu_pipe":16}' + ''.join(
        f'{pipe_usage[layer][1] / pipe_usage[layer][0]:8.1%}' if layer in pipe_usage else f'{"-":>8}'
        for layer in LAYERS))
    say('demand from the guides against the log, top: ' + ', '.join(
        f'{layer} {sum(totals[zone]["demand_" + layer] for zone in ZONES):.0f} / {top_usage[layer][1]}'
        for layer in LAYERS))
    say('tmu_pipe: ' + ', '.join(f'{layer} {pipe_totals["partition"]["demand_" + layer]:.0f} / {pipe_usage[layer][1]}'
                                 for layer in LAYERS if layer in pipe_usage)
        + f'; guides: top {top_guides}, tmu_pipe {pipe_guides}')
    say('M6 and M7, which no macro blocks, resource per gcell edge, derated and original, against the tracks '
        'that cross a gcell: ' + ', '.join(
            f'{layer} {top_usage[layer][0] / gcell_edges(top, layer):.2f} and '
            f'{top_usage[layer][2] / gcell_edges(top, layer):.2f} of {tracks[layer] * gcell:.2f}'
            for layer in ('M6', 'M7')))
    if TRIAL_GRT:
        trial_usage = read_grt_usage(TRIAL_GRT_LOG)
        _, trial = load(TRIAL_GRT)
        trial_totals = collections.defaultdict(collections.Counter)
        read_guides(trial, plan, None, None, trial_totals)
        say(f'trial global route {short(TRIAL_GRT)}:')
        for row in usage_rows(plan, area, free, trial_totals, trial_usage):
            say(row)
        say('  die-wide usage, base and trial: ' + ', '.join(
            f'{layer} {top_usage[layer][1] / top_usage[layer][0]:.1%} / {trial_usage[layer][1] / trial_usage[layer][0]:.1%}'
            for layer in LAYERS))
        say('  overflow, base and trial: ' + f'{top_usage["overflow"]} / {trial_usage["overflow"]}')
    say()

    # ROUTED WIRE BY ZONE
    say('routed signal wire by zone and layer (um)')
    say(f'{"zone":16}' + ''.join(f'{layer:>9}' for layer in LAYERS))
    for zone, values in [(zone, totals[zone]) for zone in ZONES] + [('tmu_pipe', pipe_totals['partition'])]:
        say(f'{zone:16}' + ''.join(f'{values["wire_" + layer]:9.0f}' for layer in LAYERS))
    say()

    # ABSTRACT
    signals, pins, shapes = read_abstract(PIPE_LEF)
    say(f'{short(PIPE_LEF)}: {signals} signal pins; pin shapes '
        + ', '.join(f'{layer} {count}' for layer, count in sorted(pins.items()))
        + '; obstruction shapes ' + ', '.join(f'{layer} {count}' for layer, count in sorted(shapes.items())))
    say()

    # MARKERS
    for path in MARKER_FILES + CONGESTION_FILES:
        found = read_markers(path)
        zones = collections.Counter(plan.zone(x, y) for _, _, x, y in found)
        kinds = collections.Counter(f'{kind} {layer}' for kind, layer, _, _ in found)
        places = collections.Counter(tiles.key(x, y) for _, _, x, y in found)
        say(f'{short(path)}: {len(found)} markers; ' + ', '.join(f'{zone} {zones[zone]}' for zone in ZONES))
        say('  kinds: ' + ', '.join(f'{kind} {count}' for kind, count in kinds.most_common(6)))
        say('  tiles (x0, y0): ' + ', '.join(f'({column * TILE_UM:.0f}, {row * TILE_UM:.0f}) {count}'
                                             for (column, row), count in places.most_common(6)))
    say()

    # PASSES
    logs = [(path, read_route_log(path)) for path in TOP_ROUTE_LOGS]
    pipe_log = read_route_log(PIPE_ROUTE_LOG)
    for path, (pin_access, passes) in logs + [(PIPE_ROUTE_LOG, pipe_log)]:
        say(f'{short(path)}: pin access {pin_access[1] / 60:.1f} min, {pin_access[0] / 3600:.2f} CPU h')
        for entry in passes:
            say(f'  pass {entry["pass"]} {entry["flow"]:15}{entry["violations"]:7d} violations'
                f'{entry["elapsed"] / 60:7.1f} min{entry["cpu"] / 3600:7.2f} CPU h')
    say()

    # WORKERS
    worker_zone = {}
    for column in range(workers.columns):
        for row in range(workers.rows):
            worker_zone[(column, row)] = plan.zone((column + 0.5) * workers.edge, (row + 0.5) * workers.edge)
    counts = collections.Counter(worker_zone.values())
    say(f'first-pass workers: top {workers.columns} x {workers.rows} (' + ', '.join(
        f'{zone} {counts[zone]}' for zone in ZONES) + f'), tmu_pipe {pipe_workers.columns} x {pipe_workers.rows}')
    say(f'{"mean per worker":16}' + ''.join(f'{name:>10}' for name in ('pins', 'nets', 'guides', 'vias', 'wire um')))
    for zone in ZONES:
        keys = [key for key in worker_zone if worker_zone[key] == zone]
        say(f'{zone:16}' + ''.join(f'{sum(workers.data[key][name] for key in keys) / len(keys):10.1f}'
                                   for name in ('pins', 'nets', 'guide_gcells', 'vias', 'wire')))
    pipe_keys = [(column, row) for column in range(pipe_workers.columns) for row in range(pipe_workers.rows)]
    say(f'{"tmu_pipe":16}' + ''.join(f'{sum(pipe_workers.data[key][name] for key in pipe_keys) / len(pipe_keys):10.1f}'
                                     for name in ('pins', 'nets', 'guide_gcells', 'vias', 'wire')))
    say()

    order = worker_order(workers)
    pipe_order = worker_order(pipe_workers)
    say('first pass: fixed part per worker (against the mean proxy) fitted to the progress stamps, '
        'and the share of CPU by zone')
    say(f'{"proxy":9}{"log":22}{"observed ratios":>26}{"fixed":>7}{"rms log":>8}  share')
    shares = {}
    for name in ('vias', 'nets', 'guide_gcells', 'pins', 'wire'):
        for label, (_, passes), grid, grid_order, zone_of in (
                [(os.path.basename(path), log, workers, order, worker_zone) for path, log in logs]
                + [('tmu_pipe', pipe_log, pipe_workers, pipe_order, None)]):
            proxy = {key: grid.data[key][name] for key in grid_order}
            spans = stretches(grid_order, passes[0]['stamps'])
            fixed, error = fit_fixed_cost(grid_order, proxy, spans)
            mean = sum(proxy.values()) / len(proxy)
            share = collections.Counter()
            for key in grid_order:
                share[zone_of[key] if zone_of else 'partition'] += fixed * mean + proxy[key]
            total = sum(share.values())
            shares[(name, label)] = {zone: value / total for zone, value in share.items()}
            say(f'{name:9}{label:22}{" ".join(f"{span[2]:.2f}" for span in spans):>26}{fixed:7.2f}{error:8.2f}  '
                + ', '.join(f'{zone} {value / total:.0%}' for zone, value in share.items()))
    say()

    # COST PER UNIT
    # With the vias as proxy, the spine's share of the first pass against the partition's whole pass.
    spine_share = shares[('vias', os.path.basename(TOP_ROUTE_LOGS[0]))]['spine']
    cpu = logs[0][1][1][0]['cpu']
    spine_cpu = spine_share * cpu
    pipe_cpu = pipe_log[1][0]['cpu']
    spine_workers = counts['spine']
    say(f'first pass, CPU s: spine {spine_cpu:.0f} ({spine_share:.0%} of {cpu}), tmu_pipe {pipe_cpu}')
    say(f'  per worker: spine {spine_cpu / spine_workers:.1f}, tmu_pipe {pipe_cpu / len(pipe_keys):.1f}')
    say(f'  per um2 outside macros: spine {spine_cpu / free["spine"]:.2f}, tmu_pipe {pipe_cpu / pipe_free["partition"]:.2f}')
    say(f'  per signal pin: spine {spine_cpu / totals["spine"]["pins"]:.3f}, '
        f'tmu_pipe {pipe_cpu / pipe_totals["partition"]["pins"]:.3f}')
    say(f'  per routed via: spine {spine_cpu / totals["spine"]["vias"]:.4f}, '
        f'tmu_pipe {pipe_cpu / pipe_totals["partition"]["vias"]:.4f}')
    say()

    # SPINE PROFILE
    say('spine by 20 um columns: density, pins/um2, vias/um2, nets per worker, share of the first pass (vias)')
    columns = collections.defaultdict(collections.Counter)
    for key, zone in worker_zone.items():
        if zone not in ('spine', 'sram_end'):
            continue
        band = int((key[0] + 0.5) * workers.edge / 20)
        for name in ('cell_area', 'pins', 'vias', 'nets'):
            columns[band][name] += workers.data[key][name]
        columns[band]['workers'] += 1
    all_vias = sum(workers.data[key]['vias'] for key in order)
    for band in sorted(columns):
        values = columns[band]
        x0 = band * 20
        usable = sum(0.25 for i in range(40) for j in range(int((plan.spine_high - plan.spine_low) * 2))
                     if not plan.in_macro(x0 + (i + 0.5) * 0.5, plan.spine_low + (j + 0.5) * 0.5)
                     and x0 + (i + 0.5) * 0.5 < plan.width)
        band_area = values['workers'] * workers.edge * workers.edge
        say(f'  x {x0:3d} to {min(x0 + 20, plan.width):5.0f}: density {values["cell_area"] / max(usable, 1):5.1%}, '
            f'pins {values["pins"] / max(usable, 1):5.1f}, vias {values["vias"] / band_area:5.1f}, '
            f'nets {values["nets"] / values["workers"]:5.0f}, share {values["vias"] / all_vias:5.1%}')

    # TABLES
    with open(f'{OUT}/workers.csv', 'w') as table:
        table.write('design,column,row,zone,pins,nets,guide_gcells,vias,wire\n')
        for key in order:
            values = workers.data[key]
            table.write(f'tmu,{key[0]},{key[1]},{worker_zone[key]},{values["pins"]:.0f},{values["nets"]:.0f},'
                        f'{values["guide_gcells"]:.1f},{values["vias"]:.0f},{values["wire"]:.1f}\n')
        for key in pipe_order:
            values = pipe_workers.data[key]
            table.write(f'tmu_pipe,{key[0]},{key[1]},partition,{values["pins"]:.0f},{values["nets"]:.0f},'
                        f'{values["guide_gcells"]:.1f},{values["vias"]:.0f},{values["wire"]:.1f}\n')
    names = sorted({name for values in tiles.data.values() for name in values})
    with open(f'{OUT}/tiles.csv', 'w') as table:
        table.write('x0,y0,zone,' + ','.join(names) + '\n')
        for row in range(tiles.rows):
            for column in range(tiles.columns):
                zone = plan.zone((column + 0.5) * TILE_UM, (row + 0.5) * TILE_UM)
                values = tiles.data[(column, row)]
                table.write(f'{column * TILE_UM:.0f},{row * TILE_UM:.0f},{zone},'
                            + ','.join(f'{values[name]:.2f}' for name in names) + '\n')
    with open(f'{OUT}/study.txt', 'w') as summary:
        summary.write('\n'.join(lines) + '\n')


main()
