import argparse
import collections
import filecmp
import functools
import pathlib
import random
import sys
import tempfile

import numpy as np

import hisq_model as model
import stalls

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
MODERATE_MASS = (25600, 5)
LIGHT_MASS = (17180, -16)

# With a mass mantissa of 1 the mass hop adds the p mantissa itself, and with an exponent of 64 it lies so
# far above the link hops of the same site that they shift out to 0 or -1.
CORNER_MASS = (1, 64)


def random_word(generator, low, high):
    return tuple(generator.randint(-32768, 32767) for _ in range(6)), generator.randint(low, high)


def random_field(generator, low, high, zero_share=0.0):
    field = []
    for _ in range(model.WORDS):
        if generator.random() < zero_share:
            field.append(model.ZERO_WORD)
        else:
            field.append(random_word(generator, low, high))
    return field


def even_word(x, y, z, t):
    site = model.site_index(x, y, z, t)
    assert model.site_parity(site) == 0
    return model.word_of_site(site)


def workload():
    generator = random.Random(101)
    x = random_field(generator, -3, 3)
    r = random_field(generator, -3, 3)
    return dict(seed=101, mode=0, mass=MODERATE_MASS, point=32, iterations=2, latency=24, x=x, r=r, p=r)


def light_mass():
    generator = random.Random(102)
    x = random_field(generator, -122, -118)
    r = random_field(generator, -122, -118)
    return dict(seed=102, mode=0, mass=LIGHT_MASS, point=255, iterations=1, latency=16, x=x, r=r, p=r)


def point_source():
    generator = random.Random(103)
    r = [model.ZERO_WORD] * model.WORDS
    r[even_word(6, 1, 7, 0)] = random_word(generator, -40, -40)
    x = [model.ZERO_WORD] * model.WORDS
    return dict(seed=103, mode=0, mass=MODERATE_MASS, point=100, iterations=1, latency=8, x=x, r=r, p=r)


def wide_exponents():
    generator = random.Random(105)
    x = random_field(generator, -40, 20, 0.1)
    r = random_field(generator, -40, 20, 0.1)
    return dict(seed=105, mode=1, mass=(0, 100), point=0, iterations=1, latency=48, x=x, r=r, p=r)


