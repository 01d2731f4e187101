bench-8: credits held only after a beat takes an offered timeout slot
=====================================================================

``rbc_merge`` raised ``timeout_pending`` whenever any tag had a timeout
event due, and ``rbc_credit`` returned no credit while it was high. Events
enter L1 at most one per three link cycles, and a tag that times out again
and again needs two events in about five and a half epochs, so once more than
about 0.9 E tags did so, ``timeout_pending`` never fell and no credit came
back: the beats of the other tags waited at the link layer until their tags
had timed out. ``rbc_merge`` now registers whether the slot in L0 was
offered to an event (``offer_l0``) and raises ``credit_hold`` in the cycle
after a beat took that slot; it falls when an event enters L0 or when no
event is due, and ``rbc_credit`` returns no credit while it is high
(specification, section Credits).

Bench
-----

``test=timeout`` has four new cases (the bench keeps its twelve runs):

* credits at the reserve: with ``clk_core`` held and the done queue at 20 free
  entries, a due release cannot be offered, and 24 partial beats of an
  outstanding tag must all go within 200 link cycles, with all 16 credits
  back after them;
* credit race: one tag at a time at an epoch of 16, its final beat swept
  across its own timeout offer with five stray beats behind it, and all 16
  credits back 40 link cycles after each return;
* credit storm: an epoch of 32, requests of 8 DWs for tags 0 to 63 on
  consecutive core edges, each returned tag requested again at the next free
  core edge, for 10 us; tags 0 to 39 get no beat, and every request of tags
  40 to 63 gets one good beat 13 link cycles after its acceptance (or at the
  first edge after that with a credit) and must be checked; timeouts within
  six epochs plus 40 plus two waits of 610 link cycles (1,452), and each tag
  returned at least as often as these bounds allow (25 per silent tag, 134
  per answered tag);
* link outage: the same start at an epoch of 16, no beat for any request
  accepted in the first 2 us, then every request of tags 40 to 63 answered
  13 to 30 link cycles after its acceptance; at least 2,256 requests checked
  in the 10 us after the outage.

The case of every tag timing out with no beat now holds each event wait to
192 link cycles (bound 712 in all, 780 before).

Sign-off's ``--release`` on release-14's build at d9a9195 (run release-14b)
drew mutant 26, ``outstanding[17]`` stuck at 1 in ``rbc_merge``'s
``expired`` term, which gives the idle tag 17 a timeout event every three
epochs, and the design's own bench missed it (27 of 30 caught). Two more
cases were added after that run:

* idle tags: 64 rounds at an epoch of 64; tag k + 2 times out alone, four
  epochs later tag k is requested and completed at once and tag k + 1 is
  requested on the next core edge and times out, so that the release of
  tag k + 2 is the last event before tag k + 1's expiry and an event of the
  idle tag k would go first at both of tag k + 1's ticks, moving its return
  by three link cycles; every timeout return must lie on the epoch grid of
  the first within a core cycle (0.541 ns measured). Built outside the
  repository with the stuck bit at tags 0, 17, 31, 62 and 63, the mutant
  fails ``test=timeout`` each time (tag 31 in an earlier case);
* the short-epoch case also writes an epoch length of 5 and expects returns
  on a grid of 16 link cycles (0.012 ns measured). The ring already holds
  the link copy to 16 at least, so the same rule in ``rbc_merge`` cannot be
  reached and its branch stays the one branch not covered.

``signoff run signoff/rbc.toml --only bench``, each with a build folder of
its own, the new bench on the RTL of 19d6908 (release 1.3):

::

    FAIL  bench        17 of 18 items passed, 41 s
            fail run/test=timeout: BENCH FAIL (20 errors)
    ERROR 69819.000 ns: credits at the reserve: 8 of 24 partial beats still wait for a credit after 200 link cycles
    ERROR 69839.000 ns: credits at the reserve: the link layer holds 0 credits after the partial beats, 16 expected
    timeout storm: 1685 returns, 26 to 27 per tag, latest 466.7 link cycles after its request (bound 712)
    credit race: 9 of 17 tags completed, 8 timed out, every credit returned after each
    ERROR 120412.286 ns: tag 40 returned with error before it was complete
    ERROR 120415.109 ns: tag 41 returned with error before it was complete
    ...

