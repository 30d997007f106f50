import argparse
import collections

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


def feeder_run(kind, latency=None, halo_depth=model.HALO_DEPTH, halo_window=1, gather_window=1):
    """One hop pass under the feeder rule, from the cycle in which the gather starts.

    latency None gives the interior-only lattice, in which every request reads a bank.
    halo_window and gather_window above 1 model proposed changes to the rule: halo_out reads the
    oldest of its next halo_window words whose bank is free, and the gather passes over a request
    held only by its bank while it has looked at fewer than gather_window pending requests.
    """
    requests = model.pass_requests(kind, interior=latency is None)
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

        # gather
        while head < len(requests) and served[head] is not None:
            head += 1
        banks = set()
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
            if request.tile in tiles or request.tile in waiting or places[request.tile] >= BUFFER_PLACES:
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

        # halo_out read on a free bank, words sent in request order
        for candidate in range(sent, min(len(halo), sent + halo_window, used + halo_depth)):
            if candidate in read:
                continue
            request = halo[candidate]
            if (request.field, request.bank) not in banks:
                read[candidate] = cycle
                break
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


def stall_table(latencies=LATENCIES, **rule):
    rows = []
    for latency in (None,) + tuple(latencies):
        inner = feeder_run("inner", latency, **rule)
        outer = feeder_run("outer", latency, **rule)
        rows.append((latency, inner, outer, iteration_cycles(inner, outer)))
    return rows


def format_table(rows):
    lines = ["lattice      inner stalls (bank, halo)   outer stalls (bank, halo)   halo_out ahead   iteration cycles"]
    for latency, inner, outer, cycles in rows:
        name = "interior" if latency is None else f"L = {latency}"
        peak = max(inner.halo_peak, outer.halo_peak)
        lines.append(f"{name:<11}  {inner.stalls:>6} ({inner.bank_stalls:>4}, {inner.halo_stalls:>4})"
                     f"        {outer.stalls:>6} ({outer.bank_stalls:>4}, {outer.halo_stalls:>4})"
                     f"        {peak:>6}           {cycles:>7}")
    return "\n".join(lines)


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="stall beats of the hop passes under the feeder rule")
    parser.add_argument("--latency", type=int, nargs="*", default=list(LATENCIES))
    parser.add_argument("--halo-depth", type=int, default=model.HALO_DEPTH)
    parser.add_argument("--halo-window", type=int, default=1)
    parser.add_argument("--gather-window", type=int, default=1)
    arguments = parser.parse_args()
    print(format_table(stall_table(arguments.latency, halo_depth=arguments.halo_depth,
                                   halo_window=arguments.halo_window,
                                   gather_window=arguments.gather_window)))
