import collections

import numpy as np

EXTENT = (8, 8, 8, 4)
SITES = 2048
WORDS = 1024
TILES = 8
SITES_PER_TILE = 128
HALO_DEPTH = 32

OFFSETS = {
    "inner": (0, 7, 14, 18, 25, 32, 36, 43),
    "outer": (0, 7, 14, 19, 25, 32, 38, 45),
}
SITE_BEATS = {"inner": 48, "outer": 51}
SITE_HOPS = {"inner": 16, "outer": 17}
MASS_HOP = 16

# conjugate and negate of a link hop, by pass and backward
HOP_FORM = {
    ("inner", False): (False, False),
    ("inner", True): (True, True),
    ("outer", False): (False, True),
    ("outer", True): (True, False),
}

MANTISSA_MAX = 32767
MANTISSA_MIN = -32768
EXPONENT_MAX = 127
EXPONENT_MIN = -128
ZERO_OPERAND = -256
ACCUMULATOR_BITS = 40
DOT_MAX = (1 << 95) - 1
DOT_MIN = -(1 << 95)

ZERO_WORD = ((0, 0, 0, 0, 0, 0), EXPONENT_MIN)
ZERO_SCALAR = (0, EXPONENT_MIN)

STATUS_HOP_OVER = 1 << 8
STATUS_HOP_UNDER = 1 << 9
STATUS_VECTOR_OVER = 1 << 10
STATUS_VECTOR_UNDER = 1 << 11
STATUS_DOT_SATURATION = 1 << 12

EVENT_STATUS = {
    "hop_over": STATUS_HOP_OVER,
    "hop_under": STATUS_HOP_UNDER,
    "vector_over": STATUS_VECTOR_OVER,
    "vector_under": STATUS_VECTOR_UNDER,
    "dot_saturation": STATUS_DOT_SATURATION,
}


# lattice

def site_index(x, y, z, t):
    return x + 8 * y + 64 * z + 512 * t


def coordinates(site):
    return (site & 7, (site >> 3) & 7, (site >> 6) & 7, site >> 9)


def site_parity(site):
    return sum(coordinates(site)) & 1


def word_of_site(site):
    return site >> 1


def site_of_word(word, odd):
    y = (word >> 2) & 7
    z = (word >> 5) & 7
    t = word >> 8
    x = 2 * (word & 3) + ((odd + y + z + t) & 1)
    return site_index(x, y, z, t)


def bank_of_word(word):
    y = (word >> 2) & 7
    z = (word >> 5) & 7
    t = word >> 8
    return ((word & 3) + y + z + t) % 4


def address_of_word(word):
    y = (word >> 2) & 7
    z = (word >> 5) & 7
    t = word >> 8
    return 64 * t + 8 * z + y


def word_at(bank, address):
    y = address & 7
    z = (address >> 3) & 7
    t = address >> 6
    return (bank - y - z - t) % 4 + 4 * y + 32 * z + 256 * t


# hops

def hop_direction(hop):
    return (hop >> 1) % 4


def hop_backward(hop):
    return hop & 1 == 1


def hop_distance(hop):
    return 3 if hop >= 8 else 1


def hop_face(hop):
    return 2 * hop_direction(hop) + (1 if hop_backward(hop) else 0)


def shifted_site(site, direction, step):
    position = list(coordinates(site))
    position[direction] += step
    outside = not 0 <= position[direction] < EXTENT[direction]
    position[direction] %= EXTENT[direction]
    return site_index(*position), outside


def hop_neighbor(site, hop):
    step = hop_distance(hop)
    if hop_backward(hop):
        step = -step
    return shifted_site(site, hop_direction(hop), step)


# schedule

def pass_beats(kind):
    return SITES_PER_TILE * SITE_BEATS[kind] + OFFSETS[kind][TILES - 1]


def array_beat(kind, tile, number, hop, column):
    return OFFSETS[kind][tile] + SITE_BEATS[kind] * number + 3 * hop + column


def tile_position(kind, tile, beat):
    local = beat - OFFSETS[kind][tile]
    if local < 0:
        return None
    number = local // SITE_BEATS[kind]
    if number >= SITES_PER_TILE:
        return None
    within = local % SITE_BEATS[kind]
    return number, within // 3, within % 3


