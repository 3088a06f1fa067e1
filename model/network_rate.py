#!/usr/bin/env python3
"""Lane-to-bank network rate model."""

import argparse
import random
import sys
from collections import deque

CLOCK_MHZ = 1410
LANES = 4
BANKS = 16
TARGET_MLPS = 705
WEST, EAST = 0, 1

# A lookup not retired within this many cycles counts as stuck.
STUCK_CYCLES = 2000


def branch_of(lane, bank):
    return WEST if bank // 2 <= 2 * lane else EAST


class Setup:
    def __init__(self, **overrides):
        self.entries = 2
        self.rob_size = 16
        self.issue_depth = 8
        self.response_depth = 4
        self.counter_depth = 4
        self.hit_rate = 1.0
        self.both_hit = False
        self.lanes_active = LANES
        self.fixed_pair = None
        self.headers = None
        self.offered = 1.0
        self.cycles = 20000
        self.warmup = 1000
        self.seed = 1
        for name, value in overrides.items():
            setattr(self, name, value)


class Lookup:
    def __init__(self, lane, even, odd, admitted, hits):
        self.lane = lane
        self.banks = (even, odd)
        self.admitted = admitted
        self.hits = hits
        self.done = [False, False]


class Lane:
    def __init__(self, index, setup):
        self.index = index
        self.tokens = setup.issue_depth
        self.ready = True
        self.pending = False
        self.waiting = deque()
        self.credits = [setup.entries] * BANKS
        self.rob = deque()
        self.issued = 0
        self.issued_measured = 0
        self.retired = 0
        self.measured = 0
        self.latencies = []
        self.rob_max = 0
        self.queue_max = 0
        self.queue_sum = 0
        self.credit_blocked = 0
        self.rob_blocked = 0
        self.merge_last = [EAST, EAST]


class Bank:
    def __init__(self, index):
        self.index = index
        self.entries = [deque() for _ in range(LANES)]
        self.pointer = LANES - 1
        self.responses = deque()
        self.in_flight = 0
        self.popping = False
        self.counters = 0
        self.counters_in_flight = 0


class Stage:
    def __init__(self):
        self.held = None
        self.pointer = 0


