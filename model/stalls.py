import argparse
import collections
import functools
import itertools
import multiprocessing

import hisq_model as model

BUFFER_PLACES = 2
GATHER_WIDTH = 4
GATHER_HALO = 2
GATHER_TO_HOP = 3
HALO_OUT_CYCLES = 2
TRANSITION_CYCLES = 50
VECTOR_PRODUCTS = {"update": 1024 * 18, "direction": 1024 * 6}
LATENCIES = (0, 8, 16, 24, 32, 48)

FeederRun = collections.namedtuple("FeederRun", "beats cycles stalls bank_stalls halo_stalls halo_peak")


# bank functions

def linear_bank(coefficients):
    """bank = a (x >> 1) + b y + c z + d t + e (x & 1), modulo 4."""
    def bank(site):
        x, y, z, t = model.coordinates(site)
        terms = (x >> 1, y, z, t, x & 1)
        return sum(weight * term for weight, term in zip(coefficients, terms)) % 4
    bank.name = "linear:" + ",".join(str(weight) for weight in coefficients)
    return bank


def xor_bank(fields, odd_bits=0):
    """bank = XOR of the two-bit fields (w >> i) & 3 of the word index, and of (x & 1) times odd_bits."""
    def bank(site):
        word = model.word_of_site(site)
        value = odd_bits if site & 1 else 0
        for position in fields:
            value ^= (word >> position) & 3
        return value
    bank.name = "xor:" + ",".join(str(position) for position in fields) + f"/{odd_bits}"
    return bank


@functools.lru_cache(maxsize=None)
def parse_bank(text):
    if text in (None, "spec"):
        return None
    kind, _, arguments = text.partition(":")
    if kind == "linear":
        coefficients = tuple(int(weight) for weight in arguments.split(","))
        if len(coefficients) != 5:
            raise ValueError("linear bank takes five coefficients: x>>1, y, z, t, x&1")
        return linear_bank(coefficients)
    if kind == "xor":
        fields, _, odd_bits = arguments.partition("/")
        return xor_bank(tuple(int(position) for position in fields.split(",") if position),
                        int(odd_bits or 0))
    raise ValueError(f"unknown bank function {text}")


def address_field(bank):
    """Bit position of a two-bit field of w that bank and the other eight bits determine, or None.

    The address is then w with that field removed; position 0 keeps the specified address.
    """
    for position in range(9):
        if all(len({bank(model.site_of_word(word | (value << position), odd)) for value in range(4)}) == 4
               for odd in (0, 1)
               for word in range(model.WORDS) if not (word >> position) & 3):
            return position
    return None


# the feeder

@functools.lru_cache(maxsize=None)
def cached_requests(kind, interior):
    return model.pass_requests(kind, interior=interior)


