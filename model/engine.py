"""Cycle model of the engine on core_clk edges."""
import heapq
from dataclasses import dataclass, field

import arith

MASK24 = (1 << 24) - 1
BEAMS = 8
SEGMENTS = 8
CANDIDATES = 32

ID_BASE = 0x4254_0001
CONTROL, POWER_THRESHOLD, RANK_CONFIG, MAX_AGE = 0x004, 0x008, 0x00C, 0x010
PENDING, MEAS_VALID, STATUS = 0x014, 0x018, 0x01C
BEAM_BASE, BEST_BASE = 0x020, 0x060
COUNTERS = {0x040: "short", 0x044: "stray", 0x048: "dropped", 0x04C: "lost"}
EPHEMERIS_BASE, PILOT_BASE, CANDIDATE_BASE, CANDIDATE_END = 0x400, 0x800, 0xC00, 0xD00
WORD = 2

# event order within one edge
SEGMENT_WRITE, MEASURE, RANK_READ, PASS_END, LOOP, STEER, EVALUATE, AHB = range(8)

# margin in core cycles kept between an AHB window and an engine access
MARGIN = 6

# steering words written this many ps around a steer_rst_n pulse may be lost,
# at the rated steer_clk period; a slower steer_clk widens both in proportion
STEER_PERIOD = 3200
STEER_BEFORE = 14000
STEER_AFTER = 14000


class CaseError(Exception):
    """The stimulus leaves an outcome to timing that the model cannot know."""


@dataclass
class Line:
    reset_n: int = 1
    valid: int = 0
    first: int = 0
    index: int = 0
    sigma: tuple = (0, 0)
    azimuth: tuple = (0, 0)
    elevation: tuple = (0, 0)
    timestamp: int = 0

    def encode(self):
        value = self.reset_n << 127 | self.valid << 126 | self.first << 125 | (self.index & 7) << 122
        value |= arith.pack_sample(*self.sigma) << 98
        value |= arith.pack_sample(*self.azimuth) << 74
        value |= arith.pack_sample(*self.elevation) << 50
        return value | (self.timestamp & ((1 << 48) - 1))


@dataclass
class Context:
    ready: int
    candidate: int
    doppler: int
    delay: int
    probe: int
    time: int


@dataclass
class Frame:
    beam: int
    context: Context
    generation: int = 0
    short: bool = False
    readout_hit: bool = False
    start: int = 0
    read: dict = field(default_factory=dict)


@dataclass
class Burst:
    beam: int
    segment: int
    frame: Frame
    start: int
    words: list
    sums: list
    count: int = 0


@dataclass
class Word:
    beam: int
    azimuth: int
    elevation: int
    last_edge: int
    fifo_edge: int
    may_be_lost: bool = False
    cause: str = ""

    def encode(self):
        return (int(self.may_be_lost) << 100 | (self.last_edge & 0xFFFFFFFF) << 64 | self.beam << 32
                | (self.azimuth & 0xFFFF) << 16 | (self.elevation & 0xFFFF))