class Network:
    def __init__(self, setup):
        self.setup = setup
        self.random = random.Random(setup.seed)
        self.lanes = [Lane(lane, setup) for lane in range(LANES)]
        self.banks = [Bank(bank) for bank in range(BANKS)]
        self.stages = {(lane, side, branch): Stage()
                       for lane in range(LANES) for side in (0, 1) for branch in (WEST, EAST)}
        self.events = {}
        self.edge = 0
        self.oldest_wait = 0

    def later(self, edge, action, *arguments):
        self.events.setdefault(edge, []).append((action, arguments))

    def new_lookup(self, lane):
        if self.setup.fixed_pair is not None:
            even, odd = self.setup.fixed_pair
        else:
            even = 2 * self.random.randrange(8)
            odd = 2 * self.random.randrange(8) + 1
        hits = [False, False]
        if self.random.random() < self.setup.hit_rate:
            if self.setup.both_hit:
                hits = [True, True]
            else:
                hits[self.random.randrange(2)] = True
        return Lookup(lane.index, even, odd, self.edge, hits)

    # One clock edge. Every decision reads the state left by the previous
    # edge, and every change is applied after all decisions are made.
    def step(self):
        edge = self.edge
        setup = self.setup
        changes = []

        # Collect what arrives at this edge
        arrivals = self.events.pop(edge, [])

        # Header admission, edge 1
        admitted = []
        for lane in self.lanes[:setup.lanes_active]:
            if not lane.pending and self.random.random() < setup.offered:
                lane.pending = setup.headers is None or lane.issued + len(lane.waiting) < setup.headers
            if lane.ready and lane.pending:
                admitted.append((lane, self.new_lookup(lane)))

        # Issue, edge 7
        issued = []
        for lane in self.lanes:
            if not lane.waiting or lane.waiting[0].admitted + 6 > edge:
                continue
            lookup = lane.waiting[0]
            has_credit = all(lane.credits[bank] > 0 for bank in lookup.banks)
            has_entry = len(lane.rob) < setup.rob_size
            if has_credit and has_entry:
                issued.append((lane, lookup))
            elif edge >= setup.warmup:
                if not has_credit:
                    lane.credit_blocked += 1
                else:
                    lane.rob_blocked += 1

        # Bank grant, edge 10
        grants = []
        for bank in self.banks:
            pops = 1 if bank.popping else 0
            response_room = len(bank.responses) - pops + bank.in_flight < setup.response_depth
            counter_pops = 1 if edge % 4 in (0, 1) and bank.counters > 0 else 0
            # A granted lookup may still hit, so it holds a counter queue place.
            counter_room = bank.counters - counter_pops + bank.in_flight < setup.counter_depth
            winner = None
            if response_room and counter_room:
                for offset in range(1, LANES + 1):
                    lane = (bank.pointer + offset) % LANES
                    queue = bank.entries[lane]
                    if queue and queue[0][1] < edge:
                        winner = lane
                        break
            grants.append((bank, winner, counter_pops))

        # Merge at the lane's north edge, edge 13
        merged = []
        winners = set()
        for lane in self.lanes:
            for side in (0, 1):
                west = self.stages[(lane.index, side, WEST)].held
                east = self.stages[(lane.index, side, EAST)].held
                if west and east:
                    branch = WEST if lane.merge_last[side] == EAST else EAST
                elif west:
                    branch = WEST
                elif east:
                    branch = EAST
                else:
                    continue
                winners.add((lane.index, side, branch))
                merged.append((lane, side, branch))

        # Response stages take a queue head, edge 12
        takes = []
        for (lane_index, side, branch), stage in self.stages.items():
            if stage.held and (lane_index, side, branch) not in winners:
                continue
            offers = [bank for bank in self.banks
                      if bank.index % 2 == side and branch_of(lane_index, bank.index) == branch
                      and bank.responses and not bank.popping
                      and bank.responses[0][0].lane == lane_index]
            if offers:
                offers.sort(key=lambda bank: (bank.index - stage.pointer - 1) % BANKS)
                takes.append((stage, offers[0]))

        # Retire the oldest entry once complete, edge 15
        retired = []
        for lane in self.lanes:
            if lane.rob and all(lane.rob[0].done) and lane.rob[0].completed < edge:
                retired.append(lane)

        # Apply arrivals
        for action, arguments in arrivals:
            action(*arguments)

        # Apply admission
        for lane, lookup in admitted:
            lane.pending = False
            lane.tokens -= 1
            lane.waiting.append(lookup)

        # Apply issue and schedule the requests at the bank queues
        for lane, lookup in issued:
            lane.waiting.popleft()
            lane.tokens += 1
            lane.issued += 1
            if edge >= setup.warmup:
                lane.issued_measured += 1
            lane.rob.append(lookup)
            for bank in lookup.banks:
                lane.credits[bank] -= 1
                self.later(edge + 2, self.enter_bank, bank, lookup)

        # Apply grants
        for bank, winner, counter_pops in grants:
            if bank.popping:
                bank.responses.popleft()
                bank.popping = False
            bank.counters -= counter_pops
            if bank.in_flight:
                bank.in_flight = 0
            if bank.counters_in_flight:
                bank.counters += 1
                bank.counters_in_flight = 0
            if winner is None:
                continue
            lookup, _ = bank.entries[winner].popleft()
            bank.pointer = winner
            bank.in_flight = 1
            side = bank.index % 2
            if lookup.hits[side]:
                bank.counters_in_flight = 1
            self.later(edge + 1, bank.responses.append, (lookup, side))
            self.later(edge + 2, self.credit_arrives, winner, bank.index)

        # Apply merge into the reorder buffer
        for lane, side, branch in merged:
            stage = self.stages[(lane.index, side, branch)]
            lookup = stage.held
            stage.held = None
            if lookup.done[side]:
                raise RuntimeError("second response for one candidate")
            lookup.done[side] = True
            lookup.completed = edge + 1
            lane.merge_last[side] = branch

        # Apply stage takes, with the taken pulse popping the head next edge
        for stage, bank in takes:
            stage.held = bank.responses[0][0]
            stage.pointer = bank.index
            bank.popping = True

        # Apply retire
        for lane in retired:
            lookup = lane.rob.popleft()
            lane.retired += 1
            if edge >= setup.warmup:
                lane.measured += 1
                lane.latencies.append(edge + 2 - lookup.admitted)

        # Register hdr_ready and record occupancy
        for lane in self.lanes:
            lane.ready = lane.tokens > 0 and len(lane.rob) < setup.rob_size
            if edge >= setup.warmup:
                queued = sum(1 for lookup in lane.waiting if lookup.admitted + 6 <= edge)
                lane.queue_max = max(lane.queue_max, queued)
                lane.queue_sum += queued
                lane.rob_max = max(lane.rob_max, len(lane.rob))
            if lane.waiting:
                self.oldest_wait = max(self.oldest_wait, edge - lane.waiting[0].admitted)
            if lane.rob:
                self.oldest_wait = max(self.oldest_wait, edge - lane.rob[0].admitted)

        self.edge += 1

    def enter_bank(self, bank, lookup):
        queue = self.banks[bank].entries[lookup.lane]
        if len(queue) >= self.setup.entries:
            raise RuntimeError("request arrived at bank %d with no free entry" % bank)
        queue.append((lookup, self.edge))

    def credit_arrives(self, lane, bank):
        if self.lanes[lane].credits[bank] >= self.setup.entries:
            raise RuntimeError("credit overflow at lane %d" % lane)
        self.lanes[lane].credits[bank] += 1

    def run(self):
        for _ in range(self.setup.cycles):
            self.step()
        return self.summary()

    def summary(self):
        measured_cycles = self.setup.cycles - self.setup.warmup
        rows = []
        for lane in self.lanes[:self.setup.lanes_active]:
            rate = lane.measured / measured_cycles * CLOCK_MHZ
            rows.append({
                "lane": lane.index,
                "mlps": rate,
                "rob_max": lane.rob_max,
                "queue_max": lane.queue_max,
                "queue_mean": lane.queue_sum / measured_cycles,
                "credit_blocked": lane.credit_blocked / measured_cycles,
                "rob_blocked": lane.rob_blocked / measured_cycles,
                "latency_min": min(lane.latencies) if lane.latencies else None,
                "latency_max": max(lane.latencies) if lane.latencies else None,
                "retired": lane.retired,
                "issue_rate": lane.issued_measured / measured_cycles,
            })
        return rows


