# =============================================================================
# test_model.py: hand-worked checks of the reference model
# =============================================================================

import importlib.util
import os
import re
import subprocess
import sys
import tempfile
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cleat_model as m

ZERO_WORD = [0] * m.NROWS


def single_column(row, value, layer=0):
    columns = [list(ZERO_WORD) for _ in range(m.NLAYERS)]
    columns[layer][row] = value
    return columns


def coordinates(first, rest=0):
    return [first] + [rest] * (m.NLAYERS - 1)


def package_with(nbins, folder):
    text, count = re.subn(r"(localparam\s+int\s+NBINS\s*=\s*)\d+;", rf"\g<1>{nbins};",
                          m.PACKAGE_PATH.read_text())
    assert count == 1
    package = Path(folder) / "cleat_pkg.sv"
    package.write_text(text)
    return package


def model_at(nbins):
    """A separate copy of the model built on a package copy with the given NBINS."""
    saved = os.environ.get("CLEAT_PACKAGE")
    with tempfile.TemporaryDirectory() as folder:
        os.environ["CLEAT_PACKAGE"] = str(package_with(nbins, folder))
        try:
            spec = importlib.util.spec_from_file_location(f"cleat_model_{nbins}", m.__file__)
            model = importlib.util.module_from_spec(spec)
            spec.loader.exec_module(model)
        finally:
            if saved is None:
                del os.environ["CLEAT_PACKAGE"]
            else:
                os.environ["CLEAT_PACKAGE"] = saved
    assert model.NBINS == nbins
    return model


def bin_mask(low, high, nbins):
    return sum(1 << k for k in range(max(low, 0), min(high, nbins - 1) + 1))


# -----------------------------------------------------------------------------
# Fit arithmetic
# -----------------------------------------------------------------------------

def test_unit_constant():
    fit = m.fit_road(ZERO_WORD, single_column(0, 4096), coordinates(100))
    assert fit.sums[0] == 409600
    assert fit.values[0] == 100
    assert fit.params[0] == 100


def test_rounding_ties():
    assert m.round_fraction(3 * 4096 + 2048) == 4
    assert m.round_fraction(-(3 * 4096 + 2048)) == -4
    assert m.round_fraction(2047) == 0
    assert m.round_fraction(-2047) == 0
    assert m.round_fraction(2048) == 1
    assert m.round_fraction(-2048) == -1

    # 2048 * 7 = 3 * 4096 + 2048
    assert m.fit_road(ZERO_WORD, single_column(1, 2048), coordinates(7)).values[1] == 4
    assert m.fit_road(ZERO_WORD, single_column(1, -2048), coordinates(7)).values[1] == -4

    # offset -2048 and 2048 * 4095 leave -2048
    offsets = [0, -2048, 0, 0, 0, 0, 0, 0]
    fit = m.fit_road(offsets, single_column(1, 2048), coordinates(4095))
    assert fit.sums[1] == -2048 and fit.values[1] == -1


def test_parameter_saturation():
    # 7241 * 4096 + 32767 * 4095 = 163840001, which rounds to 40000
    offsets = [7241, -7241, 0, 0, 0, 0, 0, 0]
    columns = single_column(0, 32767)
    columns[0][1] = -32767
    fit = m.fit_road(offsets, columns, coordinates(4095))
    assert fit.sums[0] == 163840001
    assert fit.values[:2] == [40000, -40000]
    assert fit.params[:2] == [32767, -32768]


def test_extreme_sums_fit():
    offsets = [-32768] * m.NROWS
    columns = [[-32768] * m.NROWS for _ in range(m.NLAYERS)]
    fit = m.fit_road(offsets, columns, [4095] * m.NLAYERS)
    assert fit.values[0] == -32768 - 8 * 8 * 4095
    assert fit.params == [-32768] * 5
    assert fit.chi2 == 3 * 294848 ** 2
    assert fit.chi2_field == 2 ** 24 - 1


# -----------------------------------------------------------------------------
# Feeder and row masks
# -----------------------------------------------------------------------------

# Hand-worked feeder values at 12 and 16 bins: pos and step of az 4095 and slope -4096,
# then start and step of az 100 and slope -1500, then the boundaries and row masks of
# az 0 and slope 1500
HAND_WORKED = {
    12: {"edge": (47, -32), "slope": (73, -18),
         "boundaries": [-68, -51, -34, -17, 0, 17, 34, 51, 68],
         "masks": [0, 0, 0, 0x001, 0x01F, 0x1F0, 0xF00, 0]},
    16: {"edge": (63, -32), "slope": (97, -24),
         "boundaries": [-92, -69, -46, -23, 0, 23, 46, 69, 92],
         "masks": [0, 0, 0, 0x0001, 0x003F, 0x0FE0, 0xF800, 0]},
}


