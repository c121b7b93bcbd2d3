# Fence bank load of the search

import argparse
import re
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ipe_model as m

ROOT = Path(__file__).resolve().parent.parent

# a bank serves one read a cycle and the slice takes one lookup every 4 cycles
STEP_CYCLES = 4
BANK_READS_A_LOOKUP = 4

# input queue depth of the slice (POINTER_W = 2). The result queue, of the
# same depth, takes one result a cycle and never fills while rsp_ready is 1,
# so only its arbiter is modelled.
IN_QUEUE_DEPTH = 4

# round-robin ranks for "no request"
NONE = 127


def package_engines(path=ROOT / "rtl" / "ipe_pkg.sv"):
    text = Path(path).read_text()
    found = re.search(r"localparam\s+int\s+ENGINES\s*=\s*(\d+)\s*;", text)
    if not found:
        raise ValueError(f"no ENGINES in {path}")
    return int(found.group(1))


ENGINES = package_engines()


def folded_bank(index):
    return m.fence_bank(index)


def plain_bank(index):
    return index & 0x3


def bank_table(bank_map=folded_bank):
    return np.array([bank_map(f) for f in range(m.FENCES)], dtype=np.int8)


# Search paths

def search_mids(count, outcome):
    """Offsets from base that the search reads for a key with `outcome`
    fences not above it (0 to count), with the engine's loop."""
    lo = 0
    n = count
    mids = []
    while n > 0:
        half = n >> 1
        mid = lo + half
        mids.append(mid)
        if mid < outcome:
            lo = mid + 1
            n = n - half - 1
        else:
            n = half
    assert lo == outcome
    return mids


def read_histogram(count):
    """Reads of each offset 0 to count - 1, summed over the count + 1 outcomes."""
    reads = [0] * count
    for outcome in range(count + 1):
        for mid in search_mids(count, outcome):
            reads[mid] += 1
    return reads


# Static count

def bank_reads(base, count, bank_map=folded_bank):
    """Reads of each bank summed over the count + 1 outcomes (integers)."""
    totals = [0] * m.FENCE_BANKS
    for offset, reads in enumerate(read_histogram(count)):
        totals[bank_map((base + offset) % m.FENCES)] += reads
    return totals


def busiest_bank_load(base, count, bank_map=folded_bank):
    return max(bank_reads(base, count, bank_map)) / (count + 1)


def all_bank_reads(bank_map=folded_bank):
    """Integer reads, shape (MAX_COUNT + 1, FENCES, FENCE_BANKS): entry
    [count, base, bank] sums the reads over the count + 1 outcomes."""
    banks = bank_table(bank_map)
    histogram = np.zeros((m.MAX_COUNT + 1, m.MAX_COUNT), dtype=np.int64)
    for count in range(1, m.MAX_COUNT + 1):
        histogram[count, :count] = read_histogram(count)
    offsets = (np.arange(m.FENCES)[:, None] + np.arange(m.MAX_COUNT)[None, :]) % m.FENCES
    onehot = np.eye(m.FENCE_BANKS, dtype=np.int64)[banks[offsets]]
    return np.einsum("boc,no->nbc", onehot, histogram)


def static_summary(bank_map=folded_bank):
    reads = all_bank_reads(bank_map)
    outcomes = np.arange(m.MAX_COUNT + 1)[:, None] + 1
    busiest = reads.max(axis=2)
    # more than 4 reads a lookup, exactly: busiest > 4 * (count + 1)
    over = busiest > BANK_READS_A_LOOKUP * outcomes
    over[0] = False
    load = busiest / outcomes
    load[0] = 0.0
    count, base = np.unravel_index(np.argmax(load), load.shape)
    return {
        "load": load,
        "over": over,
        "pairs_over": int(over.sum()),
        "worst": (int(base), int(count), float(load[count, base])),
    }


# Outcome sequences of the cycle model