The same bench on the new RTL:

::

    PASS  bench        18 of 18 items passed, 40 s
    timeout: 24 of 24 partial beats sent with the done queue at the credit reserve and an event due, 16 credits held
    timeout storm: 1685 returns, 26 to 27 per tag, latest 468.6 link cycles after its request (bound 712)
    credit race: 9 of 17 tags completed, 8 timed out, every credit returned after each
    credit storm: 1018 timeouts (at least 25 per tag), 6002 checked (at least 250 per tag), cpl_credit low in 4240 link cycles, latest timeout 469.6 link cycles after its request (bound 1452)
    link outage: 5786 checked in the 10000 ns after it (at least 2256 expected), cpl_credit low in 4219 link cycles, latest timeout 494.0 link cycles after its request (bound 1356)
    timeout: 18452 requests, 18452 returns, 14577 beats, 163515 ns

``cpl_credit`` is low in about 42% of the link cycles of the credit storm
because the block owes no credit in most of them, not because of a hold.

The first form of the link outage case answered all 64 tags after the
outage. At an epoch of 16 that load is beyond the port: with 64 requests in
flight, a verdict latency of about 16 core cycles and at most one beat per
link cycle, a request's beat comes about 46 link cycles after its acceptance
on average, past the two epochs (32 link cycles) within which the integration
notes require it, so no link layer can keep that rule there. In that form the
beats waited 46 to 64 link cycles past their planned time and the tags timed
out. The case now answers tags 40 to 63, as the credit storm does.

Mutants of the new logic
------------------------

Each was built outside the repository and run through all twelve bench runs
(``+verilator+seed+1``); ``test=timeout`` is the only run that fails on any
of them.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Mutant
     - Result
   * - ``credit_hold`` never set
     - fails: timeouts under load returned 2,316 link cycles after their
       requests (bound 456)
   * - ``credit_hold`` not cleared when an event enters
     - fails: credit storm, tag 40 returned with error before complete
   * - ``credit_hold`` kept while no event is due
     - fails: credit race, 13, 6 and 14 credits held after tags 0, 1 and 15
   * - ``credit_hold`` set by any beat while an event is due
     - fails: credits at the reserve, 7 of 24 partial beats left waiting

The last two survived the bench until the credit race and the credits at the
reserve cases were added.

Cycle model
-----------

``model/credit_hold.py`` (protocol models document, section Credit-hold
model), 96 cases and 240 runs, 13 s:

::

    credit_hold (design): 96 cases, longest wait 599 (bound 610), longest hold 34 (bound 34), longest wait with credits spent 5 (bound 5)
    credit_hold: PASS

With ``--rule pending`` (the former rule):

::

    credit_hold (pending): 96 cases, longest wait 225 (bound 610), longest hold 19959 (bound 34), longest wait with credits spent 19958 (bound 5)
    credit_hold: FAIL (240 runs)

Under the former rule the model's longest wait, 225, lies within the former
bound of 226, so the model and the former derivation agree.

Protocol models
---------------

The pipeline model returned no credit while a timeout was pending, as the
block did. It now returns credits whenever the done queue has room, which
covers every hold that only withholds credits, and a new cover asks for a
beat in a slot in which a timeout item could have entered with the link
layer's credits spent. A form that modelled the hold itself (a boolean set
and cleared as in the block, a cycle earlier at both ends) had 5,760,000
states and its liveness proof had not ended after several minutes on eight
threads, so it was stopped. ``model/run.sh`` on four threads, with a limit of
900 s, beside release-14's detailed route on 14 threads:

::

    tag_life: 501034 states, 10 s, PASS
    merge_pipeline: 3785960 states, 327 s, PASS
    credit_hold: 12 s, PASS (96 cases, longest wait 599 (bound 610), longest hold 34 (bound 34), longest wait with credits spent 5 (bound 5))
