# Reference model checks

import pathlib
import random
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from reconstructor_model import (  # noqa: E402
    NO_HIT, PMT_COUNT, REGISTER_SEARCH, REGISTER_TABLES, REGISTER_WAVEFORM, TARGET_CALIBRATION,
    TARGET_GRID, Beat, Calibration, Detector, ReconstructorModel, calibration_word, config_beat,
    control_beat, event_beats, grid_location, grid_points, grid_tables, pack_result, pmt_record,
    search_value, table_load_beats, unpack_calibration, unpack_result)


def identity_calibration(positions=None):
    return [calibration_word(0, 0x1000, 0, *(positions or {}).get(pmt, (0, 0, 0)))
            for pmt in range(PMT_COUNT)]


def loaded_model(tof, acceptance=lambda point, pmt: 0, calibration=None, **options):
    tof_table = {point: [tof(point, pmt) for pmt in range(PMT_COUNT)] for point in grid_points()}
    acceptance_table = {point: [acceptance(point, pmt) for pmt in range(PMT_COUNT)] for point in grid_points()}
    model = ReconstructorModel(**options)
    model.feed(table_load_beats(calibration or identity_calibration(), grid_tables(tof_table, acceptance_table)))
    return model


def event(hits=None, charges=None):
    hits = hits or {}
    charges = charges or {}
    return [pmt_record(charges.get(pmt, 0), hits.get(pmt, ())) for pmt in range(PMT_COUNT)]


def send(model, records):
    model.feed(event_beats(records))
    return model.events[-1]


@pytest.fixture(scope="module")
def flat_model():
    return loaded_model(lambda point, pmt: 0, lambda point, pmt: 1)


def one_axis_tof(point, pmt):
    # PMT 0 on the x = 0 wall side, PMT 1 on the x = 7 side, flight 1 ns a grid step
    x = point[0]
    if pmt == 0:
        return 4 * x + 4
    if pmt == 1:
        return 4 * (7 - x) + 4
    return 0


@pytest.fixture(scope="module")
def one_axis_model():
    return loaded_model(one_axis_tof)


def one_axis_event(true_x, start=100):
    return event({0: (start + 4 * true_x + 4,), 1: (start + 32 - 4 * true_x,)})


# Calibration

def test_charge_correction_and_saturation():
    model = ReconstructorModel()
    scaled = Calibration(pedestal=100, gain=0x1800, offset=0, x=0, y=0, z=0)
    assert model.calibrate(pmt_record(1100), scaled).charge == 1500
    assert model.calibrate(pmt_record(100), scaled).charge == 0
    assert model.calibrate(pmt_record(99), scaled).charge == 0

    fourfold = Calibration(pedestal=0, gain=0x4000, offset=0, x=0, y=0, z=0)
    assert model.calibrate(pmt_record(0x3FFF), fourfold).charge == 0xFFFC
    assert model.calibrate(pmt_record(0x4000), fourfold).charge == 0xFFFF
    largest = Calibration(pedestal=0, gain=0xFFFF, offset=0, x=0, y=0, z=0)
    assert model.calibrate(pmt_record(0xFFFF), largest).charge == 0xFFFF


def test_hit_correction_clamps_and_keeps_absent_hits():
    model = ReconstructorModel()
    late = Calibration(pedestal=0, gain=0x1000, offset=10, x=0, y=0, z=0)
    pmt = model.calibrate(pmt_record(0, (5, NO_HIT, 20)), late)
    assert pmt.hits == [0, NO_HIT, 10]
    assert pmt.first == 0

    early = unpack_calibration(calibration_word(0, 0x1000, -100, 0, 0, 0))
    assert early.offset == -100
    pmt = model.calibrate(pmt_record(0, (0xFFF0, 0xFFFE, NO_HIT)), early)
    assert pmt.hits == [0xFFFE, 0xFFFE, NO_HIT]

    assert model.calibrate(pmt_record(0, (300, 200, 250)), late).first == 190
    assert model.calibrate(pmt_record(0), late).first == NO_HIT


def test_earliest_pmt_takes_lowest_number_on_tie(flat_model):
    reconstruction = send(flat_model, event({9: (40,), 5: (60, 40), 70: (41,)})).reconstruction
    assert (reconstruction.earliest, reconstruction.earliest_time) == (5, 40)
    reconstruction = send(flat_model, event()).reconstruction
    assert (reconstruction.earliest, reconstruction.earliest_time) == (0, NO_HIT)


# Coarse vertex

def test_centroid_without_charge():
    model = ReconstructorModel()
    pmts = [model.calibrate(pmt_record(0), Calibration(0, 0x1000, 0, 0, 0, 0)) for _ in range(PMT_COUNT)]
    assert model.centroid(pmts) == (0, (16, 16, 6))
    assert model.first_origin((16, 16, 6)) == (3, 3, 1)


