#!/usr/bin/env python3
"""Cycle-level queueing estimate of the put rate that the four rails drain."""

import argparse
import random
from collections import deque

import fmw_ref

CORE_GHZ = 1.0625
RAILS = 4
STAGES = 7
TAG_STAGE = 3
BEATS = 3
LINK_CREDITS = 16

# One tick is 1/26.5625 ns, so 25 ticks make a core cycle and 34 a port cycle.
CORE_TICKS = 25
PORT_TICKS = 34

# Crossing latencies are estimates until the partition's RTL gives them.
LINK_DELAY = 2 * CORE_TICKS
BEAT_SYNC = 3 * PORT_TICKS
CREDIT_SYNC = 4 * CORE_TICKS

# the testbench's workload window
WINDOW_SEED = 0x6A09E667
WINDOW_NODES = 1000

# reserve: an entry for every operation in flight, as the RTL does
# evict: an entry only once I3 finds an eviction, I0 to I3 held while there is none
# early: a free intake slot sends an open line of a rail that is about to idle
# steer: as early, and a store that fills a free way carries out a line of the rail with least work
SCHEMES = ("reserve", "evict", "early", "steer")


class Operation:
    __slots__ = ("kind", "address", "rail", "set_index", "victim", "taken", "opened", "decided")

    def __init__(self, kind, taken, address=0, rail=0, set_index=0):
        self.kind = kind
        self.taken = taken
        self.address = address
        self.rail = rail
        self.set_index = set_index
        self.victim = None
        self.opened = None
        self.decided = False