def outcome_table(lookups, seed=1):
    """Outcome of each lookup for every count: successive random
    permutations of the count + 1 outcomes, so every outcome comes equally
    often in any whole number of rounds. Shape (MAX_COUNT + 1, lookups)."""
    rng = np.random.default_rng(seed)
    table = np.zeros((m.MAX_COUNT + 1, lookups), dtype=np.int16)
    for count in range(1, m.MAX_COUNT + 1):
        rounds = -(-lookups // (count + 1))
        order = np.argsort(rng.random((rounds, count + 1)), axis=1)
        table[count] = order.reshape(-1)[:lookups]
    return table


# Cycle model, many runs at once
#
# Engine states, one-hot in the RTL.
IDLE, MID, REQUEST, READ, COMPARE, DONE = range(6)


def simulate(bases, counts, share=True, cycles=9000, warmup=1000, seed=1,
             engines=ENGINES, bank_map=folded_bank, outcomes=None,
             trace=False, fixed=False, interval=STEP_CYCLES, offers=None):
    """Run one slice for each (base, count) with a lookup offered every
    interval cycles into a queue in front of the slice. Returns per-run
    arrays: accepted (lookups taken by the slice in the cycles from warmup
    on), done (results taken from engines in those cycles), peak (most
    engines not idle in one cycle), stall (cycles with a lookup offered and
    req_ready 0), backlog (lookups offered but not yet taken at the end),
    latency (most cycles from a lookup's offer to the take of its result,
    over the results taken from warmup on) and wait (most cycles from an
    engine's first request cycle to its grant, over the grants from warmup
    on; 0 when granted at once). Every lookup hits the run; rsp_ready is 1
    and no fill write comes. fixed gives each bank to the lowest requesting
    engine instead of the round robin, and offers, if given, ends the offers
    after that many lookups.
    """
    i16 = np.int16
    bases = np.asarray(bases, dtype=i16)
    counts = np.asarray(counts, dtype=np.int64)
    runs = len(bases)
    lookups = cycles // interval + 8
    if outcomes is None:
        outcomes = outcome_table(lookups, seed)
    banks = bank_table(bank_map).astype(i16)
    rows = (np.arange(m.FENCES) >> 2).astype(i16)
    lane = np.arange(engines, dtype=i16)[None, :]
    sources = engines + 1
    every = np.arange(runs)
    flat_bank = (every * m.FENCE_BANKS)[:, None]
    base_column = bases[:, None]
    counts16 = counts.astype(i16)

    # engines
    state = np.zeros((runs, engines), dtype=np.int8)
    low = np.zeros((runs, engines), dtype=i16)
    remaining = np.zeros((runs, engines), dtype=i16)
    target = np.zeros((runs, engines), dtype=i16)
    bank = np.zeros((runs, engines), dtype=i16)
    row = np.zeros((runs, engines), dtype=i16)

    # input queue, Bloom pipeline, dispatch register
    occupied = np.zeros(runs, dtype=np.int64)
    waiting = np.zeros(runs, dtype=np.int64)
    ready = np.ones(runs, dtype=bool)
    read_valid = np.zeros(runs, dtype=bool)
    test_valid = np.zeros(runs, dtype=bool)
    found = np.zeros(runs, dtype=np.int64)
    dispatch_valid = np.zeros(runs, dtype=bool)
    loaded = np.zeros(runs, dtype=np.int64)

    # allocation register, which holds engine 0 once out of reset
    choice = np.zeros(runs, dtype=i16)

    # crossbar and result queue priority: the last winner (reset: none, so
    # engine 0 comes first, as if the last winner were the highest)
    bank_last = np.full((runs, m.FENCE_BANKS), engines - 1, dtype=i16)
    result_grant = np.full(runs, -1, dtype=i16)
    result_last = np.full(runs, sources - 1, dtype=i16)

    # the queue in front of the slice
    backlog = np.zeros(runs, dtype=np.int64)

    # first request cycle of each engine and the lookup it holds
    since = np.zeros((runs, engines), dtype=np.int64)
    holds = np.zeros((runs, engines), dtype=np.int64)
    latency = np.zeros(runs, dtype=np.int64)
    wait = np.zeros(runs, dtype=np.int64)

    accepted = np.zeros(runs, dtype=np.int64)
    done = np.zeros(runs, dtype=np.int64)
    peak = np.zeros(runs, dtype=np.int64)
    stall = np.zeros(runs, dtype=np.int64)
    log = [] if trace else None

    # The slice is long out of reset, so req_ready is 1 in the first cycle.
    for cycle in range(cycles):
        if cycle % interval == 0 and (offers is None or cycle < offers * interval):
            backlog += 1

        # input side
        offered = backlog > 0
        push = offered & ready
        stall += offered & ~ready
        issue = waiting > 0

        # allocation and dispatch
        idle = state == IDLE
        accept = dispatch_valid & (choice >= 0)
        load = (lane == choice[:, None]) & accept[:, None]
        found_pop = (found > 0) & (~dispatch_valid | accept)

        # crossbar: round robin from above the last winner of each bank, or lowest first
        requesting = state == REQUEST
        if fixed:
            rank = np.broadcast_to(lane, (runs, engines)).copy()
        else:
            rank = lane - bank_last.ravel()[flat_bank + bank] - 1
            rank = np.where(rank < 0, rank + engines, rank)
        rank[~requesting] = NONE
        grant = np.zeros((runs, engines), dtype=bool)
        for b in range(m.FENCE_BANKS):
            at_bank = bank == b
            bank_rank = np.where(at_bank, rank, NONE)
            winner = bank_rank.argmin(axis=1)
            has = bank_rank[every, winner] < NONE
            if share:
                winner_row = row[every, winner]
                grant |= at_bank & (row == winner_row[:, None]) & has[:, None] & requesting
            else:
                grant |= (lane == winner[:, None]) & has[:, None]
            bank_last[:, b] = np.where(has, winner, bank_last[:, b])

        # compare
        comparing = state == COMPARE
        half = remaining >> 1
        passed = (low + half) < target
        finish = np.where(passed, remaining <= 2, half == 0)

        # result queue: arbitrate a cycle ahead of the take
        finished = state == DONE
        taken = lane == result_grant[:, None]
        result_rank = lane - result_last[:, None] - 1
        result_rank = np.where(result_rank < 0, result_rank + sources, result_rank)
        result_rank[~finished | taken] = NONE
        result_winner = result_rank.argmin(axis=1).astype(i16)
        result_has = result_rank[every, result_winner] < NONE

        # statistics
        busy = engines - idle.sum(axis=1)
        np.maximum(peak, busy, out=peak)
        if cycle >= warmup:
            accepted += push
            done += result_grant >= 0
            granted = requesting & grant
            if granted.any():
                np.maximum(wait, np.where(granted, cycle - since, 0).max(axis=1), out=wait)
            took = finished & taken
            if took.any():
                np.maximum(latency, np.where(took, cycle - interval * holds, 0).max(axis=1), out=latency)
        if trace:
            log.append((cycle, push.copy(), accept.copy(), grant.copy(), state.copy()))

        # engine registers
        stepping = state == MID
        index = base_column + low + half
        index = np.where(index >= m.FENCES, index - m.FENCES, index)
        bank = np.where(stepping, banks[index], bank)
        row = np.where(stepping, rows[index], row)
        since = np.where(stepping, cycle + 1, since)
        advance = load | stepping | (requesting & grant) | (state == READ) | (comparing & finish)
        next_state = state + advance
        next_state[comparing & ~finish] = MID
        next_state[finished & taken] = IDLE
        low = np.where(comparing & passed, low + half + 1, low)
        remaining = np.where(comparing, np.where(passed, (remaining - 1) >> 1, half), remaining)
        if accept.any():
            lanes = choice[accept]
            rows_loaded = every[accept]
            low[rows_loaded, lanes] = 0
            remaining[rows_loaded, lanes] = counts16[accept]
            target[rows_loaded, lanes] = outcomes[counts[accept], loaded[accept]]
            holds[rows_loaded, lanes] = loaded[accept]
            loaded += accept
        state = next_state

        # allocation: the lowest idle engine not loaded in this cycle
        available = idle & ~load
        choice = np.where(available.any(axis=1), available.argmax(axis=1), -1).astype(i16)

        # result queue priority moves past the grant of this cycle
        result_last = np.where(result_grant >= 0, result_grant, result_last)
        result_grant = np.where(result_has, result_winner, -1).astype(i16)

        # input queue and Bloom pipeline
        occupied = occupied + push - accept
        ready = occupied < IN_QUEUE_DEPTH
        waiting = waiting + push - issue
        found = found + test_valid - found_pop
        test_valid = read_valid
        read_valid = issue
        dispatch_valid = found_pop | (dispatch_valid & ~accept)
        backlog -= push

    result = {
        "accepted": accepted,
        "done": done,
        "peak": peak,
        "stall": stall,
        "backlog": backlog,
        "latency": latency,
        "wait": wait,
        "window": cycles - warmup,
    }
    if trace:
        result["trace"] = log
    return result


def per_thousand(result, key="accepted"):
    return result[key] * 1000.0 / result["window"]


# Cycle model, one run, written from the RTL module by module

class ScalarSlice:
    """One slice, register by register, with the RTL's prefix-OR arbiters.
    Slow; used to check the batched model."""

    def __init__(self, base, count, outcomes, share=True, engines=ENGINES,
                 bank_map=folded_bank, fixed=False):
        self.base = base
        self.count = count
        self.outcomes = outcomes
        self.share = share
        self.engines = engines
        self.bank_map = bank_map
        self.state = [IDLE] * engines
        self.low = [0] * engines
        self.remaining = [0] * engines
        self.target = [0] * engines
        self.fence_index = [0] * engines
        self.occupied = 0
        self.waiting = 0
        self.ready = True
        self.read_valid = False
        self.test_valid = False
        self.found = 0
        self.dispatch_valid = False
        self.loaded = 0
        self.choice = 0
        self.eligible = [[False] * engines for _ in range(m.FENCE_BANKS)]
        self.result_grant = None
        self.result_eligible = [False] * (engines + 1)
        self.fixed = fixed
        self.now = 0
        self.since = [0] * engines
        self.holds = [0] * engines
        self.latency = 0
        self.wait = 0

    @staticmethod
    def round_robin(request, eligible):
        """First request above the last winner, else the first request."""
        for i, r in enumerate(request):
            if r and eligible[i]:
                return i
        for i, r in enumerate(request):
            if r:
                return i
        return None

    def cycle(self, offered, interval=STEP_CYCLES):
        """One clock with req_valid = offered; returns (push, accept, taken).
        Lookup k is taken as offered in cycle interval * k."""
        e_range = range(self.engines)
        push = offered and self.ready
        issue = self.waiting > 0
        accept = self.dispatch_valid and self.choice is not None
        load = self.choice if accept else None
        found_pop = self.found > 0 and (not self.dispatch_valid or accept)

        grant = [False] * self.engines
        new_eligible = [e[:] for e in self.eligible]
        for b in range(m.FENCE_BANKS):
            request = [self.state[e] == REQUEST and self.bank_map(self.fence_index[e]) == b
                       for e in e_range]
            eligible = [False] * self.engines if self.fixed else self.eligible[b]
            winner = self.round_robin(request, eligible)
            if winner is None:
                continue
            winner_row = self.fence_index[winner] >> 2
            for e in e_range:
                if self.share:
                    if request[e] and (self.fence_index[e] >> 2) == winner_row:
                        grant[e] = True
                elif e == winner:
                    grant[e] = True
            new_eligible[b] = [e > winner for e in e_range]

        result_request = [self.state[e] == DONE and self.result_grant != e for e in e_range] + [False]
        result_winner = self.round_robin(result_request, self.result_eligible)
        taken = self.result_grant

        idle = [s == IDLE for s in self.state]
        next_state = self.state[:]
        for e in e_range:
            s = self.state[e]
            if e == load:
                next_state[e] = MID
                self.low[e] = 0
                self.remaining[e] = self.count
                self.target[e] = int(self.outcomes[self.loaded])
                self.holds[e] = self.loaded
            elif s == MID:
                half = self.remaining[e] >> 1
                self.fence_index[e] = (self.base + self.low[e] + half) % m.FENCES
                self.since[e] = self.now + 1
                next_state[e] = REQUEST
            elif s == REQUEST:
                if grant[e]:
                    self.wait = max(self.wait, self.now - self.since[e])
                next_state[e] = READ if grant[e] else REQUEST
            elif s == READ:
                next_state[e] = COMPARE
            elif s == COMPARE:
                half = self.remaining[e] >> 1
                mid = self.low[e] + half
                if mid < self.target[e]:
                    after = (self.remaining[e] - 1) >> 1
                    self.low[e] = mid + 1
                    self.remaining[e] = after
                    next_state[e] = DONE if after == 0 else MID
                else:
                    self.remaining[e] = half
                    next_state[e] = DONE if half == 0 else MID
            elif s == DONE and taken == e:
                self.latency = max(self.latency, self.now - interval * self.holds[e])
                next_state[e] = IDLE
        if accept:
            self.loaded += 1
        self.state = next_state
        self.eligible = new_eligible

        available = [idle[e] and e != load for e in e_range]
        self.choice = next((e for e in e_range if available[e]), None)

        if taken is not None:
            self.result_eligible = [i > taken for i in range(self.engines + 1)]
        self.result_grant = result_winner

        self.occupied += int(push) - int(accept)
        self.ready = self.occupied < IN_QUEUE_DEPTH
        self.waiting += int(push) - int(issue)
        self.found += int(self.test_valid) - int(found_pop)
        self.test_valid = self.read_valid
        self.read_valid = issue
        self.dispatch_valid = found_pop or (self.dispatch_valid and not accept)
        self.now += 1
        return push, accept, taken


# Result latency of the hot-bank runs

# result latency of a lone 9-step search at the ports
PORT_LATENCY_9_STEPS = 55


def lone_latency(steps):
    """Model latency of one lookup alone that searches `steps` steps."""
    count = (1 << steps) - 1 if steps < 9 else 256
    outcome = next(o for o in range(count + 1) if len(search_mids(count, o)) == steps)
    table = np.zeros((m.MAX_COUNT + 1, 16), dtype=np.int16)
    table[count] = outcome
    result = simulate([0], [count], cycles=800, warmup=0, outcomes=table, interval=200, offers=4)
    return int(result["latency"][0])


def port_offset():
    """Cycles that the ports add to the model's latency."""
    return PORT_LATENCY_9_STEPS - lone_latency(9)


def gap_outcomes(lookups):
    """Outcomes of the testbench's workload phases: the j-th key of a slice
    lies halfway between fences j mod (count - 1) and the next one."""
    table = np.zeros((m.MAX_COUNT + 1, lookups + 8), dtype=np.int16)
    for count in range(2, m.MAX_COUNT + 1):
        table[count] = np.arange(lookups + 8) % (count - 1) + 1
    return table


def worst_of_seeds(bases, counts, fixed, cycles, warmup, seeds, workers):
    """Worst latency, wait and peak of each run over seeds 1 to `seeds`."""
    merged = None
    for seed in range(1, seeds + 1):
        result = simulate_all(bases, counts, True, cycles, warmup, seed, workers, chunk=64, fixed=fixed)
        if merged is None:
            merged = result
        else:
            for key in ("latency", "wait", "peak", "stall"):
                merged[key] = np.maximum(merged[key], result[key])
            merged["accepted"] = np.minimum(merged["accepted"], result["accepted"])
    return merged


def hot_runs():
    """The runs of the workload run's hot-bank phases, busiest at bank 0, 2, 1 and 3."""
    return [("160 fences at base 0", 0, 160), ("238 fences at base 498", 498, 238),
            ("238 fences at base 287", 287, 238), ("238 fences at base 799", 799, 238)]


def latency_report(say, cycles, warmup, seeds, workers, over_pairs):
    """Worst result latency and request wait of the hot-bank runs, with the
    round robin and with a fixed priority, lowest engine first."""
    offset = port_offset()
    runs = hot_runs()
    say(f"latency, shared reads: worst cycles from a lookup's offer to the slice to the take of its "
        f"result, and from an engine's first request to its grant (0 when granted at once)")
    say(f"  a lone 9-step search takes {lone_latency(9)} in the model and {PORT_LATENCY_9_STEPS} at "
        f"the ports, so the ports add {offset}")
    for fixed in (False, True):
        label = "fixed priority" if fixed else "round robin"
        start = time.time()

        # random outcomes, worst seed
        result = worst_of_seeds([b for _, b, _ in runs], [c for _, _, c in runs], fixed, cycles, warmup,
                                seeds, workers)
        say(f"  {label}, {cycles} cycles counted from cycle {warmup}, seeds 1 to {seeds}:")
        for i, (name, base, count) in enumerate(runs):
            latency = int(result["latency"][i])
            say(f"    {name}: latency {latency} (at the ports {latency + offset}), wait "
                f"{int(result['wait'][i])}, peak {int(result['peak'][i])}, "
                f"{per_thousand(result)[i]:.1f} lookups per 1,000 cycles")

        # the testbench's sequence, 700 lookups a slice
        table = gap_outcomes(700)
        bench = simulate([b for _, b, _ in runs], [c for _, _, c in runs], cycles=700 * STEP_CYCLES + 1000,
                         warmup=0, outcomes=table, fixed=fixed, offers=700)
        for i, (name, base, count) in enumerate(runs):
            latency = int(bench["latency"][i])
            say(f"    {name}, keys of the workload run in gap order: latency {latency} (at the ports "
                f"{latency + offset}), wait {int(bench['wait'][i])}")

        # the pairs above 4 reads
        bases, counts = over_pairs
        if len(bases):
            pairs = worst_of_seeds(bases, counts, fixed, cycles, warmup, seeds, workers)
            worst = int(np.argmax(pairs["latency"]))
            waits = int(np.argmax(pairs["wait"]))
            say(f"    {len(bases)} pairs above {BANK_READS_A_LOOKUP} reads: worst latency "
                f"{int(pairs['latency'][worst])} (at the ports {int(pairs['latency'][worst]) + offset}) at "
                f"base {bases[worst]} with {counts[worst]} fences, worst wait {int(pairs['wait'][waits])} at "
                f"base {bases[waits]} with {counts[waits]} fences, lowest rate "
                f"{per_thousand(pairs).min():.1f}")
        say(f"    {time.time() - start:.1f} s")


# Runs of the report

def named_runs():
    runs = [("160 fences at base 0", 0, 160), ("238 fences at base 498", 498, 238),
            ("238 fences at base 1010, wrapping", 1010, 238)]
    for s in range(4):
        runs.append((f"256 fences at base {256 * s}", 256 * s, 256))
        runs.append((f"128 fences at base {256 * s + 128}", 256 * s + 128, 128))
    return runs


def all_pairs():
    counts, bases = np.meshgrid(np.arange(1, m.MAX_COUNT + 1), np.arange(m.FENCES), indexing="ij")
    return bases.reshape(-1), counts.reshape(-1)


def simulate_chunk(job):
    bases, counts, share, cycles, warmup, seed, fixed = job
    result = simulate(bases, counts, share=share, cycles=cycles, warmup=warmup, seed=seed, fixed=fixed)
    return {k: v for k, v in result.items() if k != "trace"}


def simulate_all(bases, counts, share, cycles, warmup, seed, workers, chunk=2048, fixed=False):
    jobs = [(bases[i:i + chunk], counts[i:i + chunk], share, cycles, warmup, seed, fixed)
            for i in range(0, len(bases), chunk)]
    if workers > 1 and len(jobs) > 1:
        from multiprocessing import Pool
        with Pool(workers) as pool:
            parts = pool.map(simulate_chunk, jobs)
    else:
        parts = [simulate_chunk(job) for job in jobs]
    merged = {k: np.concatenate([p[k] for p in parts]) for k in FIELDS}
    merged["window"] = cycles - warmup
    return merged


FIELDS = ("accepted", "done", "peak", "stall", "backlog", "latency", "wait")


def describe(say, result, bases, counts, over):
    """Summary lines of a set of runs: the lowest rate, the runs below full
    rate, the runs that stall and the most busy engines."""
    rate = per_thousand(result)
    slow = rate < 1000.0 / STEP_CYCLES
    stalled = result["stall"] > 0
    if slow.any():
        worst = int(np.argmin(rate))
        say(f"  lowest {rate[worst]:.1f} at base {bases[worst]} with {counts[worst]} fences "
            f"(peak {result['peak'][worst]}, stall cycles {result['stall'][worst]})")
    else:
        say(f"  every run at {1000.0 / STEP_CYCLES:.1f}")
    say(f"  runs below full rate: {int(slow.sum())} ({int((slow & over).sum())} of the "
        f"{int(over.sum())} above {BANK_READS_A_LOOKUP} reads, {int((slow & ~over).sum())} others), "
        f"runs that stall: {int(stalled.sum())}")
    busiest = int(np.argmax(result["peak"]))
    say(f"  most busy engines: {int(result['peak'][busiest])} at base {bases[busiest]} with "
        f"{counts[busiest]} fences; runs that fill all {ENGINES}: "
        f"{int((result['peak'] >= ENGINES).sum())}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="fence bank load of the search")
    parser.add_argument("--out", default=str(ROOT / "build" / "fence_load"))
    parser.add_argument("--cycles", type=int, default=9000)
    parser.add_argument("--warmup", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--long-cycles", type=int, default=41000)
    parser.add_argument("--long-seeds", type=int, default=3)
    parser.add_argument("--workers", type=int, default=14)
    parser.add_argument("--no-all", action="store_true", help="skip the cycle model of every pair")
    parser.add_argument("--latency", action="store_true",
                        help="only the result latency of the hot-bank runs")
    args = parser.parse_args(argv)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = []
    began = time.time()

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    say(f"fence load: {ENGINES} engines, a lookup offered every {STEP_CYCLES} cycles, "
        f"full rate {1000.0 / STEP_CYCLES:.0f} lookups per 1,000 cycles")

    start = time.time()
    static = static_summary()
    plain = static_summary(plain_bank)
    base, count, worst = static["worst"]
    say("static: reads a lookup at the busiest bank, over the count + 1 outcomes of each run")
    for name, b, c in named_runs():
        say(f"  {name}: {static['load'][c, b]:.2f} (plain bank f[1:0]: {plain['load'][c, b]:.2f})")
    say(f"  worst of {m.FENCES * m.MAX_COUNT} pairs: {worst:.2f} at base {base} with {count} fences")
    say(f"  pairs above {BANK_READS_A_LOOKUP}: {static['pairs_over']} "
        f"(plain bank f[1:0]: {plain['pairs_over']})")
    say(f"  {time.time() - start:.1f} s")

    bases, counts = all_pairs()
    if args.latency:
        over = static["over"][counts, bases]
        latency_report(say, args.long_cycles, args.warmup, args.long_seeds, args.workers,
                       (bases[over], counts[over]))
        say(f"fence load: {time.time() - began:.0f} s")
        (out / "latency.txt").write_text("\n".join(lines) + "\n")
        print(f"fence load: report in {out / 'latency.txt'}")
        return

    over = static["over"][counts, bases]
    pick = over.copy()
    for share in (True, False):
        label = "shared reads" if share else "one read one engine"
        mode = "shared" if share else "plain"
        start = time.time()
        names = named_runs()
        result = simulate([b for _, b, _ in names], [c for _, _, c in names], share=share,
                          cycles=args.cycles, warmup=args.warmup, seed=args.seed)
        say(f"cycle model, {label}, {args.cycles} cycles counted from cycle {args.warmup}, "
            f"seed {args.seed}: lookups per 1,000 cycles, peak busy engines, stall cycles")
        rate = per_thousand(result)
        for i, (name, _, _) in enumerate(names):
            say(f"  {name}: {rate[i]:.1f}, {result['peak'][i]}, {result['stall'][i]}")
        if not args.no_all:
            every = simulate_all(bases, counts, share, args.cycles, args.warmup, args.seed, args.workers)
            say(f"  every pair:")
            describe(say, every, bases, counts, over)
            pick |= every["peak"] >= ENGINES - 6
            np.savez_compressed(out / f"cycle_{mode}.npz", bases=bases, counts=counts,
                                **{k: every[k] for k in FIELDS})
        say(f"  {time.time() - start:.1f} s")

    # the pairs above 4 reads and the busiest pairs, longer and with more seeds
    if not args.no_all:
        for share in (True, False):
            label = "shared reads" if share else "one read one engine"
            start = time.time()
            long_bases, long_counts = bases[pick], counts[pick]
            merged = None
            for seed in range(1, args.long_seeds + 1):
                result = simulate_all(long_bases, long_counts, share, args.long_cycles, args.warmup,
                                      seed, args.workers, chunk=64)
                if merged is None:
                    merged = result
                else:
                    merged["accepted"] = np.minimum(merged["accepted"], result["accepted"])
                    merged["peak"] = np.maximum(merged["peak"], result["peak"])
                    merged["stall"] = np.maximum(merged["stall"], result["stall"])
            say(f"cycle model, {label}, {len(long_bases)} pairs (above {BANK_READS_A_LOOKUP} reads "
                f"or {ENGINES - 6} busy engines), {args.long_cycles} cycles, seeds 1 to "
                f"{args.long_seeds}, worst seed of each pair:")
            describe(say, merged, long_bases, long_counts, over[pick])
            say(f"  {time.time() - start:.1f} s")

    say(f"fence load: {time.time() - began:.0f} s")
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    print(f"fence load: report in {out / 'report.txt'}")


if __name__ == "__main__":
    main()
