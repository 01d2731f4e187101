bench-7: timeout events in round robin, and the case of many tags timing out
==========================================================================

``rbc_merge`` offered the lowest-numbered expired tag at every timeout
offer. Each tag that times out needs two events (its expiry and its
release), and events enter L1 at most one per three link cycles. Once more
events fall due than that, the low tags took every offer and the high tags
kept their age without one. The search for the event to offer now starts
after the tag of the last event taken into L0 and wraps round from 63 to 0
(register ``after_taken``), so an event waits for at most one event of each
other tag (specification, sections Timeouts and quarantine and Credits).

The run ``test=timeout`` now ends with the case of every tag timing out:
TIMEOUT = 0x8000_0030 (an epoch of 48 link cycles), requests of 8 DWs for
tags 0 to 63 on consecutive core edges, no beat at all, and each returned
tag requested again at the next free core edge, for 10 us. The scoreboard
holds each timeout return to at least five epochs after its request and at
most six epochs plus 40 link cycles plus two event waits of 226 link cycles
(780 link cycles in all), and the case fails a tag returned fewer times
than that bound allows in 10 us (12).

``signoff run signoff/rbc.toml --only bench``, each with a build folder of
its own. The rbc_merge of commit b3dee9f with the new bench:

::

    FAIL  bench        17 of 18 items passed, 29 s
            fail run/test=timeout: BENCH FAIL (18 errors)
    ERROR 84381.396 ns: tag 55 timed out and returned 10305.8 link cycles after its request, expected 240 to 780
    ...
    ERROR 84404.921 ns: tag 63 timed out and returned 10321.8 link cycles after its request, expected 240 to 780
    ERROR 84409.532 ns: timeout storm: tag 55 returned 1 times, at least 12 expected
    ...
    ERROR 84409.532 ns: timeout storm: tag 63 returned 1 times, at least 12 expected
    timeout storm: 1688 returns, 1 to 35 per tag, latest 10321.8 link cycles after its request (bound 780)

Tags 55 to 63 are returned only once the requests stop, at the end of the
10 us. Commit ee867d8 (round robin):

::

    PASS  bench        18 of 18 items passed, 35 s
    timeout storm: 1688 returns, 26 to 27 per tag, latest 458.3 link cycles after its request (bound 780)
    timeout: 4222 requests, 4222 returns, 2578 beats, 94595 ns

Both designs return 1,688 tags in the 10 us, since the events enter L1 at
the same rate; only their order differs. The case has no beats, so the
credit hold that the specification derives is not measured here: with no
beat sampled, the block owes no credit to hold back.

``signoff run signoff/rbc.toml --only lock,design,bench,coverage,mutants``
at ee867d8:

::

    PASS  coverage     3 of 3 items passed, 89 s
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
            note: branches: 99.5% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 278 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release

Two of the drawn mutants lie in the new selection, and ``test=timeout``
catches both: mutant 5 (a constant bit of ``expired_after_first``) and
mutant 102 (``after_taken`` never loaded). The others left are those of
bench-6: mutants 3 and 18 are caught only by the extra benches, and 93 and
100 survive.

The pipeline model (``model/merge_pipeline.m``) launched the lowest pending
timeout too, and now searches from the tag after the one last launched, as
the block does. ``model/run.sh`` at the commit that changes it, four
threads:

::

    tag_life: 501034 states, 7 s, PASS
    merge_pipeline: 1850892 states, 143 s, PASS

The pipeline model had 1,001,574 states with the old search (run model-1).
With two tags its liveness property holds under either search, so the model
shows that the round robin keeps every checked property, not the bound.
