#!/usr/bin/env python3
# =============================================================================
# gen_cases.py: test vector generator for tests/cases
# =============================================================================

import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cleat_model as m

CASES_DIR = m.REPO_ROOT / "tests" / "cases"
GENERATOR = "model/gen_cases.py"

COUNTS_PER_BIN = (1 << m.COORD_W) / m.NBINS
COUNTS_PER_STEP = (1 << m.POS_SHIFT) / m.NBINS
AZ_MAX = (1 << m.COORD_W) - 1
SLOPE_MIN, SLOPE_MAX = -(1 << (m.CLU_SLOPE_W - 1)), (1 << (m.CLU_SLOPE_W - 1)) - 1

# Feeder step of each layer in quarter bins. Four layers with short and four with long lever
# arms keep the neighbours of a road at about four layers, both along the row and along the
# bin. The long arms stop at 6 because steps of 7 push every layer of a row 0 or row 7 track
# out of the sector at NBINS = 12.
LAYER_STEPS = [-6, -5, -2, -1, 1, 2, 5, 6]

# Track azimuths move by the exact shift, while the slope field is rounded up so that the
# feeder's shift rounds down to the step itself. 1024 / NBINS is not whole for NBINS = 12.
LAYER_SHIFT = [COUNTS_PER_STEP * step for step in LAYER_STEPS]
LAYER_SLOPE = [-((-step << m.POS_SHIFT) // m.NBINS) for step in LAYER_STEPS]

EMPTY_SLOT = m.cluster_word(0, 0, m.ETA_EMPTY, 0, 0)


class Retry(Exception):
    pass


# -----------------------------------------------------------------------------
# Constant sets
# -----------------------------------------------------------------------------

def _dot(first, second):
    return sum(a * b for a, b in zip(first, second))


def _residual_basis(present, count=3):
    """Orthonormal vectors over the present layers, orthogonal to a straight line."""
    lever = [step / 4 for step in LAYER_STEPS]
    seeds = [[1.0] * m.NLAYERS, lever] + [[value ** power for value in lever] for power in range(2, 2 + count)]
    basis = []
    for seed in seeds:
        vector = [value if layer in present else 0.0 for layer, value in enumerate(seed)]
        for other in basis:
            projection = _dot(vector, other)
            vector = [a - projection * b for a, b in zip(vector, other)]
        norm = _dot(vector, vector) ** 0.5
        basis.append([value / norm for value in vector])
    return basis[2:]


def _to_constant(value):
    return max(-32768, min(32767, round(value * (1 << m.CONST_FRAC))))


def realistic_set(eta, pattern, tile=None, variant=0.0):
    """Least-squares line through the present layers, and three residual rows."""
    present = [layer for layer in range(m.NLAYERS) if layer != pattern - 1]
    lever = [step / 4 for step in LAYER_STEPS]
    count = len(present)
    lever_sum = sum(lever[layer] for layer in present)
    lever_square = sum(lever[layer] ** 2 for layer in present)
    determinant = count * lever_square - lever_sum ** 2
    intercept = [(lever_square - lever_sum * lever[layer]) / determinant if layer in present else 0.0
                 for layer in range(m.NLAYERS)]
    slope = [(count * lever[layer] - lever_sum) / determinant if layer in present else 0.0
             for layer in range(m.NLAYERS)]

    # Parameter rows as (intercept weight, slope weight, offset)
    scale = 1.0 + variant
    gain = 1.0 + 0.25 * eta
    rows = [
        (1.0 * scale, 0.0, -2048),
        (0.0, 8.0 * gain * scale, 0),
        (1.0, -(m.NLAYERS - 1) / 2 * scale, -2048),
        (0.5 * gain, 3.0 * scale, -1024 * gain + 100 * eta),
        (-0.25 * scale, 20.0 / gain, 512 + 700 * eta),
    ]
    columns = [[0] * m.NROWS for _ in range(m.NLAYERS)]
    offsets = [0] * m.NROWS
    for row, (weight_a, weight_b, offset) in enumerate(rows):
        offsets[row] = round(offset)
        for layer in range(m.NLAYERS):
            columns[layer][row] = _to_constant(weight_a * intercept[layer] + weight_b * slope[layer])

    # Residual rows in units of a third of an azimuth count
    for index, vector in enumerate(_residual_basis(present)):
        for layer in range(m.NLAYERS):
            columns[layer][m.PARAMS + index] = _to_constant(vector[layer] * 8.0 / 3.0 * scale)
    return m.ConstantSet(eta, pattern, offsets, columns, tile)


def solve_row(target, coordinate=AZ_MAX):
    """Offset and column sum that give value target when every coordinate is the same."""
    offset = max(-32768, min(32767, target))
    needed = (target - offset) * (1 << m.CONST_FRAC) / coordinate if coordinate else 0
    for total in sorted(range(int(needed) - 4, int(needed) + 5), key=lambda value: abs(value - needed)):
        if abs(total) > m.NLAYERS * 32767:
            continue
        if m.round_fraction((offset << m.CONST_FRAC) + total * coordinate) == target:
            share, rest = divmod(total, m.NLAYERS)
            return offset, [share + (1 if layer < rest else 0) for layer in range(m.NLAYERS)]
    raise ValueError(f"no row gives {target}")


def crafted_set(eta, tile, rows):
    """rows holds, for each row, a target value or an (offset, column list) pair."""
    offsets = [0] * m.NROWS
    columns = [[0] * m.NROWS for _ in range(m.NLAYERS)]
    for row, recipe in enumerate(rows):
        offset, values = solve_row(recipe) if isinstance(recipe, int) else recipe
        offsets[row] = offset
        for layer in range(m.NLAYERS):
            columns[layer][row] = values[layer]
    return m.ConstantSet(eta, 0, offsets, columns, tile)


# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------

def track(rng, sector, row, bin_, eta, layers=None, noise=2.0, outlier=None, etas=None):
    """Clusters of one track whose curvature lies in row and whose azimuth lies in bin."""
    layers = range(m.NLAYERS) if layers is None else layers
    azimuth = (bin_ + 0.625 + rng.uniform(-0.07, 0.07)) * COUNTS_PER_BIN
    curvature = row + 0.5 + rng.uniform(-0.1, 0.1)
    clusters = []
    for layer in layers:
        az = round(azimuth - (curvature - m.OWN_BOUNDARY) * LAYER_SHIFT[layer] + rng.gauss(0, noise))
        if outlier is not None and layer == outlier[0]:
            az += outlier[1]
        if not 0 <= az <= AZ_MAX:
            raise Retry
        layer_eta = eta if etas is None else etas[layer]
        clusters.append(m.cluster_word(layer, sector, layer_eta, az, LAYER_SLOPE[layer]))
    return clusters


def noise_hits(rng, sector, count, eta):
    clusters = []
    for _ in range(count):
        layer = rng.randrange(m.NLAYERS)
        clusters.append(m.cluster_word(layer, sector, eta, rng.randrange(AZ_MAX + 1), LAYER_SLOPE[layer]))
    return clusters


def quiet_noise(rng, sector, count, eta, clusters, layer_min):
    """Noise hits that flag no bin beyond those the given clusters flag."""
    accumulator = [0] * (m.NROWS * m.NBINS)

    def add(word, layers):
        for row, mask in enumerate(m.row_masks(m.convert_cluster(word)[1])):
            for bin_ in range(m.NBINS):
                if mask >> bin_ & 1:
                    layers[row * m.NBINS + bin_] |= 1 << m.cluster_fields(word)["layer"]

    for word in clusters:
        add(word, accumulator)
    flagged = {index for index, layers in enumerate(accumulator) if bin(layers).count("1") >= layer_min}

    noise = []
    for _attempt in range(50 * count):
        if len(noise) == count:
            return noise
        word = noise_hits(rng, sector, 1, eta)[0]
        trial = list(accumulator)
        add(word, trial)
        if all(index in flagged for index, layers in enumerate(trial) if bin(layers).count("1") >= layer_min):
            accumulator = trial
            noise.append(word)
    raise Retry


def garbage_empty(rng):
    word = rng.getrandbits(32)
    return (word & ~(((1 << m.CLU_ETA_W) - 1) << m.PACKAGE["CLU_ETA_LSB"])) | (
        m.ETA_EMPTY << m.PACKAGE["CLU_ETA_LSB"])


def bins_for_row(row):
    """Bins whose tracks keep every layer inside the sector."""
    margin = abs(row + 0.5 - m.OWN_BOUNDARY) * max(abs(shift) for shift in LAYER_SHIFT) + 40
    return [bin_ for bin_ in range(1, m.NBINS - 1)
            if margin <= (bin_ + 0.625) * COUNTS_PER_BIN <= AZ_MAX - margin]


def crosses(first, second):
    """True when a layer of a track at first passes through the road bin at second."""
    (first_row, first_bin), (second_row, second_bin) = first, second
    for step in LAYER_STEPS:
        centre = 4 * first_bin + 2.5 + (second_row - first_row) * step
        if centre - abs(step) / 2 < 4 * second_bin + 4 and centre + abs(step) / 2 >= 4 * second_bin:
            return True
    return False


def clear_positions(rng, count):
    """Road positions (row, bin) that no layer of another road passes through."""
    candidates = [(row, bin_) for row in range(m.NROWS) for bin_ in bins_for_row(row)]
    chosen = []
    for _ in range(count):
        free = [(row, bin_) for row, bin_ in candidates
                if all((abs(row - other_row) > 1 or abs(bin_ - other_bin) > 2)
                       and not crosses((row, bin_), (other_row, other_bin))
                       for other_row, other_bin in chosen)]
        if not free:
            raise Retry
        chosen.append(rng.choice(free))
    return chosen


def spread_positions(rng, count, used=()):
    """Road positions (row, bin) apart from each other."""
    positions = list(used)
    chosen = []
    for _ in range(count):
        for _attempt in range(200):
            row = rng.randrange(m.NROWS)
            bins = bins_for_row(row)
            if not bins:
                continue
            bin_ = rng.choice(bins)
            if all(abs(row - other_row) > 2 or abs(bin_ - other_bin) > 3 for other_row, other_bin in positions):
                break
        else:
            raise Retry
        positions.append((row, bin_))
        chosen.append((row, bin_))
    return chosen


def arrange(rng, tracks, extra=(), strict=True):
    """Random order in which each road's replay meets its own hit of every layer first.

    tracks holds (row, bin, clusters). A hit of another track or of the noise that also
    covers a road's bin is placed after that road's own hit of the same layer. Crossing
    tracks can make this impossible, and the order is then refused unless strict is off.
    """
    items = [(word, position) for row, bin_, words in tracks for word in words for position in [(row, bin_)]]
    items += [(word, None) for word in extra]
    hits = [m.convert_cluster(word)[1] for word, _ in items]
    masks = [m.row_masks(hit) for hit in hits]
    after = [set() for _ in items]
    before_count = [0] * len(items)
    for first, (_, position) in enumerate(items):
        if position is None:
            continue
        row, bin_ = position
        for second in range(len(items)):
            if (second != first and m.hit_layer(hits[second]) == m.hit_layer(hits[first])
                    and masks[second][row] >> bin_ & 1 and second not in after[first]):
                after[first].add(second)
                before_count[second] += 1

    ready = [index for index, count in enumerate(before_count) if count == 0]
    placed = set()
    order = []
    while len(order) < len(items):
        if not ready:
            if strict:
                raise Retry
            ready = [min((index for index in range(len(items)) if index not in placed),
                         key=lambda index: before_count[index])]
            before_count[ready[0]] = 0
        index = ready.pop(rng.randrange(len(ready)))
        placed.add(index)
        order.append(items[index][0])
        for second in after[index]:
            before_count[second] -= 1
            if before_count[second] == 0 and second not in placed:
                ready.append(second)
    return order


def interleave(rng, lists):
    """Random merge that keeps the order within each list."""
    queues = [list(items) for items in lists if items]
    merged = []
    while queues:
        weights = [len(queue) for queue in queues]
        index = rng.choices(range(len(queues)), weights)[0]
        merged.append(queues[index].pop(0))
        if not queues[index]:
            queues.pop(index)
    return merged


def sprinkle(rng, clusters, count):
    result = list(clusters)
    for _ in range(count):
        result.insert(rng.randrange(len(result) + 1), garbage_empty(rng))
    return result


def pack(clusters, filler=EMPTY_SLOT):
    """Beats (last, data) of one event, bits 31:0 first."""
    words = list(clusters) or [filler]
    if len(words) % 2:
        words.append(filler)
    beats = [(0, words[index] | words[index + 1] << 32) for index in range(0, len(words), 2)]
    beats[-1] = (1, beats[-1][1])
    return beats


# -----------------------------------------------------------------------------
# Case description and checks
# -----------------------------------------------------------------------------

@dataclass
class Case:
    name: str
    covers: str
    layer_min: int
    chi2_cut: int
    sets: list = field(default_factory=list)
    before: list = field(default_factory=list)    # (write, address, data) ahead of the loads
    after: list = field(default_factory=list)     # (write, address, data) after the settings
    events: list = field(default_factory=list)    # cluster words per event, in stream order
    listed: list = field(default_factory=list)    # sets loaded through load_listed, for constants.txt
    load_listed: object = None                    # (write, address, data) of the listed sets
    notes: list = field(default_factory=list)

    def block(self):
        block = m.Block()
        block.load(self.sets)
        block.layer_min, block.chi2_cut = self.layer_min, self.chi2_cut
        return block


def tile_hits(clusters, sector, convert=None):
    hits = []
    for index, word in enumerate(clusters):
        converted = m.convert_cluster(word) if convert is None else convert(word, index)
        if converted is not None and converted[0] == sector:
            hits.append(converted[1])
    return hits


def try_tile(case, block, clusters, sector, cut=None, convert=None):
    try:
        return m.run_tile(tile_hits(clusters, sector, convert), sector, 0, case.layer_min,
                          case.chi2_cut if cut is None else cut, block.stores[sector])
    except m.ModelError:
        raise Retry


def build_until(rng, build, attempts=2000):
    for _ in range(attempts):
        try:
            return build(rng)
        except Retry:
            continue
    raise RuntimeError("no event met its conditions")


def require(condition, text):
    if not condition:
        raise RuntimeError(f"coverage not met: {text}")


def positions_of(result):
    return sorted((road.row, road.bin) for road in result.roads)


# -----------------------------------------------------------------------------
# workload, sorted and alternating
# -----------------------------------------------------------------------------

WORKLOAD_ETA = [0, 1, 2, 0]
WORKLOAD_CUT = 1000
WORKLOAD_LAYER_MIN = 8


def workload_case():
    case = Case("workload", "full-rate events, 48 clusters and four fitted roads a tile, sectors mixed",
                WORKLOAD_LAYER_MIN, WORKLOAD_CUT)
    case.sets = [realistic_set(WORKLOAD_ETA[tile], 0, tile) for tile in range(m.NTILES)]
    block = case.block()
    rng = random.Random(1)

    def tile_event(rng, sector):
        eta = WORKLOAD_ETA[sector]
        positions = clear_positions(rng, m.NROADS)
        tracks = [(row, bin_, track(rng, sector, row, bin_, eta)) for row, bin_ in positions]
        noise = quiet_noise(rng, sector, 48 - m.NROADS * m.NLAYERS, eta,
                            [word for _, _, words in tracks for word in words], case.layer_min)
        clusters = arrange(rng, tracks, noise)
        result = try_tile(case, block, clusters, sector)
        if positions_of(result) != sorted(positions) or result.overflow or len(result.tracks) != m.NROADS:
            raise Retry
        return clusters

    for _ in range(24):
        tiles = [build_until(rng, lambda rng: tile_event(rng, sector)) for sector in range(m.NTILES)]
        case.events.append(interleave(rng, tiles))
    return case


def sorted_case(workload):
    case = Case("sorted", "workload events with the clusters of each event sorted by sector",
                workload.layer_min, workload.chi2_cut, list(workload.sets))
    for clusters in workload.events:
        case.events.append(sorted(clusters, key=lambda word: m.cluster_fields(word)["sector"]))
    return case


def alternating_case(workload):
    case = Case("alternating", "workload events sorted by sector, from sector 3 down and from sector 0 up in "
                "turn, so tile 0 gets two events' clusters back to back",
                workload.layer_min, workload.chi2_cut, list(workload.sets))
    for index, clusters in enumerate(workload.events):
        direction = 1 if index % 2 else -1
        case.events.append(sorted(clusters, key=lambda word: direction * m.cluster_fields(word)["sector"]))
    return case


# -----------------------------------------------------------------------------
# one_sector
# -----------------------------------------------------------------------------

ONE_SECTOR_EVENTS = 3
ONE_SECTOR_EXTRA = 8


def one_sector_case(workload):
    case = Case("one_sector", f"every cluster of an event in one sector, three events a tile in turn, "
                f"{m.BUF_EVENT + ONE_SECTOR_EXTRA} clusters so the last {ONE_SECTOR_EXTRA} are dropped",
                workload.layer_min, workload.chi2_cut, list(workload.sets))
    block = case.block()
    rng = random.Random(8)

    def sector_event(rng, sector):
        eta = WORKLOAD_ETA[sector]
        positions = clear_positions(rng, m.NROADS)
        tracks = [(row, bin_, track(rng, sector, row, bin_, eta)) for row, bin_ in positions]
        noise = quiet_noise(rng, sector, m.BUF_EVENT + ONE_SECTOR_EXTRA - m.NROADS * m.NLAYERS, eta,
                            [word for _, _, words in tracks for word in words], case.layer_min)
        clusters = arrange(rng, tracks, noise[ONE_SECTOR_EXTRA:]) + noise[:ONE_SECTOR_EXTRA]
        result = try_tile(case, block, clusters, sector)
        if positions_of(result) != sorted(positions) or len(result.tracks) != m.NROADS:
            raise Retry
        if result.dropped != ONE_SECTOR_EXTRA:
            raise Retry
        return clusters

    for sector in range(m.NTILES):
        for _ in range(ONE_SECTOR_EVENTS):
            case.events.append(build_until(rng, lambda rng: sector_event(rng, sector)))
    return case


# -----------------------------------------------------------------------------
# short_sector
# -----------------------------------------------------------------------------

# A fitted road needs seven layers, so the shortest event with four fitted roads has four
# beats. A slope of 0 to 85 gives step 0, and the eight hits of such a track flag its bin
# in every row.
SHORT_BEATS = (4, 20)
SHORT_RUN_EVENTS = (8, 12)
SHORT_ROUNDS = 2
FLAT_SLOPE_MAX = ((1 << m.POS_SHIFT) - 1) // m.NBINS


def straight_track(rng, sector, bin_, eta):
    azimuth = (bin_ + 0.5) * COUNTS_PER_BIN
    return [m.cluster_word(layer, sector, eta, round(azimuth + rng.gauss(0, 2.0)), rng.randint(0, FLAT_SLOPE_MAX))
            for layer in range(m.NLAYERS)]


def short_sector_case(workload):
    case = Case("short_sector", f"full-rate events of {SHORT_BEATS[0]} to {SHORT_BEATS[1]} beats, every slot a "
                "cluster of one sector, straight tracks of step 0 that give four fitted roads, runs of "
                f"{SHORT_RUN_EVENTS[0]} to {SHORT_RUN_EVENTS[1]} events a sector",
                workload.layer_min, workload.chi2_cut, list(workload.sets))
    block = case.block()
    rng = random.Random(9)

    def short_event(rng, sector, beats):
        eta = WORKLOAD_ETA[sector]
        count = rng.randint(1, min(m.NROADS, 2 * beats // m.NLAYERS))
        tracks = [straight_track(rng, sector, bin_, eta) for bin_ in rng.sample(range(m.NBINS), count)]
        noise = noise_hits(rng, sector, 2 * beats - count * m.NLAYERS, eta)
        clusters = interleave(rng, tracks + [noise])
        result = try_tile(case, block, clusters, sector)
        if len(result.tracks) != m.NROADS:
            raise Retry
        return clusters

    sectors = [sector for _ in range(SHORT_ROUNDS) for sector in rng.sample(range(m.NTILES), m.NTILES)]
    for sector in sectors:
        for _ in range(rng.randint(*SHORT_RUN_EVENTS)):
            beats = rng.randint(*SHORT_BEATS)
            case.events.append(build_until(rng, lambda rng: short_event(rng, sector, beats)))

    # Coverage
    lengths = [len(pack(clusters)) for clusters in case.events]
    require(min(lengths) == SHORT_BEATS[0] and max(lengths) == SHORT_BEATS[1], "shortest and longest events")
    require(all(len(clusters) == 2 * length for clusters, length in zip(case.events, lengths)), "no empty slot")
    require(all(len({m.cluster_fields(word)["sector"] for word in clusters}) == 1 for clusters in case.events),
            "one sector an event")
    results = case.block().run([beat for clusters in case.events for beat in pack(clusters)])
    require(all(len(tile.tracks) == m.NROADS for result in results for tile in result.tiles if tile.hits),
            "four tracks in each event's tile")
    case.notes.append(f"{len(case.events)} events of {sum(lengths)} beats in runs of sectors "
                      + " ".join(str(sector) for sector in sectors))
    return case


# -----------------------------------------------------------------------------
# edges
# -----------------------------------------------------------------------------

EDGE_LAYER_MIN = 6
GOOD_CHI2 = 400


def clamped_row_masks(hit):
    """Row masks of a design that clamps off-grid rows onto the edge bins."""
    edges = m.boundaries(hit)
    masks = []
    for row in range(m.NROWS):
        low = min(max(min(edges[row], edges[row + 1]) >> m.POS_FRAC, 0), m.NBINS - 1)
        high = min(max(max(edges[row], edges[row + 1]) >> m.POS_FRAC, 0), m.NBINS - 1)
        masks.append(m.row_mask(low, high))
    return masks


def off_grid_group(rng, sector, near_top, slope):
    base = AZ_MAX - 7 if near_top else 0
    return [m.cluster_word(layer, sector, 0, base + rng.randrange(8), slope) for layer in range(m.NLAYERS)]


def steep_slopes(step):
    return [slope for slope in range(SLOPE_MIN, SLOPE_MAX + 1) if (slope * m.NBINS) >> m.POS_SHIFT == step]


def wide_step(step):
    return -32 if -31 <= step <= -29 else step - 1


def steep_covers(position, step, row, bin_):
    low, high = sorted((position + (m.OWN_BOUNDARY - row) * -step, position + (m.OWN_BOUNDARY - row - 1) * -step))
    return low >> m.POS_FRAC <= bin_ <= high >> m.POS_FRAC


def steep_positions(step, row, bin_):
    """Positions at which a hit of this step misses the bin in the row and the wide step covers it."""
    clamped = max(step, -32)
    return [position for position in range(4 * m.NBINS)
            if not steep_covers(position, clamped, row, bin_) and steep_covers(position, wide_step(step), row, bin_)]


def steep_cluster(rng, sector, eta, layer, step, position):
    azimuths = [az for az in range(AZ_MAX + 1) if (az * m.NBINS) >> m.POS_SHIFT == position]
    return m.cluster_word(layer, sector, eta, rng.choice(azimuths), rng.choice(steep_slopes(step)))


def wide_step_convert(word, widen):
    """Conversion of a design whose clamp takes steps -29 to -31 to -32."""
    converted = m.convert_cluster(word)
    if converted is None or not widen or not -31 <= m.hit_step(converted[1]) <= -29:
        return converted
    sector, hit = converted
    position = m.hit_start(hit) + m.OWN_BOUNDARY * m.hit_step(hit)
    start = position + m.OWN_BOUNDARY * 32
    fields = ((1 << m.START_W) - 1) << m.PACKAGE["HIT_START_LSB"] | ((1 << m.STEP_W) - 1) << m.PACKAGE["HIT_STEP_LSB"]
    return sector, (hit & ~fields | (start & ((1 << m.START_W) - 1)) << m.PACKAGE["HIT_START_LSB"]
                    | (-32 & ((1 << m.STEP_W) - 1)) << m.PACKAGE["HIT_STEP_LSB"])


def place_in_slot(rng, words, chosen, slot):
    """Words in stream order with an empty slot added ahead of each chosen word in the wrong slot."""
    placed = []
    for word in words:
        if word in chosen and len(placed) % 2 != slot:
            placed.append(garbage_empty(rng))
        placed.append(word)
    return placed


def road_summary(result):
    return [(road.row, road.bin, road.status, road.pattern, road.coordinates,
             None if road.fit is None else (road.fit.params, road.fit.chi2)) for road in result.roads]


def edges_case():
    case = Case("edges", "cluster limit, road overflow, empty tiles and slots, missing layers, "
                "off-grid rows, the cut, steps at the clamp", EDGE_LAYER_MIN, m.RESET_CHI2_CUT)
    case.sets = [realistic_set(0, 0, 0), realistic_set(1, 0, 0), realistic_set(0, 0, 1)]
    case.sets += [realistic_set(0, pattern, 2) for pattern in (1, 2, 3, 4)]
    case.sets += [realistic_set(1, pattern, 3) for pattern in (5, 6, 7, 8)]
    block = case.block()
    rng = random.Random(3)
    outliers = []     # (event, sector, row, bin) of tracks built to fail the cut

    def good_tracks(result, positions, limit=GOOD_CHI2):
        found = {(road.row, road.bin): road for road in result.roads}
        for position in positions:
            road = found.get(position)
            if road is None or road.status != "track" or road.fit.chi2 > limit:
                raise Retry

    # Event 0: 140 clusters in tile 0, six roads in tile 1, noise in tile 2, nothing in tile 3
    def limit_tile(rng):
        (first, second, third) = spread_positions(rng, 3)
        filler_az = round(((first[1] + second[1] + third[1]) * 5 % (m.NBINS - 2) + 1) * COUNTS_PER_BIN)
        filler = m.cluster_word(0, 0, 0, filler_az, LAYER_SLOPE[0])
        clusters = track(rng, 0, *first, 0) + [filler] * 112 + track(rng, 0, *second, 0)
        clusters += track(rng, 0, *third, 0) + [filler] * 4
        result = try_tile(case, block, clusters, 0)
        if result.dropped != 12 or positions_of(result) != sorted([first, second]):
            raise Retry
        good_tracks(result, [first, second])
        return clusters

    def overflow_tile(rng):
        positions = spread_positions(rng, 6)
        clusters = arrange(rng, [(row, bin_, track(rng, 1, row, bin_, 0)) for row, bin_ in positions], strict=False)
        result = try_tile(case, block, clusters, 1)
        if result.overflow < 2:
            raise Retry
        return clusters

    def quiet_tile(rng, sector, count):
        clusters = noise_hits(rng, sector, count, 0)
        if try_tile(case, block, clusters, sector).flagged:
            raise Retry
        return clusters

    tiles = [build_until(rng, limit_tile), build_until(rng, overflow_tile),
             build_until(rng, lambda rng: quiet_tile(rng, 2, 10)), []]
    case.events.append(sprinkle(rng, interleave(rng, tiles), 3))

    # Events 1 and 2: one missing layer in tiles 2 and 3, two missing in tile 1, eta by lowest layer
    def missing_tile(rng, sector, eta, missing_layers, good=True):
        positions = spread_positions(rng, len(missing_layers))
        tracks = []
        for (row, bin_), missing in zip(positions, missing_layers):
            layers = [layer for layer in range(m.NLAYERS) if layer not in missing]
            tracks.append((row, bin_, track(rng, sector, row, bin_, eta, layers)))
        clusters = arrange(rng, tracks)
        result = try_tile(case, block, clusters, sector)
        if positions_of(result) != sorted(positions):
            raise Retry
        for road in result.roads:
            missing = missing_layers[positions.index((road.row, road.bin))]
            if len(missing) == 1 and road.pattern != 1 + missing[0]:
                raise Retry
        if good:
            good_tracks(result, [position for position, missing in zip(positions, missing_layers)
                                 if len(missing) < 2])
        return clusters

    def eta_tile(rng):
        positions = spread_positions(rng, 2)
        upper = [1] + [0] * (m.NLAYERS - 1)
        lower = [0] + [1] * (m.NLAYERS - 1)
        clusters = arrange(rng, [(*positions[0], track(rng, 0, *positions[0], 0, etas=upper)),
                                 (*positions[1], track(rng, 0, *positions[1], 0, etas=lower))])
        result = try_tile(case, block, clusters, 0)
        sets = {(road.row, road.bin): road.set_number for road in result.roads}
        if sets != {positions[0]: 9, positions[1]: 0}:
            raise Retry
        good_tracks(result, positions)
        return clusters

    for split, pair in ((0, (2, 5)), (2, (0, 7))):
        tiles = [
            build_until(rng, eta_tile),
            build_until(rng, lambda rng: missing_tile(rng, 1, 0, [(), pair])),
            build_until(rng, lambda rng: missing_tile(rng, 2, 0, [(split,), (split + 1,)])),
            build_until(rng, lambda rng: missing_tile(rng, 3, 1, [(split + 4,), (split + 5,)])),
        ]
        case.events.append(sprinkle(rng, interleave(rng, tiles), 2))

    # Events 3 and 4: rows off the grid at both sector edges
    def off_grid_tile(rng, sector, near_top, slope):
        clusters = off_grid_group(rng, sector, near_top, slope)
        result = try_tile(case, block, clusters, sector)
        original = m.row_masks
        m.row_masks = clamped_row_masks
        try:
            clamped = try_tile(case, block, clusters, sector)
        finally:
            m.row_masks = original
        if positions_of(result) == positions_of(clamped) and result.overflow == clamped.overflow:
            raise Retry
        if not result.tracks:
            raise Retry
        return clusters

    for near_top, slopes in ((False, (1500, SLOPE_MIN)), (True, (SLOPE_MAX, -1500))):
        tiles = [build_until(rng, lambda rng: off_grid_tile(rng, 0, near_top, slopes[0])),
                 build_until(rng, lambda rng: off_grid_tile(rng, 1, near_top, slopes[1])),
                 build_until(rng, lambda rng: quiet_tile(rng, 2, 6)), []]
        case.events.append(interleave(rng, tiles))

    # Event 5: two empty slots and nothing else
    case.events.append([])

    # Events 6 to 8: tracks with one displaced hit, dropped by the cut
    def cut_tile(rng, sector, event, bad):
        positions = spread_positions(rng, 2)
        tracks = []
        for index, (row, bin_) in enumerate(positions):
            outlier = (rng.randrange(m.NLAYERS), rng.choice((-70, 70))) if index < bad else None
            tracks.append((row, bin_, track(rng, sector, row, bin_, 0, outlier=outlier)))
        clusters = arrange(rng, tracks)
        result = try_tile(case, block, clusters, sector)
        if positions_of(result) != sorted(positions):
            raise Retry
        good_tracks(result, positions[bad:])
        for row, bin_ in positions[:bad]:
            road = next(road for road in result.roads if (road.row, road.bin) == (row, bin_))
            if road.status != "track" or road.fit.chi2 < 5 * GOOD_CHI2:
                raise Retry
        outliers.extend((event, sector, row, bin_) for row, bin_ in positions[:bad])
        return clusters

    for event, bad in ((6, (1, 0)), (7, (0, 2)), (8, (1, 1))):
        tiles = [build_until(rng, lambda rng: cut_tile(rng, 0, event, bad[0])),
                 build_until(rng, lambda rng: cut_tile(rng, 1, event, bad[1])),
                 build_until(rng, lambda rng: missing_tile(rng, 2, 0, [(rng.randrange(4),)])),
                 build_until(rng, lambda rng: missing_tile(rng, 3, 1, [(rng.randrange(4, 8),)]))]
        case.events.append(sprinkle(rng, interleave(rng, tiles), 1))

    # Event 9: 128 clusters in tile 0 and 129 in tile 1
    def full_tile(rng, sector, total):
        positions = spread_positions(rng, 2)
        clusters = arrange(rng, [(row, bin_, track(rng, sector, row, bin_, 0)) for row, bin_ in positions])
        filler = m.cluster_word(0, sector, 0, AZ_MAX, LAYER_SLOPE[0])
        clusters += [filler] * (total - len(clusters))
        result = try_tile(case, block, clusters, sector)
        if result.dropped != max(0, total - m.BUF_EVENT) or positions_of(result) != sorted(positions):
            raise Retry
        good_tracks(result, positions)
        return clusters

    tiles = [build_until(rng, lambda rng: full_tile(rng, 0, m.BUF_EVENT)),
             build_until(rng, lambda rng: full_tile(rng, 1, m.BUF_EVENT + 1)), [], []]
    case.events.append(interleave(rng, tiles))

    # Events 10 and 11: steep clusters at the step clamp, in slot 0 and then in slot 1. Each one
    # comes ahead of a road's own hit of its layer and just misses the road's bin, which it would
    # cover with the step one beyond the clamp's edge, -32 in place of -29 to -31, or -33 and -34
    # in place of -32 and -33.
    steep_tiles = ((0, 0, None, (-29,)), (1, 0, None, (-30,)), (2, 0, range(4), (-31,)),
                   (3, 1, range(4, 8), (-32, -33)))

    def steep_tile(rng, sector, eta, missing_from, steps):
        missing = [] if missing_from is None else [rng.choice(missing_from)]
        row = rng.choice((3, 4))
        bins = [bin_ for bin_ in bins_for_row(row)
                if all(steep_positions(step, row, bin_) for step in steps)]
        if not bins:
            raise Retry
        bin_ = rng.choice(bins)
        layers = [layer for layer in range(m.NLAYERS) if layer not in missing]
        decoys = [steep_cluster(rng, sector, eta, layer, step, rng.choice(steep_positions(step, row, bin_)))
                  for layer, step in zip(rng.sample(layers, len(steps)), steps)]
        own = track(rng, sector, row, bin_, eta, layers)
        clusters = decoys + arrange(rng, [(row, bin_, own)])
        result = try_tile(case, block, clusters, sector)
        if positions_of(result) != [(row, bin_)] or result.roads[0].pattern != (1 + missing[0] if missing else 0):
            raise Retry
        good_tracks(result, [(row, bin_)])
        return clusters, decoys

    for slot in (0, 1):
        built = [build_until(rng, lambda rng: steep_tile(rng, *tile)) for tile in steep_tiles]
        words = place_in_slot(rng, interleave(rng, [clusters for clusters, _ in built]),
                              {word for _, decoys in built for word in decoys}, slot)
        for (sector, _eta, _missing, steps), (_, decoys) in zip(steep_tiles, built):
            if steps[0] < -31:
                continue
            clamp_missed = road_summary(try_tile(case, block, words, sector)) != road_summary(
                try_tile(case, block, words, sector, convert=lambda word, index: wide_step_convert(
                    word, slot == index % 2 and word in decoys)))
            require(clamp_missed, f"steps {steps} in slot {slot} shown by a step beyond the clamp's edge")
        case.events.append(words)

    # Cut at the largest chi-square of the undisplaced tracks, which is kept because it is not greater
    probe = case.block()
    probe.chi2_cut = m.RESET_CHI2_CUT
    results = probe.run([beat for clusters in case.events for beat in pack(clusters)])
    chosen = {(event, sector, row, bin_) for event, sector, row, bin_ in outliers}
    good, bad = [], []
    for result in results:
        for tile in result.tiles:
            for road in tile.roads:
                if road.fit is not None:
                    key = (result.number, tile.sector, road.row, road.bin)
                    (bad if key in chosen else good).append(road.fit.chi2)
    case.chi2_cut = max(chi2 for chi2 in good if chi2 <= GOOD_CHI2)
    require(min(bad) > case.chi2_cut and len(bad) >= 3, "displaced tracks above the cut")
    case.notes.append(f"cut {case.chi2_cut} equals the largest chi-square of the undisplaced tracks")

    # Coverage
    results = case.block().run([beat for clusters in case.events for beat in pack(clusters)])
    tiles = [tile for result in results for tile in result.tiles]
    roads = [road for tile in tiles for road in tile.roads]
    require({road.pattern for road in roads if road.status == "track"} >= set(range(1, m.PATTERNS)),
            "patterns 1 to 8 fitted")
    require(any(len(tile.hits) + tile.dropped > m.BUF_EVENT + 8 for tile in tiles), "cluster limit")
    require(any(tile.overflow for tile in tiles), "road overflow")
    require(any(tile.hits and not tile.flagged for tile in tiles), "tile without roads")
    require(any(road.status == "unfitted" for road in roads), "unfitted roads")
    require(any(road.status == "track" and road.fit.chi2 == case.chi2_cut for road in roads), "chi-square at the cut")
    require(len({result.number for result in results
                 if any(tile.count("rejected") for tile in result.tiles)}) >= 3, "events with a rejected track")
    return case


# -----------------------------------------------------------------------------
# extreme
# -----------------------------------------------------------------------------

EXTREME_CUT = 0x7FFFFFFF


def largest_three_squares(limit):
    for total in range(limit, 0, -1):
        first = int(total ** 0.5)
        while first * first > total:
            first -= 1
        for a in range(first, max(first - 50, 0), -1):
            rest = total - a * a
            for b in range(min(a, int(rest ** 0.5) + 1), -1, -1):
                c_square = rest - b * b
                if c_square < 0:
                    continue
                c = int(round(c_square ** 0.5))
                if c * c == c_square and c <= b:
                    return a, b, c
    raise ValueError


def extreme_case():
    case = Case("extreme", "coordinates 4095, constants at both limits, saturation, ties, "
                "chi-square beyond 2^30", m.RESET_LAYER_MIN, EXTREME_CUT)
    low, high = -32768, 32767
    all_low, all_high = (low, [low] * m.NLAYERS), (high, [high] * m.NLAYERS)
    tie_up = (0, [2048] + [0] * (m.NLAYERS - 1))
    tie_down = (0, [-2048] + [0] * (m.NLAYERS - 1))
    zero = (0, [0] * m.NLAYERS)
    near_cut = largest_three_squares(EXTREME_CUT)

    case.sets = [
        crafted_set(0, 0, [all_low] * 5 + [tie_up, tie_down, zero]),
        crafted_set(0, 1, [all_high] * 5 + [40007, zero, zero]),
        crafted_set(0, 2, [32768, -32769, 32767, -32768, (-5, [-2048] + [0] * 7), 32768, 32768, 0]),
        crafted_set(0, 3, [tie_up, tie_down, (-2048, [2048] + [0] * 7), (-2047, [2048] + [0] * 7), zero]
                    + list(near_cut)),
        crafted_set(1, 0, [all_low] * 8),
        crafted_set(1, 1, [(high, [0] * 8), (low, [0] * 8), (high, [0] * 8), (low, [0] * 8), zero,
                           -30001, -26000, -20000]),
        crafted_set(1, 2, [(high, [high, low] * 4), (low, [low, high] * 4), (high, [low] * 8),
                           (low, [high] * 8), (1, [-1, 2047] * 4), -294000, 0, 0]),
        crafted_set(1, 3, [(low, [high] * 8), (high, [low] * 8), (-1, [2048] * 8), (1, [-2048] * 8), zero,
                           (-7, [1] * 8), (low, [0] * 8), (high, [0] * 8)]),
    ]
    rng = random.Random(4)

    def layer_hits(sector, eta, az, slope):
        return [m.cluster_word(layer, sector, eta, az, slope) for layer in range(m.NLAYERS)]

    events = [
        [layer_hits(sector, 0, AZ_MAX, 0) for sector in range(m.NTILES)],
        [layer_hits(sector, 1, AZ_MAX, 0) for sector in range(m.NTILES)],
        [layer_hits(sector, 0, AZ_MAX, (SLOPE_MAX, SLOPE_MIN)[sector % 2]) for sector in range(m.NTILES)],
        [layer_hits(sector, 1, 0, SLOPE_MAX) for sector in range(m.NTILES)],
        [layer_hits(sector, eta, AZ_MAX, 0) + layer_hits(sector, eta, AZ_MAX - 63, 0)
         for sector, eta in ((0, 0), (1, 1))]
        + [layer_hits(sector, eta, AZ_MAX - 63, 0) + layer_hits(sector, eta, AZ_MAX, 0)
           for sector, eta in ((2, 0), (3, 1))],
        [layer_hits(sector, 0, 1, 0) for sector in range(m.NTILES)],
    ]
    for tiles in events:
        case.events.append(interleave(rng, tiles))

    # Coverage
    block = case.block()
    results = block.run([beat for clusters in case.events for beat in pack(clusters)])
    roads = [road for result in results for tile in result.tiles for road in tile.roads if road.fit]
    kept = [road for road in roads if road.status == "track"]
    rejected = [road for road in roads if road.status == "rejected"]
    require(any(road.fit.values[i] > high and road.fit.params[i] == high for road in kept for i in range(5)),
            "positive parameter saturation")
    require(any(road.fit.values[i] < low and road.fit.params[i] == low for road in kept for i in range(5)),
            "negative parameter saturation")
    for sign in (1, -1):
        require(any(road.fit.sums[i] * sign > 0 and road.fit.sums[i] % 4096 == 2048
                    for road in kept for i in range(5)), f"rounding tie of sign {sign}")
    require(any(road.fit.chi2 > 1 << 30 and road.fit.chi2_field == (1 << 24) - 1 for road in kept),
            "kept chi-square above 2^30 with a saturated field")
    require(any(road.fit.chi2 == EXTREME_CUT + 1 for road in rejected), "chi-square one above the cut")
    require(any(abs(value) > high for road in kept for value in road.fit.values[5:]), "residual beyond 16 bits")
    require(all(road.coordinates == [AZ_MAX] * 8 for road in roads[:16]), "coordinates 4095")
    case.notes.append(f"largest kept chi-square {near_cut} squared, sum {sum(v * v for v in near_cut)}")
    return case


# -----------------------------------------------------------------------------
# quarters
# -----------------------------------------------------------------------------

QUARTER_WORDS = [0, 1, 8, 128, 242, 255]


def quarters_case():
    case = Case("quarters", "every constant quarter written and read back, all 144 quarters of set "
                "0 read back, rows reach their fit row, unmapped and unaligned addresses", WORKLOAD_LAYER_MIN, m.RESET_CHI2_CUT)
    rng = random.Random(5)
    sets = [realistic_set(0, 0, tile, variant=0.013 * (tile + 1)) for tile in range(m.NTILES)]
    for tile, block in enumerate(sets):
        block.offsets = [value + 7 * (tile + 1) * (row + 1) for row, value in enumerate(block.offsets)]
    case.sets = []

    # Quarter writes, then read-back of all of them and of every other quarter of set 0. The
    # quarters of the sets are taken from the sets that constants.txt gives back.
    spare = {}
    for tile in range(m.NTILES):
        for word in QUARTER_WORDS:
            for sram in range(2):
                for half in range(2):
                    if word >= m.SET_WORDS:
                        spare[m.quarter_address(tile, word, sram, half)] = rng.getrandbits(32)
    values = quarter_values(sets, spare)
    require(len(set(values.values())) == len(values), "distinct quarter values")
    case.load_listed = lambda handed: quarter_requests(handed, spare)

    # Fabric registers, unmapped, unaligned and read-only addresses
    case.before += [
        (False, m.ADDR_ID, 0), (True, m.ADDR_ID, 0x12345678), (False, m.ADDR_ID, 0),
        (True, m.ADDR_SCRATCH, 0xA5C3_3C5A), (False, m.ADDR_SCRATCH, 0),
        (False, 0x2000, 0), (False, 0x3FFC, 0), (False, 0x8000, 0), (False, 0xFFFC, 0),
        (False, 0x4002, 0), (True, 0x2000, 0xDEADBEEF), (True, 0x8000, 0xDEADBEEF),
        (True, 0x4006, 0xDEADBEEF), (False, 0x4004, 0),
        (True, m.ADDR_STS_EVENTS, 0x55), (False, m.ADDR_STS_EVENTS, 0),
    ]
    case.after += [(True, m.ADDR_LAYER_MIN, 0xFFFFFFF0 | case.layer_min), (False, m.ADDR_LAYER_MIN, 0)]

    # Events that use all eight rows of set 0
    block = case.block()
    for tile, constants in enumerate(sets):
        for address, data in constants.writes():
            block.access(True, address, data)
    case.listed = sets

    def tile_event(rng, sector):
        positions = spread_positions(rng, m.NROADS)
        tracks = [(row, bin_, track(rng, sector, row, bin_, 0)) for row, bin_ in positions]
        clusters = arrange(rng, tracks, noise_hits(rng, sector, 8, 0))
        result = try_tile(case, block, clusters, sector)
        if len(result.tracks) != m.NROADS:
            raise Retry
        return clusters

    for _ in range(3):
        tiles = [build_until(rng, lambda rng: tile_event(rng, sector)) for sector in range(m.NTILES)]
        case.events.append(interleave(rng, tiles))

    # Each quarter must reach its own rows. A swap of rows 6 and 7 cannot show, since the
    # chi-square adds their squares alike.
    beats = [beat for clusters in case.events for beat in pack(clusters)]
    reference = m.output_beats(run_with_sets(case, sets, beats))
    hidden = []
    for tile in range(m.NTILES):
        for first in range(4):
            for second in range(first, 4):
                mutated = [swap_quarters(block, first, second) if index == tile else block
                           for index, block in enumerate(sets)]
                if m.output_beats(run_with_sets(case, mutated, beats)) == reference:
                    hidden.append((tile, first, second))
    require(all(first == second == 3 for _, first, second in hidden), "quarter mapping visible")
    case.notes.append("a swap of rows 6 and 7 leaves the output unchanged and is shown only by read-back")
    return case


def quarter_values(sets, spare):
    values = {}
    for tile, block in enumerate(sets):
        words = block.words()
        for word in QUARTER_WORDS:
            for sram in range(2):
                for half in range(2):
                    address = m.quarter_address(tile, word, sram, half)
                    if word < m.SET_WORDS:
                        low_row, high_row = m.quarter_rows(sram, half)
                        values[address] = (words[word][low_row] & 0xFFFF) | (words[word][high_row] & 0xFFFF) << 16
                    else:
                        values[address] = spare[address]
    return values


def quarter_requests(sets, spare):
    values = quarter_values(sets, spare)
    requests = [(True, address, data) for address, data in values.items()]
    rest = [address for block in sets for address, _ in block.writes()
            if m.decode_quarter_address(address)[1] not in QUARTER_WORDS]
    requests += [(True, address, data) for block in sets for address, data in block.writes()
                 if address in rest]
    requests += [(False, address, 0) for address in values]
    requests += [(False, address, 0) for address in rest]
    return requests


def swap_quarters(block, first, second):
    """Copy of a set with quarters exchanged, or the two rows of one quarter swapped."""
    order = list(range(m.NROWS))
    if first == second:
        order[2 * first], order[2 * first + 1] = order[2 * first + 1], order[2 * first]
    else:
        order[2 * first:2 * first + 2], order[2 * second:2 * second + 2] = (
            order[2 * second:2 * second + 2], order[2 * first:2 * first + 2])
    words = [[rows[order[row]] for row in range(m.NROWS)] for rows in block.words()]
    return m.ConstantSet(block.eta, block.pattern, words[0], words[1:], block.tile)


def run_with_sets(case, sets, beats):
    block = m.Block()
    block.load(sets)
    block.layer_min, block.chi2_cut = case.layer_min, case.chi2_cut
    return block.run(beats)


# -----------------------------------------------------------------------------
# random
# -----------------------------------------------------------------------------

RANDOM_ETA = [0, 1, 0, 1]


def random_case():
    case = Case("random", "random cluster counts and roads, settings at reset values",
                m.RESET_LAYER_MIN, m.RESET_CHI2_CUT)
    case.sets = [realistic_set(RANDOM_ETA[tile], 0, tile) for tile in range(m.NTILES)]
    block = case.block()
    rng = random.Random(6)

    def tile_event(rng, sector):
        count = rng.randint(0, 60)
        tracks = rng.randint(0, min(5, count // m.NLAYERS))
        roads = [(row, bin_, track(rng, sector, row, bin_, RANDOM_ETA[sector], noise=4.0))
                 for row, bin_ in spread_positions(rng, tracks)]
        noise = noise_hits(rng, sector, count - tracks * m.NLAYERS, RANDOM_ETA[sector])
        clusters = noise + [word for _, _, words in roads for word in words]
        rng.shuffle(clusters)
        try_tile(case, block, clusters, sector)
        return clusters

    for _ in range(30):
        clusters = []
        for sector in range(m.NTILES):
            clusters += build_until(rng, lambda rng: tile_event(rng, sector))
        rng.shuffle(clusters)
        case.events.append(sprinkle(rng, clusters, rng.randint(0, 2)))
    return case


# -----------------------------------------------------------------------------
# dense
# -----------------------------------------------------------------------------

DENSE_LAYER_MIN = 5
DENSE_EVENTS = 40
DENSE_MIN = 12
DENSE_SHARE = 0.85
ACC_MASK = (1 << m.ACC_W) - 1
PREFIX_LEVELS = (m.ACC_W - 1).bit_length()
SIGN_CORRECTION = (-(1 << (m.CONST_W - 1)) * ((1 << m.COORD_W) - 1)) & ACC_MASK


def dense_set(rng, pattern, tile):
    """Random constants scaled so that most values and chi-squares stay unsaturated."""
    offsets = [0] * m.NROWS
    columns = [[0] * m.NROWS for _ in range(m.NLAYERS)]
    for row in range(m.NROWS):
        if row < m.PARAMS:
            scale, offsets[row] = rng.randint(10, 15), rng.randint(-32768, 32767)
        else:
            scale, offsets[row] = rng.randint(6, 11), rng.randint(-400, 400)
        for layer in range(m.NLAYERS):
            columns[layer][row] = max(-32768, min(32767, rng.randint(-(1 << scale), 1 << scale)))
    return m.ConstantSet(0, pattern, offsets, columns, tile)


def product_rows(constant, coordinate):
    """Carry-save product of the MAC's partial-product tree."""
    rows = []
    for bit_index in range(m.COORD_W):
        row = (constant & 0xFFFF) if coordinate >> bit_index & 1 else 0
        rows.append(((row ^ 0x8000) << bit_index) & ACC_MASK)
    rows.append(SIGN_CORRECTION)
    while len(rows) > 2:
        groups = len(rows) // 3
        merged = []
        for group in range(groups):
            a, b, c = rows[3 * group:3 * group + 3]
            merged += [a ^ b ^ c, (((a & b) | (a & c) | (b & c)) << 1) & ACC_MASK]
        rows = merged + rows[3 * groups:]
    return rows


def prefix_add(start, product, fault=None):
    """Sum of the MAC's 3:2 compressor and Kogge-Stone adder, with an optional fault.

    A fault (level, bit, kind) holds one generate merge term at the propagate input 1 (kind 0),
    the term at 0 (kind 1) or its lower generate input at 1 (kind 2). Returns the sum and, per
    level, the masks of bits where each kind would change the merge output.
    """
    product_sum, product_carry = product
    majority = (start & product_sum) | (start & product_carry) | (product_sum & product_carry)
    first = start ^ product_sum ^ product_carry
    second = (majority << 1) & ACC_MASK
    generate, propagate = first & second, first ^ second
    triggers = []
    for level in range(PREFIX_LEVELS):
        span = 1 << level
        upper = ACC_MASK & ~((1 << span) - 1) & ((1 << (m.ACC_W - 1)) - 1)
        lower = (generate << span) & ACC_MASK
        term = propagate & lower
        triggers.append((~propagate & lower & ~generate & upper, term & ~generate & upper,
                         propagate & ~lower & ~generate & upper))
        if fault is not None and fault[0] == level:
            bit = 1 << fault[1]
            forced = (lower, 0, propagate)[fault[2]]
            term = (term & ~bit) | (forced & bit)
        generate = generate | term
        propagate = propagate & (((propagate << span) & ACC_MASK) | ((1 << span) - 1))
    return (first ^ second ^ ((generate << 1) & ACC_MASK)) & ACC_MASK, triggers


def signed_acc(value):
    return value - (1 << m.ACC_W) if value >> (m.ACC_W - 1) else value


def row_sum(words, coordinates, row, fault=None):
    acc = (words[0][row] << m.CONST_FRAC) & ACC_MASK
    triggers = []
    for layer in range(m.NLAYERS):
        acc, found = prefix_add(acc, product_rows(words[1 + layer][row], coordinates[layer]), fault)
        triggers.append(found)
    return signed_acc(acc), triggers


def row_visible(road, row, total):
    """True when the row's sum total in place of the true one changes the record or the cut."""
    sums = list(road.fit.sums)
    sums[row] = total
    values = [m.round_fraction(value) for value in sums]
    if row < m.PARAMS:
        return road.status == "track" and m.saturate_signed(values[row], m.CONST_W) != road.fit.params[row]
    chi2 = sum(value * value for value in values[m.PARAMS:])
    kept = chi2 <= 0xFFFFFFFF
    return kept != (road.status == "track") or (kept and m.saturate_unsigned(chi2, m.CHI2_FIELD_W)
                                                != road.fit.chi2_field)


def mac_coverage(results, stores, seen):
    """Adds to seen every (tile, mac, level, bit, kind) whose merge fault a record shows."""
    for result in results:
        for tile in result.tiles:
            store = stores[tile.sector]
            for road in tile.roads:
                if road.fit is None:
                    continue
                base = m.SET_WORDS * road.set_number
                words = [store.word(base + index) for index in range(m.SET_WORDS)]
                for row in range(m.NROWS):
                    total, triggers = row_sum(words, road.coordinates, row)
                    if total != road.fit.sums[row]:
                        raise RuntimeError("MAC model disagrees with the reference model")
                    candidates = set()
                    for found in triggers:
                        for level, masks in enumerate(found):
                            for kind, mask in enumerate(masks):
                                while mask:
                                    bit = mask.bit_length() - 1
                                    mask &= ~(1 << bit)
                                    candidates.add((level, bit, kind))
                    for fault in candidates:
                        key = (tile.sector, row % 4) + fault
                        if key not in seen and row_visible(road, row, row_sum(words, road.coordinates,
                                                                              row, fault)[0]):
                            seen.add(key)


def first_rows(tile):
    """(row, lowest flagged bin of that row) each time a row leads the road search."""
    flags = set(tile.flagged)
    found = []
    for _ in range(m.NROADS):
        if not flags:
            break
        row = min(flags) // m.NBINS
        found.append((row, min(flags) % m.NBINS))
        flags.discard(min(flags))
    return found


def count_shortfall(layers, layer_min):
    """True when a layer count that loses its carry of weight 4 would miss layer_min."""
    count = bin(layers).count("1")
    high = layers >> 7 & 1
    low = [layers >> layer & 1 for layer in range(7)]
    sum_a, carry_a = sum(low[0:3]) & 1, sum(low[0:3]) >> 1
    sum_b, carry_b = sum(low[3:6]) & 1, sum(low[3:6]) >> 1
    sum_c, carry_c = (sum_a + sum_b + low[6]) & 1, (sum_a + sum_b + low[6]) >> 1
    sum_e = (carry_a + carry_b + carry_c) & 1
    return sum_e & sum_c & high and layer_min <= count < layer_min + 4


def dense_case():
    case = Case("dense", "random constants and hits, many flagged bins, roads led by every row, "
                "layer sets around the minimum", DENSE_LAYER_MIN, m.RESET_CHI2_CUT)
    rng = random.Random(7)
    case.sets = [dense_set(rng, pattern, tile) for tile in range(m.NTILES) for pattern in range(m.PATTERNS)]
    block = case.block()

    def random_hits(rng, sector, count, reach):
        return [m.cluster_word(rng.randrange(m.NLAYERS), sector, 0, rng.randrange(AZ_MAX + 1),
                               rng.randint(-reach, reach)) for _ in range(count)]

    def dense_tile(rng, sector):
        clusters = random_hits(rng, sector, rng.randint(48, m.BUF_EVENT), rng.choice((200, 500, 900)))
        result = try_tile(case, block, clusters, sector)
        if len(result.flagged) < m.NROADS + 2 or not result.tracks:
            raise Retry
        return clusters

    # A road at bin 9 or 10 leads its row, so every lower bin of that row is free of flags.
    def leading_tile(rng, sector, row):
        bin_ = rng.choice((9, 10))
        azimuth = (bin_ + 0.625) * COUNTS_PER_BIN
        layers = [layer for layer in range(m.NLAYERS)
                  if 40 <= azimuth - (row + 0.5 - m.OWN_BOUNDARY) * LAYER_SHIFT[layer] <= AZ_MAX - 40]
        clusters = track(rng, sector, row, bin_, 0, layers)
        for other_row, other_bin in spread_positions(rng, rng.randint(0, 2), [(row, bin_)]):
            if other_row > row:
                clusters += track(rng, sector, other_row, other_bin, 0)
        clusters += random_hits(rng, sector, rng.randint(0, 6), 200)
        result = try_tile(case, block, clusters, sector)
        leaders = first_rows(result)
        if not leaders or leaders[0][0] != row or leaders[0][1] < 9:
            raise Retry
        rng.shuffle(clusters)
        return clusters

    for event in range(m.NROWS):
        tiles = [build_until(rng, lambda rng: leading_tile(rng, sector, (event + sector) % m.NROWS))
                 for sector in range(m.NTILES)]
        case.events.append(interleave(rng, tiles))
    # Dense events are added until every MAC of every tile shows nearly every merge fault
    # that any of them shows.
    seen = set()
    probe = case.block()
    for _ in range(DENSE_EVENTS):
        tiles = [build_until(rng, lambda rng: dense_tile(rng, sector)) for sector in range(m.NTILES)]
        case.events.append(interleave(rng, tiles))
        mac_coverage(probe.run(pack(case.events[-1])), probe.stores, seen)
        union = {key[2:] for key in seen}
        shown = [sum(1 for key in seen if key[:2] == (tile, mac)) for tile in range(m.NTILES) for mac in range(4)]
        if len(case.events) >= m.NROWS + DENSE_MIN and min(shown) >= DENSE_SHARE * len(union):
            break
    require(min(shown) >= DENSE_SHARE * len(union), "merge faults shown alike in every MAC")
    rng.shuffle(case.events)

    # Coverage
    results = case.block().run([beat for clusters in case.events for beat in pack(clusters)])
    tiles = [tile for result in results for tile in result.tiles]
    led = {(tile.sector, row) for tile in tiles for row, bin_ in first_rows(tile) if bin_ >= 9}
    require(len(led) == m.NTILES * m.NROWS, "every row of every tile leads with its bins 0 to 8 free")
    layers_near = {(tile.sector, index, layer, bool(layers >> layer & 1))
                   for tile in tiles for index, layers in enumerate(tile.accumulator)
                   for layer in range(m.NLAYERS)
                   if bin(layers & ~(1 << layer)).count("1") == case.layer_min - 1
                   and tile.hits and any(m.hit_layer(hit) == layer for hit in tile.hits)}
    shortfall = {(tile.sector, index) for tile in tiles for index, layers in enumerate(tile.accumulator)
                 if count_shortfall(layers, case.layer_min)}
    seen = set()
    mac_coverage(results, case.block().stores, seen)
    terms = 3 * sum(m.ACC_W - 1 - (1 << level) for level in range(PREFIX_LEVELS))
    bits = m.NTILES * m.NROWS * m.NBINS * m.NLAYERS * 2
    case.notes += [
        f"layer bits one short of or exactly at the minimum: {len(layers_near)} of {bits}",
        f"bins whose count would miss a carry of weight 4: {len(shortfall)} of {m.NTILES * m.NROWS * m.NBINS}",
        f"prefix merge faults shown in the MACs: {len(seen)} of {m.NTILES * 4 * terms}",
    ]
    return case


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

def hex_file(entries, digits):
    lines = [f"{len(entries):0{digits}x}"] + [f"{entry:0{digits}x}" for entry in entries]
    return "\n".join(lines) + "\n"


def ahb_entry(write, address, data, response):
    operation = (0 if response == m.OKAY else 3) if write else (1 if response == m.OKAY else 2)
    return operation << 48 | address << 32 | (0 if operation == 2 else data)


def requests_of(case, sets, listed):
    requests = case.load_listed(listed) if case.load_listed else []
    requests += case.before
    requests += [(True, address, data) for constants in sets for address, data in constants.writes()]
    requests += [(True, m.ADDR_LAYER_MIN, case.layer_min), (True, m.ADDR_CHI2_CUT, case.chi2_cut),
                 (False, m.ADDR_LAYER_MIN, 0), (False, m.ADDR_CHI2_CUT, 0)]
    return requests + case.after


# The constant loads of ahb.hex come from the sets that constants.txt gives back, and the
# expected stream from the sets in memory, so a set that does not survive the text format
# shows at the track port.
def render(case):
    loaded = case.sets + case.listed
    header = [f"Generated by {GENERATOR}, case {case.name}. Do not edit."] + case.notes
    constants = m.write_constant_sets(loaded, header)
    handed = m.read_constant_sets(constants)

    block = m.Block()
    ahb = []
    for write, address, data in requests_of(case, handed[:len(case.sets)], handed[len(case.sets):]):
        response, value = block.access(write, address, data)
        ahb.append(ahb_entry(write, address, data if write else value, response))

    block = m.Block()
    for write, address, data in requests_of(case, case.sets, case.listed):
        block.access(write, address, data)
    beats = [beat for clusters in case.events for beat in pack(clusters)]
    events = block.run(beats)
    expect = m.output_beats(events)
    registers = []
    for address, _ in m.STATUS_COUNTERS:
        response, value = block.access(False, address)
        registers.append(ahb_entry(False, address, value, response))

    files = {
        "ahb.hex": hex_file(ahb, 13),
        "clusters.hex": hex_file([last << 64 | data for last, data in beats], 17),
        "expect.hex": hex_file([last << 64 | data for last, data in expect], 17),
        "expect_regs.hex": hex_file(registers, 13),
        "constants.txt": constants,
    }
    summary = {
        "events": len(events), "beats": len(beats), "expect": len(expect), "ahb": len(ahb),
        "tracks": block.counters["tracks"], "dropped": block.counters["dropped"],
        "overflow": block.counters["overflow"], "unfitted": block.counters["unfitted"],
        "rejected": block.counters["rejected"], "layer_min": case.layer_min, "chi2_cut": case.chi2_cut,
    }
    return files, summary, events


def readme(rows):
    lines = [
        f".. Generated by {GENERATOR}. Do not edit.",
        "",
        "===========",
        "Test cases",
        "===========",
        "",
        "Each folder holds the vectors of one case for the top-level testbench. The files are",
        f"written by ``{GENERATOR}`` from the reference model with fixed seeds, so a rerun",
        "gives the same files. They must be regenerated after a change of the model, of",
        "the generator or of ``rtl/cleat_pkg.sv``:",
        "",
        ".. code-block:: sh",
        "",
        f"   python3 {GENERATOR}            # rewrite tests/cases",
        f"   python3 {GENERATOR} --check    # compare with the committed files",
        "",
        "Every hex file begins with the number of entries that follow, padded to the",
        "entry width, and has no comment because ``$readmemh`` reads it directly. The",
        "entries are as follows:",
        "",
        "* ``ahb.hex``: ``{op[3:0], addr[15:0], data[31:0]}``, op 0 write, op 1 read",
        "  with OKAY and the data, op 2 read with ERROR, op 3 write with ERROR,",
        "* ``clusters.hex``: ``{clu_last, clu_data[63:0]}`` in stream order,",
        "* ``expect.hex``: ``{trk_last, trk_data[63:0]}``, every beat the block sends,",
        "* ``expect_regs.hex``: reads of ``STS_EVENTS`` to ``STS_REJECTED`` after the",
        "  stream has drained, in the ``ahb.hex`` format.",
        "",
        "``constants.txt`` lists the constant sets of the case in the hand-off format.",
        "Only the sets that a case uses are loaded. The constant writes and reads of",
        "``ahb.hex`` are made from the sets that the model reads back from",
        "``constants.txt``, and ``expect.hex`` from the sets as built, so a set that the",
        "text format changes shows in the tracks. Every ``ahb.hex`` writes",
        "``CFG_LAYER_MIN`` and ``CFG_CHI2_CUT`` after the constants and reads them back.",
        "",
        "The cases are listed in the following table, with their settings and the number",
        "of AHB transfers.",
        "",
    ]
    widths = [max(len(name) for name, _, _ in rows), 56, 6, 6, 5, 10, 6]
    rule = "  ".join("=" * width for width in widths)
    titles = ("Case", "Covers", "Events", "Beats", "Layer", "Cut", "AHB")
    lines += [rule, "  ".join(f"{text:<{width}}" for text, width in zip(titles, widths)).rstrip(), rule]
    for name, covers, summary in rows:
        words, text = covers.split(), []
        while words:
            line = words.pop(0)
            while words and len(line) + 1 + len(words[0]) <= widths[1]:
                line += " " + words.pop(0)
            text.append(line)
        first = [name, text[0], str(summary["events"]), str(summary["beats"]), str(summary["layer_min"]),
                 f"0x{summary['chi2_cut']:08X}", str(summary["ahb"])]
        lines.append("  ".join(f"{value:<{width}}" for value, width in zip(first, widths)).rstrip())
        for more in text[1:]:
            lines.append((" " * (widths[0] + 2) + more).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def build_cases():
    workload = workload_case()
    return [workload, sorted_case(workload), alternating_case(workload), edges_case(), extreme_case(),
            quarters_case(), random_case(), dense_case(), one_sector_case(workload),
            short_sector_case(workload)]


def main():
    parser = argparse.ArgumentParser(description="Write the CLEAT-TF test cases.")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--check", action="store_true", help="compare with the files in --out")
    arguments = parser.parse_args()

    outputs, rows, rendered = {}, [], {}
    for case in build_cases():
        files, summary, events = render(case)
        rendered[case.name] = files
        rows.append((case.name, case.covers, summary))
        for name, text in files.items():
            outputs[Path(case.name) / name] = text
        print(f"{case.name:<11} events {summary['events']:>3}  beats {summary['beats']:>5}  "
              f"expect {summary['expect']:>4}  ahb {summary['ahb']:>5}  tracks {summary['tracks']:>4}  "
              f"dropped {summary['dropped']:>3}  overflow {summary['overflow']:>3}  "
              f"unfitted {summary['unfitted']:>2}  rejected {summary['rejected']:>2}")
    for name in ("sorted", "alternating"):
        if rendered["workload"]["expect.hex"] != rendered[name]["expect.hex"]:
            raise RuntimeError(f"{name} and workload expect different output")
    outputs[Path("README.rst")] = readme(rows)

    if arguments.check:
        stale = [str(path) for path, text in outputs.items()
                 if not (arguments.out / path).is_file() or (arguments.out / path).read_text() != text]
        for path in stale:
            print(f"stale: {path}")
        print(f"{len(outputs) - len(stale)} passed, {len(stale)} failed")
        return 1 if stale else 0

    for path, text in outputs.items():
        (arguments.out / path).parent.mkdir(parents=True, exist_ok=True)
        (arguments.out / path).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