def progress_errors(network, rows):
    errors = []
    for row in rows:
        if row["retired"] == 0:
            errors.append("lane %d retired nothing" % row["lane"])
    if network.oldest_wait > STUCK_CYCLES:
        errors.append("a lookup waited %d cycles" % network.oldest_wait)
    return errors


def report(title, setup):
    print("%s: %d cycles, seed %d" % (title, setup.cycles, setup.seed), flush=True)
    network = Network(setup)
    rows = network.run()
    print("  lane  M/s     ROB max  IQ max  IQ mean  credit-blocked  ROB-blocked  latency")
    for row in rows:
        print("  %d     %6.1f  %7d  %6d  %7.2f  %14.3f  %11.3f  %s..%s" % (
            row["lane"], row["mlps"], row["rob_max"], row["queue_max"], row["queue_mean"],
            row["credit_blocked"], row["rob_blocked"], row["latency_min"], row["latency_max"]))
    errors = progress_errors(network, rows)
    for error in errors:
        print("  FAIL: %s" % error)
    return rows, errors


def self_test():
    failures = 0

    def expect(name, good):
        nonlocal failures
        print("  %s: %s" % ("pass" if good else "FAIL", name), flush=True)
        if not good:
            failures += 1

    print("self-test")

    # Check the uncontended latency with one header on one lane
    network = Network(Setup(headers=1, lanes_active=1, cycles=40, warmup=0))
    rows = network.run()
    expect("one header has latency 16", rows[0]["latency_min"] == 16)

    # Measure the credit loop with one entry and every lookup on one pair
    network = Network(Setup(entries=1, lanes_active=1, fixed_pair=(0, 1), cycles=1200, warmup=200))
    rows = network.run()
    loop = 1 / rows[0]["issue_rate"] if rows[0]["issue_rate"] else 0
    expect("one entry on one bank pair issues every 6 cycles (%.2f)" % loop,
           abs(loop - 6) < 0.1)

    # Check progress in the nominal setup
    network = Network(Setup(cycles=3000))
    rows = network.run()
    expect("nominal setup makes progress", not progress_errors(network, rows))

    # A lane with no credits must be caught by the progress check
    network = Network(Setup(entries=0, cycles=3000))
    rows = network.run()
    errors = progress_errors(network, rows)
    expect("zero credits is reported as no progress (%d errors)" % len(errors), len(errors) > 0)

    print("%d passed, %d failed" % (4 - failures, failures))
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Cycle-level rate model of the lane-to-bank networks.")
    parser.add_argument("--check", action="store_true", help="run the self-test only")
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--entries", type=int, default=None, help="bank entries per lane, default 1 and 2")
    arguments = parser.parse_args()

    if arguments.check:
        return 0 if self_test() else 1

    entry_counts = [arguments.entries] if arguments.entries is not None else [1, 2]
    failed = False
    worst = {}
    for entries in entry_counts:
        setup = Setup(entries=entries, cycles=arguments.cycles, seed=arguments.seed)
        rows, errors = report("%d entr%s per bank and lane" % (entries, "y" if entries == 1 else "ies"), setup)
        worst[entries] = min(row["mlps"] for row in rows)
        failed = failed or bool(errors)

    # Vary one setting at a time around two entries
    variants = [
        ("2 entries, both candidates counting", {"both_hit": True}),
        ("2 entries, 32 reorder entries", {"rob_size": 32}),
        ("2 entries, headers offered at 705 M/s", {"offered": 0.5}),
    ]
    for title, overrides in variants:
        setup = Setup(entries=2, cycles=arguments.cycles, seed=arguments.seed, **overrides)
        rows, errors = report(title, setup)
        failed = failed or bool(errors)

    for entries, rate in sorted(worst.items()):
        verdict = "meets" if rate >= TARGET_MLPS else "misses"
        print("slowest lane with %d entr%s: %.1f M/s, %s %d M/s" % (
            entries, "y" if entries == 1 else "ies", rate, verdict, TARGET_MLPS))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