def feeder_run(kind, latency=None, halo_depth=model.HALO_DEPTH, halo_window=1, gather_window=8,
               halo_first=True, buffer_places=BUFFER_PLACES, bank="spec"):
    """One hop pass under the feeder rule, from the cycle in which the gather starts.

    latency None gives the interior-only lattice, in which every request reads a bank.
    The defaults are the specified rule: halo_out takes its bank ahead of the gather (halo_first),
    and the gather looks at no more than the first gather_window pending requests and passes over a
    request held only by its bank. The other settings model alternatives: halo_window above 1 lets
    halo_out read the oldest of its next halo_window words whose bank is free and send them in
    order; gather_window 1 with halo_first False is the first, strictly in-order rule; bank names the
    bank function (see parse_bank).
    """
    requests = cached_requests(kind, latency is None)
    function = parse_bank(bank)
    if function is not None:
        requests = [request._replace(bank=function(request.neighbor)) for request in requests]
    halo = [request for request in requests if request.off_node]
    beats = model.pass_beats(kind)

    starts = collections.defaultdict(list)
    for index, request in enumerate(requests):
        starts[request.beat].append(index)

    served = [None] * len(requests)
    arrival = [None] * len(halo)
    read = {}
    places = [0] * model.TILES
    head = 0
    sent = 0
    used = 0
    last_handshake = -1
    beat = 0
    cycle = 0
    bank_stalls = 0
    halo_stalls = 0
    halo_peak = 0

    def halo_read(banks):
        for candidate in range(sent, min(len(halo), sent + halo_window, used + halo_depth)):
            if candidate in read:
                continue
            request = halo[candidate]
            key = (request.field, request.bank)
            if key not in banks:
                read[candidate] = cycle
                return key
        return None

    while beat < beats:
        # array advance
        late = [index for index in starts.get(beat, ())
                if served[index] is None or served[index] > cycle - GATHER_TO_HOP]
        if not late:
            for index in starts.get(beat, ()):
                places[requests[index].tile] -= 1
            beat += 1
        elif cycle >= GATHER_TO_HOP:
            if any(requests[index].off_node for index in late):
                halo_stalls += 1
            else:
                bank_stalls += 1
        if cycle > 4 * beats:
            raise RuntimeError(f"feeder makes no progress in the {kind} pass at beat {beat}")

        # halo_out ahead of the gather, bounded by the uses of earlier cycles
        banks = set()
        if halo_first:
            key = halo_read(banks)
            if key is not None:
                banks.add(key)

        # gather
        while head < len(requests) and served[head] is not None:
            head += 1
        tiles = set()
        waiting = set()
        halo_taken = 0
        looked = 0
        for index in range(head, len(requests)):
            if len(tiles) == GATHER_WIDTH:
                break
            if served[index] is not None:
                continue
            request = requests[index]
            looked += 1
            if gather_window > 1 and looked > gather_window:
                break
            if request.tile in tiles or request.tile in waiting or places[request.tile] >= buffer_places:
                break
            if request.off_node:
                ready = arrival[request.halo_index]
                if halo_taken == GATHER_HALO or ready is None or ready > cycle:
                    break
                halo_taken += 1
            else:
                key = (request.field, request.bank)
                if key in banks:
                    if looked >= gather_window:
                        break
                    waiting.add(request.tile)
                    continue
                banks.add(key)
            tiles.add(request.tile)
            places[request.tile] += 1
            served[index] = cycle
        used += halo_taken

        # halo_out on a bank the gather leaves free, words sent in request order
        if not halo_first:
            halo_read(banks)
        while sent in read:
            last_handshake = max(read.pop(sent) + HALO_OUT_CYCLES, last_handshake + 1)
            arrival[sent] = last_handshake + latency
            sent += 1
        halo_peak = max(halo_peak, sent - used)
        cycle += 1

    stalls = cycle - beats - GATHER_TO_HOP
    return FeederRun(beats, cycle, stalls, bank_stalls, halo_stalls, halo_peak)


