# Event reconstructor reference model

import math
from dataclasses import dataclass

WAVEFORM_BINS = 48
BIN_WIDTH = 16
PMT_COUNT = 128
LANE_COUNT = 8
EVENT_BEATS = 64
GRID_WORDS = 1024
GRID_SIZE = (8, 8, 4)
NO_HIT = 0xFFFF
LATEST_HIT = 0xFFFE
MASK16 = 0xFFFF
MASK64 = (1 << 64) - 1

TARGET_CONTROL = 0
TARGET_CALIBRATION = 1
TARGET_GRID = 2

REGISTER_SEARCH = 0
REGISTER_WAVEFORM = 1
REGISTER_TABLES = 2


class ModelError(Exception):
    pass


def clamp(value, low, high):
    return min(high, max(low, value))


def to_signed16(value):
    return value - 0x10000 if value & 0x8000 else value


# PMT records

def pmt_record(charge, hits=(NO_HIT, NO_HIT, NO_HIT)):
    hits = list(hits) + [NO_HIT] * (3 - len(hits))
    word = charge & MASK16
    for index, hit in enumerate(hits):
        word |= (hit & MASK16) << (16 + 16 * index)
    return word


def unpack_record(record):
    charge = record & MASK16
    hits = [(record >> (16 + 16 * index)) & MASK16 for index in range(3)]
    return charge, hits


# Calibration words

@dataclass(frozen=True)
class Calibration:
    pedestal: int
    gain: int
    offset: int
    x: int
    y: int
    z: int


def calibration_word(pedestal, gain, offset, x, y, z):
    return ((pedestal & MASK16)
            | (gain & MASK16) << 16
            | (offset & MASK16) << 32
            | (x & 0x3F) << 48
            | (y & 0x3F) << 54
            | (z & 0xF) << 60)


def unpack_calibration(word):
    return Calibration(
        pedestal=word & MASK16,
        gain=(word >> 16) & MASK16,
        offset=to_signed16((word >> 32) & MASK16),
        x=(word >> 48) & 0x3F,
        y=(word >> 54) & 0x3F,
        z=(word >> 60) & 0xF)


# Grid table layout

def lane_of(x, y, z):
    return 4 * (x % 2) + 2 * (y % 2) + (z % 2)