def carry_mantissa(links, site, exponent, sign):
    """A single-component p word at site whose inner-pass hop sums round with a carry at a neighbor."""
    for component in range(6):
        unit = [0] * 6
        unit[component] = 1
        source = {model.word_of_site(site): (tuple(unit), exponent)}
        for hop in range(16):
            neighbor, _ = model.hop_neighbor(site, hop)
            hops = []
            for back in range(16):
                word = source.get(model.word_of_site(model.hop_neighbor(neighbor, back)[0]), model.ZERO_WORD)
                conjugate, negate = model.HOP_FORM[("inner", model.hop_backward(back))]
                hops.append((links.hop_slots(neighbor, back), word, model.operand_exponent(word), conjugate, negate))
            total = model.site_sums(hops)
            for coefficient in total.sums:
                if coefficient * sign <= 0:
                    continue
                for shift in range(1, 30):
                    low = -(-(65535 << (shift - 1)) // abs(coefficient))
                    high = ((1 << (shift + 15)) - 1) // abs(coefficient)
                    for value in range(max(low, 1), min(high, 32767) + 1):
                        if model.renormalize([term * value * sign for term in total.sums], total.running).carry:
                            mantissas = [0] * 6
                            mantissas[component] = value * sign
                            return tuple(mantissas), exponent
    raise RuntimeError("no carry found")


def extremes():
    generator = random.Random(104)
    seed, mode, mass, point = 104, 1, MODERATE_MASS, 32
    links = model.Links(seed, mode)
    overflow_word = even_word(0, 0, 0, 0)
    carry_word = even_word(2, 2, 2, 0)
    underflow_word = even_word(4, 4, 0, 2)
    flush_word = even_word(1, 1, 0, 0)

    # p overflows next to one site and underflows next to another
    p = [model.ZERO_WORD] * model.WORDS
    p[overflow_word] = ((32767, 0, 0, 0, 0, 0), 127)
    p[underflow_word] = ((1, 0, 0, 0, 0, 0), -128)
    t, _ = model.hop_pass("inner", links, p)
    q, _ = model.hop_pass("outer", links, t, mass, p)
    sign = 1 if model.dot(p, q, point) > 0 else -1

    # a far site whose inner hop sums carry, with alpha times it positive
    p[carry_word] = carry_mantissa(links, model.site_of_word(carry_word, 0), -60, sign)
    x = random_field(generator, -3, 3)
    first = model.solve(links, x, p, p, mass, point, 1)
    alpha = first.reductions[1]

    # x saturates, carries and flushes in the update
    product = alpha[0] * p[overflow_word][0][0]
    x[overflow_word] = ((32767 if product > 0 else -32768, 0, 0, 0, 0, 0), 127)
    component = next(index for index, value in enumerate(p[carry_word][0]) if value)
    product = alpha[0] * p[carry_word][0][component]
    mantissas = [0] * 6
    mantissas[component] = 32767
    x[carry_word] = (tuple(mantissas), alpha[1] + p[carry_word][1] + product.bit_length() - 14)
    x[flush_word] = ((1, 0, 0, 0, 0, 0), -128)
    return dict(seed=seed, mode=mode, mass=mass, point=point, iterations=1, latency=32, x=x, r=p, p=p,
                require=("hop_over", "hop_under", "hop_carry", "vector_over", "vector_under", "vector_carry",
                         "dot_saturation"))


# renormalizer corners

Rounding = collections.namedtuple("Rounding", "lead shift exponent carry parts")

EXPONENT_EDGES = ((-129, False), (-128, False), (127, False), (128, False),
                  (-130, True), (-129, True), (126, True), (127, True))
DEEP_STICKY_SHIFT = 8
BLOCK_LEADS = (35, 34)
PROBE_EXPONENT = -60
MASS_EXPONENT = 0
BLOCK_EXPONENT = -10


def rounding(sums, running):
    """The renormalizer's view of a nonzero sum: the lead bit, the shift, the exponent before a carry, the
    carry, and for each component the kept mantissa, the guard bit and the bits below the guard."""
    lead = max(model.leading_bit(value) for value in sums)
    shift = lead - 14
    parts = []
    for value in sums:
        if shift <= 0:
            parts.append((value << -shift, 0, 0))
        else:
            dropped = value & ((1 << shift) - 1)
            parts.append((value >> shift, dropped >> (shift - 1), dropped & ((1 << (shift - 1)) - 1)))
    return Rounding(lead, shift, running - 14 + shift, model.renormalize(sums, running).carry, parts)


def corners(sums, running):
    """The renormalizer corners that one hop sum reaches. Lead bits and rounding count only where the
    word is written as rounded, neither flushed nor saturated."""
    if not any(sums):
        return set()
    view = rounding(sums, running)
    found = set()
    if (view.exponent, view.carry) in EXPONENT_EDGES:
        found.add(("exponent", view.exponent, view.carry))
    final = view.exponent + view.carry
    if not model.EXPONENT_MIN <= final <= model.EXPONENT_MAX:
        return found
    found.add(("lead", view.lead))
    if -(1 << (view.lead + 1)) in sums:
        found.add(("negative power", view.lead))
    for component, (mantissa, guard, below) in enumerate(view.parts):
        if view.carry and mantissa & 3 == 1 and not guard and not below:
            found.add(("tie after carry", component))
        if not view.carry and guard and not below:
            found.add(("tie", mantissa & 1))
        if not view.carry and guard and below == 1 and not mantissa & 1 and view.shift >= DEEP_STICKY_SHIFT:
            found.add(("deep sticky",))
    return found


def wanted_corners():
    wanted = {("lead", lead) for lead in range(max(BLOCK_LEADS) + 1)}
    wanted |= {("negative power", lead) for lead in range(15)}
    wanted |= {("exponent", exponent, carry) for exponent, carry in EXPONENT_EDGES}
    wanted |= {("tie after carry", component) for component in range(6)}
    wanted |= {("tie", 0), ("tie", 1), ("deep sticky",)}
    return wanted


def pass_corners(kind, links, source, mass=None, own=None):
    found = set()
    for word in range(model.WORDS):
        site = model.site_of_word(word, model.result_odd(kind))
        own_word = own[word] if kind == "outer" else None
        total = model.site_sums(model.site_hops(kind, links, site, source, mass, own_word))
        found |= corners(total.sums, total.running)
    return found


def odd_neighbors(site):
    return {model.hop_neighbor(site, hop)[0] for hop in range(16)}


@functools.lru_cache(maxsize=None)
def neighbor_words(site):
    return frozenset(model.word_of_site(neighbor) for neighbor in odd_neighbors(site))


def neighbor_terms(links, odd):
    """For each p word around an odd site, the inner-pass terms that each of its six mantissas adds to the
    six sums of the site. A neighbor along t is reached by two hops, the short and the long one, because
    the t extent is 4."""
    terms = {}
    for hop in range(16):
        neighbor, _ = model.hop_neighbor(odd, hop)
        conjugate, negate = model.HOP_FORM[("inner", model.hop_backward(hop))]
        slots = links.hop_slots(odd, hop)
        entry = terms.setdefault(model.word_of_site(neighbor), [[0] * 6 for _ in range(6)])
        for column in range(3):
            for part in range(2):
                added = model.beat_terms(slots[column], 1 - part, part, conjugate, negate)
                entry[2 * column + part] = [total + term for total, term in zip(entry[2 * column + part], added)]
    return terms


def probe_table(links):
    """Rows of word, odd site, component and six coefficients: the t sums of the odd site when that
    mantissa of the p word is 1 and every other word is zero."""
    rows = []
    for odd_word in range(model.WORDS):
        odd = model.site_of_word(odd_word, 1)
        for word, entry in sorted(neighbor_terms(links, odd).items()):
            for component in range(6):
                rows.append((word, odd, component, *entry[component]))
    return np.array(rows, dtype=np.int64)


def lead_bits(values):
    magnitude = np.where(values < 0, ~values, values)
    return np.where(magnitude > 0, np.frexp(magnitude.astype(np.float64))[1] - 1, -1)


def carry_probes(table):
    """Rows and mantissas whose hop sum rounds with a carry, with the shift and the components that then
    sit on a tie (kept bits ending in 01 and nothing below). At each shift the carrying component must
    fall in a window just under the next power of two."""
    found = []
    for component in range(6):
        coefficient = table[:, 3 + component]
        magnitude = np.maximum(np.abs(coefficient), 1)
        for shift in range(1, 18):
            low = -(-((1 << shift) * 32767 + (1 << (shift - 1))) // magnitude)
            high = np.minimum(((1 << (shift + 15)) - 1) // magnitude, np.where(coefficient > 0, 32767, 32768))
            rows = np.nonzero((coefficient != 0) & (low <= high))[0]
            counts = high[rows] - low[rows] + 1
            rows = np.repeat(rows, counts)
            offsets = np.arange(len(rows)) - np.repeat(np.cumsum(counts) - counts, counts)
            values = (low[rows] + offsets) * np.sign(coefficient[rows])
            sums = table[rows, 3:] * values[:, None]
            keep = lead_bits(sums).max(axis=1) == shift + 14
            ties = (sums & ((1 << (shift + 2)) - 1)) == 1 << shift
            for row, value, tie in zip(rows[keep], values[keep], ties[keep]):
                found.append((int(row), int(value), shift, tuple(np.nonzero(tie)[0].tolist())))
    return sorted(found)


def plain_probes(table, corner):
    """Probes without a carry: large mantissas for the upper exponent edges, small ones elsewhere."""
    if corner[0] == "exponent":
        values = (32767, -32768) if corner[1] > 0 else (1, 255)
    else:
        values = (255, 4097)
    for value in values:
        for row in range(len(table)):
            sums = [int(coefficient) * value for coefficient in table[row, 3:]]
            if corner[0] != "exponent":
                if corner in corners(sums, PROBE_EXPONENT):
                    yield row, value, PROBE_EXPONENT
            elif not model.renormalize(sums, 0).carry:
                yield row, value, corner[1] + 14 - rounding(sums, 0).shift


class CornerPlan:
    """Sparse p words placed so that chosen hop sums reach renormalizer corners.

    A probe word makes the t sum of one odd neighbor, its target, from a single hop, so the target's other
    neighbors stay zero. A mass word reaches its corner in its own q sum through the mass hop. Words that
    share an odd neighbor differ in exponent by EXPONENT_SPREAD at most, so that the mass hop of each word
    shifts out the link hops of its q sum. Every site of p . q then adds a term of one sign, and the
    saturated sum does not depend on the order."""

    EXPONENT_SPREAD = 16

    def __init__(self, links):
        self.links = links
        self.p = [model.ZERO_WORD] * model.WORDS
        self.reserved = set()
        self.mass_targets = []
        self.near = {}

    def nearby(self, word):
        if word not in self.near:
            site = model.site_of_word(word, 0)
            self.near[word] = set().union(*(neighbor_words(odd) for odd in odd_neighbors(site))) - {word}
        return self.near[word]

    def free(self, words):
        return all(model.word_is_zero(self.p[word]) and word not in self.reserved for word in words)

    def fits(self, word, exponent):
        return all(model.word_is_zero(self.p[other]) or abs(self.p[other][1] - exponent) <= self.EXPONENT_SPREAD
                   for other in self.nearby(word))

    def place_probe(self, word, odd, mantissas, exponent):
        others = neighbor_words(odd) - {word}
        if not self.free({word} | others) or not self.fits(word, exponent):
            return False
        self.p[word] = (tuple(mantissas), exponent)
        self.reserved |= others
        return True

    def outer_corners(self, word):
        site = model.site_of_word(word, 0)
        t = [model.ZERO_WORD] * model.WORDS
        for odd in odd_neighbors(site):
            t[model.word_of_site(odd)] = model.tile_site(model.site_hops("inner", self.links, odd, self.p)).word
        total = model.site_sums(model.site_hops("outer", self.links, site, t, CORNER_MASS, self.p[word]))
        return corners(total.sums, total.running)

    def place_mass(self, word, mantissas, exponent, corner):
        if not self.free({word}) or not self.fits(word, exponent):
            return False
        self.p[word] = (tuple(mantissas), exponent)
        affected = [(target, wanted) for target, wanted in self.mass_targets if word in self.nearby(target)]
        if all(wanted in self.outer_corners(target) for target, wanted in [(word, corner)] + affected):
            self.mass_targets.append((word, corner))
            return True
        self.p[word] = model.ZERO_WORD
        return False


def place_block(plan, lead):
    """Large p words around the odd site where they make the largest t sum, signed and scaled so that one
    component of that sum has its lead bit at lead."""
    best = None
    for odd_word in range(model.WORDS):
        odd = model.site_of_word(odd_word, 1)
        words = neighbor_words(odd)
        if not plan.free(words) or not all(plan.fits(word, BLOCK_EXPONENT) for word in words):
            continue
        terms = neighbor_terms(plan.links, odd)
        for component in range(6):
            total = sum(abs(entry[index][component]) for entry in terms.values() for index in range(6))
            if best is None or total > best[0]:
                best = (total, terms, component)
    total, terms, component = best
    scale = min(model.MANTISSA_MAX, ((1 << (lead + 1)) - 1) // total)
    assert total * scale >= 1 << lead, f"no block reaches lead bit {lead}"
    for word, entry in terms.items():
        mantissas = tuple(scale if entry[index][component] >= 0 else -scale for index in range(6))
        plan.p[word] = (mantissas, BLOCK_EXPONENT)
        plan.reserved.add(word)


def place_probes(plan, wanted):
    """Single-hop probes for the exponent edges and the rounding corners, the rare ones first."""
    table = probe_table(plan.links)
    carried = carry_probes(table)
    kinds = ("tie after carry", "exponent", "deep sticky", "tie")
    for corner in sorted((corner for corner in wanted if corner[0] in kinds),
                         key=lambda corner: (kinds.index(corner[0]), corner)):
        if corner[0] == "tie after carry":
            candidates = [(row, value, PROBE_EXPONENT) for row, value, _, ties in carried if corner[1] in ties]
        elif corner[0] == "exponent" and corner[2]:
            candidates = [(row, value, corner[1] + 14 - shift) for row, value, shift, _ in carried]
        else:
            candidates = plain_probes(table, corner)
        for row, value, exponent in candidates:
            if not model.EXPONENT_MIN <= exponent <= model.EXPONENT_MAX:
                continue
            word, odd, component = (int(field) for field in table[row, :3])
            mantissas = [0] * 6
            mantissas[component] = value
            if plan.place_probe(word, odd, mantissas, exponent):
                break
        else:
            raise RuntimeError(f"no probe for {corner}")


def place_mass_words(plan, generator):
    """Negative powers of two as the sums of the mass hop, for the lead bits 0 to 14. The link hops leave
    0 or -1 below the mass hop, so the mantissa is one more where they leave -1."""
    order = list(range(model.WORDS))
    generator.shuffle(order)
    for power in range(1, 16):
        corner = ("negative power", power - 1)
        mantissas = [0] * 6
        placed = False
        for word in order:
            for value in (-(1 << power), 1 - (1 << power)):
                mantissas[power % 6] = value
                if plan.place_mass(word, mantissas, MASS_EXPONENT, corner):
                    placed = True
                    break
            if placed:
                break
        assert placed, f"no mass word for {corner}"


def normalizer_corners():
    generator = random.Random(126)
    seed, mode = 126, 1
    links = model.Links(seed, mode)
    plan = CornerPlan(links)
    wanted = wanted_corners()
    for lead in BLOCK_LEADS:
        place_block(plan, lead)
    place_probes(plan, wanted)
    place_mass_words(plan, generator)
    x = random_field(generator, -3, 3)
    return dict(seed=seed, mode=mode, mass=CORNER_MASS, point=128, iterations=1, latency=1, x=x, r=plan.p,
                p=plan.p, corners=wanted)


BUILDERS = (workload, light_mass, point_source, extremes, wide_exponents, normalizer_corners)


def minus_two_beats(links, source, kind):
    """Conjugated beats of a pass with an entry of -2.0 and a nonzero neighbor component."""
    count = 0
    for word in range(model.WORDS):
        site = model.site_of_word(word, model.result_odd(kind))
        for hop in range(1, 16, 2):
            neighbor = source[model.word_of_site(model.hop_neighbor(site, hop)[0])]
            slots = links.hop_slots(site, hop)
            for column in range(3):
                if neighbor[0][2 * column] or neighbor[0][2 * column + 1]:
                    count += any(model.MANTISSA_MIN in entry for entry in slots[column])
    return count


def hex_lines(values, digits, name, case):
    lines = [f"// generated by model/gen_cases.py, case {case}, {name}"]
    lines += [f"{value & ((1 << (4 * digits)) - 1):0{digits}x}" for value in values]
    return "\n".join(lines) + "\n"


def build(builder):
    case = builder()
    name = builder.__name__
    for field in ("x", "r", "p"):
        for word in case[field]:
            assert word[1] == model.EXPONENT_MIN or not model.word_is_zero(word), f"{name}: zero word format"
    links = model.Links(case["seed"], case["mode"])
    result = model.solve(links, case["x"], case["r"], case["p"], case["mass"], case["point"], case["iterations"])

    # every dot sum must come out the same in any order of its terms
    assert model.dot_order_free(case["r"], case["r"], case["point"]), f"{name}: r.r depends on order"
    for p, q, r in result.history:
        assert model.dot_order_free(p, q, case["point"]), f"{name}: p.q depends on order"
        assert model.dot_order_free(r, r, case["point"]), f"{name}: r'.r' depends on order"
    for event in case.get("require", ()):
        assert result.events[event], f"{name}: no {event}"
    if "corners" in case:
        t, _ = model.hop_pass("inner", links, case["p"])
        reached = pass_corners("inner", links, case["p"]) | pass_corners("outer", links, t, case["mass"], case["p"])
        assert case["corners"] <= reached, f"{name}: corners not reached: {sorted(case['corners'] - reached)}"

    coverage = minus_two_beats(links, case["p"], "inner")
    return name, case, result, coverage


def write(name, case, result, folder):
    folder.mkdir(parents=True, exist_ok=True)
    config = [case["seed"], case["mode"], model.pack_scalar(case["mass"]), case["point"], case["iterations"],
              case["latency"], result.events.status(), 0]
    files = {"config.hex": hex_lines(config, 8, "seed, link mode, MASS, DOT_POINT, ITERATIONS, halo latency, "
                                     "STATUS bits 13 to 8, spare", name)}
    for field in ("x", "r", "p"):
        files[f"{field}.hex"] = hex_lines([model.pack_word(word) for word in case[field]], 26, f"loaded {field}", name)
    for field in ("x", "r", "p", "q", "t"):
        words = getattr(result, field)
        files[f"expect_{field}.hex"] = hex_lines([model.pack_word(word) for word in words], 26,
                                                 f"{field} after the solve", name)
    reductions = []
    for curvature, alpha, residual, beta in zip(*[iter(result.reductions)] * 4):
        reductions += [curvature, model.pack_scalar(alpha), residual, model.pack_scalar(beta)]
    files["reduction.hex"] = hex_lines(reductions, 24, "p.q, alpha, r'.r', beta of each iteration", name)
    for file_name, text in files.items():
        (folder / file_name).write_text(text)
    return sorted(files)


def summary(name, case, result, coverage):
    events = result.events
    inner = stalls.feeder_run("inner", case["latency"])
    outer = stalls.feeder_run("outer", case["latency"])
    residuals = " ".join(f"{value:.3e}" for value in result.residuals)
    return (f"{name:<18} status {result.events.status():#06x}  hop over/under/carry "
            f"{events['hop_over']}/{events['hop_under']}/{events['hop_carry']}  vector over/under/carry "
            f"{events['vector_over']}/{events['vector_under']}/{events['vector_carry']}  "
            f"dot saturation {events['dot_saturation']}  -2.0 conjugated beats {coverage}\n"
            f"{'':<18} |r|^2 {residuals}  stalls at L = {case['latency']}: inner {inner.stalls}, "
            f"outer {outer.stalls}, iteration about {stalls.iteration_cycles(inner, outer)} cycles")


def main():
    parser = argparse.ArgumentParser(description="write the test cases of the cluster testbench")
    parser.add_argument("--out", type=pathlib.Path, default=CASES)
    parser.add_argument("--check", action="store_true", help="compare with the cases in --out instead of writing")
    arguments = parser.parse_args()

    target = pathlib.Path(tempfile.mkdtemp()) if arguments.check else arguments.out
    stale = []
    for builder in BUILDERS:
        name, case, result, coverage = build(builder)
        written = write(name, case, result, target / name)
        print(summary(name, case, result, coverage))
        if arguments.check:
            for file_name in written:
                committed = arguments.out / name / file_name
                if not committed.exists() or not filecmp.cmp(target / name / file_name, committed, shallow=False):
                    stale.append(f"{name}/{file_name}")
    if stale:
        print("cases differ from the model: " + ", ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
