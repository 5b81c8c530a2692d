"""Cycle model of host_wr_ready with per-bank write-queue credits.

Run it to print the sustained write rate against the write-queue depth.
"""

import random
import sys

BANKS = 4

# A write accepted at edge t is in the bank's input register at t+1 and can be logged
# from t+2. The freed entry leaves the bank as a registered wr_credit pulse and is counted
# by the top's ready register one edge later, so the credit serves a write again at pop + 3.
ARRIVAL_DELAY = 2
CREDIT_DELAY = 3


def write_rate(wq_lines, cycles=20000, read_rate=1.0, hit_rate=0.5, seed=1,
               arrival_delay=ARRIVAL_DELAY, credit_delay=CREDIT_DELAY):
    """Fraction of cycles that accept a write, with a write and a read offered every cycle.

    Each bank logs one queued line per cycle unless a lookup hit of that bank takes its
    data macros in that cycle (lookups have priority). Banks are chosen at random.
    """
    if wq_lines < 1:
        raise ValueError("the write queue needs at least one line")
    if not 0.0 <= read_rate <= 1.0 or not 0.0 <= hit_rate <= 1.0:
        raise ValueError("rates are fractions")
    rng = random.Random(seed)
    credits = [wq_lines] * BANKS
    queued = [[] for _ in range(BANKS)]
    returns = {}
    ready = True
    accepted = 0
    for cycle in range(cycles):
        if ready:
            bank = rng.randrange(BANKS)
            credits[bank] -= 1
            queued[bank].append(cycle + arrival_delay)
            accepted += 1

        busy = None
        if rng.random() < read_rate and rng.random() < hit_rate:
            busy = rng.randrange(BANKS)
        for bank in range(BANKS):
            if bank != busy and queued[bank] and queued[bank][0] <= cycle:
                queued[bank].pop(0)
                returns.setdefault(cycle + credit_delay, []).append(bank)

        for bank in returns.pop(cycle + 1, []):
            credits[bank] += 1
        ready = min(credits) >= 1
    return accepted / cycles


def table(depths=(2, 4, 6, 8), round_trips=(5, 6, 7), **options):
    """Write rate for each depth (rows) and credit round trip in cycles (columns)."""
    rows = []
    for depth in depths:
        rates = [write_rate(depth, credit_delay=trip - ARRIVAL_DELAY, **options) for trip in round_trips]
        rows.append((depth, rates))
    return rows


def main():
    round_trips = (5, 6, 7)
    print("Sustained write rate, a write and a read offered every cycle, half the reads hit")
    print("WQ_LINES  " + "  ".join(f"round trip {trip}" for trip in round_trips))
    for depth, rates in table(round_trips=round_trips):
        print(f"{depth:8d}  " + "  ".join(f"{100.0 * rate:12.1f}%" for rate in rates))
    return 0


if __name__ == "__main__":
    sys.exit(main())