def point_index(x, y, z):
    return 8 * (x // 2) + 2 * (y // 2) + (z // 2)


def grid_location(x, y, z, pmt):
    return lane_of(x, y, z), 32 * point_index(x, y, z) + pmt // 4


def point_code(point):
    x, y, z = point
    return 32 * x + 4 * y + z


def grid_points():
    return [(x, y, z)
            for x in range(GRID_SIZE[0])
            for y in range(GRID_SIZE[1])
            for z in range(GRID_SIZE[2])]


def grid_entry(tof, acceptance):
    if not 0 <= tof < 1024 or not 0 <= acceptance < 64:
        raise ValueError(f"grid entry out of range: tof {tof}, acceptance {acceptance}")
    return tof | acceptance << 10


def grid_word(entries):
    word = 0
    for slot, entry in enumerate(entries):
        word |= (entry & MASK16) << (16 * slot)
    return word


def grid_tables(tof, acceptance):
    """Pack per-point tables, indexed [point][pmt], into eight lanes of 1024 words."""
    lanes = [[0] * GRID_WORDS for _ in range(LANE_COUNT)]
    for point in grid_points():
        for group in range(PMT_COUNT // 4):
            entries = [grid_entry(tof[point][4 * group + slot], acceptance[point][4 * group + slot])
                       for slot in range(4)]
            lane, address = grid_location(*point, 4 * group)
            lanes[lane][address] = grid_word(entries)
    return lanes


# Hit-bus beats

@dataclass(frozen=True)
class Beat:
    data: int
    last: bool = False
    config: bool = False
    idle: int = 0

    def line(self):
        if not 0 <= self.idle < 64:
            raise ValueError(f"idle count {self.idle} does not fit in 6 bits")
        value = self.data | int(self.last) << 128 | int(self.config) << 129 | self.idle << 130
        return f"{value:034x}"


def config_beat(target, address, word, idle=0, last=False):
    data = (word & MASK64) | (address & MASK16) << 64 | (target & 0xF) << 80
    return Beat(data, last=last, config=True, idle=idle)


def control_beat(register, value, idle=0):
    return config_beat(TARGET_CONTROL, register, value, idle)


def search_value(max_passes, early_stop):
    return (max_passes & 7) | (early_stop & 1) << 3


def calibration_beat(pmt, word, idle=0):
    return config_beat(TARGET_CALIBRATION, pmt, word, idle)


def grid_beat(lane, address, word, idle=0):
    return config_beat(TARGET_GRID, lane << 10 | address, word, idle)


def event_beats(records, idle=0):
    if len(records) != PMT_COUNT:
        raise ValueError("an event needs 128 records")
    beats = []
    for number in range(EVENT_BEATS):
        data = records[2 * number] | records[2 * number + 1] << 64
        beats.append(Beat(data, last=number == EVENT_BEATS - 1, idle=idle if number == 0 else 0))
    return beats


def table_load_beats(calibration_words, grid_lanes):
    beats = [calibration_beat(pmt, word) for pmt, word in enumerate(calibration_words)]
    for lane in range(LANE_COUNT):
        for address in range(GRID_WORDS):
            beats.append(grid_beat(lane, address, grid_lanes[lane][address]))
    beats.append(control_beat(REGISTER_TABLES, 1))
    return beats


# Result word

def pack_result(point, energy, ratio, event_time, tag):
    return (point_code(point)
            | (energy & MASK16) << 8
            | (ratio & MASK16) << 24
            | (event_time & MASK16) << 40
            | (tag & 0xFF) << 56)


def unpack_result(word):
    code = word & 0xFF
    return {
        "point": (code >> 5, (code >> 2) & 7, code & 3),
        "energy": (word >> 8) & MASK16,
        "ratio": (word >> 24) & MASK16,
        "event_time": (word >> 40) & MASK16,
        "tag": (word >> 56) & 0xFF,
    }


# Reconstruction records

@dataclass
class Control:
    max_passes: int = 6
    early_stop: int = 1
    tail_start: int = 8
    tables_valid: int = 0

    def copy(self):
        return Control(self.max_passes, self.early_stop, self.tail_start, self.tables_valid)


@dataclass
class CorrectedPmt:
    charge: int
    hits: list
    first: int


@dataclass
class SearchPass:
    origin: tuple
    candidates: list
    event_times: list
    scores: list
    lane: int

    @property
    def winner(self):
        return self.candidates[self.lane]


@dataclass
class Reconstruction:
    pmts: list
    charge_sum: int
    centroid: tuple
    earliest: int
    earliest_time: int
    passes: list
    lane: int
    point: tuple
    event_time: int
    bins: list
    total: int
    tail: int
    ratio: int
    acceptance_sum: int
    energy: int
    tag: int
    word: int


@dataclass
class EventLog:
    outcome: str
    tag: int = None
    control: Control = None
    reconstruction: Reconstruction = None

    @property
    def pass_count(self):
        return len(self.reconstruction.passes) if self.reconstruction else 0


# Block model

class ReconstructorModel:

    def __init__(self, waveform_bins=WAVEFORM_BINS):
        self.waveform_bins = waveform_bins
        self.reset()

    def reset(self):
        self.control = Control()
        self.calibration = [None] * PMT_COUNT
        self.grid = [[None] * GRID_WORDS for _ in range(LANE_COUNT)]
        self.drop_count = 0
        self.tag = 0
        self.results = []
        self.events = []
        self.records = []
        self.event_control = None
        self.discarding = False

    # Hit bus

    def feed(self, beats):
        for beat in beats:
            self.push(beat.data, beat.last, beat.config)
        return self.results

    def push(self, data, last=False, config=False):
        if config:
            self.take_config(data)
        elif self.discarding:
            if last:
                self.discarding = False
        else:
            self.take_event_beat(data, last)

    def take_config(self, data):
        if self.records:
            self.drop("interrupted")
        self.discarding = False
        target = (data >> 80) & 0xF
        address = (data >> 64) & MASK16
        word = data & MASK64
        if target == TARGET_CONTROL:
            self.write_control(address, word)
        elif target == TARGET_CALIBRATION:
            self.calibration[address & 0x7F] = word
        elif target == TARGET_GRID:
            self.grid[(address >> 10) & 7][address & 0x3FF] = word

    def write_control(self, register, word):
        if register == REGISTER_SEARCH:
            self.control.max_passes = word & 7
            self.control.early_stop = (word >> 3) & 1
        elif register == REGISTER_WAVEFORM:
            self.control.tail_start = word & 0x7F
        elif register == REGISTER_TABLES:
            self.control.tables_valid = word & 1

    def take_event_beat(self, data, last):
        if not self.records:
            self.event_control = self.control.copy()
        self.records.append(data & MASK64)
        self.records.append(data >> 64 & MASK64)
        number = len(self.records) // 2 - 1
        if last and number < EVENT_BEATS - 1:
            self.drop("early")
        elif number == EVENT_BEATS - 1 and not last:
            self.drop("late")
            self.discarding = True
        elif number == EVENT_BEATS - 1:
            self.finish_event()

    def drop(self, outcome, tag=None):
        self.drop_count = min(MASK16, self.drop_count + 1)
        self.events.append(EventLog(outcome, tag, self.event_control))
        self.records = []

    def finish_event(self):
        tag = self.tag
        self.tag = (self.tag + 1) & 0xFF
        if not self.event_control.tables_valid:
            self.drop("tables_invalid", tag)
            return
        reconstruction = self.reconstruct(self.records, self.event_control, tag)
        self.results.append(reconstruction.word)
        self.events.append(EventLog("result", tag, self.event_control, reconstruction))
        self.records = []

    # Table access

    # Tables are undefined after reset, so a read of a word never written stops the model
    def calibration_of(self, pmt):
        word = self.calibration[pmt]
        if word is None:
            raise ModelError(f"calibration of PMT {pmt} read before it was written")
        return unpack_calibration(word)

    def table_entry(self, point, pmt):
        lane, address = grid_location(*point, pmt)
        word = self.grid[lane][address]
        if word is None:
            raise ModelError(f"grid word {address} of lane {lane} read before it was written")
        entry = (word >> (16 * (pmt % 4))) & MASK16
        return entry & 0x3FF, entry >> 10

    def time_of_flight(self, point, pmt):
        return self.table_entry(point, pmt)[0]

    def acceptance(self, point, pmt):
        return self.table_entry(point, pmt)[1]

    # Calibration

    def calibrate(self, record, calibration):
        charge, hits = unpack_record(record)
        if charge > calibration.pedestal:
            corrected_charge = min(MASK16, ((charge - calibration.pedestal) * calibration.gain) >> 12)
        else:
            corrected_charge = 0
        corrected_hits = [NO_HIT if hit == NO_HIT else clamp(hit - calibration.offset, 0, LATEST_HIT)
                          for hit in hits]
        return CorrectedPmt(corrected_charge, corrected_hits, min(corrected_hits))

    # Coarse vertex

    def centroid(self, pmts):
        charge_sum = sum(pmt.charge for pmt in pmts)
        if charge_sum == 0:
            return charge_sum, (16, 16, 6)
        positions = [self.calibration_of(number) for number in range(PMT_COUNT)]
        cx = sum(pmt.charge * position.x for pmt, position in zip(pmts, positions)) // charge_sum
        cy = sum(pmt.charge * position.y for pmt, position in zip(pmts, positions)) // charge_sum
        cz = sum(pmt.charge * position.z for pmt, position in zip(pmts, positions)) // charge_sum
        return charge_sum, (cx, cy, cz)

    @staticmethod
    def first_origin(centroid):
        cx, cy, cz = centroid
        return (min(6, max(0, cx - 2) // 4),
                min(6, max(0, cy - 2) // 4),
                min(2, max(0, cz - 2) // 4))

    # Grid search

    @staticmethod
    def candidate(origin, lane):
        ox, oy, oz = origin
        return (ox + (((lane >> 2) & 1) ^ (ox & 1)),
                oy + (((lane >> 1) & 1) ^ (oy & 1)),
                oz + ((lane & 1) ^ (oz & 1)))

    @staticmethod
    def residual_cost(residual):
        residual = clamp(residual, -16, 47)
        if residual >= 0:
            return residual
        return min(255, 4 * residual * residual)

    def lane_event_time(self, point, earliest, earliest_time):
        flight = self.time_of_flight(point, earliest)
        return earliest_time - flight if earliest_time >= flight else 0

    # Take the event times of a whole pass in one call, so that a case generator can swap the rule
    def pass_event_times(self, candidates, pmts, earliest, earliest_time, passes):
        return [self.lane_event_time(point, earliest, earliest_time) for point in candidates]

    def lane_score(self, point, pmts, event_time):
        score = 0
        for number, pmt in enumerate(pmts):
            flight, acceptance = self.table_entry(point, number)
            if pmt.first == NO_HIT:
                score += acceptance
            else:
                score += self.residual_cost(pmt.first - flight - event_time)
        return score

    @staticmethod
    def select_lane(scores):
        return min(range(LANE_COUNT), key=lambda lane: (scores[lane], lane))

    @staticmethod
    def next_origin(origin, winner):
        limits = (6, 6, 2)
        return tuple(clamp(start + 1 if won == start + 1 else start - 1, 0, limit)
                     for start, won, limit in zip(origin, winner, limits))

    def search(self, pmts, origin, earliest, earliest_time, control):
        pass_limit = clamp(control.max_passes, 1, 6)
        passes = []
        while True:
            candidates = [self.candidate(origin, lane) for lane in range(LANE_COUNT)]
            event_times = self.pass_event_times(candidates, pmts, earliest, earliest_time, passes)
            scores = [self.lane_score(point, pmts, event_time)
                      for point, event_time in zip(candidates, event_times)]
            current = SearchPass(origin, candidates, event_times, scores, self.select_lane(scores))
            repeated = bool(passes) and passes[-1].winner == current.winner
            passes.append(current)
            if len(passes) == pass_limit or (control.early_stop and repeated):
                return passes
            origin = self.next_origin(origin, current.winner)

    # Waveform and division

    def waveform(self, pmts, point, event_time):
        bins = [0] * self.waveform_bins
        for number, pmt in enumerate(pmts):
            flight = self.time_of_flight(point, number)
            for hit in pmt.hits:
                if hit == NO_HIT:
                    continue
                delay = hit - flight - event_time
                if delay >= 0 and delay // BIN_WIDTH < self.waveform_bins:
                    bins[delay // BIN_WIDTH] += 1
        return bins

    @staticmethod
    def tail_ratio(tail, total):
        if total == 0:
            return 0
        return min(MASK16, (tail << 16) // total)

    @staticmethod
    def energy(charge_sum, acceptance_sum):
        if acceptance_sum == 0:
            return MASK16
        return min(MASK16, (charge_sum << 4) // acceptance_sum)

    # Whole event

    def reconstruct(self, records, control, tag=0):
        pmts = [self.calibrate(record, self.calibration_of(number))
                for number, record in enumerate(records)]
        earliest = min(range(PMT_COUNT), key=lambda number: (pmts[number].first, number))
        earliest_time = pmts[earliest].first
        charge_sum, centroid = self.centroid(pmts)
        passes = self.search(pmts, self.first_origin(centroid), earliest, earliest_time, control)

        last = passes[-1]
        point = last.winner
        event_time = last.event_times[last.lane]
        bins = self.waveform(pmts, point, event_time)
        total = sum(bins)
        tail = sum(bins[control.tail_start:])
        ratio = self.tail_ratio(tail, total)
        acceptance_sum = sum(self.acceptance(point, number) for number in range(PMT_COUNT))
        energy = self.energy(charge_sum, acceptance_sum)
        word = pack_result(point, energy, ratio, event_time, tag)
        return Reconstruction(pmts, charge_sum, centroid, earliest, earliest_time, passes,
                              last.lane, point, event_time, bins, total, tail, ratio,
                              acceptance_sum, energy, tag, word)


def run_beats(beats, model_class=ReconstructorModel, **options):
    model = model_class(**options)
    model.feed(beats)
    return model


# Physical detector

@dataclass
class Pmt:
    position: tuple
    normal: tuple
    pedestal: int
    gain: float
    offset: int


class Detector:
    """One ton of liquid scintillator in a box of 8 x 8 x 4 grid steps with 128 PMTs on its walls."""

    MASS_T = 1.0
    DENSITY_T_M3 = 0.86
    LIGHT_SPEED_CM_NS = 20.0
    PMT_RADIUS_CM = 6.35
    ATTENUATION_CM = 600.0
    PHOTOELECTRONS_PER_MEV = 2200.0
    ACCEPTANCE_SCALE = 10000.0
    SINGLE_PE_ADC = 24.0
    TRANSIT_SPREAD_NS = 0.3
    FAST_DECAY_NS = 2.0
    SLOW_DECAY_NS = 40.0
    DEAD_TIME_NS = 8.0
    WINDOW_UNITS = 2400

    def __init__(self, rng):
        volume_cm3 = self.MASS_T / self.DENSITY_T_M3 * 1e6
        self.step_cm = (volume_cm3 / (GRID_SIZE[0] * GRID_SIZE[1] * GRID_SIZE[2])) ** (1 / 3)
        self.size_cm = tuple(count * self.step_cm for count in GRID_SIZE)
        self.pmts = [Pmt(position, normal,
                         pedestal=rng.randint(180, 260),
                         gain=rng.uniform(0.85, 1.15),
                         offset=rng.randint(-12, 12))
                     for position, normal in self.pmt_layout()]
        self.tof = {}
        self.acceptance = {}
        for point in grid_points():
            where = self.point_position(point)
            self.tof[point] = [self.flight_units(where, pmt) for pmt in self.pmts]
            self.acceptance[point] = [clamp(round(self.ACCEPTANCE_SCALE * self.light_share(where, pmt)), 0, 63)
                                      for pmt in self.pmts]

    def pmt_layout(self):
        # Pair every PMT with its mirror through the center, so PMTs 2b and 2b+1 see opposite
        # sides, and scatter the pairs over the walls so that neighbouring beats differ too
        step = self.step_cm
        width, depth, height = self.size_cm
        base = []
        for i in range(8):
            for j in range(4):
                base.append(((i + 0.5) * step, (2 * j + 1) * step, 0.0))
        for along in range(8):
            for level in range(2):
                base.append((0.0, (along + 0.5) * step, (2 * level + 1) * step))
        for along in range(8):
            for level in range(2):
                base.append(((along + 0.5) * step, 0.0, (2 * level + 1) * step))
        layout = []
        for index in range(len(base)):
            position = base[(37 * index) % len(base)]
            mirror = (width - position[0], depth - position[1], height - position[2])
            layout.append((position, self.inward_normal(position)))
            layout.append((mirror, self.inward_normal(mirror)))
        return layout

    def inward_normal(self, position):
        for axis in range(3):
            if position[axis] == 0.0:
                return tuple(1.0 if index == axis else 0.0 for index in range(3))
            if abs(position[axis] - self.size_cm[axis]) < 1e-9:
                return tuple(-1.0 if index == axis else 0.0 for index in range(3))
        raise ValueError("PMT is not on a wall")

    def point_position(self, point):
        return tuple((index + 0.5) * self.step_cm for index in point)

    def quarter_steps(self, position):
        # Grid point n sits at 4n quarter steps, so PMTs on the low walls clip to 0
        return tuple(clamp(round(4 * (coordinate / self.step_cm - 0.5)), 0, limit)
                     for coordinate, limit in zip(position, (63, 63, 15)))

    @staticmethod
    def distance(first, second):
        return math.dist(first, second)

    def flight_units(self, where, pmt):
        return round(self.distance(where, pmt.position) / self.LIGHT_SPEED_CM_NS * 4)

    def light_share(self, where, pmt):
        offset = [target - source for target, source in zip(pmt.position, where)]
        distance = math.hypot(*offset)
        cosine = max(0.0, -sum(a * b for a, b in zip(offset, pmt.normal)) / distance)
        disk = 0.5 * (1 - distance / math.hypot(distance, self.PMT_RADIUS_CM))
        return disk * cosine * math.exp(-distance / self.ATTENUATION_CM)

    # Tables

    def calibration_words(self):
        words = []
        for pmt in self.pmts:
            x, y, z = self.quarter_steps(pmt.position)
            words.append(calibration_word(pmt.pedestal, round(4096 / pmt.gain), pmt.offset, x, y, z))
        return words

    def grid_lanes(self):
        return grid_tables(self.tof, self.acceptance)

    # Events

    def event_records(self, rng, vertex, energy_mev, start_units, slow_fraction=0.25, three_hits=False):
        """Raw PMT records of one event at vertex (in grid steps) starting start_units into the window."""
        where = tuple((coordinate + 0.5) * self.step_cm for coordinate in vertex)
        records = []
        for pmt in self.pmts:
            mean = energy_mev * self.PHOTOELECTRONS_PER_MEV * self.light_share(where, pmt)
            photoelectrons = poisson(rng, mean)
            flight_ns = self.distance(where, pmt.position) / self.LIGHT_SPEED_CM_NS
            arrivals = sorted(flight_ns + self.emission_delay_ns(rng, slow_fraction) for _ in range(photoelectrons))
            hits = self.discriminator_hits(arrivals, start_units)
            if three_hits:
                hits = self.fill_hits(rng, hits)
            raw_hits = [clamp(hit + pmt.offset, 0, LATEST_HIT) for hit in hits]
            rng.shuffle(raw_hits)
            charge = pmt.pedestal + rng.gauss(0.0, 2.0)
            charge += photoelectrons * self.SINGLE_PE_ADC * pmt.gain * rng.gauss(1.0, 0.3 / math.sqrt(max(1, photoelectrons)))
            records.append(pmt_record(clamp(round(charge), 0, MASK16), raw_hits))
        return records

    def emission_delay_ns(self, rng, slow_fraction):
        decay = self.SLOW_DECAY_NS if rng.random() < slow_fraction else self.FAST_DECAY_NS
        return rng.expovariate(1.0 / decay) + rng.gauss(0.0, self.TRANSIT_SPREAD_NS)

    def discriminator_hits(self, arrivals, start_units):
        hits = []
        ready = -math.inf
        for arrival in arrivals:
            if len(hits) == 3:
                break
            if arrival >= ready:
                hits.append(max(0, start_units + round(4 * arrival)))
                ready = arrival + self.DEAD_TIME_NS
        return hits

    def fill_hits(self, rng, hits):
        # Fill missing hits with afterpulses, or dark hits when the PMT saw no light
        hits = list(hits)
        if not hits:
            hits.append(rng.randrange(self.WINDOW_UNITS))
        while len(hits) < 3:
            hits.append(hits[-1] + round(4 * self.DEAD_TIME_NS) + rng.randrange(400))
        return hits


def poisson(rng, mean):
    if mean > 60:
        return max(0, round(rng.gauss(mean, math.sqrt(mean))))
    limit = math.exp(-mean)
    count = 0
    product = rng.random()
    while product > limit:
        count += 1
        product *= rng.random()
    return count