class Engine:
    def __init__(self, lanes=12):
        self.lanes = lanes
        self.prompt = lanes // 2
        self.words_per_burst = arith.pilot_word_count(lanes)
        self.core_resets = []
        self.steer_resets = []
        self.release_lines = set()

        # memories keep their contents through every reset
        self.pilot = [None] * 256
        self.ephemeris = [None] * 128
        self.configuration = [None] * CANDIDATES
        self.measurement = [None] * CANDIDATES

        self.reset_history = []
        self.events = []
        self.sequence = 0
        self.edge = 0
        self.in_core_reset = False
        self.reset_edges = []
        self.significant = []

        self.words = []
        self.handovers = []
        self.bypasses = []
        self.kept = []
        self.frames_read = []
        self.pass_starts = []
        self.engine_reads = {}
        self.engine_writes = {}
        self.ahb_accesses = []
        self.waits = []

        # steering words lost to steer_rst_n cannot be counted by the model
        self.lost_known = True
        self.bench_count_usable = True
        self.marked_words = 0
        self.latest = {}

        # frame-time steps of timestamp[47:23] up to each line, four at most a line
        self.time_steps = []
        self.line_timestamps = []
        self.measurement_origin = [0] * CANDIDATES

        # pending marks survive core_rst_n and are unknown at power-up
        self.pending = [None] * CANDIDATES
        self.staging = None
        self.latch = None
        self.reset_core()

    # reset

    def reset_core(self):
        self.control = 0
        self.power_threshold = 0x100
        self.rank_config = 0
        self.max_age = 0x10
        self.serving = list(range(BEAMS))
        self.kp = [0] * BEAMS
        self.ki = [0] * BEAMS
        self.counters = {"short": 0, "stray": 0, "dropped": 0, "lost": 0}
        self.status_frames = 0
        self.status_passes = 0
        self.best = [0] * 8
        self.meas_valid = 0
        self.generation = [0] * CANDIDATES
        self.last_request = [None] * BEAMS

        self.segment = [0] * BEAMS
        self.prediction = [Context(0, 0, 0, 0, 0, 0) for _ in range(BEAMS)]
        self.frame = [None] * BEAMS
        self.phase = [0] * BEAMS
        self.integrator = [[0, 0] for _ in range(BEAMS)]
        self.store = [[None] * SEGMENTS for _ in range(BEAMS)]
        self.open = None
        self.last_read = None
        self.readouts = []
        self.ephemeris_free = 0
        self.queued = None
        self.measurements = 0
        self.lost_known = True
        self.counters["lost"] = 0
        if self.marked_words:
            self.bench_count_usable = False
        self.staging = None
        self.latch = None

    def add_core_reset(self, start, end):
        self.core_resets.append((start, end))

    def add_steer_reset(self, start, end, steer_period=STEER_PERIOD):
        before = STEER_BEFORE * steer_period // STEER_PERIOD
        after = STEER_AFTER * steer_period // STEER_PERIOD
        self.steer_resets.append((start - before, end + after))
        self.log_write(("count", "lost"), (start - before) // 1000, (end + after) // 1000)

    def in_reset(self, edge):
        for line in range(edge - 4, edge - 1):
            if line < 0 or (line < len(self.reset_history) and not self.reset_history[line]):
                return True
        return False

    def enter_reset(self, edge):
        self.reset_edges.append(edge)
        for event in self.events:
            kind = event[1]
            if kind in (MEASURE, PASS_END) and event[0] <= edge + 6:
                raise CaseError(f"core reset at edge {edge} meets {event[4].__name__} at edge {event[0]}")

        # a steering word this close to the reset may or may not be written
        for event in [event for event in self.events if event[1] == LOOP and event[0] <= edge + 6]:
            event[4](*event[3])
        for event in [event for event in self.events if event[1] == STEER and event[0] <= edge + 9]:
            word = event[3][0]
            word.may_be_lost = True
            word.cause = "core"
            self.bench_count_usable = False
            self.steer(word)
        for past_edge, what in self.significant:
            if edge - 3 <= past_edge < edge and what != "steer":
                raise CaseError(f"core reset at edge {edge} follows {what} at edge {past_edge}")
        self.events = [event for event in self.events if event[1] == AHB]
        heapq.heapify(self.events)
        self.reset_core()

    # logs for the determinism check

    def log_read(self, key, low, high=None):
        self.engine_reads.setdefault(key, []).append((low, low if high is None else high))

    def log_write(self, key, low, high=None):
        self.engine_writes.setdefault(key, []).append((low, low if high is None else high))

    def schedule(self, edge, kind, function, *arguments):
        self.sequence += 1
        heapq.heappush(self.events, (edge, kind, self.sequence, arguments, function))

    def run_events(self, edge, ahb_only=False):
        while self.events and self.events[0][0] <= edge:
            event_edge, kind, _, arguments, function = heapq.heappop(self.events)
            if ahb_only and kind != AHB:
                continue
            self.edge = event_edge
            function(*arguments)

    # port

    def preview(self, line):
        """Beam, segment and triple index that the next line would take."""
        history = self.reset_history[-2:] + [line.reset_n]
        if not line.valid or len(history) < 3 or not all(history):
            return None
        if line.first:
            segment = self.segment[line.index]
            if self.open and self.open.beam == line.index:
                segment = (segment + 1) % SEGMENTS
            return line.index, segment, 0
        if self.open:
            return self.open.beam, self.open.segment, self.open.count
        return None

    def step(self, line):
        cycle = len(self.reset_history)
        self.reset_history.append(line.reset_n)
        eighth = line.timestamp >> 23
        step = 0
        if cycle:
            step = min((eighth - self.last_eighth) % (1 << 25), 4)
        self.last_eighth = eighth
        self.line_timestamps.append(line.timestamp)
        self.time_steps.append((self.time_steps[-1] if cycle else 0) + step)
        edge = cycle + 1
        if self.in_reset(edge):
            if not self.in_core_reset:
                self.enter_reset(edge)
            self.in_core_reset = True
            self.run_events(edge, ahb_only=True)
        else:
            self.in_core_reset = False
            self.run_events(edge)
        self.edge = edge
        if line.valid:
            self.check_release(cycle)
            if not self.in_reset(cycle + 2):
                self.frame_triple(line, cycle + 1)

    def check_release(self, cycle):
        if cycle in self.release_lines:
            return
        for start, end in self.core_resets:
            if end - 2 <= cycle <= end + 6:
                raise CaseError(f"triple at line {cycle} next to the core reset of lines {start} to {end}")

    def frame_triple(self, line, port):
        samples = [tuple(arith.symmetric(v) for v in pair) for pair in (line.sigma, line.azimuth, line.elevation)]
        if line.first:
            if self.open:
                self.cut(port)
            self.start_burst(line.index, port, line.timestamp)
            self.accumulate(self.open, samples)
        elif self.open:
            self.accumulate(self.open, samples)
            if self.open.count == 16:
                self.complete(port)
        else:
            self.count("stray", port + 1)

    def count(self, name, edge):
        self.counters[name] = min(self.counters[name] + 1, 0xFFFF)
        self.log_write(("count", name), edge)

    def start_burst(self, beam, port, timestamp):
        segment = self.segment[beam]
        if segment == 0:
            prediction = self.prediction[beam]
            context = Context(prediction.ready, prediction.candidate, prediction.doppler, prediction.delay,
                              prediction.probe, (timestamp >> 10) & 0xFFFF)
            frame = Frame(beam, context, self.generation[prediction.candidate], start=port)
            self.log_read(("gen", prediction.candidate), port + 1)
            self.frame[beam] = frame
            candidate = self.serving[beam]
            probe = (self.control >> (8 + beam)) & 1
            self.log_read(("serving", beam), port + 1)
            self.log_read(("probe", beam), port + 1)
            self.request(port + 2, (beam, candidate, probe, timestamp, port + 1))
        frame = self.frame[beam]
        context = frame.context
        start = (arith.code_offset(context.delay) + 16 * segment) % arith.CHIPS
        addresses = arith.pilot_window(context.candidate, start, self.words_per_burst)
        words = []
        for address in addresses:
            if self.pilot[address] is None:
                raise CaseError(f"burst of beam {beam} at edge {port} reads pilot word {address} never loaded")
            words.append(self.pilot[address])
            self.log_read(("pilot", address), port, port + 8)
        self.open = Burst(beam, segment, frame, start, words, [[0, 0] for _ in range(self.lanes + 2)])

    def accumulate(self, burst, samples):
        k = burst.count
        (s_i, s_q), (az_i, az_q), (el_i, el_q) = samples
        for lane in range(self.lanes):
            code = arith.window_chip(burst.words, burst.start, k + lane)
            i, q = arith.despread(s_i, s_q, code)
            burst.sums[lane][0] += i
            burst.sums[lane][1] += q
        code = arith.window_chip(burst.words, burst.start, k + self.prompt)
        for lane, (i, q) in ((self.lanes, (az_i, az_q)), (self.lanes + 1, (el_i, el_q))):
            i, q = arith.despread(i, q, code)
            burst.sums[lane][0] += i
            burst.sums[lane][1] += q
        for i, q in burst.sums:
            assert -32768 <= i <= 32767 and -32768 <= q <= 32767
        burst.count += 1

    def complete(self, port):
        burst = self.open
        self.open = None
        self.segment[burst.beam] = (burst.segment + 1) % SEGMENTS
        self.schedule(port + 13, SEGMENT_WRITE, self.segment_write, burst, port)

    def cut(self, port):
        burst = self.open
        self.open = None
        burst.frame.short = True
        self.count("short", port + 1)
        self.segment[burst.beam] = (burst.segment + 1) % SEGMENTS
        self.schedule(port + 13, SEGMENT_WRITE, self.segment_write, burst, port)

    # segment store and combine

    def segment_write(self, burst, last_edge):
        write = self.edge
        beam = burst.beam
        for frame in self.readouts:
            if frame.beam == beam and frame.read["W"] < write <= frame.read["W"] + 8:
                frame.readout_hit = True
        self.readouts = [frame for frame in self.readouts if frame.read["W"] + 8 >= write]
        self.store[beam][burst.segment] = [tuple(pair) for pair in burst.sums]
        if burst.segment == SEGMENTS - 1:
            self.read_frame(burst.frame, write, last_edge)

    def read_frame(self, frame, write, last_edge):
        if self.last_read is not None and write - self.last_read < 16:
            self.count("dropped", write)
            return
        self.last_read = write
        self.status_frames = (self.status_frames + 1) & 0xFFFF
        self.log_write(("status_frames",), write)
        beam = frame.beam
        context = frame.context
        step = context.doppler & MASK24
        frame.read = {"W": write, "E": last_edge, "context": context, "phase": self.phase[beam],
                      "step": step, "segments": [self.store[beam][s] for s in range(SEGMENTS)]}
        self.phase[beam] = (self.phase[beam] + SEGMENTS * step) & MASK24
        self.readouts.append(frame)
        self.frames_read.append(frame)
        self.schedule(write + 23, LOOP, self.loop, frame)

    def coherent_sums(self, frame):
        read = frame.read
        sums = [[0, 0] for _ in range(self.lanes + 2)]
        first_half = [0, 0]
        for segment, entry in enumerate(read["segments"]):
            if entry is None:
                raise CaseError(f"frame of beam {frame.beam} reads a segment never written")
            angle = (read["phase"] + segment * read["step"]) & MASK24
            for lane, (i, q) in enumerate(entry):
                i, q = arith.derotate(i, q, angle)
                sums[lane][0] += i
                sums[lane][1] += q
                if lane == self.prompt and segment < 4:
                    first_half[0] += i
                    first_half[1] += q
        for i, q in sums:
            assert -(1 << 19) <= i < (1 << 19) and -(1 << 19) <= q < (1 << 19)
        return [tuple(pair) for pair in sums], tuple(first_half)

    def loop(self, frame):
        write = frame.read["W"]
        beam = frame.beam
        context = frame.read["context"]
        valid = not frame.short and context.ready and not frame.readout_hit
        sums, first_half = self.coherent_sums(frame)
        self.log_read(("threshold",), write + 15, write + 25)
        self.log_read(("gains", beam), write + 15, write + 25)
        power = arith.sigma_power(sums[self.prompt])
        weak = power == 0 or power < self.power_threshold
        held = not valid or context.probe or weak
        corrections = []
        errors = []
        for axis, lane in enumerate((self.lanes, self.lanes + 1)):
            error = 0 if held else arith.monopulse_error(sums[self.prompt], sums[lane])
            errors.append(error)
            self.integrator[beam][axis], correction = arith.loop_filter(
                self.integrator[beam][axis], error, self.kp[beam], self.ki[beam], held)
            corrections.append(correction)
        frame.read.update(valid=valid, weak=weak, held=held, errors=errors, power=power,
                          corrections=corrections, integrators=list(self.integrator[beam]))
        if not context.probe:
            word = Word(beam, corrections[0], corrections[1], frame.read["E"], write + 26)
            self.schedule(write + 26, STEER, self.steer, word)
        if valid:
            frame.read["measurement"] = arith.measure(sums[:self.lanes], first_half, self.prompt)
            self.schedule(write + 40, MEASURE, self.measure, frame)

    def steer(self, word):
        self.significant.append((self.edge, "steer"))
        for first, last in self.steer_resets:
            if first <= word.fifo_edge * 1000 <= last:
                word.may_be_lost = True
                word.cause = "steer"
                self.lost_known = False
        for start, _ in self.core_resets:
            first = start + 2
            if first - 20 <= word.fifo_edge < first:
                word.may_be_lost = True
                word.cause = "core"
                self.bench_count_usable = False
        if word.may_be_lost:
            self.marked_words += 1
        self.words.append(word)
        self.latest[word.beam] = (word.azimuth, word.elevation)

    def measure(self, frame):
        context = frame.read["context"]
        candidate = context.candidate
        self.log_read(("gen", candidate), self.edge)
        if self.generation[candidate] != frame.generation:
            frame.read["discarded"] = True
            return
        sinr, delay_residual, doppler_residual = frame.read["measurement"]
        self.measurement[candidate] = arith.measurement_bits(sinr, delay_residual, doppler_residual, context.time)
        self.measurement_origin[candidate] = frame.start
        self.meas_valid |= 1 << candidate
        self.log_write(("meas", candidate), self.edge)
        self.log_write(("valid", candidate), self.edge)
        self.significant.append((self.edge, "measurement"))
        self.measurements += 1
        if self.measurements == 8:
            self.measurements = 0
            # the frame time registered at the port on the edge before
            self.start_pass(self.edge, (self.line_timestamps[self.edge - 2] >> 10) & 0xFFFF)

    # ranker

    def start_pass(self, edge, now):
        self.pass_starts.append(edge)
        ranking = {"now": now, "best": [], "start": edge}
        for row in range(CANDIDATES):
            self.schedule(edge + 1 + row, RANK_READ, self.rank_read, ranking, row)
        self.schedule(edge + 34, PASS_END, self.pass_end, ranking)
        self.log_read(("rank_config",), edge + 1, edge + 34)
        self.log_read(("max_age",), edge + 1, edge + 34)

    def rank_read(self, ranking, row):
        self.log_read(("config", row), self.edge)
        self.log_read(("valid", row), self.edge)
        if ("meas", row) in self.engine_writes and self.engine_writes[("meas", row)][-1][0] == self.edge:
            self.bypasses.append((self.edge, row))
        if not (self.meas_valid >> row) & 1:
            return
        bits = self.measurement[row]
        sinr = arith.to_signed(bits, 8)
        delay_residual = arith.to_signed(bits >> 8, 8)
        doppler_residual = arith.to_signed(bits >> 16, 16)
        time = (bits >> 32) & 0xFFFF
        age = max(arith.to_signed(ranking["now"] - time, 16), 0)
        # four steps of timestamp[47:23] since segment 0, counted up to the timestamp registered two edges before
        origin = self.measurement_origin[row]
        expired = self.time_steps[self.edge - 3] - self.time_steps[origin - 1] >= 4
        if expired or age > self.max_age:
            self.meas_valid &= ~(1 << row)
            self.log_write(("valid", row), self.edge)
            return
        configuration = self.configuration[row]
        if configuration is None:
            raise CaseError(f"candidate {row} is ranked with no configuration written")
        if not configuration >> 15:
            return
        bias = arith.to_signed(configuration, 15)
        value = arith.score(sinr, delay_residual, doppler_residual, bias,
                            (self.rank_config >> 16) & 0xF, (self.rank_config >> 20) & 0xF)
        arith.insert_ranked(ranking["best"], row, value)

    def pass_end(self, ranking):
        edge = self.edge
        best = ranking["best"]
        self.best = [candidate | 0x80 | (value & 0x3FFFF) << 8 for candidate, value in best]
        self.best += [0] * (8 - len(self.best))
        self.status_passes = (self.status_passes + 1) & 0xFFFF
        self.log_write(("best",), edge)
        self.log_write(("status_passes",), edge)
        self.significant.append((edge, "pass end"))
        hysteresis = self.rank_config & 0xFFFF
        listed = dict(best)
        emitted = 0
        for beam in range(BEAMS):
            self.log_read(("ho", beam), edge)
            self.log_read(("serving", beam), edge)
            self.log_read(("lastreq", beam), edge)
            self.log_read(("probe", beam), edge)
            if not (self.control >> beam) & 1 or (self.control >> (8 + beam)) & 1:
                continue
            serving = self.serving[beam]
            others = {self.serving[other] for other in range(BEAMS) if other != beam}
            choice = next((entry for entry in best if entry[0] not in others), None)
            if choice is None or choice[0] == serving:
                continue
            if serving in listed and not choice[1] > listed[serving] + hysteresis:
                continue
            if self.last_request[beam] == choice[0]:
                continue
            self.last_request[beam] = choice[0]
            self.log_write(("lastreq", beam), edge)
            self.handovers.append((beam, choice[0], edge + 1 + emitted))
            self.significant.append((edge + 1 + emitted, "handover"))
            emitted += 1

    # ephemeris

    def request(self, edge, arguments):
        """Ephemeris request in the cycle before the given edge, which starts an evaluation there if idle."""
        self.start_queued(edge)
        if self.queued and edge == self.ephemeris_free:
            self.queued = None
        if edge < self.ephemeris_free:
            if not self.queued:
                self.schedule(self.ephemeris_free, EVALUATE, self.start_queued, self.ephemeris_free + 1)
            self.queued = (edge, arguments)
            return
        self.start_evaluation(edge, arguments)

    def start_queued(self, edge):
        if self.queued and self.ephemeris_free < edge:
            (request, arguments), self.queued = self.queued, None
            self.waits.append((arguments[0], request, self.ephemeris_free))
            self.start_evaluation(self.ephemeris_free, arguments)

    def start_evaluation(self, edge, arguments):
        self.ephemeris_free = edge + 16
        self.schedule(edge + 15, EVALUATE, self.evaluate, *arguments)

    def evaluate(self, beam, candidate, probe, timestamp, request):
        self.log_read(("pending", candidate), request, self.edge)
        rows = list(range(4 * candidate, 4 * candidate + 4))
        for row in rows:
            self.log_read(("eph", row), request, self.edge)
        if self.pending[candidate] is None:
            raise CaseError(f"beam {beam} evaluates candidate {candidate} whose pending mark is unknown")
        if self.pending[candidate]:
            self.kept.append((self.edge, beam, candidate))
            return
        values = [self.ephemeris[row] for row in rows]
        if None in values:
            raise CaseError(f"beam {beam} evaluates candidate {candidate} whose ephemeris was never loaded")
        doppler, delay = arith.evaluate_ephemeris(values, timestamp)
        self.prediction[beam] = Context(1, candidate, doppler, delay, probe, 0)

    # AHB

    def ahb_log(self, key, op, kind):
        self.ahb_accesses.append((key, op.low, op.high, kind, op))

    def register_read(self, address, op):
        if address == 0x000:
            return ID_BASE | self.lanes << 8
        if address == CONTROL:
            for beam in range(BEAMS):
                self.ahb_log(("probe", beam), op, "r")
            return self.control
        if address == POWER_THRESHOLD:
            return self.power_threshold
        if address == RANK_CONFIG:
            return self.rank_config
        if address == MAX_AGE:
            return self.max_age
        if address == PENDING:
            if None in self.pending:
                if not op.check:
                    return 0
                raise CaseError("PENDING read while some pending marks are unknown")
            return sum(bit << candidate for candidate, bit in enumerate(self.pending))
        if address == MEAS_VALID:
            for candidate in range(CANDIDATES):
                self.ahb_log(("valid", candidate), op, "r")
            return self.meas_valid
        if address == STATUS:
            self.ahb_log(("status_frames",), op, "r")
            self.ahb_log(("status_passes",), op, "r")
            return self.status_passes << 16 | self.status_frames
        if BEAM_BASE <= address < BEAM_BASE + 32:
            beam = (address - BEAM_BASE) // 4
            return self.serving[beam] | self.kp[beam] << 8 | self.ki[beam] << 16
        if address in COUNTERS:
            name = COUNTERS[address]
            self.ahb_log(("count", name), op, "r")
            if name == "lost" and not self.lost_known:
                raise CaseError("STEER_WORDS_LOST read with a value only the bench can know")
            return self.counters[name]
        if BEST_BASE <= address < BEST_BASE + 32:
            self.ahb_log(("best",), op, "r")
            return self.best[(address - BEST_BASE) // 4]
        raise CaseError(f"read of register {address:#05x}")

    def register_write(self, address, data, op):
        if address == CONTROL:
            value = data & 0xFFFF
            for beam in range(BEAMS):
                if (value ^ self.control) >> (8 + beam) & 1:
                    self.ahb_log(("probe", beam), op, "w")
                if (value ^ self.control) >> beam & 1:
                    self.ahb_log(("ho", beam), op, "w")
            self.control = value
        elif address == POWER_THRESHOLD:
            if data != self.power_threshold:
                self.ahb_log(("threshold",), op, "w")
            self.power_threshold = data
        elif address == RANK_CONFIG:
            if data & 0xFFFFFF != self.rank_config:
                self.ahb_log(("rank_config",), op, "w")
            self.rank_config = data & 0xFFFFFF
        elif address == MAX_AGE:
            if data & 0xFFFF != self.max_age:
                self.ahb_log(("max_age",), op, "w")
            self.max_age = data & 0xFFFF
        elif address == MEAS_VALID:
            for candidate in range(CANDIDATES):
                if (data >> candidate) & 1:
                    self.ahb_log(("valid", candidate), op, "w")
                    self.ahb_log(("gen", candidate), op, "w")
                    self.generation[candidate] = (self.generation[candidate] + 1) & 7
            self.meas_valid &= ~data
        elif BEAM_BASE <= address < BEAM_BASE + 32:
            beam = (address - BEAM_BASE) // 4
            serving, kp, ki = data & 0x1F, (data >> 8) & 0xFF, (data >> 16) & 0xFF
            if serving != self.serving[beam]:
                self.ahb_log(("serving", beam), op, "w")
            if (kp, ki) != (self.kp[beam], self.ki[beam]):
                self.ahb_log(("gains", beam), op, "w")
            self.ahb_log(("lastreq", beam), op, "w")
            self.serving[beam], self.kp[beam], self.ki[beam] = serving, kp, ki
            self.last_request[beam] = None
        elif address in COUNTERS:
            name = COUNTERS[address]
            self.ahb_log(("count", name), op, "w")
            self.counters[name] = 0
            if name == "lost":
                self.lost_known = True
                if self.marked_words:
                    self.bench_count_usable = False
        else:
            raise CaseError(f"write of register {address:#05x}")

    def decode_error(self, address, write, hsize=WORD):
        """True when the address phase alone makes the transfer an ERROR."""
        if hsize != WORD or address & 3:
            return True
        if address < 0x400:
            if address >= 0x080 or 0x050 <= address < 0x060:
                return True
            if write and (address in (0x000, PENDING, STATUS) or BEST_BASE <= address < BEST_BASE + 32):
                return True
            return False
        if address >= CANDIDATE_END:
            return True
        if CANDIDATE_BASE <= address < CANDIDATE_END and write and not address & 4:
            return True
        return False

    def ahb_execute(self, op):
        """Carry out an OKAY transfer and return its read data."""
        address, data = op.address, op.data
        if op.write:
            if address < EPHEMERIS_BASE:
                self.register_write(address, data, op)
            elif address < PILOT_BASE:
                row = (address - EPHEMERIS_BASE) >> 3
                if not address & 4:
                    self.staging = data
                    return None
                if self.staging is None:
                    raise CaseError(f"ephemeris row {row} committed with an unknown staging register")
                self.ephemeris[row] = self.staging | data << 32
                self.ahb_log(("eph", row), op, "w")
                candidate = row // 4
                if row % 4 == 0:
                    self.pending[candidate] = 1
                    self.ahb_log(("pending", candidate), op, "w")
                elif row % 4 == 3:
                    self.pending[candidate] = 0
                    self.ahb_log(("pending", candidate), op, "w")
            elif address < CANDIDATE_BASE:
                word = (address - PILOT_BASE) >> 2
                self.pilot[word] = data
                self.ahb_log(("pilot", word), op, "w")
            else:
                candidate = (address - CANDIDATE_BASE) >> 3
                value = data >> 16
                if value != self.configuration[candidate]:
                    self.ahb_log(("config", candidate), op, "w")
                self.configuration[candidate] = value
                self.meas_valid &= ~(1 << candidate)
                self.generation[candidate] = (self.generation[candidate] + 1) & 7
                self.ahb_log(("valid", candidate), op, "w")
                self.ahb_log(("gen", candidate), op, "w")
            return None
        if address < EPHEMERIS_BASE:
            return self.register_read(address, op)
        if address < PILOT_BASE or address >= CANDIDATE_BASE:
            if address & 4:
                if self.latch is None:
                    raise CaseError(f"high word at {address:#05x} read with an unknown read latch")
                return self.latch
            if address < PILOT_BASE:
                row = self.ephemeris[(address - EPHEMERIS_BASE) >> 3]
                if row is None:
                    raise CaseError(f"ephemeris read at {address:#05x} of a row never written")
                self.latch = row >> 32
                return row & 0xFFFFFFFF
            candidate = (address - CANDIDATE_BASE) >> 3
            bits, configuration = self.measurement[candidate], self.configuration[candidate]
            if bits is None or configuration is None:
                raise CaseError(f"candidate row {candidate} read before it was measured and configured")
            self.ahb_log(("meas", candidate), op, "r")
            self.latch = configuration << 16 | bits >> 32
            return bits & 0xFFFFFFFF
        word = self.pilot[(address - PILOT_BASE) >> 2]
        if word is None:
            raise CaseError(f"pilot read at {address:#05x} of a word never written")
        return word

    def harmless(self, op):
        """An uncertain write must leave the same state whether or not it is done."""
        address, data = op.address, op.data
        if address < EPHEMERIS_BASE:
            current = {CONTROL: self.control, POWER_THRESHOLD: self.power_threshold,
                       RANK_CONFIG: self.rank_config, MAX_AGE: self.max_age}
            resets = {CONTROL: 0, POWER_THRESHOLD: 0x100, RANK_CONFIG: 0, MAX_AGE: 0x10}
            if address not in current:
                return False
            if op.near_core_reset:
                return data == resets[address]
            return data == current[address]
        if PILOT_BASE <= address < CANDIDATE_BASE:
            return self.pilot[(address - PILOT_BASE) >> 2] == data
        return False

    def ahb_uncertain(self, op):
        if op.write:
            if not self.harmless(op):
                raise CaseError(f"{address_text(op)} may or may not be done and changes the state")
            current = {CONTROL: self.control, POWER_THRESHOLD: self.power_threshold,
                       RANK_CONFIG: self.rank_config, MAX_AGE: self.max_age}
            if not op.near_core_reset or current.get(op.address) == op.data:
                return
            if op.address == CONTROL:
                for beam in range(BEAMS):
                    self.ahb_log(("probe", beam), op, "w")
                    self.ahb_log(("ho", beam), op, "w")
            keys = {POWER_THRESHOLD: ("threshold",), RANK_CONFIG: ("rank_config",), MAX_AGE: ("max_age",)}
            if op.address in keys:
                self.ahb_log(keys[op.address], op, "w")
        elif op.address >= EPHEMERIS_BASE and op.address < PILOT_BASE or op.address >= CANDIDATE_BASE:
            self.latch = None

    def forget_front_end(self):
        self.staging = None
        self.latch = None

    def lost_count_op(self):
        """How a read of STEER_WORDS_LOST can be checked at this point."""
        if self.lost_known:
            return "model"
        if self.bench_count_usable:
            return "bench"
        return "unchecked"

    # determinism check

    def conflicts(self):
        found = []
        for key, low, high, kind, op in self.ahb_accesses:
            intervals = list(self.engine_writes.get(key, ()))
            if kind == "w":
                intervals += self.engine_reads.get(key, ())
            for engine_low, engine_high in intervals:
                if engine_low <= high + MARGIN and low - MARGIN <= engine_high:
                    found.append(f"{kind} {key} by AHB {address_text(op)} in [{low}, {high}] "
                                 f"meets the engine in [{engine_low}, {engine_high}]")
                    break
        return found


def address_text(op):
    return f"{'write' if op.write else 'read'} {op.address:#05x}"