def test_centroid_rounds_down():
    positions = {0: (10, 40, 3), 1: (13, 41, 14)}
    model = loaded_model(lambda point, pmt: 0, calibration=identity_calibration(positions))
    reconstruction = send(model, event(charges={0: 1, 1: 1})).reconstruction
    assert reconstruction.charge_sum == 2
    assert reconstruction.centroid == (11, 40, 8)
    assert reconstruction.passes[0].origin == (2, 6, 1)


@pytest.mark.parametrize("centroid, origin", [
    ((0, 0, 0), (0, 0, 0)),
    ((2, 5, 5), (0, 0, 0)),
    ((6, 9, 6), (1, 1, 1)),
    ((25, 26, 9), (5, 6, 1)),
    ((30, 63, 10), (6, 6, 2)),
    ((16, 16, 15), (3, 3, 2)),
])
def test_first_cell_origin(centroid, origin):
    assert ReconstructorModel.first_origin(centroid) == origin


# Grid search

def test_candidates_cover_the_cell_one_per_lane():
    assert [ReconstructorModel.candidate((3, 3, 1), lane) for lane in range(8)] == [
        (4, 4, 2), (4, 4, 1), (4, 3, 2), (4, 3, 1), (3, 4, 2), (3, 4, 1), (3, 3, 2), (3, 3, 1)]
    for origin in [(0, 0, 0), (5, 2, 1), (6, 6, 2)]:
        for lane in range(8):
            x, y, z = ReconstructorModel.candidate(origin, lane)
            assert grid_location(x, y, z, 0)[0] == lane


@pytest.mark.parametrize("residual, cost", [
    (0, 0), (1, 1), (47, 47), (48, 47), (900, 47),
    (-1, 4), (-7, 196), (-8, 255), (-16, 255), (-400, 255)])
def test_residual_cost(residual, cost):
    assert ReconstructorModel.residual_cost(residual) == cost


def test_each_lane_takes_its_own_event_time(one_axis_model):
    reconstruction = send(one_axis_model, one_axis_event(2)).reconstruction
    first = reconstruction.passes[0]
    assert first.event_times == [108 - 4 * x for x, _, _ in first.candidates]
    assert [search_pass.winner for search_pass in reconstruction.passes] == [(3, 4, 2), (2, 4, 2), (2, 4, 2)]
    assert [search_pass.origin for search_pass in reconstruction.passes] == [(3, 3, 1), (2, 4, 2), (1, 3, 1)]
    assert reconstruction.event_time == 100
    assert reconstruction.word & 0xFF == 32 * 2 + 4 * 4 + 2


def test_event_time_stops_at_zero(one_axis_model):
    reconstruction = send(one_axis_model, event({0: (10,), 1: (400,)})).reconstruction
    assert reconstruction.passes[0].event_times == [0, 0, 0, 0, 0, 0, 0, 0]


def test_lower_lane_wins_a_tie(flat_model):
    assert ReconstructorModel.select_lane([9, 9, 9, 5, 9, 5, 9, 9]) == 3
    assert ReconstructorModel.select_lane([7, 7, 7, 7, 7, 7, 7, 7]) == 0
    reconstruction = send(flat_model, event()).reconstruction
    assert [search_pass.lane for search_pass in reconstruction.passes] == [0, 0]
    assert reconstruction.point == (4, 4, 2)


def test_origin_moves_toward_the_winner_and_stops_at_the_walls():
    assert ReconstructorModel.next_origin((3, 3, 1), (4, 3, 2)) == (4, 2, 2)
    assert ReconstructorModel.next_origin((0, 0, 0), (0, 0, 0)) == (0, 0, 0)
    assert ReconstructorModel.next_origin((6, 6, 2), (7, 7, 3)) == (6, 6, 2)
    assert ReconstructorModel.next_origin((6, 0, 2), (6, 1, 2)) == (5, 1, 1)


def test_search_reaches_the_wall(one_axis_model):
    reconstruction = send(one_axis_model, one_axis_event(0)).reconstruction
    assert [search_pass.origin for search_pass in reconstruction.passes] == [
        (3, 3, 1), (2, 4, 2), (1, 3, 1), (0, 4, 2), (0, 3, 1)]
    assert reconstruction.point == (0, 4, 2)
    assert reconstruction.event_time == 100


