#!/usr/bin/env python3
"""Cycle-level queueing estimate of the put rate that the four rails drain."""

import argparse
import random
from collections import deque

CORE_GHZ = 1.0625
RAILS = 4
STAGES = 7
BEATS = 3
LINK_CREDITS = 16

# One tick is 1/26.5625 ns, so 25 ticks make a core cycle and 34 a port cycle.
CORE_TICKS = 25
PORT_TICKS = 34

# Crossing latencies are estimates until the partition's RTL gives them.
LINK_DELAY = 2 * CORE_TICKS
BEAT_SYNC = 3 * PORT_TICKS
CREDIT_SYNC = 4 * CORE_TICKS


def simulate(pool_entries, cycles, warmup, pattern, seed):
    rng = random.Random(seed)
    pipeline = deque([None] * STAGES)
    queues = [deque() for _ in range(RAILS)]
    pool_used = 0
    ready = True
    stores = 0
    accepted = 0

    credits = [LINK_CREDITS] * RAILS
    credit_returns = [deque() for _ in range(RAILS)]
    beats_in_flight = [deque() for _ in range(RAILS)]
    flits_left = [0] * RAILS
    puts_sent = 0

    core_tick = 0
    port_tick = 0
    end_tick = (warmup + cycles) * CORE_TICKS
    while core_tick < end_tick:
        if core_tick <= port_tick:
            counting = core_tick >= warmup * CORE_TICKS

            # credits back from the partitions, one a cycle
            for rail in range(RAILS):
                if credit_returns[rail] and credit_returns[rail][0] <= core_tick:
                    credit_returns[rail].popleft()
                    credits[rail] += 1

            # one beat a cycle on each link
            for rail in range(RAILS):
                queue = queues[rail]
                if queue and credits[rail]:
                    credits[rail] -= 1
                    beats_in_flight[rail].append(core_tick + LINK_DELAY + BEAT_SYNC)
                    queue[0] -= 1
                    if queue[0] == 0:
                        queue.popleft()
                        pool_used -= 1

            # I6 into the pool, then the intake
            leaving = pipeline.pop()
            if leaving is not None:
                pool_used += 1
                queues[leaving].append(BEATS)
            if ready:
                rail = stores % RAILS if pattern == "cycling" else rng.randrange(RAILS)
                pipeline.appendleft(rail)
                stores += 1
                accepted += counting
            else:
                pipeline.appendleft(None)
            in_flight = STAGES - pipeline.count(None)
            ready = pool_entries - pool_used >= in_flight + 1

            core_tick += CORE_TICKS
        else:
            counting = port_tick >= warmup * CORE_TICKS

            # framers: a put starts once its three beats have crossed
            for rail in range(RAILS):
                arrived = beats_in_flight[rail]
                if flits_left[rail] == 0 and len(arrived) >= BEATS and arrived[BEATS - 1] <= port_tick:
                    for _ in range(BEATS):
                        arrived.popleft()
                    flits_left[rail] = BEATS
                if flits_left[rail]:
                    flits_left[rail] -= 1
                    credit_returns[rail].append(port_tick + CREDIT_SYNC)
                    if flits_left[rail] == 0:
                        puts_sent += counting

            port_tick += PORT_TICKS

    seconds = cycles / (CORE_GHZ * 1e9)
    return puts_sent / seconds, accepted / cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cycles", type=int, default=200_000, help="core cycles measured")
    parser.add_argument("--warmup", type=int, default=10_000, help="core cycles before measuring")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pools", type=int, nargs="+", default=[12, 16, 24, 32, 256])
    arguments = parser.parse_args()

    line_rate = RAILS * 781.25e6 / BEATS
    print(f"line rate of four rails: {line_rate / 1e9:.4f} G puts/s")
    print(f"{'pool':>5} {'random G puts/s':>16} {'of line rate':>13} {'stores/cycle':>13} {'cycling G puts/s':>17}")
    for entries in arguments.pools:
        scattered, intake = simulate(entries, arguments.cycles, arguments.warmup, "random", arguments.seed)
        cycling, _ = simulate(entries, arguments.cycles, arguments.warmup, "cycling", arguments.seed)
        print(f"{entries:>5} {scattered / 1e9:>16.4f} {scattered / line_rate:>12.1%} {intake:>13.4f} {cycling / 1e9:>17.4f}")


if __name__ == "__main__":
    main()