def check_conversion(model):
    nbins = model.NBINS
    sector, hit = model.convert_cluster(model.cluster_word(5, 2, 1, 4095, -4096))
    assert sector == 2
    assert model.hit_layer(hit) == 5 and model.hit_eta(hit) == 1 and model.hit_az(hit) == 4095
    assert model.hit_step(hit) == -32
    assert model.hit_start(hit) == 4 * nbins - 1 + 128

    # -1500 * NBINS / 1024 is not whole and rounds down, to -32 at most from 22 bins on
    _, hit = model.convert_cluster(model.cluster_word(0, 0, 0, 100, -1500))
    step = max(-32, -((1500 * nbins + 1023) // 1024))
    assert model.hit_step(hit) == step and model.hit_start(hit) == 100 * nbins // 1024 - 4 * step

    assert model.convert_cluster(model.cluster_word(7, 3, 3, 1234, 55)) is None


def check_off_grid_rows(model):
    nbins = model.NBINS
    step = min(31, 1500 * nbins // 1024)
    _, hit = model.convert_cluster(model.cluster_word(0, 0, 0, 0, 1500))
    assert model.boundaries(hit) == [(row - 4) * step for row in range(9)]
    masks = model.row_masks(hit)
    assert masks[:3] == [0, 0, 0]
    assert masks[3] == 1
    for row in range(4, 8):
        low, high = (row - 4) * step >> 2, (row - 3) * step >> 2
        assert masks[row] == bin_mask(low, high, nbins)

    # az 4095, slope 1500: own position in the last bin, rows 5 to 7 beyond it
    _, hit = model.convert_cluster(model.cluster_word(0, 0, 0, 4095, 1500))
    masks = model.row_masks(hit)
    assert masks[4] == 1 << (nbins - 1)
    assert masks[5:] == [0, 0, 0]


def check_hand_worked(model):
    values = HAND_WORKED[model.NBINS]
    _, hit = model.convert_cluster(model.cluster_word(5, 2, 1, 4095, -4096))
    assert (model.hit_start(hit) - 128, model.hit_step(hit)) == values["edge"]
    _, hit = model.convert_cluster(model.cluster_word(0, 0, 0, 100, -1500))
    assert (model.hit_start(hit), model.hit_step(hit)) == values["slope"]
    _, hit = model.convert_cluster(model.cluster_word(0, 0, 0, 0, 1500))
    assert model.boundaries(hit) == values["boundaries"]
    assert model.row_masks(hit) == values["masks"]


def test_conversion():
    check_conversion(m)


def test_off_grid_rows():
    check_off_grid_rows(m)


def test_feeder_at_12_and_16_bins():
    for nbins in sorted(HAND_WORKED):
        model = model_at(nbins)
        check_hand_worked(model)
        check_conversion(model)
        check_off_grid_rows(model)


def test_feeder_over_nbins_range():
    for nbins in range(12, 25):
        model = model_at(nbins)
        check_conversion(model)
        check_off_grid_rows(model)


def test_nbins_from_package():
    script = ("import cleat_model as m; _, h = m.convert_cluster(m.cluster_word(0, 0, 0, 4095, 0)); "
              "print(m.NBINS, m.hit_start(h), m.row_masks(h)[0] >> (m.NBINS - 1))")
    for nbins in (24, 32):
        with tempfile.TemporaryDirectory() as folder:
            package = package_with(nbins, folder)
            output = subprocess.run([sys.executable, "-c", script], check=True, capture_output=True,
                                    text=True, cwd=Path(__file__).resolve().parent,
                                    env=dict(os.environ, CLEAT_PACKAGE=str(package))).stdout.split()
        assert output == [str(nbins), str(4 * nbins - 1), "1"]


# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------

def road_hits(az=1000, eta=0):
    return [m.convert_cluster(m.cluster_word(layer, 0, eta, az, 0))[1] for layer in range(m.NLAYERS)]


def store_for(block):
    store = m.ConstantStore()
    for address, data in block.writes():
        _, word, sram, half = m.decode_quarter_address(address)
        store.write_quarter(word, sram, half, data)
    return store


def unit_store(pattern=0):
    return store_for(m.ConstantSet(0, pattern, list(ZERO_WORD), single_column(0, 4096), tile=0))


def test_chi2_from_unsaturated_residual():
    # 32767 * 4096 + 29626 * 1000 = 163839632, which rounds to 40000
    offsets = [0, 0, 0, 0, 0, 32767, 0, 0]
    store = store_for(m.ConstantSet(0, 0, offsets, single_column(5, 29626), tile=0))

    result = m.run_tile(road_hits(), 0, 0, 7, 1_500_000_000, store)
    road = result.roads[0]
    assert road.fit.values[5] == 40000
    assert road.fit.chi2 == 1_600_000_000
    assert road.status == "rejected"
    assert road.fit.chi2_field == 0xFFFFFF

    result = m.run_tile(road_hits(), 0, 0, 7, 1_600_000_000, store)
    assert result.roads[0].status == "track"


def test_road_order_and_overflow():
    # Slope 0 at the middle of bin 3 sets bin 3 in every row, so rows 0 to 7 flag bin 3
    az = (7 << m.COORD_W) // (2 * m.NBINS)
    result = m.run_tile(road_hits(az), 1, 5, 7, m.RESET_CHI2_CUT, unit_store())
    assert result.flagged == [row * m.NBINS + 3 for row in range(m.NROWS)]
    assert [(road.row, road.bin) for road in result.roads] == [(0, 3), (1, 3), (2, 3), (3, 3)]
    assert result.overflow == 4
    assert result.roads[0].fit.params[0] == az


def test_missing_layers():
    hits = road_hits()
    one = [hit for hit in hits if m.hit_layer(hit) != 2]
    result = m.run_tile(one, 0, 0, 6, m.RESET_CHI2_CUT, unit_store(pattern=3))
    assert result.roads[0].pattern == 3 and result.roads[0].coordinates[2] == 0

    two = [hit for hit in hits if m.hit_layer(hit) not in (2, 6)]
    result = m.run_tile(two, 0, 0, 6, m.RESET_CHI2_CUT, unit_store())
    assert all(road.status == "unfitted" for road in result.roads)


def test_lowest_layer_gives_eta():
    hits = road_hits(eta=1)
    hits[0] = m.convert_cluster(m.cluster_word(0, 0, 2, 1000, 0))[1]
    store = unit_store()
    try:
        m.run_tile(hits, 0, 0, 7, m.RESET_CHI2_CUT, store)
    except m.ModelError as error:
        assert "word 162" in str(error)
    else:
        assert False, "set 18 is not loaded, so the fit must fail"


def test_cluster_limit():
    filler = [m.convert_cluster(m.cluster_word(0, 0, 0, 3000, 0))[1]] * 125
    hits = filler + road_hits()
    result = m.run_tile(hits, 0, 0, 7, m.RESET_CHI2_CUT, unit_store())
    assert result.dropped == 5
    assert result.flagged == []


# -----------------------------------------------------------------------------
# Constants and AHB
# -----------------------------------------------------------------------------

def test_set_address():
    assert m.quarter_address(2, 9 * 13 + 4, 1, 1) == 0x679C
    assert m.decode_quarter_address(0x679C) == (2, 121, 1, 1)

    column = [10 * row - 35 for row in range(m.NROWS)]
    columns = [list(ZERO_WORD) for _ in range(m.NLAYERS)]
    columns[3] = column
    block = m.ConstantSet(1, 4, list(ZERO_WORD), columns, tile=2)
    writes = dict(block.writes())
    assert len(writes) == 36
    assert writes[0x679C] == ((25 & 0xFFFF) | ((35 & 0xFFFF) << 16))
    assert writes[0x6790] == ((-35 & 0xFFFF) | ((-25 & 0xFFFF) << 16))


def test_text_format():
    columns = [[(layer + 1) * (row - 4) * 100 for row in range(m.NROWS)] for layer in range(m.NLAYERS)]
    sets = [m.ConstantSet(2, 7, [-32768, 32767, 0, 1, -1, 5, 6, 7], columns),
            m.ConstantSet(0, 0, list(ZERO_WORD), columns, tile=3)]
    text = m.write_constant_sets(sets, ["example"])
    assert "set 25 eta 2 pattern 7" in text and "tile 3 set 0 eta 0 pattern 0" in text
    assert m.read_constant_sets(text) == sets

    broken = text.replace("set 25 eta 2", "set 24 eta 2")
    try:
        m.read_constant_sets(broken)
    except m.ModelError:
        pass
    else:
        assert False, "a wrong set number must be refused"


def test_register_access():
    block = m.Block()
    assert block.access(False, 0x0000) == (m.OKAY, 0xC1EA0100)
    assert block.access(True, 0x1000, 0xFFFFFFF5) == (m.OKAY, 5)
    assert block.access(False, 0x1004) == (m.OKAY, 0xFFFFFFFF)
    assert block.access(False, 0x2000)[0] == m.ERROR
    assert block.access(False, 0x8000)[0] == m.ERROR
    assert block.access(False, 0x4002)[0] == m.ERROR
    assert block.access(True, 0x4014, 0x12345678) == (m.OKAY, 0x12345678)


def test_empty_events_and_numbers():
    block = m.Block()
    empty = m.cluster_word(0, 0, 3, 0, 0)
    beats = [(1, empty | empty << 32)] * 4097
    events = block.run(beats)
    assert events[0].beats == [(0, 0), (1, 2 << 62)]
    assert events[1].beats[1] == (1, 2 << 62 | 1 << 40)
    assert events[4096].number == 0
    assert block.counters["events"] == 4097


# -----------------------------------------------------------------------------
# Runner
# -----------------------------------------------------------------------------

def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}", flush=True)
            traceback.print_exc()
            sys.stderr.flush()
    sys.stdout.flush()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
