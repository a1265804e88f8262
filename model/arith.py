"""Arithmetic of the engine, bit for bit."""
from tables import COS, SIN, RECIPROCAL

CHIPS = 128
WORDS_PER_CANDIDATE = 8


def clamp(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def symmetric(value):
    return -2047 if value == -2048 else value


def unpack_sample(word):
    return to_signed(word >> 12, 12), to_signed(word, 12)


def pack_sample(i, q):
    return ((i & 0xFFF) << 12) | (q & 0xFFF)


def leading_one(value):
    return value.bit_length() - 1


def log_metric(value):
    if value == 0:
        return 0
    m = leading_one(value)
    if m >= 3:
        fraction = (value >> (m - 3)) & 7
    else:
        fraction = (value << (3 - m)) & 7
    return 8 * m + fraction


# pilot memory and chip window

def chip_of_word(word, position):
    return (word >> (2 * position)) & 3


def pilot_chip(pilot, candidate, index):
    position = CHIPS * candidate + index % CHIPS
    return chip_of_word(pilot[position // 16], position % 16)


def pilot_word_count(lanes):
    return -(-(30 + lanes) // 16)


def pilot_window(candidate, start, count):
    first = (start % CHIPS) // 16
    return [WORDS_PER_CANDIDATE * candidate + (first + n) % WORDS_PER_CANDIDATE for n in range(count)]


def window_chip(words, start, offset):
    position = start % 16 + offset
    slot = position // 16
    if slot >= len(words):
        raise IndexError(f"chip {offset} from start {start} lies beyond {len(words)} fetched words")
    return chip_of_word(words[slot], position % 16)


def code_offset(delay):
    return (delay >> 8) & 0x7F


def despread(i, q, code):
    if code == 0:
        return i, q
    if code == 1:
        return q, -i
    if code == 2:
        return -i, -q
    return -q, i


# NCO and combine

def derotate(i, q, angle):
    index = (angle >> 16) & 0xFF
    cosine, sine = COS[index], SIN[index]
    return (i * cosine + q * sine) >> 11, (q * cosine - i * sine) >> 11


def measure(lane_sums, first_half, prompt):
    powers = [(i >> 4) ** 2 + (q >> 4) ** 2 for i, q in lane_sums]
    peak = powers.index(max(powers))
    noise = sum(powers) - powers[peak]
    sinr = clamp(log_metric(powers[peak]) - log_metric(noise), -128, 127)
    delay_residual = peak - prompt
    a_i, a_q = first_half
    b_i = lane_sums[prompt][0] - a_i
    b_q = lane_sums[prompt][1] - a_q
    cross = (b_q >> 4) * (a_i >> 4) - (b_i >> 4) * (a_q >> 4)
    doppler_residual = clamp(cross >> 12, -32768, 32767)
    return sinr, delay_residual, doppler_residual


def measurement_bits(sinr, delay_residual, doppler_residual, frame_time):
    return ((sinr & 0xFF) | (delay_residual & 0xFF) << 8
            | (doppler_residual & 0xFFFF) << 16 | (frame_time & 0xFFFF) << 32)


# monopulse and loop filter

def sigma_power(sigma):
    s_i, s_q = sigma[0] >> 4, sigma[1] >> 4
    return s_i * s_i + s_q * s_q


def monopulse_error(sigma, delta):
    s_i, s_q = sigma[0] >> 4, sigma[1] >> 4
    d_i, d_q = delta[0] >> 4, delta[1] >> 4
    power = s_i * s_i + s_q * s_q
    numerator = d_i * s_i + d_q * s_q
    m = leading_one(power)
    index = ((power << (31 - m)) >> 23) & 0xFF
    product = numerator * RECIPROCAL[index]
    if m >= 4:
        scaled = product >> (m - 4)
    else:
        scaled = product << (4 - m)
    return clamp(scaled, -32768, 32767)


def loop_filter(integrator, error, kp, ki, held):
    if held:
        error = 0
    else:
        integrator = clamp(integrator + error * ki, -(1 << 23), (1 << 23) - 1)
    correction = clamp(((error * kp) >> 6) + (integrator >> 8), -32768, 32767)
    return integrator, correction


# ephemeris

def ephemeris_rows(t_ref, f0, f1, f2, g0, g1, g2):
    low = (1 << 24) - 1
    return [
        t_ref & ((1 << 48) - 1),
        (f0 & low) | (f1 & low) << 24,
        (g0 & low) | (g1 & low) << 24,
        (f2 & low) | (g2 & low) << 24,
    ]


def evaluate_ephemeris(rows, timestamp):
    t_ref = rows[0] & ((1 << 48) - 1)
    f0, f1 = to_signed(rows[1], 24), to_signed(rows[1] >> 24, 24)
    g0, g1 = to_signed(rows[2], 24), to_signed(rows[2] >> 24, 24)
    f2, g2 = to_signed(rows[3], 24), to_signed(rows[3] >> 24, 24)
    dt = clamp(to_signed(timestamp - t_ref, 48) >> 10, 0, 65535)
    rail = 1 << 23
    h = (((f2 * dt) >> 16) + f1) * dt >> 16
    doppler = clamp(h + f0, -rail, rail - 1)
    h = (((g2 * dt) >> 16) + g1) * dt >> 16
    delay = clamp(h + g0, -rail, rail - 1)
    return doppler, delay


# ranker

def score(sinr, delay_residual, doppler_residual, bias, doppler_shift, delay_weight):
    return 16 * sinr + bias - (abs(doppler_residual) >> doppler_shift) - delay_weight * abs(delay_residual)


def insert_ranked(best, candidate, value, size=8):
    for position, (_, other) in enumerate(best):
        if other < value:
            best.insert(position, (candidate, value))
            del best[size:]
            return
    if len(best) < size:
        best.append((candidate, value))