def result_odd(kind):
    return 1 if kind == "inner" else 0


Request = collections.namedtuple(
    "Request",
    "beat tile number hop site neighbor field bank off_node halo_index face",
)


def pass_requests(kind, interior=False):
    """Neighbor requests of a hop pass in request order."""
    source = "p" if kind == "inner" else "t"
    entries = []
    for tile in range(TILES):
        for number in range(SITES_PER_TILE):
            site = site_of_word(8 * number + tile, result_odd(kind))
            for hop in range(SITE_HOPS[kind]):
                beat = array_beat(kind, tile, number, hop, 0)
                if hop == MASS_HOP:
                    neighbor, outside, field = site, False, "p"
                else:
                    neighbor, outside = hop_neighbor(site, hop)
                    field = source
                if interior:
                    outside = False
                entries.append((beat, tile, number, hop, site, neighbor, field,
                                bank_of_word(word_of_site(neighbor)), outside))
    entries.sort(key=lambda entry: (entry[0], entry[1]))
    result = []
    halo_count = 0
    for entry in entries:
        outside = entry[8]
        index = halo_count if outside else None
        if outside:
            halo_count += 1
        hop = entry[3]
        face = hop_face(hop) if hop != MASS_HOP else None
        result.append(Request(*entry, index, face))
    return result


def off_node_requests(kind):
    return [request for request in pass_requests(kind) if request.off_node]


# words and scalars

def pack_word(word):
    mantissas, exponent = word
    value = (exponent & 0xFF) << 96
    for component, mantissa in enumerate(mantissas):
        value |= (mantissa & 0xFFFF) << (16 * component)
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unpack_word(value):
    mantissas = tuple(signed(value >> (16 * component), 16) for component in range(6))
    return mantissas, signed(value >> 96, 8)


def word_is_zero(word):
    return not any(word[0])


def pack_scalar(scalar):
    mantissa, exponent = scalar
    return ((exponent & 0xFF) << 16) | (mantissa & 0xFFFF)


def unpack_scalar(value):
    return signed(value, 16), signed(value >> 16, 8)


def word_value(word):
    mantissas, exponent = word
    return [mantissa * 2.0 ** exponent for mantissa in mantissas]


def scalar_value(scalar):
    return scalar[0] * 2.0 ** (scalar[1] - 14)


# halo words

def halo_tag(face, index, field_word=False):
    return ((1 if field_word else 0) << 127) | ((face & 7) << 124) | ((index & 0xFFFFF) << 104)


def halo_out_words(kind, source):
    """halo_out words of a hop pass: the wrapped neighbor's word of the source field, tagged."""
    return [
        halo_tag(request.face, request.halo_index) | pack_word(source[word_of_site(request.neighbor)])
        for request in off_node_requests(kind)
    ]


def field_words(field):
    return [halo_tag(0, word, True) | pack_word(field[word]) for word in range(WORDS)]


# links

def mix(value):
    value &= 0xFFFFFFFF
    value ^= value >> 16
    value = (value * 0x7FEB352D) & 0xFFFFFFFF
    value ^= value >> 15
    value = (value * 0x846CA68B) & 0xFFFFFFFF
    value ^= value >> 16
    return value


def link_entry(seed, mode, site, direction, long_link, row, column, part):
    key = ((((seed * 2048 + site) * 4 + direction) * 2 + long_link) * 9 + 3 * row + column) * 2 + part
    hashed = mix(key & 0xFFFFFFFF)
    if mode == 1 and (hashed >> 16) & 7 == 0:
        return MANTISSA_MIN
    return signed(hashed, 16)