def test_pass_limits(one_axis_model):
    one_axis_model.feed([control_beat(REGISTER_SEARCH, search_value(0, 1))])
    assert send(one_axis_model, one_axis_event(0)).pass_count == 1
    one_axis_model.feed([control_beat(REGISTER_SEARCH, search_value(7, 0))])
    assert send(one_axis_model, one_axis_event(0)).pass_count == 6
    one_axis_model.feed([control_beat(REGISTER_SEARCH, search_value(2, 1))])
    assert send(one_axis_model, one_axis_event(0)).reconstruction.point == (2, 4, 2)
    one_axis_model.feed([control_beat(REGISTER_SEARCH, search_value(6, 1))])


def test_early_stop_changes_only_the_pass_count():
    rng = random.Random(7)
    detector = Detector(rng)
    model = ReconstructorModel()
    model.feed(table_load_beats(detector.calibration_words(), detector.grid_lanes()))
    full = model.control.copy()
    full.early_stop = 0
    for _ in range(15):
        vertex = tuple(rng.uniform(0, size - 1) for size in (8, 8, 4))
        records = detector.event_records(rng, vertex, rng.uniform(0.5, 8.0), 200)
        stopped = model.reconstruct(records, model.control)
        assert model.reconstruct(records, full).word == stopped.word


# Waveform and division

def edge_tof(point, pmt):
    return {0: 10, 1: 20}.get(pmt, 0)


# PMT 0 is the earliest, so the event time is 90 in every lane
EDGE_HITS = {
    0: (100,),
    1: (109, 110, 220),
    2: (105, 105, 106),
    3: (1113, 1114, 1000),
    4: (857, 858, NO_HIT),
}


def test_waveform_bin_edges():
    model = loaded_model(edge_tof, lambda point, pmt: 1)
    reconstruction = send(model, event(EDGE_HITS, {0: 0x1000})).reconstruction
    assert reconstruction.event_time == 90
    expected = [0] * 48
    for number, count in {0: 4, 1: 1, 6: 1, 47: 1}.items():
        expected[number] = count
    assert reconstruction.bins == expected
    assert (reconstruction.total, reconstruction.tail, reconstruction.ratio) == (7, 1, 9362)
    assert (reconstruction.acceptance_sum, reconstruction.energy) == (128, 512)


def test_waveform_bins_is_a_parameter():
    model = loaded_model(edge_tof, lambda point, pmt: 1, waveform_bins=48)
    reconstruction = send(model, event(EDGE_HITS, {0: 0x1000})).reconstruction
    assert len(reconstruction.bins) == 48
    assert (reconstruction.total, reconstruction.tail, reconstruction.ratio) == (7, 1, 9362)


def test_tail_start_beyond_the_bins():
    model = loaded_model(edge_tof, lambda point, pmt: 1)
    model.feed([control_beat(REGISTER_WAVEFORM, 0x7F)])
    assert send(model, event(EDGE_HITS)).reconstruction.ratio == 0
    model.feed([control_beat(REGISTER_WAVEFORM, 0)])
    assert send(model, event(EDGE_HITS)).reconstruction.ratio == 0xFFFF


@pytest.mark.parametrize("tail, total, ratio", [
    (0, 0, 0), (5, 0, 0), (0, 9, 0), (1, 2, 0x8000), (1, 3, 21845), (1, 1, 0xFFFF), (383, 384, 65365)])
def test_ratio_division(tail, total, ratio):
    assert ReconstructorModel.tail_ratio(tail, total) == ratio


@pytest.mark.parametrize("charge_sum, acceptance_sum, energy", [
    (0, 0, 0xFFFF), (1000, 0, 0xFFFF), (0, 5, 0), (100, 16, 100), (7, 3, 37),
    (0x7FFFFF, 1, 0xFFFF), (0x7FFFFF, 8064, 16644), (4096, 1, 0xFFFF), (4095, 1, 0xFFF0)])
def test_energy_division(charge_sum, acceptance_sum, energy):
    assert ReconstructorModel.energy(charge_sum, acceptance_sum) == energy


# Result word

def test_result_packing():
    word = pack_result((7, 7, 3), 0x1234, 0xABCD, 0x0FED, 300)
    assert word == 0x2C0FEDABCD1234FF
    assert unpack_result(word) == {"point": (7, 7, 3), "energy": 0x1234, "ratio": 0xABCD,
                                   "event_time": 0x0FED, "tag": 44}
    assert pack_result((0, 0, 0), 0, 0, 0, 0) == 0
    assert pack_result((2, 4, 2), 1, 2, 3, 4) == 0x0400_0300_0200_0152


# Bus encodings

def test_table_layout():
    assert grid_location(0, 0, 0, 0) == (0, 0)
    assert grid_location(7, 7, 3, 127) == (7, 1023)
    assert grid_location(1, 0, 1, 5) == (5, 1)
    assert grid_location(2, 3, 2, 64) == (2, 32 * 11 + 16)
    word = calibration_word(0x1234, 0x1000, -3, 63, 1, 15)
    assert word == 0xF07F_FFFD_1000_1234
    assert unpack_calibration(word) == Calibration(0x1234, 0x1000, -3, 63, 1, 15)