class Simulation:
    """One run of the store path, pool, links and framers on the reference model's directory."""

    def __init__(self, scheme, pool_entries, pattern, seed, early_credits=10, link_credits=LINK_CREDITS):
        self.scheme = scheme
        self.pool_entries = pool_entries
        self.pattern = pattern
        self.rng = random.Random(seed)
        self.early_credits = early_credits
        self.needy = list(range(RAILS))
        self.hungry = []
        self.steered = 0
        self.counting = False

        self.engine = fmw_ref.Engine()
        self.engine.program_window(0, 0, (1 << 48) - 1, WINDOW_SEED, 0, WINDOW_NODES)

        self.pipeline = deque([None] * STAGES)
        self.queues = [deque() for _ in range(RAILS)]
        self.pool_used = 0
        self.pool_sum = 0
        self.reserved_sum = 0
        self.open_sum = 0
        self.open_samples = 0
        self.ready = True
        self.early_next = None
        self.early_turn = 0
        self.candidates = [None] * RAILS

        self.link_credits = link_credits
        self.credits = [link_credits] * RAILS
        self.credit_returns = [deque() for _ in range(RAILS)]
        self.beats_in_flight = [deque() for _ in range(RAILS)]
        self.flits_left = [0] * RAILS

        self.stores = 0
        self.accepted = 0
        self.early_sent = 0
        self.puts_sent = 0
        self.latencies = {}

    # store addresses of the testbench's two workloads

    def next_address(self):
        if self.pattern == "cycling":
            while True:
                line = (self.rng.getrandbits(36) << 6) | (self.stores % fmw_ref.SETS)
                _, rail = fmw_ref.destination(line, WINDOW_SEED, 0, WINDOW_NODES)
                if rail == self.stores % RAILS:
                    return line << 6
        return self.rng.getrandbits(48) & ~0x7

    # directory step in I3

    def decide(self, operation, ahead):
        engine = self.engine
        # A line that the operation in I4 has just opened stays, because a victim read of it
        # would meet that store's write.
        keep = ahead.opened if ahead is not None else None
        if operation.kind == "store":
            engine.store(operation.address, 1, 0xFF)
            for rail in range(RAILS):
                if engine.pool[rail]:
                    engine.pool[rail].clear()
                    operation.victim = rail
            line_address = (operation.address >> 6) & ((1 << fmw_ref.LINE_ADDRESS_BITS) - 1)
            operation.opened = engine.lookup(line_address, 0)
            set_index = line_address % fmw_ref.SETS
            self.candidates[operation.opened.rail] = set_index

            # a store that evicts nothing carries a line of the rail with least work out of its set
            if self.scheme == "steer" and operation.victim is None:
                for rail in self.needy:
                    if engine.send_early(set_index, rail, keep=(keep, operation.opened)) is not None:
                        engine.pool[rail].clear()
                        operation.victim = rail
                        self.steered += self.counting
                        break
            return

        if engine.send_early(operation.set_index, operation.rail, keep=(keep,)) is not None:
            engine.pool[operation.rail].clear()
            operation.victim = operation.rail

    # rails short of work, and the rail that the next free slot serves

    def find_hungry(self):
        work = [len(queue) for queue in self.queues]
        for stage, operation in enumerate(self.pipeline):
            if operation is None:
                continue
            if stage > TAG_STAGE and operation.victim is not None:
                work[operation.victim] += 1
            elif stage <= TAG_STAGE and operation.kind == "early":
                work[operation.rail] += 1
        hungry = [rail for rail in range(RAILS) if work[rail] == 0 and self.credits[rail] >= self.early_credits]
        hungry.sort(key=lambda rail: (work[rail], -self.credits[rail]))
        self.hungry = hungry
        # beats that each rail still has to send: its puts in the pool or on the way there, and
        # the beats held in its partition
        beats = [BEATS * work[rail] + self.link_credits - self.credits[rail] for rail in range(RAILS)]
        self.needy = sorted(range(RAILS), key=lambda rail: beats[rail])

    def early_rail(self):
        for rail in self.hungry:
            if self.candidates[rail] is not None:
                return rail
        return None

    def reserved(self):
        count = 0
        for stage, operation in enumerate(self.pipeline):
            if operation is not None:
                if self.scheme == "evict" and stage >= TAG_STAGE or stage > TAG_STAGE:
                    count += operation.victim is not None
                elif self.scheme != "evict":
                    count += 1
        return count

    def core_cycle(self, core_tick, counting, cycle):
        self.counting = counting
        # credits back from the partitions, one a cycle
        for rail in range(RAILS):
            if self.credit_returns[rail] and self.credit_returns[rail][0] <= core_tick:
                self.credit_returns[rail].popleft()
                self.credits[rail] += 1

        # one beat a cycle on each link
        for rail in range(RAILS):
            queue = self.queues[rail]
            if queue and self.credits[rail]:
                self.credits[rail] -= 1
                self.beats_in_flight[rail].append(core_tick + LINK_DELAY + BEAT_SYNC)
                queue[0] -= 1
                if queue[0] == 0:
                    queue.popleft()
                    self.pool_used -= 1

        # I6 into the pool
        pipeline = self.pipeline
        leaving = pipeline.pop()
        if leaving is not None and leaving.victim is not None:
            self.pool_used += 1
            self.queues[leaving.victim].append(BEATS)
        if leaving is not None and leaving.kind == "store" and counting:
            latency = cycle - leaving.taken - 1
            self.latencies[latency] = self.latencies.get(latency, 0) + 1
        self.pool_sum += self.pool_used * counting
        if counting and cycle % 64 == 0:
            self.open_sum += sum(1 for ways in self.engine.sets for line in ways if line is not None)
            self.open_samples += 1

        # An operation in I3 that evicts holds I0 to I3 while the pool has no entry for it, and a
        # bubble goes on into I4. Ready follows the stall in the same cycle here, which the RTL
        # could only do with a skid register behind the host port.
        stall = False
        if self.scheme == "evict":
            in_tag_stage = pipeline[TAG_STAGE]
            if in_tag_stage is not None and in_tag_stage.victim is not None:
                behind = sum(1 for operation in list(pipeline)[TAG_STAGE + 1:]
                             if operation is not None and operation.victim is not None)
                stall = self.pool_used + behind >= self.pool_entries

        # intake
        if stall:
            pipeline.insert(TAG_STAGE + 1, None)
        elif self.early_next is not None:
            rail = self.early_next
            set_index = self.candidates[rail]
            self.candidates[rail] = None
            pipeline.appendleft(Operation("early", cycle, rail=rail, set_index=set_index))
            self.early_sent += counting
        elif self.ready:
            pipeline.appendleft(Operation("store", cycle, address=self.next_address()))
            self.stores += 1
            self.accepted += counting
        else:
            pipeline.appendleft(None)

        # directory decision of the operation that has just reached I3
        operation = pipeline[TAG_STAGE]
        if operation is not None and not operation.decided:
            operation.decided = True
            self.decide(operation, pipeline[TAG_STAGE + 1])

        # registered ready for the next cycle
        reserved = self.reserved()
        self.reserved_sum += reserved * counting
        room = self.scheme == "evict" or self.pool_entries - self.pool_used >= reserved + 1
        self.early_next = None
        self.find_hungry()
        if self.scheme in ("early", "steer") and room:
            self.early_next = self.early_rail()
        self.ready = room and self.early_next is None

    def port_cycle(self, port_tick, counting):
        # framers: a put starts once its three beats have crossed
        for rail in range(RAILS):
            arrived = self.beats_in_flight[rail]
            if self.flits_left[rail] == 0 and len(arrived) >= BEATS and arrived[BEATS - 1] <= port_tick:
                for _ in range(BEATS):
                    arrived.popleft()
                self.flits_left[rail] = BEATS
            if self.flits_left[rail]:
                self.flits_left[rail] -= 1
                self.credit_returns[rail].append(port_tick + CREDIT_SYNC)
                if self.flits_left[rail] == 0:
                    self.puts_sent += counting

    def run(self, cycles, warmup):
        core_tick = 0
        port_tick = 0
        cycle = 0
        end_tick = (warmup + cycles) * CORE_TICKS
        while core_tick < end_tick:
            if core_tick <= port_tick:
                self.core_cycle(core_tick, core_tick >= warmup * CORE_TICKS, cycle)
                core_tick += CORE_TICKS
                cycle += 1
            else:
                self.port_cycle(port_tick, port_tick >= warmup * CORE_TICKS)
                port_tick += PORT_TICKS
        seconds = cycles / (CORE_GHZ * 1e9)
        return {
            "puts_per_s": self.puts_sent / seconds,
            "stores_per_cycle": self.accepted / cycles,
            "steered": self.steered / max(1, self.puts_sent),
            "dedicated": self.early_sent / max(1, self.puts_sent),
            "open_lines": self.open_sum / max(1, self.open_samples),
            "pool_mean": self.pool_sum / cycles,
            "reserved_mean": self.reserved_sum / cycles,
            "latency_max": max(self.latencies) if self.latencies else 0,
            "latency_over": sum(count for latency, count in self.latencies.items() if latency > 7)
                            / max(1, sum(self.latencies.values())),
        }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cycles", type=int, default=200_000, help="core cycles measured")
    parser.add_argument("--warmup", type=int, default=10_000, help="core cycles before measuring")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--schemes", nargs="+", choices=SCHEMES, default=list(SCHEMES))
    parser.add_argument("--pools", type=int, nargs="+", default=[12])
    parser.add_argument("--early-credits", type=int, default=10,
                        help="free link credits at which a rail without puts asks for an early send")
    parser.add_argument("--link-credits", type=int, default=LINK_CREDITS, help="credits of each link")
    arguments = parser.parse_args()

    line_rate = RAILS * 781.25e6 / BEATS
    print(f"line rate of four rails: {line_rate / 1e9:.4f} G puts/s")
    print(f"{'scheme':>8} {'pool':>5} {'random G/s':>11} {'of line':>8} {'stores':>7} {'in pool':>8} "
          f"{'reserved':>9} {'slots':>6} {'steered':>8} {'lines':>6} {'latency':>8} {'over 7':>7} {'cycling G/s':>12}")
    for scheme in arguments.schemes:
        for entries in arguments.pools:
            options = dict(early_credits=arguments.early_credits, link_credits=arguments.link_credits)
            scattered = Simulation(scheme, entries, "random", arguments.seed, **options).run(
                arguments.cycles, arguments.warmup)
            cycling = Simulation(scheme, entries, "cycling", arguments.seed, **options).run(
                arguments.cycles, arguments.warmup)
            print(f"{scheme:>8} {entries:>5} {scattered['puts_per_s'] / 1e9:>11.4f} "
                  f"{scattered['puts_per_s'] / line_rate:>8.1%} {scattered['stores_per_cycle']:>7.3f} "
                  f"{scattered['pool_mean']:>8.2f} {scattered['reserved_mean']:>9.2f} "
                  f"{scattered['dedicated']:>6.1%} {scattered['steered']:>8.1%} {scattered['open_lines']:>6.0f} "
                  f"{scattered['latency_max']:>8} {scattered['latency_over']:>7.1%} "
                  f"{cycling['puts_per_s'] / 1e9:>12.4f}")

if __name__ == "__main__":
    main()