def iteration_cycles(inner, outer, multipliers=3):
    vector = sum(-(-products // multipliers) for products in VECTOR_PRODUCTS.values())
    return inner.beats + inner.stalls + outer.beats + outer.stalls + vector + 4 * TRANSITION_CYCLES


def table_row(latency, rule):
    inner = feeder_run("inner", latency, **rule)
    outer = feeder_run("outer", latency, **rule)
    return latency, inner, outer, iteration_cycles(inner, outer)


def stall_table(latencies=LATENCIES, jobs=1, **rule):
    cases = [(latency, rule) for latency in (None,) + tuple(latencies)]
    if jobs > 1:
        with multiprocessing.Pool(jobs) as pool:
            return pool.starmap(table_row, cases)
    return [table_row(*case) for case in cases]


def format_table(rows):
    lines = ["lattice      inner stalls (bank, halo)   outer stalls (bank, halo)   halo_out ahead   iteration cycles"]
    for latency, inner, outer, cycles in rows:
        name = "interior" if latency is None else f"L = {latency}"
        peak = max(inner.halo_peak, outer.halo_peak)
        lines.append(f"{name:<11}  {inner.stalls:>6} ({inner.bank_stalls:>4}, {inner.halo_stalls:>4})"
                     f"        {outer.stalls:>6} ({outer.bank_stalls:>4}, {outer.halo_stalls:>4})"
                     f"        {peak:>6}           {cycles:>7}")
    return "\n".join(lines)


# bank search

def bank_candidates():
    for coefficients in itertools.product(range(4), repeat=5):
        if coefficients[:4] != (0, 0, 0, 0):
            yield linear_bank(coefficients)
    for count in range(1, 10):
        for fields in itertools.combinations(range(9), count):
            for odd_bits in range(4):
                yield xor_bank(fields, odd_bits)


def bank_partition(bank):
    """The banks of all sites up to a renaming of the banks of each field, for removing duplicates."""
    result = []
    for odd in (0, 1):
        names = {}
        result.append(tuple(names.setdefault(bank(model.site_of_word(word, odd)), len(names))
                            for word in range(model.WORDS)))
    return tuple(result)


def bank_score(bank, latency, rule):
    interior = [feeder_run(kind, None, bank=bank, **rule).stalls for kind in ("inner", "outer")]
    inner = feeder_run("inner", latency, bank=bank, **rule)
    outer = feeder_run("outer", latency, bank=bank, **rule)
    return bank, interior, (inner.stalls, outer.stalls), iteration_cycles(inner, outer)


def bank_search(latency, jobs, best, rule):
    unique = {}
    for bank in bank_candidates():
        unique.setdefault(bank_partition(bank), bank)
    names = {}
    for bank in unique.values():
        position = address_field(bank)
        if position is not None:
            names[bank.name] = position
    cases = [(name, latency, rule) for name in names]
    with multiprocessing.Pool(jobs) as pool:
        scores = pool.starmap(bank_score, cases)
    scores.sort(key=lambda score: (score[3], sum(score[1]), score[0]))
    lines = [f"{len(names)} distinct bank functions with a two-bit address field",
             "bank function            address field   interior stalls (inner, outer)   "
             f"L = {latency} stalls (inner, outer)   iteration cycles"]
    for name, interior, stalls, cycles in scores[:best]:
        lines.append(f"{name:<24} w >> {names[name]}          {interior[0]:>6} {interior[1]:>6}"
                     f"                  {stalls[0]:>6} {stalls[1]:>6}              {cycles:>7}")
    return "\n".join(lines)


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="stall beats of the hop passes under the feeder rule")
    parser.add_argument("--latency", type=int, nargs="*", default=list(LATENCIES))
    parser.add_argument("--halo-depth", type=int, default=model.HALO_DEPTH)
    parser.add_argument("--halo-window", type=int, default=1)
    parser.add_argument("--gather-window", type=int, default=8)
    parser.add_argument("--halo-first", action=argparse.BooleanOptionalAction, default=True)
    parser.add_argument("--buffer-places", type=int, default=BUFFER_PLACES)
    parser.add_argument("--bank", default="spec",
                        help="spec, linear:a,b,c,d,e for a(x>>1)+by+cz+dt+e(x&1) mod 4, "
                             "or xor:i,j,.../o for the XOR of fields (w>>i)&3 and o(x&1)")
    parser.add_argument("--search-banks", action="store_true")
    parser.add_argument("--best", type=int, default=10)
    parser.add_argument("--jobs", type=int, default=1)
    arguments = parser.parse_args()
    rule = dict(halo_depth=arguments.halo_depth, halo_window=arguments.halo_window,
                gather_window=arguments.gather_window, halo_first=arguments.halo_first,
                buffer_places=arguments.buffer_places)
    if arguments.search_banks:
        print(bank_search(arguments.latency[0], arguments.jobs, arguments.best, rule))
    else:
        bank = parse_bank(arguments.bank)
        if bank is not None:
            print(f"bank {bank.name}, address field w >> {address_field(bank)}")
        print(format_table(stall_table(arguments.latency, arguments.jobs, bank=arguments.bank, **rule)))
