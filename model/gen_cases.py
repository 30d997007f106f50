import argparse
import filecmp
import pathlib
import random
import sys
import tempfile

import hisq_model as model
import stalls

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
MODERATE_MASS = (25600, 5)
LIGHT_MASS = (17180, -16)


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


BUILDERS = (workload, light_mass, point_source, extremes, wide_exponents)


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
    return (f"{name:<15} status {result.events.status():#06x}  hop over/under/carry "
            f"{events['hop_over']}/{events['hop_under']}/{events['hop_carry']}  vector over/under/carry "
            f"{events['vector_over']}/{events['vector_under']}/{events['vector_carry']}  "
            f"dot saturation {events['dot_saturation']}  -2.0 conjugated beats {coverage}\n"
            f"{'':<15} |r|^2 {residuals}  stalls at L = {case['latency']}: inner {inner.stalls}, "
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
