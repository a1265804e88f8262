"""Satellite signals seen by the beams: pilot, code offset, Doppler, noise and pointing error."""
import cmath
import math

import arith

TURN = 1 << 24


class Satellite:
    def __init__(self, candidate, random, t_ref, doppler=(0, 0, 0), delay=(0, 0, 0), chips=None):
        self.candidate = candidate
        self.chips = chips or [random.randrange(4) for _ in range(arith.CHIPS)]
        self.t_ref = t_ref
        self.doppler = doppler
        self.delay = delay

    def pilot_words(self):
        words = []
        for word in range(arith.WORDS_PER_CANDIDATE):
            value = 0
            for position in range(16):
                value |= self.chips[16 * word + position] << (2 * position)
            words.append(value)
        return words

    def rows(self, doppler=None, delay=None):
        f0, f1, f2 = doppler or self.doppler
        g0, g1, g2 = delay or self.delay
        return arith.ephemeris_rows(self.t_ref, f0, f1, f2, g0, g1, g2)

    def truth(self, timestamp):
        return arith.evaluate_ephemeris(self.rows(), timestamp)


class Path:
    """One satellite as received by one beam."""

    def __init__(self, satellite, amplitude, azimuth=0, elevation=0, code_error=0, doppler_error=0, drift=(0, 0)):
        self.satellite = satellite
        self.amplitude = amplitude
        self.azimuth = azimuth
        self.elevation = elevation
        self.drift = drift
        self.code_error = code_error
        self.doppler_error = doppler_error
        self.phase = 0
        self.step = 0
        self.offset = 0


class Scene:
    def __init__(self, random, paths=(), sigma_noise=300.0, delta_noise=150.0, prompt=8):
        self.random = random
        self.paths = list(paths)
        self.sigma_noise = sigma_noise
        self.delta_noise = delta_noise
        self.prompt = prompt
        self.mode = "signal"
        self.frozen = None
        self.tiny = (0, 0, 0)
        self.applied = (0, 0)
        self.tiny_schedule = []
        self.alphas = []

    def freeze_noise(self):
        self.frozen = {}

    def new_frame(self, timestamp, applied, context_candidate, context_delay, pilot):
        self.applied = applied
        if self.mode == "tiny" and self.tiny_schedule:
            self.tiny = self.tiny_schedule.pop(0)
        for path in self.paths:
            path.azimuth += path.drift[0]
            path.elevation += path.drift[1]
            path.phase = (path.phase + 8 * path.step) % TURN
            doppler, delay = path.satellite.truth(timestamp)
            path.step = doppler + path.doppler_error
            path.offset = (arith.code_offset(delay) + self.prompt + path.code_error) % arith.CHIPS
        self.alphas = [((path.azimuth - applied[0]) / 8192.0, (path.elevation - applied[1]) / 8192.0)
                       for path in self.paths]
        self.context = (context_candidate, arith.code_offset(context_delay), pilot)

    def noise(self, segment, k, sigma):
        if self.frozen is not None:
            key = (segment, k, sigma)
            if key not in self.frozen:
                self.frozen[key] = (self.random.gauss(0, sigma), self.random.gauss(0, sigma))
            return self.frozen[key]
        return self.random.gauss(0, sigma), self.random.gauss(0, sigma)

    def sample(self, segment, k):
        if self.mode == "zero":
            return (0, 0), self.quantise(self.noise(segment, k, self.delta_noise)), (0, 0)
        if self.mode == "tiny":
            return self.tiny_sample(segment, k)
        sigma = complex(*self.noise(segment, k, self.sigma_noise))
        azimuth = complex(*self.noise(segment, k + 16, self.delta_noise))
        elevation = complex(*self.noise(segment, k + 32, self.delta_noise))
        for path, (alpha_az, alpha_el) in zip(self.paths, self.alphas):
            index = (16 * segment + k + path.offset) % arith.CHIPS
            chip = 1j ** path.satellite.chips[index]
            turns = (path.phase + segment * path.step + k * path.step / 16.0) / TURN
            value = path.amplitude * chip * cmath.exp(2j * math.pi * turns)
            sigma += value
            azimuth += alpha_az * value
            elevation += alpha_el * value
        return self.quantise(sigma), self.quantise(azimuth), self.quantise(elevation)

    def tiny_sample(self, segment, k):
        """Exact small prompt sums, for the normalisation shifts below four."""
        if segment != 0 or k != 0:
            return (0, 0), (0, 0), (0, 0)
        candidate, offset, pilot = self.context
        code = arith.pilot_chip(pilot, candidate, offset + self.prompt)
        rotation = 1j ** code
        values = [complex(*value) * rotation for value in self.tiny]
        return tuple(self.quantise((value.real, value.imag)) for value in values)

    @staticmethod
    def quantise(value):
        if isinstance(value, complex):
            value = (value.real, value.imag)
        return tuple(max(-2048, min(2047, int(round(part)))) for part in value)
