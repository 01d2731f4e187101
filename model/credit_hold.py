#!/usr/bin/env python3
"""Cycle model of the timeout offers and the credit hold, against the bounds of the specification.

The model follows rbc_merge (timeout_valid, beat_timeout in L0, the round-robin search, offer_l0,
credit_hold) and rbc_credit (owed credits, return_credit, cpl_credit) register by register, with the
done queue always having room. The link layer holds the credits returned to it, one credit loop of
1 to 14 link layer cycles, and one of these strategies:

  greedy  sends a beat in every cycle in which an event is offered and it holds a credit, which takes
          the most offered slots for the credits it has
  full    sends a beat in every cycle in which it holds a credit
  random  sends a beat with a fixed probability in a cycle in which it holds a credit
  none    sends nothing

Two loads: all 64 tags fall due at one tick, and a storm in which every tag falls due again a fixed
time after its event enters (three epochs of E link cycles, E = 16, 32 and 64). The model measures
each event's wait, from its tick to the cycle in which it is in L0 (the cycle in which L1 sees it),
and the longest run of cycles with credits held. It fails if a wait exceeds WAIT_BOUND, a hold exceeds
HOLD_BOUND, a link layer that has spent its credits waits longer than SPENT_BOUND for the next, or a
tag's event never enters. With --rule pending it models the former rule (no credit while any event is
due), which must fail the hold bound.
"""
import argparse
import random
import sys

TAGS = 64
CREDITS = 16
# specification, section Credits: 3 + 3 x 63 + 2 x (16 + 4 + 3 x 63)
WAIT_BOUND = 3 + 3 * (TAGS - 1) + 2 * (CREDITS + 4 + 3 * (TAGS - 1))
HOLD_BOUND = 2 * CREDITS + 2
SPENT_BOUND = 5


def simulate(rule, strategy, latency, load, epoch, seed, cycles):
    rnd = random.Random(seed)
    probability = {"random30": 0.3, "random60": 0.6, "random90": 0.9}.get(strategy, 0.0)
    # registers
    timeout_valid = beat_timeout = beat_valid = offer_l0 = credit_hold = pending = 0
    taken_tag = offered_tag = None
    owed = CREDITS
    in_hand = 0
    loop = [0] * latency
    after_taken = -1
    due_at = {}          # tag -> cycle of its tick, for tags with an event due
    rearm = {}           # tag -> cycle at which it falls due again (storm)
    waits = []
    hold_run = hold_worst = 0
    spent_run = spent_worst = 0
    start = 40
    for t in range(cycles):
        if load == "tick" and t == start:
            for tag in range(TAGS):
                due_at[tag] = t
        if load == "storm":
            if t == start:
                for tag in range(TAGS):
                    due_at[tag] = t
            for tag in [k for k, c in rearm.items() if c == t]:
                del rearm[tag]
                due_at[tag] = t
        # The tick is at cycle due_at - 1; the tag is expired from due_at on.
        expired = sorted(due_at)
        due = 1 if expired else 0

        # the link layer drives cpl_valid for this cycle
        if in_hand > 0 and (strategy == "full"
                            or (strategy == "greedy" and timeout_valid)
                            or (probability and rnd.random() < probability)):
            cpl_valid = 1
            in_hand -= 1
        else:
            cpl_valid = 0

        hold_now = pending if rule == "pending" else credit_hold
        wanted = owed > 0 or beat_valid
        return_credit = 1 if wanted and not hold_now else 0
        hold_run = hold_run + 1 if hold_now else 0
        hold_worst = max(hold_worst, hold_run)
        spent = in_hand == 0 and not any(loop) and owed > 0
        spent_run = spent_run + 1 if spent else 0
        spent_worst = max(spent_worst, spent_run)

        # round robin: the first expired tag after the last one taken into L0, else the first expired
        later = [tag for tag in expired if tag > after_taken]
        search = later[0] if later else (expired[0] if expired else None)

        next_beat_timeout = 1 if (not cpl_valid and timeout_valid) else 0
        next_taken = offered_tag if next_beat_timeout else None
        next_valid = 1 if (due and not timeout_valid and not beat_timeout) else 0
        next_offer_l0 = timeout_valid
        next_hold = 1 if (due and not beat_timeout and (credit_hold or (beat_valid and offer_l0))) else 0
        next_pending = due

        # the event in L0 clears its tag's age at the end of this cycle
        if beat_timeout:
            waits.append(t - due_at[taken_tag] + 2)
            del due_at[taken_tag]
            after_taken = taken_tag
            if load == "storm":
                rearm[taken_tag] = t + 1 + 3 * epoch
        owed = owed + beat_valid - return_credit
        loop.append(return_credit)
        in_hand += loop.pop(0)
        if in_hand > CREDITS:
            raise AssertionError("link layer holds more than 16 credits")

        timeout_valid, beat_timeout, beat_valid = next_valid, next_beat_timeout, cpl_valid
        offer_l0, credit_hold, pending = next_offer_l0, next_hold, next_pending
        taken_tag, offered_tag = next_taken, search
        if load == "tick" and not due_at and not beat_timeout and t > start:
            break
    stuck = sorted(due_at) if load == "tick" else [tag for tag, c in due_at.items() if cycles - c > 4 * WAIT_BOUND]
    return max(waits) if waits else 0, hold_worst, spent_worst, stuck


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--rule", choices=["design", "pending"], default="design")
    args = parser.parse_args()

    failures = 0
    worst = [0, 0, 0]
    cases = []
    for latency in (1, 3, 8, 14):
        for strategy in ("greedy", "full", "random30", "random60", "random90", "none"):
            cases.append((strategy, latency, "tick", 0))
            for epoch in (16, 32, 64):
                cases.append((strategy, latency, "storm", epoch))
    for strategy, latency, load, epoch in cases:
        seeds = range(4) if strategy.startswith("random") else range(1)
        for seed in seeds:
            cycles = 6000 if load == "tick" else 20000
            wait, hold, spent, stuck = simulate(args.rule, strategy, latency, load, epoch, seed, cycles)
            worst = [max(worst[0], wait), max(worst[1], hold), max(worst[2], spent)]
            problems = []
            if wait > WAIT_BOUND:
                problems.append(f"wait {wait} > {WAIT_BOUND}")
            if hold > HOLD_BOUND:
                problems.append(f"hold {hold} > {HOLD_BOUND}")
            if spent > SPENT_BOUND:
                problems.append(f"spent credits {spent} > {SPENT_BOUND}")
            if stuck:
                problems.append(f"{len(stuck)} events never entered")
            name = f"{strategy:8s} loop {latency:2d} {load:5s}" + (f" E={epoch}" if epoch else "") + f" seed {seed}"
            if problems:
                failures += 1
                print(f"FAIL {name}: wait {wait}, hold {hold}, spent {spent}: " + "; ".join(problems))
    print(f"credit_hold ({args.rule}): {len(cases)} cases, longest wait {worst[0]} (bound {WAIT_BOUND}), "
          f"longest hold {worst[1]} (bound {HOLD_BOUND}), longest wait with credits spent {worst[2]} "
          f"(bound {SPENT_BOUND})")
    if failures:
        print(f"credit_hold: FAIL ({failures} runs)")
        return 1
    print("credit_hold: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