def link_table(seed, mode):
    """Every entry of every link, indexed [site, direction, long, row, column, part]."""
    mask = np.uint64(0xFFFFFFFF)
    shape = (SITES, 4, 2, 3, 3, 2)
    index = np.indices(shape, dtype=np.uint64)
    site, direction, long_link, row, column, part = index
    key = np.full(shape, (seed * 2048) & 0xFFFFFFFF, dtype=np.uint64)
    key = (key + site) & mask
    key = (key * np.uint64(4) + direction) & mask
    key = (key * np.uint64(2) + long_link) & mask
    key = (key * np.uint64(9) + np.uint64(3) * row + column) & mask
    key = (key * np.uint64(2) + part) & mask
    value = key ^ (key >> np.uint64(16))
    value = (value * np.uint64(0x7FEB352D)) & mask
    value ^= value >> np.uint64(15)
    value = (value * np.uint64(0x846CA68B)) & mask
    value ^= value >> np.uint64(16)
    entry = (value & np.uint64(0xFFFF)).astype(np.int64)
    entry = np.where(entry >= 32768, entry - 65536, entry)
    if mode == 1:
        entry = np.where(((value >> np.uint64(16)) & np.uint64(7)) == 0, MANTISSA_MIN, entry)
    return entry


class Links:
    def __init__(self, seed, mode):
        self.seed = seed
        self.mode = mode
        table = link_table(seed, mode).tolist()
        # matrix[long][direction][site][row][column] = (real, imaginary)
        self.matrix = [
            [
                [
                    tuple(tuple(tuple(table[site][direction][long_link][row][column])
                                for column in range(3)) for row in range(3))
                    for site in range(SITES)
                ]
                for direction in range(4)
            ]
            for long_link in range(2)
        ]

    def hop_slots(self, site, hop):
        """The three slots of a hop, slot[column][row] = (real, imaginary), as the stream carries them."""
        direction = hop_direction(hop)
        long_link = 1 if hop >= 8 else 0
        if not hop_backward(hop):
            matrix = self.matrix[long_link][direction][site]
            return tuple(tuple(matrix[row][column] for row in range(3)) for column in range(3))
        source, _ = shifted_site(site, direction, -hop_distance(hop))
        matrix = self.matrix[long_link][direction][source]
        return tuple(tuple(matrix[column][row] for row in range(3)) for column in range(3))

    def slot_entries(self, kind, tile, beat):
        position = tile_position(kind, tile, beat)
        if position is None:
            return None
        number, hop, column = position
        if hop == MASS_HOP:
            return None
        site = site_of_word(8 * number + tile, result_odd(kind))
        return self.hop_slots(site, hop)[column]

    def link_slot(self, kind, tile, beat):
        entries = self.slot_entries(kind, tile, beat)
        if entries is None:
            return 0
        value = 0
        for row, (real, imaginary) in enumerate(entries):
            value |= (real & 0xFFFF) << (32 * row)
            value |= (imaginary & 0xFFFF) << (32 * row + 16)
        return value

    def link_word(self, kind, beat):
        value = 0
        for tile in range(TILES):
            value |= self.link_slot(kind, tile, beat) << (96 * tile)
        return value


def mass_slots(scalar):
    mantissa = scalar[0]
    return tuple(tuple((mantissa, 0) if row == column else (0, 0) for row in range(3)) for column in range(3))


# arithmetic

RenormalizeResult = collections.namedtuple("RenormalizeResult", "word overflow underflow carry")


def operand_exponent(word):
    if word_is_zero(word):
        return ZERO_OPERAND
    return word[1]


def product_exponent(scalar, word):
    if scalar[0] == 0 or word_is_zero(word):
        return ZERO_OPERAND
    return scalar[1] + word[1]


