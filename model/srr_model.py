import math
from collections import namedtuple

HDR_ERR = 1
CW_LEN_ERR = 2
CHAN_LEN_ERR = 4
GRID_LEN_ERR = 8
EVENT_BITS = {
    "HDR_ERR": HDR_ERR,
    "CW_LEN_ERR": CW_LEN_ERR,
    "CHAN_LEN_ERR": CHAN_LEN_ERR,
    "GRID_LEN_ERR": GRID_LEN_ERR,
}

RB_COUNT = 273
SUBCARRIERS = 12 * RB_COUNT
PORTS = 8
RE_COUNT = SUBCARRIERS * PORTS
CHANNEL_BEATS = RB_COUNT
MAX_RB = 270
MAX_USERS = 16
TABLE_WORDS = 2048
FIRST_SEGMENT = 271

BITS_PER_POINT = {0: 1, 1: 2, 2: 4, 3: 6, 4: 8}
SCALE_SQUARE = {0: 2, 1: 2, 2: 10, 3: 42, 4: 170}

# schedule constants: a*sqrt(2)*2^15 rounded up, and 2^17 - 2^9
POINT_BOUND = 26657
SCHEDULE_LIMIT = 130560

WORK_BITS = 18
WORK_MAX = (1 << (WORK_BITS - 1)) - 1
WORK_MIN = -(1 << (WORK_BITS - 1))
UNIT = 1 << 17


def rnd(value, bits):
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


def wrap(value, bits=WORK_BITS):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-32768, min(32767, value))


# sizes and schedule

def factor_exponents(value):
    exponents = []
    for prime in (2, 3, 5):
        count = 0
        while value % prime == 0:
            value //= prime
            count += 1
        exponents.append(count)
    return exponents, value


def is_legal_rb_count(num_rb):
    if num_rb < 1 or num_rb > MAX_RB:
        return False
    return factor_exponents(num_rb)[1] == 1


def rb_counts():
    return [m for m in range(1, MAX_RB + 1) if is_legal_rb_count(m)]


