# =============================================================================
# cleat_model.py: bit-exact reference model of CLEAT-TF
# =============================================================================

import ast
import operator
import os
import re
from dataclasses import dataclass, field
from pathlib import Path

REPO_ROOT = Path(__file__).resolve().parent.parent
PACKAGE_PATH = Path(os.environ.get("CLEAT_PACKAGE", REPO_ROOT / "rtl" / "cleat_pkg.sv"))


# -----------------------------------------------------------------------------
# Package parameters
# -----------------------------------------------------------------------------

_OPERATORS = {
    ast.Add: operator.add,
    ast.Sub: operator.sub,
    ast.Mult: operator.mul,
    ast.FloorDiv: operator.floordiv,
    ast.LShift: operator.lshift,
    ast.RShift: operator.rshift,
}


def _evaluate(text, known):
    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name):
            return known[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in _OPERATORS:
            return _OPERATORS[type(node.op)](walk(node.left), walk(node.right))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -walk(node.operand)
        raise ValueError(f"unsupported localparam expression: {text}")

    return walk(ast.parse(text, mode="eval"))


def load_package(path=PACKAGE_PATH):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        values[name] = _evaluate(expression.strip().replace("/", "//"), values)
    bases = {"b": 2, "d": 10, "h": 16}
    literal = r"localparam\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)\s*=\s*\d+'([bdh])([0-9a-fA-F_]+)\s*;"
    for name, base, digits in re.findall(literal, text):
        values[name] = int(digits.replace("_", ""), bases[base])
    return values


PACKAGE = load_package()

NBINS       = PACKAGE["NBINS"]
NROWS       = PACKAGE["NROWS"]
NLAYERS     = PACKAGE["NLAYERS"]
NTILES      = PACKAGE["NTILES"]
NROADS      = PACKAGE["NROADS"]
BUF_EVENT   = PACKAGE["BUF_EVENT"]
START_W     = PACKAGE["START_W"]
STEP_W      = PACKAGE["STEP_W"]
POS_FRAC    = PACKAGE["POS_FRAC"]
COORD_W     = PACKAGE["COORD_W"]
CONST_W     = PACKAGE["CONST_W"]
CONST_FRAC  = PACKAGE["CONST_FRAC"]
ACC_W       = PACKAGE["ACC_W"]
RESID_W     = PACKAGE["RESID_W"]
CHI2_W      = PACKAGE["CHI2_W"]
CHI2_FIELD_W = PACKAGE["CHI2_FIELD_W"]
EVENT_W     = PACKAGE["EVENT_W"]
SETS        = PACKAGE["SETS"]
SET_WORDS   = PACKAGE["SET_WORDS"]
ETA_EMPTY   = PACKAGE["ETA_EMPTY"]
REC_TRACK   = PACKAGE["REC_TRACK"]
REC_TRAILER = PACKAGE["REC_TRAILER"]

PATTERNS      = NLAYERS + 1
ETA_REGIONS   = SETS // PATTERNS
CONST_WORDS   = 256
PARAMS        = 5
POS_SHIFT     = COORD_W - POS_FRAC
OWN_BOUNDARY  = NROWS // 2

CLU_LAYER_W   = 32 - PACKAGE["CLU_LAYER_LSB"]
CLU_SECTOR_W  = PACKAGE["CLU_LAYER_LSB"] - PACKAGE["CLU_SECTOR_LSB"]
CLU_ETA_W     = PACKAGE["CLU_SECTOR_LSB"] - PACKAGE["CLU_ETA_LSB"]
CLU_AZ_W      = PACKAGE["CLU_ETA_LSB"] - PACKAGE["CLU_AZ_LSB"]
CLU_SLOPE_W   = PACKAGE["CLU_AZ_LSB"] - PACKAGE["CLU_SLOPE_LSB"]
HIT_LAYER_W   = 32 - PACKAGE["HIT_LAYER_LSB"]
HIT_ETA_W     = PACKAGE["HIT_LAYER_LSB"] - PACKAGE["HIT_ETA_LSB"]
HIT_AZ_W      = PACKAGE["HIT_ETA_LSB"] - PACKAGE["HIT_AZ_LSB"]

# AHB map
ADDR_ID            = 0x0000
ADDR_STATUS        = 0x0004
ADDR_SCRATCH       = 0x0008
ADDR_LAYER_MIN     = 0x1000
ADDR_CHI2_CUT      = 0x1004
ADDR_STS_EVENTS    = 0x1010
ADDR_STS_TRACKS    = 0x1014
ADDR_STS_DROPPED   = 0x1018
ADDR_STS_OVERFLOW  = 0x101C
ADDR_STS_UNFITTED  = 0x1020
ADDR_STS_REJECTED  = 0x1024
ADDR_STS_TILES     = 0x1028
ADDR_CONSTANTS     = 0x4000
BLOCK_ID           = 0xC1EA0100
RESET_LAYER_MIN    = 7
RESET_CHI2_CUT     = 0xFFFFFFFF
OKAY, ERROR        = 0, 1

STATUS_COUNTERS = [
    (ADDR_STS_EVENTS, "events"),
    (ADDR_STS_TRACKS, "tracks"),
    (ADDR_STS_DROPPED, "dropped"),
    (ADDR_STS_OVERFLOW, "overflow"),
    (ADDR_STS_UNFITTED, "unfitted"),
    (ADDR_STS_REJECTED, "rejected"),
]


class ModelError(Exception):
    pass


# -----------------------------------------------------------------------------
# Bit helpers
# -----------------------------------------------------------------------------

def bits(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate_signed(value, width):
    return max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, value))