def test_beat_lines():
    assert Beat(1 << 127, last=True, idle=63).line() == "fd80000000000000000000000000000000"
    assert config_beat(TARGET_GRID, 0x1C05, 0xAB).line() == "020000000000021c0500000000000000ab"
    with pytest.raises(ValueError):
        Beat(0, idle=64).line()


# Hit bus framing

def test_early_late_and_interrupted_events(flat_model):
    model = flat_model
    records = event({3: (50,)})
    start_drops = model.drop_count
    start_results = len(model.results)
    beats = event_beats(records)

    model.feed(beats[:10] + [Beat(beats[10].data, last=True)])
    assert model.events[-1].outcome == "early"
    model.feed([Beat(beats[0].data, last=True)])
    assert model.events[-1].outcome == "early"
    first = send(model, records)

    late = [Beat(beat.data) for beat in beats]
    model.feed(late + late[:4] + [Beat(beats[0].data, last=True)])
    assert model.events[-1].outcome == "late"
    model.feed(late + beats)
    model.feed(late + late[:7] + [control_beat(7, 0)])
    second = send(model, records)

    for count in (1, 33, 63):
        model.feed(beats[:count] + [control_beat(5, 0)])
        assert model.events[-1].outcome == "interrupted"
    model.feed([config_beat(7, 0, 0, last=True)])
    third = send(model, records)

    assert model.drop_count - start_drops == 8
    assert len(model.results) - start_results == 3
    assert [first.tag + 1, first.tag + 2] == [second.tag, third.tag]


def test_tags_skip_events_dropped_without_tables():
    model = loaded_model(lambda point, pmt: 0)
    model.feed([control_beat(REGISTER_TABLES, 0)])
    for _ in range(255):
        assert send(model, event()).outcome == "tables_invalid"
    model.feed([control_beat(REGISTER_TABLES, 1)])
    assert send(model, event()).tag == 255
    assert send(model, event()).tag == 0
    assert model.drop_count == 255
    model.feed(event_beats(event())[:20] + [control_beat(REGISTER_TABLES, 0)] + event_beats(event()))
    assert [log.outcome for log in model.events[-2:]] == ["interrupted", "tables_invalid"]


def test_drop_counter_saturates():
    model = ReconstructorModel()
    for _ in range(0x10005):
        model.push(0, last=True)
    assert model.drop_count == 0xFFFF


def test_configuration_decoding():
    model = ReconstructorModel()
    model.feed([config_beat(TARGET_CALIBRATION, 0xFF85, 0x1111),
                config_beat(TARGET_GRID, 0xE000 | 3 << 10 | 17, 0x2222),
                control_beat(REGISTER_SEARCH, 0xFFF2),
                control_beat(REGISTER_WAVEFORM, 0xFF85),
                control_beat(REGISTER_TABLES, 0xFFFF)])
    assert model.calibration[5] == 0x1111
    assert model.grid[3][17] == 0x2222
    assert (model.control.max_passes, model.control.early_stop) == (2, 0)
    assert model.control.tail_start == 5
    assert model.control.tables_valid == 1

    before = (model.control.copy(), list(model.calibration), [list(lane) for lane in model.grid])
    model.feed([config_beat(target, 0, 0) for target in range(3, 16)])
    model.feed([control_beat(register, 0) for register in (3, 4, 0x100, 0x102, 0xFFFF)])
    assert (model.control, model.calibration, model.grid) == before


def test_reset_values():
    control = ReconstructorModel().control
    assert (control.max_passes, control.early_stop, control.tail_start, control.tables_valid) == (6, 1, 8, 0)


# Generated cases

def run_generator(*arguments):
    completed = subprocess.run([sys.executable, str(ROOT / "model" / "make_cases.py"), *arguments],
                               capture_output=True, text=True, cwd=ROOT, timeout=600)
    print(completed.stdout)
    return completed


def test_committed_cases_match_the_generator():
    completed = run_generator("--check")
    assert completed.returncode == 0, completed.stdout + completed.stderr
    assert "check passed" in completed.stdout


def test_check_fails_on_an_edited_case(tmp_path):
    shutil.copytree(ROOT / "tests" / "cases", tmp_path, dirs_exist_ok=True)
    results = tmp_path / "basic.results.hex"
    lines = results.read_text().splitlines()
    lines[1] = lines[1][:-1] + ("0" if lines[1][-1] != "0" else "1")
    results.write_text("\n".join(lines) + "\n")
    completed = run_generator("--check", "--out", str(tmp_path))
    assert completed.returncode == 1
    assert "basic.results.hex differs" in completed.stdout
