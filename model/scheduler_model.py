#!/usr/bin/env python3
"""Cycle model of the decoder's scheduler.

The model follows the decoder's structure cycle by cycle: block loads over the staging read port, the pre-decoder
for levels 1 to 3, the lane contexts, the issue of lane chunks with their parent dependencies, and the packing of
cache words. It prints finished microvertices per cycle for steady back-to-back depth-5 misses.
"""

import argparse
import random
import sys

TOP_LEVEL = 5
LANE_LEVEL = 4
LATTICE_VERTICES = 561
WORD_VALUES = 11
BANKS = 8


# Lattice geometry

def side(level):
    return 1 << level


def vertex_count(level):
    return (side(level) + 1) * (side(level) + 2) // 2


def new_vertices(level):
    n = side(level)
    return [(row, k) for row in range(n + 1) for k in range(row + 1) if row & 1 or k & 1]


def parents(row, k):
    if row & 1 and k & 1:
        return (row - 1, k - 1), (row + 1, k + 1)
    if row & 1:
        return (row - 1, k), (row + 1, k)
    return (row, k - 1), (row, k + 1)


def flat(row, k):
    return row * (row + 1) // 2 + k


def level4_index(level, row, k):
    """Position of a vertex of level <= 4 in the level-4 buffer (row-major level-4 order)."""
    scale = 1 << (LANE_LEVEL - level)
    return flat(row * scale, k * scale)


def birth_level(level, row, k):
    """Lowest level at which vertex (row, k) of the given level exists."""
    while level > 0 and row % 2 == 0 and k % 2 == 0:
        level -= 1
        row //= 2
        k //= 2
    return level


# Static work split

def default_predecoded_level4(lanes):
    """Level-4 vertices given to the pre-decoder, so the lane stream is a whole number of chunks."""
    chunk = 4 * lanes
    lane_work = len(new_vertices(4)) + len(new_vertices(5))
    remainder = lane_work % chunk
    return remainder if remainder <= 12 else 0