def saturate_unsigned(value, width):
    return min((1 << width) - 1, value)


def fits_signed(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


# -----------------------------------------------------------------------------
# Cluster and hit words
# -----------------------------------------------------------------------------

def cluster_word(layer, sector, eta, az, slope):
    return ((layer << PACKAGE["CLU_LAYER_LSB"])
            | (sector << PACKAGE["CLU_SECTOR_LSB"])
            | (eta << PACKAGE["CLU_ETA_LSB"])
            | (az << PACKAGE["CLU_AZ_LSB"])
            | ((slope & ((1 << CLU_SLOPE_W) - 1)) << PACKAGE["CLU_SLOPE_LSB"]))


def cluster_fields(word):
    return {
        "layer": bits(word, PACKAGE["CLU_LAYER_LSB"], CLU_LAYER_W),
        "sector": bits(word, PACKAGE["CLU_SECTOR_LSB"], CLU_SECTOR_W),
        "eta": bits(word, PACKAGE["CLU_ETA_LSB"], CLU_ETA_W),
        "az": bits(word, PACKAGE["CLU_AZ_LSB"], CLU_AZ_W),
        "slope": to_signed(bits(word, PACKAGE["CLU_SLOPE_LSB"], CLU_SLOPE_W), CLU_SLOPE_W),
    }


def convert_cluster(word):
    """Return (sector, hit word), or None for an empty slot."""
    cluster = cluster_fields(word)
    if cluster["eta"] == ETA_EMPTY:
        return None

    pos = (cluster["az"] * NBINS) >> POS_SHIFT
    step = saturate_signed((cluster["slope"] * NBINS) >> POS_SHIFT, STEP_W)
    start = pos - OWN_BOUNDARY * step

    hit = ((cluster["layer"] << PACKAGE["HIT_LAYER_LSB"])
           | (cluster["eta"] << PACKAGE["HIT_ETA_LSB"])
           | (cluster["az"] << PACKAGE["HIT_AZ_LSB"])
           | ((start & ((1 << START_W) - 1)) << PACKAGE["HIT_START_LSB"])
           | ((step & ((1 << STEP_W) - 1)) << PACKAGE["HIT_STEP_LSB"]))
    return cluster["sector"], hit


def hit_layer(hit):
    return bits(hit, PACKAGE["HIT_LAYER_LSB"], HIT_LAYER_W)


def hit_eta(hit):
    return bits(hit, PACKAGE["HIT_ETA_LSB"], HIT_ETA_W)


def hit_az(hit):
    return bits(hit, PACKAGE["HIT_AZ_LSB"], HIT_AZ_W)


def hit_start(hit):
    return to_signed(bits(hit, PACKAGE["HIT_START_LSB"], START_W), START_W)


def hit_step(hit):
    return to_signed(bits(hit, PACKAGE["HIT_STEP_LSB"], STEP_W), STEP_W)


def boundaries(hit):
    start, step = hit_start(hit), hit_step(hit)
    return [start + row * step for row in range(NROWS + 1)]


def row_mask(low, high):
    """Bins low..high of a row, cut to the grid. A row wholly off the grid is empty."""
    low, high = max(low, 0), min(high, NBINS - 1)
    if low > high:
        return 0
    return ((1 << (high - low + 1)) - 1) << low


def row_masks(hit):
    edges = boundaries(hit)
    masks = []
    for row in range(NROWS):
        low = min(edges[row], edges[row + 1]) >> POS_FRAC
        high = max(edges[row], edges[row + 1]) >> POS_FRAC
        masks.append(row_mask(low, high))
    return masks


# -----------------------------------------------------------------------------
# Constant store
# -----------------------------------------------------------------------------

def quarter_address(tile, word, sram, half):
    return ADDR_CONSTANTS + tile * 0x1000 + word * 0x10 + sram * 8 + half * 4


def decode_quarter_address(address):
    offset = address - ADDR_CONSTANTS
    return offset >> 12, (offset >> 4) & 0xFF, (offset >> 3) & 1, (offset >> 2) & 1


def quarter_rows(sram, half):
    first = 4 * sram + 2 * half
    return first, first + 1


class ConstantStore:
    """One tile's pair of SRAMs as 256 words of eight 16-bit rows. Unwritten rows are None."""

    def __init__(self):
        self.rows = [[None] * NROWS for _ in range(CONST_WORDS)]

    def write_quarter(self, word, sram, half, data):
        low, high = quarter_rows(sram, half)
        self.rows[word][low] = data & 0xFFFF
        self.rows[word][high] = (data >> 16) & 0xFFFF

    def read_quarter(self, word, sram, half):
        low, high = quarter_rows(sram, half)
        if self.rows[word][low] is None or self.rows[word][high] is None:
            return None
        return self.rows[word][low] | (self.rows[word][high] << 16)

    def word(self, address):
        raw = self.rows[address]
        if any(value is None for value in raw):
            raise ModelError(f"fit reads constant word {address}, which was never written")
        return [to_signed(value, CONST_W) for value in raw]


# -----------------------------------------------------------------------------
# Constant sets and the hand-off text format
# -----------------------------------------------------------------------------

@dataclass
class ConstantSet:
    eta: int
    pattern: int
    offsets: list
    columns: list        # columns[j][i] multiplies coordinate j in row i
    tile: int = None     # None loads every tile

    @property
    def number(self):
        return PATTERNS * self.eta + self.pattern

    def words(self):
        return [list(self.offsets)] + [list(column) for column in self.columns]

    def writes(self):
        """AHB (address, data) writes that load the set, in address order."""
        tiles = range(NTILES) if self.tile is None else [self.tile]
        result = []
        for tile in tiles:
            for index, rows in enumerate(self.words()):
                word = SET_WORDS * self.number + index
                for sram in range(2):
                    for half in range(2):
                        low, high = quarter_rows(sram, half)
                        data = (rows[low] & 0xFFFF) | ((rows[high] & 0xFFFF) << 16)
                        result.append((quarter_address(tile, word, sram, half), data))
        return result


def _check_set(block):
    if not 0 <= block.eta < ETA_REGIONS or not 0 <= block.pattern < PATTERNS:
        raise ModelError(f"set {block.number}: eta or pattern out of range")
    if block.tile is not None and not 0 <= block.tile < NTILES:
        raise ModelError(f"set {block.number}: tile out of range")
    if len(block.columns) != NLAYERS:
        raise ModelError(f"set {block.number}: need {NLAYERS} columns")
    for rows in block.words():
        if len(rows) != NROWS or not all(fits_signed(value, CONST_W) for value in rows):
            raise ModelError(f"set {block.number}: need {NROWS} values of {CONST_W} bits a line")


def read_constant_sets(text):
    sets = []
    current = None
    expected_column = 0
    for line_number, line in enumerate(text.splitlines(), 1):
        fields_ = line.split("#", 1)[0].split()
        if not fields_:
            continue

        if fields_[0] in ("tile", "set"):
            if current is not None and expected_column != NLAYERS:
                raise ModelError(f"line {line_number}: set {current.number} is incomplete")
            keys = dict(zip(fields_[0::2], (int(value) for value in fields_[1::2])))
            if len(fields_) % 2 or not {"set", "eta", "pattern"} <= keys.keys():
                raise ModelError(f"line {line_number}: expected 'set S eta E pattern P'")
            current = ConstantSet(keys["eta"], keys["pattern"], None, [], keys.get("tile"))
            if keys["set"] != current.number:
                raise ModelError(f"line {line_number}: set {keys['set']} is not 9 * eta + pattern")
            sets.append(current)
            expected_column = -1
            continue

        if current is None:
            raise ModelError(f"line {line_number}: data before the first set line")
        values = [int(value) for value in fields_[1:]]
        if fields_[0] == "offsets" and expected_column == -1:
            current.offsets = values
        elif fields_[0] == "column" and values and values[0] == expected_column >= 0:
            current.columns.append(values[1:])
        else:
            raise ModelError(f"line {line_number}: expected offsets, then columns 0 to 7 in order")
        expected_column += 1

    if current is not None and expected_column != NLAYERS:
        raise ModelError(f"set {current.number} is incomplete")
    for block in sets:
        _check_set(block)
    return sets


def write_constant_sets(sets, header=()):
    lines = [f"# {text}" for text in header]
    for block in sets:
        _check_set(block)
        if lines:
            lines.append("")
        prefix = "" if block.tile is None else f"tile {block.tile} "
        lines.append(f"{prefix}set {block.number} eta {block.eta} pattern {block.pattern}")
        lines.append("offsets   " + "".join(f"{value:>8d}" for value in block.offsets))
        for index, column in enumerate(block.columns):
            lines.append(f"column {index} " + "".join(f"{value:>8d}" for value in column))
    return "\n".join(lines) + "\n"


# -----------------------------------------------------------------------------
# Fit arithmetic
# -----------------------------------------------------------------------------

def round_fraction(value, fraction=CONST_FRAC):
    """Round value / 2^fraction to nearest, ties away from zero."""
    magnitude = (abs(value) + (1 << (fraction - 1))) >> fraction
    return magnitude if value >= 0 else -magnitude


@dataclass
class Fit:
    sums: list
    values: list
    params: list
    chi2: int

    @property
    def chi2_field(self):
        return saturate_unsigned(self.chi2, CHI2_FIELD_W)


def fit_road(offsets, columns, coordinates):
    sums = []
    for row in range(NROWS):
        total = offsets[row] << CONST_FRAC
        for layer in range(NLAYERS):
            total += columns[layer][row] * coordinates[layer]
        if not fits_signed(total, ACC_W):
            raise ModelError(f"row {row} sum {total} exceeds {ACC_W} bits")
        sums.append(total)

    values = [round_fraction(total) for total in sums]
    for value in values[PARAMS:]:
        if not fits_signed(value, RESID_W):
            raise ModelError(f"residual {value} exceeds {RESID_W} bits")

    params = [saturate_signed(value, CONST_W) for value in values[:PARAMS]]
    chi2 = sum(value * value for value in values[PARAMS:])
    if chi2 >> CHI2_W:
        raise ModelError(f"chi-square {chi2} exceeds {CHI2_W} bits")
    return Fit(sums, values, params, chi2)


# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------

@dataclass
class Road:
    index: int
    row: int
    bin: int
    hits: list               # hit word per layer, None where missing
    status: str = ""         # track, unfitted or rejected
    pattern: int = None
    eta: int = None
    coordinates: list = None
    fit: Fit = None

    @property
    def set_number(self):
        return None if self.pattern is None else PATTERNS * self.eta + self.pattern


@dataclass
class TileResult:
    sector: int
    event: int
    hits: list
    dropped: int
    accumulator: list
    flagged: list
    roads: list = field(default_factory=list)

    @property
    def overflow(self):
        return len(self.flagged) - len(self.roads)

    def count(self, status):
        return sum(1 for road in self.roads if road.status == status)

    @property
    def tracks(self):
        return [road for road in self.roads if road.status == "track"]


def run_tile(hits, sector, event, layer_min, chi2_cut, store):
    kept = hits[:BUF_EVENT]
    masks = [row_masks(hit) for hit in kept]

    # Fill
    accumulator = [0] * (NROWS * NBINS)
    for hit, hit_masks in zip(kept, masks):
        for row in range(NROWS):
            for bin_ in range(NBINS):
                if hit_masks[row] >> bin_ & 1:
                    accumulator[row * NBINS + bin_] |= 1 << hit_layer(hit)

    # Road finding
    flagged = [index for index, layers in enumerate(accumulator)
               if bin(layers).count("1") >= layer_min]
    result = TileResult(sector, event, kept, len(hits) - len(kept), accumulator, flagged)

    for road_index, bin_index in enumerate(flagged[:NROADS]):
        row, bin_ = divmod(bin_index, NBINS)
        road = Road(road_index, row, bin_, [None] * NLAYERS)
        result.roads.append(road)

        # Replay
        for hit, hit_masks in zip(kept, masks):
            layer = hit_layer(hit)
            if road.hits[layer] is None and hit_masks[row] >> bin_ & 1:
                road.hits[layer] = hit

        # Pattern and set
        missing = [layer for layer in range(NLAYERS) if road.hits[layer] is None]
        if len(missing) >= 2:
            road.status = "unfitted"
            continue
        road.pattern = 1 + missing[0] if missing else 0
        road.eta = hit_eta(next(hit for hit in road.hits if hit is not None))
        road.coordinates = [0 if hit is None else hit_az(hit) for hit in road.hits]

        # Fit
        base = SET_WORDS * road.set_number
        offsets = store.word(base)
        columns = [store.word(base + 1 + layer) for layer in range(NLAYERS)]
        road.fit = fit_road(offsets, columns, road.coordinates)
        road.status = "rejected" if road.fit.chi2 > chi2_cut else "track"

    return result


# -----------------------------------------------------------------------------
# Records and trailers
# -----------------------------------------------------------------------------

def track_beats(road, sector, event):
    params = [value & 0xFFFF for value in road.fit.params]
    first = params[0] | (params[1] << 16) | (params[2] << 32) | (params[3] << 48)
    second = (params[4] << PACKAGE["REC_PARAM4_LSB"]
              | road.fit.chi2_field << PACKAGE["REC_CHI2_LSB"]
              | event << PACKAGE["REC_EVENT_LSB"]
              | road.pattern << PACKAGE["REC_PATTERN_LSB"]
              | road.index << PACKAGE["REC_ROAD_LSB"]
              | sector << PACKAGE["REC_SECTOR_LSB"]
              | REC_TRACK << PACKAGE["REC_TYPE_LSB"])
    return [(0, first), (0, second)]


@dataclass
class Counts:
    tracks: int = 0
    dropped: int = 0
    overflow: int = 0
    unfitted: int = 0
    rejected: int = 0

    def saturated(self):
        return Counts(saturate_unsigned(self.tracks, 16), saturate_unsigned(self.dropped, 16),
                      saturate_unsigned(self.overflow, 16), saturate_unsigned(self.unfitted, 8),
                      saturate_unsigned(self.rejected, 8))

    def __add__(self, other):
        return Counts(self.tracks + other.tracks, self.dropped + other.dropped,
                      self.overflow + other.overflow, self.unfitted + other.unfitted,
                      self.rejected + other.rejected)


def tile_counts(result):
    return Counts(len(result.tracks), result.dropped, result.overflow,
                  result.count("unfitted"), result.count("rejected")).saturated()


def trailer_beats(counts, event, sector=0):
    first = (counts.tracks << PACKAGE["TRL_TRACKS_LSB"]
             | counts.dropped << PACKAGE["TRL_DROPPED_LSB"]
             | counts.overflow << PACKAGE["TRL_OVERFLOW_LSB"]
             | counts.unfitted << PACKAGE["TRL_UNFITTED_LSB"]
             | counts.rejected << PACKAGE["TRL_REJECTED_LSB"])
    second = (event << PACKAGE["REC_EVENT_LSB"]
              | sector << PACKAGE["REC_SECTOR_LSB"]
              | REC_TRAILER << PACKAGE["REC_TYPE_LSB"])
    return [(0, first), (1, second)]


# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------

@dataclass
class EventResult:
    number: int
    tiles: list
    counts: Counts
    beats: list


class Block:
    def __init__(self):
        self.stores = [ConstantStore() for _ in range(NTILES)]
        self.scratch = 0
        self.reset_compute()

    def reset_compute(self):
        self.layer_min = RESET_LAYER_MIN
        self.chi2_cut = RESET_CHI2_CUT
        self.counters = {name: 0 for _, name in STATUS_COUNTERS}
        self.event = 0
        self.pending = [[] for _ in range(NTILES)]

    # AHB
    def access(self, write, address, data=0):
        """Return (response, read data) of one 32-bit transfer."""
        if address & 3:
            return ERROR, 0

        if address < 0x1000:
            if address == ADDR_ID:
                return OKAY, BLOCK_ID
            if address == ADDR_STATUS:
                return OKAY, 1
            if address == ADDR_SCRATCH:
                if write:
                    self.scratch = data
                return OKAY, self.scratch
            raise ModelError(f"fabric address {address:#06x} has no specified answer")

        if address < 0x2000:
            if address == ADDR_LAYER_MIN:
                if write:
                    self.layer_min = data & 0xF
                return OKAY, self.layer_min
            if address == ADDR_CHI2_CUT:
                if write:
                    self.chi2_cut = data & 0xFFFFFFFF
                return OKAY, self.chi2_cut
            for counter_address, name in STATUS_COUNTERS:
                if address == counter_address:
                    return OKAY, self.counters[name]
            if address == ADDR_STS_TILES:
                return OKAY, 0xFF
            raise ModelError(f"compute address {address:#06x} has no specified answer")

        if ADDR_CONSTANTS <= address < ADDR_CONSTANTS + NTILES * 0x1000:
            tile, word, sram, half = decode_quarter_address(address)
            store = self.stores[tile]
            if write:
                store.write_quarter(word, sram, half, data)
            value = store.read_quarter(word, sram, half)
            if value is None:
                raise ModelError(f"read of unwritten constant quarter {address:#06x}")
            return OKAY, value

        return ERROR, 0

    def load(self, sets):
        for block in sets:
            for address, data in block.writes():
                self.access(True, address, data)

    # Streams
    def take_beat(self, last, data):
        for slot in (data & 0xFFFFFFFF, data >> 32):
            converted = convert_cluster(slot)
            if converted is not None:
                sector, hit = converted
                self.pending[sector].append(hit)
        if last:
            return self.close_event()
        return None

    def close_event(self):
        tiles = []
        for tile in range(NTILES):
            tiles.append(run_tile(self.pending[tile], tile, self.event, self.layer_min,
                                  self.chi2_cut, self.stores[tile]))
        self.pending = [[] for _ in range(NTILES)]

        beats = []
        total = Counts()
        for result in tiles:
            for road in result.tracks:
                beats += track_beats(road, result.sector, self.event)
            total = total + tile_counts(result)
        total = total.saturated()
        beats += trailer_beats(total, self.event)

        # Status counters add each event trailer as it leaves
        self.counters["events"] += 1
        for name in ("tracks", "dropped", "overflow", "unfitted", "rejected"):
            self.counters[name] += getattr(total, name)
        for name in self.counters:
            self.counters[name] &= 0xFFFFFFFF

        event = EventResult(self.event, tiles, total, beats)
        self.event = (self.event + 1) % (1 << EVENT_W)
        return event

    def run(self, beats):
        events = []
        for last, data in beats:
            event = self.take_beat(last, data)
            if event is not None:
                events.append(event)
        return events


def output_beats(events):
    return [beat for event in events for beat in event.beats]