def round_shift(value, count):
    """value / 2^count to the nearest integer, ties to even."""
    if count <= 0:
        return value << -count
    quotient = value >> count
    remainder = value - (quotient << count)
    half = 1 << (count - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def leading_bit(value):
    if value < 0:
        value = ~value
    return value.bit_length() - 1


def renormalize(sums, running):
    if not any(sums):
        return RenormalizeResult(ZERO_WORD, False, False, False)
    shift = max(leading_bit(value) for value in sums) - 14
    carry = False
    if shift <= 0:
        mantissas = [value << -shift for value in sums]
    else:
        mantissas = [round_shift(value, shift) for value in sums]
        if max(mantissas) > MANTISSA_MAX:
            carry = True
            shift += 1
            mantissas = [round_shift(value, shift) for value in sums]
    exponent = running - 14 + shift
    if exponent > EXPONENT_MAX:
        saturated = tuple(
            MANTISSA_MAX if mantissa > 0 else MANTISSA_MIN if mantissa < 0 else 0 for mantissa in mantissas
        )
        return RenormalizeResult((saturated, EXPONENT_MAX), True, False, carry)
    if exponent < EXPONENT_MIN:
        return RenormalizeResult(ZERO_WORD, False, True, carry)
    return RenormalizeResult((tuple(mantissas), exponent), False, False, carry)


def beat_terms(slot, real, imaginary, conjugate, negate):
    """Six terms of one beat: rows 0..2, real then imaginary, each 33 bits (34 when negated)."""
    terms = []
    for link_real, link_imaginary in slot:
        if conjugate:
            term_real = link_real * real + link_imaginary * imaginary
            term_imaginary = link_real * imaginary - link_imaginary * real
        else:
            term_real = link_real * real - link_imaginary * imaginary
            term_imaginary = link_real * imaginary + link_imaginary * real
        if negate:
            term_real = -term_real
            term_imaginary = -term_imaginary
        terms.append(term_real)
        terms.append(term_imaginary)
    return terms


class AlignedSum:
    """Six accumulators with a running exponent, aligned by arithmetic right shifts."""

    def __init__(self):
        self.sums = [0] * 6
        self.running = None
        self.shift = 0

    def start(self, exponent):
        if self.running is None:
            self.running = exponent
        elif exponent > self.running:
            self.sums = [value >> (exponent - self.running) for value in self.sums]
            self.running = exponent
        self.shift = self.running - exponent

    def add(self, terms):
        limit = 1 << (ACCUMULATOR_BITS - 1)
        for component, term in enumerate(terms):
            value = self.sums[component] + (term >> self.shift)
            if not -limit <= value < limit:
                raise ArithmeticError("hop sum leaves 40 bits")
            self.sums[component] = value

    def result(self):
        return renormalize(self.sums, self.running)


def site_sums(hops):
    """Hop sum of one site before renormalization; hops are (slots, word, exponent, conjugate, negate)."""
    total = AlignedSum()
    for slots, word, exponent, conjugate, negate in hops:
        total.start(exponent)
        mantissas = word[0]
        for column in range(3):
            total.add(beat_terms(slots[column], mantissas[2 * column], mantissas[2 * column + 1],
                                 conjugate, negate))
    return total


def tile_site(hops):
    return site_sums(hops).result()


def site_hops(kind, links, site, source, mass=None, own=None):
    hops = []
    for hop in range(MASS_HOP):
        neighbor, _ = hop_neighbor(site, hop)
        word = source[word_of_site(neighbor)]
        conjugate, negate = HOP_FORM[(kind, hop_backward(hop))]
        hops.append((links.hop_slots(site, hop), word, operand_exponent(word), conjugate, negate))
    if kind == "outer":
        hops.append((mass_slots(mass), own, product_exponent(mass, own), False, False))
    return hops


class Events(collections.Counter):
    def status(self):
        value = 0
        for name, bit in EVENT_STATUS.items():
            if self[name]:
                value |= bit
        return value


def hop_pass(kind, links, source, mass=None, own=None):
    """t = D p (inner) or q = 4m^2 p - D t (outer), with the pass's events."""
    events = Events()
    result = []
    for word in range(WORDS):
        site = site_of_word(word, result_odd(kind))
        own_word = own[word] if kind == "outer" else None
        outcome = tile_site(site_hops(kind, links, site, source, mass, own_word))
        events["hop_over"] += outcome.overflow
        events["hop_under"] += outcome.underflow
        events["hop_carry"] += outcome.carry
        result.append(outcome.word)
    return result, events


def vector_site(first, second, scalar, negate):
    """first + scalar * second (or minus), the vector unit's two-term sum."""
    first_exponent = operand_exponent(first)
    second_exponent = product_exponent(scalar, second)
    total = AlignedSum()
    total.start(first_exponent)
    total.add([mantissa << 14 for mantissa in first[0]])
    total.start(second_exponent)
    products = [scalar[0] * mantissa for mantissa in second[0]]
    total.add([-product for product in products] if negate else products)
    return total.result()


def vector_pass(first, second, scalar, negate, events):
    result = []
    for word in range(WORDS):
        outcome = vector_site(first[word], second[word], scalar, negate)
        events["vector_over"] += outcome.overflow
        events["vector_under"] += outcome.underflow
        events["vector_carry"] += outcome.carry
        result.append(outcome.word)
    return result


# dot sums

def dot_term(first, first_exponent, second, second_exponent, point):
    product = first * second
    shift = first_exponent + second_exponent + point
    value = product << shift if shift >= 0 else product >> -shift
    if value > DOT_MAX:
        return DOT_MAX, True
    if value < DOT_MIN:
        return DOT_MIN, True
    return value, False


def dot_terms(first, second, point):
    """Terms of first . second in the order in which they are added: word order, components 0 to 5."""
    terms = []
    saturated = False
    for word in range(WORDS):
        left, right = first[word], second[word]
        for component in range(6):
            value, clipped = dot_term(left[0][component], left[1], right[0][component], right[1], point)
            terms.append(value)
            saturated |= clipped
    return terms, saturated


def saturating_sum(terms):
    total = 0
    saturated = False
    for term in terms:
        total += term
        if total > DOT_MAX:
            total = DOT_MAX
            saturated = True
        elif total < DOT_MIN:
            total = DOT_MIN
            saturated = True
    return total, saturated


def site_totals(terms):
    """The six terms of each site added exactly, in word order."""
    return [sum(terms[start:start + 6]) for start in range(0, len(terms), 6)]


def dot(first, second, point, events=None):
    terms, saturated = dot_terms(first, second, point)
    total, clipped = saturating_sum(site_totals(terms))
    if events is not None:
        events["dot_saturation"] += saturated or clipped
    return total


def dot_order_free(first, second, point):
    """True when every order of adding the terms gives the same saturated sum."""
    terms, _ = dot_terms(first, second, point)
    terms = site_totals(terms)
    positive = [term for term in terms if term > 0]
    negative = [term for term in terms if term < 0]
    return saturating_sum(positive + negative)[0] == saturating_sum(negative + positive)[0]


def ratio_scalar(numerator, denominator):
    """numerator / denominator as a scalar with |M| in 16,384 to 32,767, ties to even."""
    if numerator == 0 or denominator == 0:
        return ZERO_SCALAR
    negative = (numerator < 0) != (denominator < 0)
    top, bottom = abs(numerator), abs(denominator)
    exponent = top.bit_length() - bottom.bit_length()
    if (top << max(0, -exponent)) < (bottom << max(0, exponent)):
        exponent -= 1
    shift = 14 - exponent
    if shift >= 0:
        top <<= shift
    else:
        bottom <<= -shift
    mantissa, remainder = divmod(top, bottom)
    if 2 * remainder > bottom or (2 * remainder == bottom and mantissa & 1):
        mantissa += 1
    if mantissa > MANTISSA_MAX:
        mantissa >>= 1
        exponent += 1
    if exponent > EXPONENT_MAX:
        mantissa, exponent = MANTISSA_MAX, EXPONENT_MAX
    if exponent < EXPONENT_MIN:
        return ZERO_SCALAR
    return (-mantissa if negative else mantissa), exponent


# solve

Solve = collections.namedtuple("Solve", "x r p q t reductions events residuals history")


def solve(links, x, r, p, mass, point, iterations):
    events = Events()
    residual = dot(r, r, point)
    residuals = [residual]
    reductions = []
    history = []
    q = t = None
    for _ in range(iterations):
        t, inner_events = hop_pass("inner", links, p)
        q, outer_events = hop_pass("outer", links, t, mass, p)
        events.update(inner_events)
        events.update(outer_events)
        curvature = dot(p, q, point, events)
        alpha = ratio_scalar(residual, curvature)
        x = vector_pass(x, p, alpha, False, events)
        r = vector_pass(r, q, alpha, True, events)
        next_residual = dot(r, r, point, events)
        beta = ratio_scalar(next_residual, residual)
        history.append((p, q, r))
        p = vector_pass(r, p, beta, False, events)
        reductions += [curvature, alpha, next_residual, beta]
        residual = next_residual
        residuals.append(residual)
    return Solve(x, r, p, q, t, reductions, events, residuals, history)
