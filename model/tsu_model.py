from dataclasses import dataclass, field
from math import ceil
from operator import mul

WINDOW_SAMPLES = 2048
REPLICA_CHIPS = 2048
CHIPS_PER_WORD = 32
PROFILE_LAGS = 512
BEAMS = 4

SIGNATURE = 0xC5A7
PACKET_WRITE = 0x57
PACKET_READ = 0x52


def wrap(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = wrap(value, bits)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def saturate_unsigned(value, bits):
    return min(value, (1 << bits) - 1)


# sample words

def split_sample_word(word):
    parts = []
    for beam in range(BEAMS):
        lane = word >> (32 * beam)
        parts.append((signed(lane, 16), signed(lane >> 16, 16)))
    return parts


def sample_word(parts):
    word = 0
    for beam, (i, q) in enumerate(parts):
        word |= (wrap(q, 16) << 16 | wrap(i, 16)) << (32 * beam)
    return word


# quantizer

def quantize(x, qshift):
    return max(-127, min(127, x >> min(qshift, 8)))


def quantize_sample(sample, qshift):
    return quantize(sample[0], qshift), quantize(sample[1], qshift)


# window layout

def window_location(beam, k):
    word = k // 4
    return 4 * beam + word // 128, word % 128, k % 4


def window_field(quantized):
    return wrap(quantized[1], 8) << 8 | wrap(quantized[0], 8)


def window_image(sample_words, qshift):
    macros = [[0] * 128 for _ in range(4 * BEAMS)]
    for k, word in enumerate(sample_words):
        for beam, sample in enumerate(split_sample_word(word)):
            macro, address, slot = window_location(beam, k)
            macros[macro][address] |= window_field(quantize_sample(sample, qshift)) << (16 * slot)
    return macros


def window_beams(sample_words, qshift):
    beams = []
    for beam in range(BEAMS):
        parts = [quantize_sample(split_sample_word(word)[beam], qshift) for word in sample_words]
        beams.append(([p[0] for p in parts], [p[1] for p in parts]))
    return beams


# replica chips

def chip_from_bits(bits):
    return 1 - 2 * (bits & 1), 1 - 2 * (bits >> 1 & 1)


def chip_bits(chip):
    return (chip[0] < 0) | (chip[1] < 0) << 1


def replica_chip(words, base, n):
    word = words[base + n // CHIPS_PER_WORD]
    return chip_from_bits(word >> (2 * (n % CHIPS_PER_WORD)))


def replica_chips(words, base, count=REPLICA_CHIPS):
    chips = [replica_chip(words, base, n) for n in range(count)]
    return [c[0] for c in chips], [c[1] for c in chips]


def replica_words(chips_i, chips_q):
    words = []
    for start in range(0, len(chips_i), CHIPS_PER_WORD):
        word = 0
        for j in range(CHIPS_PER_WORD):
            word |= chip_bits((chips_i[start + j], chips_q[start + j])) << (2 * j)
        words.append(word)
    return words


def chip_multiply(x, chip):
    return x[0] * chip[0] + x[1] * chip[1], x[1] * chip[0] - x[0] * chip[1]


# correlator

def correlate(beam, chips, lag):
    x_i, x_q = beam[0][lag:], beam[1][lag:]
    c_i, c_q = chips
    part_i = sum(map(mul, x_i, c_i)) + sum(map(mul, x_q, c_q))
    part_q = sum(map(mul, x_q, c_i)) - sum(map(mul, x_i, c_q))
    return part_i, part_q


def power(part_i, part_q):
    return part_i * part_i + part_q * part_q


def scaled_power(value, power_shift):
    return saturate_unsigned(value >> power_shift, 32)


def profile_entry(beams, chips, lag, power_shift):
    total = 0
    for beam in beams:
        total += scaled_power(power(*correlate(beam, chips, lag)), power_shift)
    return saturate_unsigned(total, 32)


def lane_lags(last_lag, lanes):
    groups = ceil((last_lag + 1) / lanes)
    for group in range(groups):
        for lane in range(lanes):
            lag = group * lanes + lane
            yield group, lane, lag, lag > last_lag


def search(beams, chips, last_lag, power_shift, lanes=12, mask=True):
    # with mask off this is the faulty search that writes lags 512 and up into entry lag mod 512
    profile = {}
    peak_lag, peak_power = 0, 0
    for _, _, lag, masked in lane_lags(last_lag, lanes):
        if masked and mask:
            continue
        entry = profile_entry(beams, chips, lag, power_shift)
        profile[lag % PROFILE_LAGS] = entry
        if entry > peak_power:
            peak_lag, peak_power = lag % PROFILE_LAGS, entry
    return profile, peak_lag, peak_power


def peak(entries):
    best = max(entries)
    return entries.index(best), best


# tracker interpolation

def farrow(a, b, c, d, mu):
    k3 = -a + 3 * b - 3 * c + d
    k2 = 3 * a - 6 * b + 3 * c
    k1 = -2 * a - 3 * b + 6 * c - d
    k0 = 6 * b
    h2 = ((k3 * mu) >> 10) + k2
    h1 = ((h2 * mu) >> 10) + k1
    return ((h1 * mu) >> 10) + k0


def interpolate(samples, p, mu):
    a, b, c, d = samples[p - 1], samples[p], samples[p + 1], samples[p + 2]
    return (farrow(a[0], b[0], c[0], d[0], mu), farrow(a[1], b[1], c[1], d[1], mu))


def early_prompt_late(samples, p, mu):
    prompt = interpolate(samples, p, mu)
    if mu >= 512:
        early = interpolate(samples, p, mu - 512)
        late = interpolate(samples, p + 1, mu - 512)
    else:
        early = interpolate(samples, p - 1, mu + 512)
        late = interpolate(samples, p, mu + 512)
    return early, prompt, late


# discriminator and loop filter

def discriminator(early, late, disc_shift):
    return saturate((power(*late) - power(*early)) >> disc_shift, 32)


def prompt_power(prompt, disc_shift):
    return saturate_unsigned(power(*prompt) >> disc_shift, 32)


def loop_filter(integ, disc, kp_shift, ki_shift, ki_enable):
    if ki_enable:
        integ = saturate(integ + (disc << ki_shift), 31)
    rate = saturate(integ + (disc << kp_shift), 31)
    return integ, rate


def nco_step(delay_int, delay_frac, rate):
    total = delay_frac + rate
    return wrap(delay_int + (total >> 40), 10), wrap(total, 40)


def integ_length(value):
    return max(16, min(2048, value))


# range tagger

def tag_fields(delay_int, delay_frac, baseline, range_scale):
    t = delay_int << 8 | delay_frac >> 32
    difference = t - signed(baseline, 32)
    correction = saturate(difference, 23)
    distance = (t * range_scale) >> 8
    return correction, distance, correction != difference


def tag_word(correction, distance, saturated, sequence, valid, beam=0):
    return (wrap(sequence, 8) << 56 | int(valid) << 55 | wrap(correction, 23) << 32 | int(saturated) << 28
            | wrap(beam, 2) << 26 | wrap(distance, 26))


def tag(delay_int, delay_frac, baseline, range_scale, sequence=0, valid=False, beam=0):
    return tag_word(*tag_fields(delay_int, delay_frac, baseline, range_scale), sequence, valid, beam)


# configuration packets

def packet_check(word):
    check = 0
    for byte in range(16):
        if byte != 12:
            check ^= word >> (8 * byte) & 0xFF
    return check


def packet(kind, address, data=0, reserved=0):
    word = SIGNATURE << 112 | kind << 104 | wrap(reserved, 16) << 80 | wrap(address, 16) << 64 | wrap(data, 64)
    return word | packet_check(word) << 96


def write_packet(address, data):
    return packet(PACKET_WRITE, address, data)


def read_packet(address):
    return packet(PACKET_READ, address)


def decode_packet(word):
    # returns None for an idle word and "error" for a packet that is dropped and counted
    if word >> 112 != SIGNATURE:
        return None
    kind = word >> 104 & 0xFF
    if kind not in (PACKET_WRITE, PACKET_READ) or word >> 96 & 0xFF != packet_check(word):
        return "error"
    return kind, word >> 64 & 0xFFFF, wrap(word, 64)


# tracker

@dataclass
class TrackConfig:
    integ_len: int = 1024
    kp_shift: int = 4
    ki_shift: int = 0
    ki_enable: bool = False
    disc_shift: int = 16
    qshift: int = 8
    occasion_at: int = 0
    occasion_period: int = 0
    baseline: int = 0
    range_scale: int = 0x1384
    track_beam: int = 0
    beam_writes: tuple = ()


@dataclass
class Occasion:
    start: int
    beam: int
    early: tuple
    prompt: tuple
    late: tuple
    disc: int
    prompt_power: int
    integ: int
    rate: int
    delay_int: int
    delay_frac: int
    tag: int
    chip_cycles: list = field(repr=False, default_factory=list)


def track(beams, chips, peak_lag, config, occasions, start_sample=0, half_cycles_per_chip=2):
    # this is the one place where the model is not cycle-exact. The NCO steps in every clk_half cycle from the start,
    # samples arrive one per half_cycles_per_chip cycles, and a chip is taken in the first cycle after its last sample
    # (p + 3) has arrived, at most one chip a cycle. The RTL's own chip timing decides the exact delay bits, so its
    # delay and tag are compared with these within a tolerance.
    #
    # beams holds the samples of each beam. TRACK_BEAM is config.track_beam at the start, and config.beam_writes
    # gives (sample count, beam) for each later write. The end of an occasion reads every write before sample p + 3
    # of its last chip, a place inside the window where the interface leaves the reading point free.
    quantized = [[quantize_sample(s, config.qshift) for s in samples] for samples in beams]
    writes = sorted(config.beam_writes)
    beam = config.track_beam
    integ_len = integ_length(config.integ_len)
    delay_int, delay_frac, rate, integ = peak_lag, 0, 0, 0
    cycle = 0
    results = []

    def arrival(sample):
        return ceil((sample - start_sample) * half_cycles_per_chip)

    for k in range(occasions):
        start = config.occasion_at + k * config.occasion_period
        occasion_beam = beam
        samples = quantized[occasion_beam]
        sums = [[0, 0], [0, 0], [0, 0]]
        cycles = []
        for n in range(integ_len):
            while arrival(start + delay_int + n + 3) > cycle:
                delay_int, delay_frac = nco_step(delay_int, delay_frac, rate)
                cycle += 1

            p = start + delay_int + n
            if p < 2 or p + 3 >= len(samples):
                raise IndexError(f"occasion {k} chip {n} needs samples {p - 2} to {p + 3}")
            chip = (chips[0][n], chips[1][n])
            for total, value in zip(sums, early_prompt_late(samples, p, delay_frac >> 30)):
                product = chip_multiply(value, chip)
                total[0] += product[0]
                total[1] += product[1]
            last_int, last_frac = delay_int, delay_frac
            last_sample = p + 3
            cycles.append(cycle)

            delay_int, delay_frac = nco_step(delay_int, delay_frac, rate)
            cycle += 1

        # TRACK_BEAM read at the occasion end, for the next occasion
        while writes and writes[0][0] < last_sample:
            beam = writes.pop(0)[1]

        early, prompt, late = (tuple(s) for s in sums)
        disc = discriminator(early, late, config.disc_shift)
        integ, rate = loop_filter(integ, disc, config.kp_shift, config.ki_shift, config.ki_enable)
        word = tag(last_int, last_frac, config.baseline, config.range_scale, k + 1, True, occasion_beam)
        results.append(Occasion(start, occasion_beam, early, prompt, late, disc,
                                prompt_power(prompt, config.disc_shift), integ, rate, last_int, last_frac, word,
                                cycles))
        if config.occasion_period == 0:
            break
    return results