class Plan:
    """Static tables shared by the model and the RTL's constant functions."""

    def __init__(self, lanes, extra, units=8):
        self.lanes = lanes
        self.chunk = 4 * lanes
        self.extra = extra
        self.units = units

        # Lane stream: level-4 new vertices after the first `extra`, then level-5 new vertices
        self.stream = [(4, r, k) for (r, k) in new_vertices(4)[extra:]]
        self.stream4 = len(self.stream)
        self.stream += [(5, r, k) for (r, k) in new_vertices(5)]
        self.chunks5 = -(-len(self.stream) // self.chunk)
        self.chunks4 = -(-self.stream4 // self.chunk)

        # Producer of each level-4 buffer entry: -1 for the pre-decoder, else the lane chunk
        producer = {}
        for level in range(0, 4):
            for row in range(side(level) + 1):
                for k in range(row + 1):
                    producer[level4_index(level, row, k)] = -1
        for j, (r, k) in enumerate(new_vertices(4)):
            producer[flat(r, k)] = -1 if j < extra else (j - extra) // self.chunk

        # Chunk dependencies: latest lane chunk that produced a parent
        self.depends = []
        for c in range(self.chunks5):
            latest = -1
            for level, r, k in self.stream[c * self.chunk:(c + 1) * self.chunk]:
                for pr, pk in parents(r, k):
                    if level == 4:
                        index = level4_index(4, pr, pk)
                    else:
                        if pr % 2 or pk % 2:
                            continue
                        index = flat(pr // 2, pk // 2)
                    latest = max(latest, producer[index])
            assert latest < c, "chunk depends on itself"
            self.depends.append(latest)

        # Chunks that read residuals from line 1 of the block, which the lane context reads itself
        self.needs_line1 = [(c + 1) * self.chunk > 93 - extra for c in range(self.chunks5)]

        self.chunk_level = [min(v[0] for v in self.stream[c * self.chunk:(c + 1) * self.chunk])
                            for c in range(self.chunks5)]

        # Depth-5 words finished by each chunk
        order5 = {}
        for j, (r, k) in enumerate(new_vertices(5)):
            order5[(r, k)] = self.stream4 + j
        words = -(-vertex_count(5) // WORD_VALUES)
        last_needed = []
        for w in range(words):
            latest = -1
            for v in range(w * WORD_VALUES, min((w + 1) * WORD_VALUES, vertex_count(5))):
                row = 0
                while flat(row + 1, 0) <= v:
                    row += 1
                k = v - flat(row, 0)
                if (row, k) in order5:
                    latest = max(latest, order5[(row, k)] // self.chunk)
            last_needed.append(latest)
        self.words_per_chunk = [sum(1 for n in last_needed if max(n, 0) == c) for c in range(self.chunks5)]

        # A transfer holds at most eight consecutive words. A chunk sends once `threshold` words are ready (the last
        # chunk always sends); words not sent wait in the context's hold store, and those left after the last chunk
        # go later as the tail. The threshold is the smallest that leaves the cache port a free cycle per lattice
        # with a tail of one transfer at most.
        def plan_sends(threshold):
            carry = 0
            sent = []
            most = 0
            for c, ready in enumerate(self.words_per_chunk):
                carry += ready
                send = min(BANKS, carry) if carry >= threshold or c == self.chunks5 - 1 else 0
                carry -= send
                most = max(most, carry)
                sent.append(send)
            transfers = sum(1 for n in sent if n) + (1 if carry else 0)
            return sent, carry, most, transfers

        self.threshold = 1
        if plan_sends(1)[3] >= self.chunks5:
            for threshold in range(2, BANKS + 1):
                _, tail, _, transfers = plan_sends(threshold)
                if transfers < self.chunks5 and tail <= BANKS:
                    self.threshold = threshold
                    break
        self.emit, carry, self.carry_max, self.transfers = plan_sends(self.threshold)
        self.tail = 1 if carry else 0

        # Pre-decoder steps: levels 1 to 3 and the extra level-4 vertices, in order, eight a step. A step ends
        # early when a vertex needs a result of the same step.
        work = [(level, r, k) for level in range(1, 4) for (r, k) in new_vertices(level)]
        work += [(4, r, k) for (r, k) in new_vertices(4)[:extra]]
        step_of = {}
        self.pre_steps = []
        current = []
        for level, r, k in work:
            needs = [level4_index(level, pr, pk) for pr, pk in parents(r, k)]
            if len(current) == units or any(step_of.get(n) == len(self.pre_steps) for n in needs):
                self.pre_steps.append(current)
                current = []
            step_of[level4_index(level, r, k)] = len(self.pre_steps)
            current.append((level, r, k))
        self.pre_steps.append(current)

    def lane_chunks(self, depth):
        if depth == 5:
            return self.chunks5
        if depth == 4:
            return self.chunks4
        return 0


# Cycle simulation

class PreContext:
    def __init__(self):
        self.state = "free"
        self.age = 0
        self.timer = 0
        self.depth = 5


class LaneContext:
    def __init__(self):
        self.state = "free"
        self.age = 0
        self.depth = 5
        self.next_chunk = 0
        self.issue_time = {}
        self.start = 0
        self.tail = 0
        self.flush = 0
        self.line1 = False


def simulate(lanes, pre_contexts=None, lane_contexts=2, latency=3, staging_latency=3, write_share=0.25,
             extra=None, pre_units=None, cycles=6000, warmup=1000, cache_ready=1.0, seed=1, depth_mix=None):
    """Run the decoder for the given cycles; returns throughput figures measured after the warm-up."""
    rng = random.Random(seed)
    if pre_contexts is None:
        pre_contexts = 4 if lanes >= 18 else 3
    if pre_units is None:
        pre_units = 10 if lanes >= 18 else 8
    if extra is None:
        extra = default_predecoded_level4(lanes)
    plan = Plan(lanes, extra, pre_units)
    steps = len(plan.pre_steps)

    pres = [PreContext() for _ in range(pre_contexts)]
    contexts = [LaneContext() for _ in range(lane_contexts)]
    threads = [None, None]
    read_queue = []
    responses = []
    packer_events = []
    out_queue = []
    age = 0
    finished = []
    issued_vertices = 0
    busy_cycles = 0
    stall_cycles = 0
    now = 0

    for cycle in range(cycles):
        measuring = cycle >= warmup

        # Output register and skid drain to the cache
        if out_queue and rng.random() < cache_ready:
            depth, last = out_queue.pop(0)
            if last and measuring:
                finished.append(depth)

        # The core and the lanes hold when a chunk's words meet a full skid; a tail or flush transfer just waits
        skid_full = len(out_queue) >= 2
        if skid_full and any(e[0] == now and e[2] for e in packer_events):
            stall_cycles += measuring
            continue

        # Staging responses in request order: line 0 to a pre-decode context, line 1 to a lane context
        while responses and responses[0][0] <= now:
            _, owner = responses.pop(0)
            if isinstance(owner, LaneContext):
                owner.line1 = True
            else:
                owner.state = "waitpd"

        # Staging reads, lane contexts first, lose the port to L1 writes at the given share
        if read_queue and rng.random() >= write_share:
            lane_reads = [o for o in read_queue if isinstance(o, LaneContext)]
            owner = lane_reads[0] if lane_reads else read_queue[0]
            read_queue.remove(owner)
            responses.append((now + staging_latency, owner))

        # Block start into a free pre-decode context
        for p in pres:
            if p.state == "free":
                age += 1
                p.state = "load"
                p.age = age
                p.depth = 5 if depth_mix is None else rng.choice(depth_mix)
                read_queue.append(p)
                break

        # Pre-decoder threads on alternate cycles
        t = now % 2
        if threads[t] is not None:
            p, step = threads[t]
            if step + 1 < steps:
                threads[t] = (p, step + 1)
            else:
                threads[t] = None
                p.state = "done"
                p.timer = now + 2
        if threads[t] is None:
            waiting = [p for p in pres if p.state == "waitpd"]
            if waiting:
                p = min(waiting, key=lambda q: q.age)
                p.state = "pre"
                threads[t] = (p, 0)

        # Packer: a chunk's words, else a waiting tail of an earlier lattice, else a flush transfer
        due = [e for e in packer_events if e[0] == now]
        packer_events = [e for e in packer_events if e[0] != now]
        words = due[0][2] if due else 0
        if due:
            _, q, _, last = due[0]
            if words:
                out_queue.append((q.depth, last and not plan.tail))
            if last:
                q.state = "free"
                q.start = now + 1
                if plan.tail:
                    q.tail = plan.tail
        if not words and not skid_full:
            tails = [q for q in contexts if q.tail]
            flushes = [q for q in contexts if q.state == "flush" and q.start <= now]
            if tails:
                q = min(tails, key=lambda c: c.age)
                q.tail -= 1
                out_queue.append((5, q.tail == 0))
            elif flushes:
                q = min(flushes, key=lambda c: c.age)
                q.flush -= 1
                out_queue.append((q.depth, q.flush == 0))
                if q.flush == 0:
                    q.state = "free"
                    q.start = now + 1

        # Transfer of a pre-decoded lattice into a free lane context
        done = [p for p in pres if p.state == "done" and p.timer <= now]
        free = [q for q in contexts if q.state == "free" and q.start <= now]
        if done and free:
            p = min(done, key=lambda c: c.age)
            q = free[0]
            q.state = "lane"
            q.age = p.age
            q.depth = p.depth
            q.next_chunk = 0
            q.issue_time = {}
            q.start = now + 1
            q.line1 = False
            read_queue.append(q)
            p.state = "free"
            if plan.lane_chunks(q.depth) == 0:
                q.state = "flush"
                q.flush = -(-(-(-vertex_count(q.depth) // WORD_VALUES)) // BANKS)

        # Lane issue: lowest level first, then oldest context
        candidates = []
        for q in contexts:
            if q.state != "lane" or q.start > now:
                continue
            c = q.next_chunk
            d = plan.depends[c]
            if plan.needs_line1[c] and not q.line1:
                continue
            if c == plan.chunks5 - 1 and q.tail:
                continue
            if d < 0 or q.issue_time[d] + latency <= now:
                candidates.append((plan.chunk_level[c], q.age, q))
        if candidates:
            _, _, q = min(candidates, key=lambda e: (e[0], e[1]))
            c = q.next_chunk
            total = plan.lane_chunks(q.depth)
            q.issue_time[c] = now
            q.next_chunk += 1
            end = len(plan.stream) if q.depth == 5 else plan.stream4
            size = min(plan.chunk, end - c * plan.chunk)
            if measuring:
                issued_vertices += size
                busy_cycles += 1
            last = q.next_chunk == total
            if q.depth == 5:
                packer_events.append((now + latency - 1, q, plan.emit[c], last))
                if last:
                    q.state = "packing"
            elif last:
                q.state = "flush"
                q.flush = -(-(-(-vertex_count(q.depth) // WORD_VALUES)) // BANKS)
                q.start = now + latency

        now += 1

    span = cycles - warmup
    vertices = sum(vertex_count(d) for d in finished)
    return {
        "lanes": lanes,
        "extra": extra,
        "chunks": plan.chunks5,
        "pre_steps": steps,
        "lattices": len(finished),
        "vertices_per_cycle": vertices / span,
        "per_lane": vertices / span / lanes,
        "lane_busy": busy_cycles / span,
        "lane_fill": issued_vertices / max(1, busy_cycles) / plan.chunk,
        "stall": stall_cycles / span,
    }


def report_plan(lanes):
    plan = Plan(lanes, default_predecoded_level4(lanes), 10 if lanes >= 18 else 8)
    print(f"LANES {lanes}: chunk {plan.chunk} vertices, pre-decoded level-4 vertices {plan.extra}, "
          f"lane chunks {plan.chunks5} (depth 5), {plan.chunks4} (depth 4)")
    print(f"  chunk dependencies {plan.depends}")
    print(f"  chunk levels {plan.chunk_level}")
    print(f"  depth-5 words finished per chunk {plan.words_per_chunk} (max {max(plan.words_per_chunk)})")
    print(f"  depth-5 words sent per chunk {plan.emit} (send threshold {plan.threshold}), tail transfers "
          f"{plan.tail}, carried words at most {plan.carry_max}, transfers a lattice {plan.transfers}")
    print(f"  pre-decoder steps {len(plan.pre_steps)}: {[len(s) for s in plan.pre_steps]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cycles", type=int, default=6000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--detail", type=int, default=16, help="LANES setting whose static tables are printed")
    args = parser.parse_args()

    report_plan(args.detail)
    print()
    print("Steady back-to-back depth-5 misses, L1 at one line a cycle, cache always ready. The first figure has the")
    print("staging port lost to L1 writes in 25% of cycles; the second has no L1 writes, as in the unit testbench.")
    print(f"{'LANES':>5} {'extra':>5} {'chunks':>6} {'steps':>5} {'uvert/cycle':>11} {'per lane':>8} "
          f"{'goal':>5} {'no L1 writes':>12}")
    failed = False
    for lanes in range(6, 21):
        r = simulate(lanes, cycles=args.cycles, seed=args.seed)
        quiet = simulate(lanes, cycles=args.cycles, seed=args.seed, write_share=0.0, staging_latency=2)
        ok = r["per_lane"] >= 4.0
        failed |= not ok and lanes <= 16
        print(f"{lanes:>5} {r['extra']:>5} {r['chunks']:>6} {r['pre_steps']:>5} {r['vertices_per_cycle']:>11.2f} "
              f"{r['per_lane']:>8.3f} {'met' if ok else 'MISS':>5} {quiet['vertices_per_cycle']:>12.2f}")

    print()
    print("Sensitivity at LANES 16 (microvertices per cycle)")
    rows = [
        ("chosen: 3 pre-decode and 2 lane contexts, parents after 3 cycles", {}),
        ("parents usable after 4 cycles", {"latency": 4}),
        ("parents usable after 5 cycles", {"latency": 5}),
        ("2 pre-decode contexts", {"pre_contexts": 2}),
        ("4 pre-decode contexts", {"pre_contexts": 4}),
        ("1 lane context", {"lane_contexts": 1}),
        ("3 lane contexts", {"lane_contexts": 3}),
        ("no level-4 vertices in the pre-decoder", {"extra": 0}),
        ("staging port lost to L1 writes 50% of cycles", {"write_share": 0.5}),
        ("cache ready 90% of cycles", {"cache_ready": 0.9}),
    ]
    for label, options in rows:
        r = simulate(16, cycles=args.cycles, seed=args.seed, **options)
        print(f"  {r['vertices_per_cycle']:6.2f}  {label}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