def radices(points):
    (e2, e3, e5), rest = factor_exponents(points)
    if rest != 1:
        raise ValueError("size %d is not 2^a 3^b 5^c" % points)
    return [4] * (e2 // 2) + [2] * (e2 % 2) + [3] * e3 + [5] * e5


Schedule = namedtuple(
    "Schedule",
    "num_rb points radices shifts total_shift gain folded_factor segment_words",
)


def schedule(num_rb, limit=SCHEDULE_LIMIT):
    if not is_legal_rb_count(num_rb):
        raise ValueError("illegal RB count %d" % num_rb)
    points = 12 * num_rb
    stages = radices(points)
    shifts = []
    product = 1
    total = 0
    for radix in stages:
        product *= radix
        stage_total = total
        while product * POINT_BOUND >= limit << stage_total:
            stage_total += 1
        shifts.append(stage_total - total)
        total = stage_total
    gain = total + 1 - (points.bit_length() - 1) // 2
    folded_factor = 2.0 ** (total + 1 - gain) / math.sqrt(points)
    return Schedule(
        num_rb,
        points,
        stages,
        shifts,
        total,
        gain,
        folded_factor,
        points // 8 + 1,
    )


# twiddle table

def round_half_up(value):
    return math.floor(value + 0.5)


def twiddle_word(points, index):
    angle = 2.0 * math.pi * index / points
    cosine = round_half_up(UNIT * math.cos(angle))
    sine = round_half_up(UNIT * math.sin(angle))
    return (cosine << 18) | sine


def twiddle_table(rb_counts, first_segment=FIRST_SEGMENT):
    table = {}
    address = first_segment
    for num_rb in dict.fromkeys(rb_counts):
        if not is_legal_rb_count(num_rb):
            raise ValueError("illegal RB count %d" % num_rb)
        points = 12 * num_rb
        words = points // 8 + 1
        if address + words > TABLE_WORDS:
            raise ValueError("segments exceed the table at M = %d" % num_rb)
        table[num_rb] = address
        for index in range(words):
            table[address + index] = twiddle_word(points, index)
        address += words
    return table


def twiddle_apb_writes(table):
    return [(address, table[address] >> 32, table[address] & 0xFFFFFFFF) for address in sorted(table)]


def table_read(table, address):
    address &= TABLE_WORDS - 1
    if address not in table:
        raise KeyError("twiddle table word %d is not loaded" % address)
    return table[address]


def twiddle_factor(table, base, points, exponent):
    quarter = points // 4
    quadrant = exponent // quarter
    index = exponent - quadrant * quarter
    if 8 * index <= points:
        word = table_read(table, base + index)
        cosine = (word >> 18) & 0x3FFFF
        sine = word & 0x3FFFF
    else:
        word = table_read(table, base + quarter - index)
        sine = (word >> 18) & 0x3FFFF
        cosine = word & 0x3FFFF
    if quadrant == 0:
        cos_theta, sin_theta = cosine, sine
    elif quadrant == 1:
        cos_theta, sin_theta = -sine, cosine
    elif quadrant == 2:
        cos_theta, sin_theta = -cosine, -sine
    else:
        cos_theta, sin_theta = sine, -cosine
    return cos_theta, -sin_theta


# butterfly constants

def omega(radix, exponent):
    angle = 2.0 * math.pi * exponent / radix
    return round_half_up(UNIT * math.cos(angle)), -round_half_up(UNIT * math.sin(angle))


OMEGA = {radix: [omega(radix, e) for e in range(radix)] for radix in (2, 3, 4, 5)}


# symbol mapping

def bit_sign(bit):
    return 1 - 2 * bit


def nested_amplitude(bits):
    if not bits:
        return 1
    return (1 << len(bits)) - bit_sign(bits[0]) * nested_amplitude(bits[1:])


def component_amplitude(bits):
    return bit_sign(bits[0]) * nested_amplitude(bits[1:])


def component_magnitude(scale_square, amplitude):
    return math.floor(amplitude * 32768 / (2 * math.sqrt(scale_square)) + 0.5)


def component_value(scale_square, amplitude):
    magnitude = component_magnitude(scale_square, abs(amplitude))
    return magnitude if amplitude > 0 else -magnitude


def map_points(modulation, bits):
    if modulation not in BITS_PER_POINT:
        raise ValueError("illegal modulation %d" % modulation)
    width = BITS_PER_POINT[modulation]
    scale_square = SCALE_SQUARE[modulation]
    points = []
    for index in range(len(bits) // width):
        group = bits[index * width:(index + 1) * width]
        if modulation == 0:
            value = component_value(scale_square, bit_sign(group[0]))
            points.append((-value, value) if index % 2 else (value, value))
            continue
        in_phase = component_amplitude(group[0::2])
        quadrature = component_amplitude(group[1::2])
        points.append((component_value(scale_square, in_phase), component_value(scale_square, quadrature)))
    return points


# transform precoding dft

def output_positions(stages, points):
    positions = []
    for index in range(points):
        position = 0
        span = points
        rest = index
        for radix in stages:
            span //= radix
            position += (rest % radix) * span
            rest //= radix
        positions.append(position)
    return positions


def dft_fixed(points, num_rb, table=None, monitor=None, limit=SCHEDULE_LIMIT):
    plan = schedule(num_rb, limit)
    size = plan.points
    if len(points) != size:
        raise ValueError("%d points given for N = %d" % (len(points), size))
    if table is None:
        table = twiddle_table([num_rb])
    base = table_read(table, num_rb) & (TABLE_WORDS - 1)

    # input sign extension to 18 bits
    data = [(wrap(i, 16), wrap(q, 16)) for i, q in points]

    twiddles = {}
    previous = 1
    for stage, (radix, shift) in enumerate(zip(plan.radices, plan.shifts)):
        block = size // previous
        span = block // radix
        constants = OMEGA[radix]
        butterfly_shift = 17 + shift
        result = [None] * size
        peak_v = 0
        peak_z = 0
        wraps = 0
        for c in range(previous):
            for q in range(span):
                start = c * block + q
                inputs = [data[start + m * span] for m in range(radix)]
                for k in range(radix):
                    sum_i = 0
                    sum_q = 0
                    for m, (a_i, a_q) in enumerate(inputs):
                        w_i, w_q = constants[(m * k) % radix]
                        sum_i += a_i * w_i - a_q * w_q
                        sum_q += a_i * w_q + a_q * w_i
                    v_i = rnd(sum_i, butterfly_shift)
                    v_q = rnd(sum_q, butterfly_shift)
                    exponent = (q * k * previous) % size
                    if exponent == 0:
                        z_i, z_q = v_i, v_q
                    else:
                        w = twiddles.get(exponent)
                        if w is None:
                            w = twiddle_factor(table, base, size, exponent)
                            twiddles[exponent] = w
                        z_i = rnd(v_i * w[0] - v_q * w[1], 17)
                        z_q = rnd(v_i * w[1] + v_q * w[0], 17)
                    if monitor is not None:
                        peak_v = max(peak_v, abs(v_i), abs(v_q))
                        peak_z = max(peak_z, abs(z_i), abs(z_q))
                        for value in (v_i, v_q, z_i, z_q):
                            if value > WORK_MAX or value < WORK_MIN:
                                wraps += 1
                    result[start + k * span] = (wrap(z_i), wrap(z_q))
        if monitor is not None:
            monitor.append(
                {
                    "stage": stage + 1,
                    "radix": radix,
                    "shift": shift,
                    "peak_v": peak_v,
                    "peak_z": peak_z,
                    "out_of_range": wraps,
                }
            )
        data = result
        previous *= radix

    return [data[position] for position in output_positions(plan.radices, size)]


def dft_float(points):
    import numpy

    values = numpy.array([complex(i, q) for i, q in points])
    return list(numpy.fft.fft(values))


# removal lane

def lane(y, h, x, gain):
    product_i = h[0] * x[0] - h[1] * x[1]
    product_q = h[0] * x[1] + h[1] * x[0]
    bits = 15 - gain
    return sat16(y[0] - rnd(product_i, bits)), sat16(y[1] - rnd(product_q, bits))


# codeword stream

Header = namedtuple("Header", "user first_rb num_rb modulation last_user slot_first")
Descriptor = namedtuple("Descriptor", "first_rb num_rb last_user slot_first gain")
User = namedtuple("User", "first_rb num_rb modulation points")
Symbol = namedtuple("Symbol", "slot_first descriptors users")


def pack_header(first_rb, num_rb, modulation, last_user=False, slot_first=False, user=0, reserved=0):
    fields = ((user, 4, 0), (first_rb, 9, 4), (num_rb, 9, 13), (modulation, 3, 22), (int(last_user), 1, 25), (int(slot_first), 1, 26), (reserved, 37, 27))
    word = 0
    for value, width, position in fields:
        if value < 0 or value >> width:
            raise ValueError("header field %d does not fit %d bits" % (value, width))
        word |= value << position
    return word


def parse_header(word):
    return Header(
        word & 0xF,
        (word >> 4) & 0x1FF,
        (word >> 13) & 0x1FF,
        (word >> 22) & 0x7,
        bool((word >> 25) & 1),
        bool((word >> 26) & 1),
    )


def data_beat_count(num_rb, modulation):
    return -(-12 * num_rb * BITS_PER_POINT[modulation] // 64)


def pack_data_beats(bits):
    beats = []
    for start in range(0, len(bits), 64):
        word = 0
        for offset, bit in enumerate(bits[start:start + 64]):
            word |= (bit & 1) << offset
        beats.append(word)
    return beats


def unpack_data_beats(words):
    return [(word >> offset) & 1 for word in words for offset in range(64)]


def user_beats(header_word, bits):
    words = [header_word] + pack_data_beats(bits)
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


def symbol_beats(users, slot_first=False):
    if not users:
        return user_beats(pack_header(0, 0, 0, True, slot_first), [])
    beats = []
    for index, (first_rb, num_rb, modulation, bits) in enumerate(users):
        header = pack_header(first_rb, num_rb, modulation, index == len(users) - 1, slot_first and index == 0, index & 0xF)
        beats += user_beats(header, bits)
    return beats


def corner_bits(sign_i, sign_q):
    return [0 if sign_i > 0 else 1, 0 if sign_q > 0 else 1] + [1] * 6


def aligned_corner_bits(num_rb, bin_index, quadrature=False):
    # 256-QAM corners that follow the phase of one bin, the worst case of the shift schedule
    points = 12 * num_rb
    bits = []
    for n in range(points):
        angle = 2.0 * math.pi * ((n * bin_index) % points) / points
        cosine = math.cos(angle)
        sine = math.sin(angle)
        if quadrature:
            bits += corner_bits(-1 if sine > 0 else 1, 1 if cosine >= 0 else -1)
        else:
            bits += corner_bits(1 if cosine >= 0 else -1, 1 if sine >= 0 else -1)
    return bits


def random_bits(count, rng):
    return [rng.getrandbits(1) for _ in range(count)]


def rejection_rule(header, accepted_end, accepted_users):
    if header.modulation not in BITS_PER_POINT:
        return 1
    if header.num_rb != 0 and not is_legal_rb_count(header.num_rb):
        return 2
    if header.first_rb + header.num_rb > RB_COUNT:
        return 3
    if header.num_rb != 0 and header.first_rb < accepted_end:
        return 4
    if header.num_rb != 0 and accepted_users >= MAX_USERS:
        return 5
    return 0


CodewordResult = namedtuple("CodewordResult", "symbols events leftover")


def parse_codeword(beats):
    symbols = []
    events = []
    index = 0
    open_symbol = None
    symbol_start = 0
    while index < len(beats):
        if open_symbol is None:
            symbol_start = index
        word, tlast = beats[index]
        index += 1
        header = parse_header(word)
        if open_symbol is None:
            open_symbol = {"slot_first": header.slot_first, "descriptors": [], "users": [], "end": 0, "count": 0, "events": []}
        symbol_index = len(symbols)
        rule = rejection_rule(header, open_symbol["end"], open_symbol["count"])

        if rule:
            open_symbol["events"].append(("HDR_ERR", symbol_index, "header at beat %d breaks rule %d" % (index - 1, rule)))

            # discard through the next tlast
            while not tlast and index < len(beats):
                tlast = beats[index][1]
                index += 1
            if not tlast:
                break
            if header.last_user:
                open_symbol["descriptors"].append(Descriptor(header.first_rb, 0, True, open_symbol["slot_first"], 0))
        else:
            count = data_beat_count(header.num_rb, header.modulation)
            if index + count > len(beats):
                break
            flags = [tlast] + [flag for _, flag in beats[index:index + count]]
            if flags != [False] * count + [True]:
                open_symbol["events"].append(("CW_LEN_ERR", symbol_index, "user header at beat %d" % (index - 1)))
            gain = 0
            if header.num_rb:
                bits = unpack_data_beats([data for data, _ in beats[index:index + count]])
                width = BITS_PER_POINT[header.modulation]
                points = map_points(header.modulation, bits[:12 * header.num_rb * width])
                gain = schedule(header.num_rb).gain
                open_symbol["users"].append(User(header.first_rb, header.num_rb, header.modulation, points))
                open_symbol["end"] = header.first_rb + header.num_rb
                open_symbol["count"] += 1
            index += count
            open_symbol["descriptors"].append(Descriptor(header.first_rb, header.num_rb, header.last_user, open_symbol["slot_first"], gain))

        if header.last_user:
            symbols.append(Symbol(open_symbol["slot_first"], open_symbol["descriptors"], open_symbol["users"]))
            events += open_symbol["events"]
            open_symbol = None

    leftover = 0
    if open_symbol is not None:
        events += open_symbol["events"]
        leftover = len(beats) - symbol_start
    return CodewordResult(symbols, events, leftover)


# port-level packing

def re_word(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def re_parts(word):
    return wrap(word & 0xFFFF, 16), wrap((word >> 16) & 0xFFFF, 16)


def channel_word(ports):
    word = 0
    for port, (i, q) in enumerate(ports):
        word |= re_word(i, q) << (32 * port)
    return word


def channel_parts(word):
    return [re_parts((word >> (32 * port)) & 0xFFFFFFFF) for port in range(PORTS)]


def grid_beat_count(lanes):
    return -(-RE_COUNT // lanes)


def pack_beat(words, lanes):
    if len(words) > lanes:
        raise ValueError("more words than lanes")
    data = 0
    for lane_index, word in enumerate(words):
        data |= (word & 0xFFFFFFFF) << (32 * lane_index)
    return data


def unpack_beat(data, lanes):
    return [(data >> (32 * lane_index)) & 0xFFFFFFFF for lane_index in range(lanes)]


def frame_beats(beats, count, name):
    if len(beats) != count:
        raise ValueError("%s has %d beats, %d expected" % (name, len(beats), count))
    words = []
    flags = []
    for beat in beats:
        if isinstance(beat, tuple):
            words.append(beat[0])
            flags.append(bool(beat[1]))
        else:
            words.append(beat)
            flags.append(len(flags) == count - 1)
    return words, flags != [False] * (count - 1) + [True]


# whole block

BlockResult = namedtuple("BlockResult", "echo status events symbols unused_channel_writes")
SymbolInfo = namedtuple("SymbolInfo", "slot_first channel_write descriptors")


def symbol_x(symbol, table):
    x_values = [None] * SUBCARRIERS
    gains = [0] * SUBCARRIERS
    for user in symbol.users:
        transformed = dft_fixed(user.points, user.num_rb, table)
        gain = schedule(user.num_rb).gain
        start = 12 * user.first_rb
        for index, value in enumerate(transformed):
            x_values[start + index] = value
            gains[start + index] = gain
    return x_values, gains


def run_block(codeword, channel_writes, grid, lanes, table=None):
    if lanes not in (3, 4, 5):
        raise ValueError("LANES must be 3, 4 or 5")
    parsed = parse_codeword(codeword)
    if table is None:
        sizes = [user.num_rb for symbol in parsed.symbols for user in symbol.users]
        table = twiddle_table(sizes)
    if len(grid) < len(parsed.symbols):
        raise ValueError("%d symbols need grid beats, %d given" % (len(parsed.symbols), len(grid)))

    events = []
    echo = []
    infos = []
    channel = None
    write_index = 0
    beat_count = grid_beat_count(lanes)
    for symbol_index, symbol in enumerate(parsed.symbols):
        events += [event for event in parsed.events if event[1] == symbol_index]

        # the first symbol after reset always takes a write
        write_used = None
        if symbol.slot_first or symbol_index == 0:
            if write_index >= len(channel_writes):
                raise ValueError("symbol %d needs a channel write" % symbol_index)
            words, length_error = frame_beats(channel_writes[write_index], CHANNEL_BEATS, "channel write %d" % write_index)
            if length_error:
                events.append(("CHAN_LEN_ERR", symbol_index, "channel write %d" % write_index))
            channel = [channel_parts(word) for word in words]
            write_used = write_index
            write_index += 1
        infos.append(SymbolInfo(symbol.slot_first or symbol_index == 0, write_used, symbol.descriptors))

        grid_words, length_error = frame_beats(grid[symbol_index], beat_count, "grid symbol %d" % symbol_index)
        if length_error:
            events.append(("GRID_LEN_ERR", symbol_index, "grid symbol %d" % symbol_index))

        x_values, gains = symbol_x(symbol, table)
        beats = []
        for beat_index, data in enumerate(grid_words):
            results = []
            for lane_index, word in enumerate(unpack_beat(data, lanes)):
                element = beat_index * lanes + lane_index
                if element >= RE_COUNT:
                    break
                subcarrier = element >> 3
                y = re_parts(word)
                x = x_values[subcarrier]
                if x is None:
                    results.append(re_word(*y))
                    continue
                h = channel[subcarrier // 12][element & 7]
                results.append(re_word(*lane(y, h, x, gains[subcarrier])))
            beats.append((pack_beat(results, lanes), beat_index == beat_count - 1))
        echo.append(beats)

    events += [event for event in parsed.events if event[1] >= len(parsed.symbols)]
    status = 0
    for name, _, _ in events:
        status |= EVENT_BITS[name]
    return BlockResult(echo, status, events, infos, len(channel_writes) - write_index)
