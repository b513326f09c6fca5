Run g12-6: clean-checkout make grade-1200 of f4178b4 (stopped in the hold ECO)
==============================================================================

Run g12-6 ran ``make grade-1200`` in a fresh clone of commit f4178b4 with an empty home, the release run that 2.0
needs. It started at 17:18 UTC on 2026-12-24, on 8 threads to global route and 14 from detailed route on, beside
release 1.2's run r12-1 for part of the time (up to 28 threads on 15 cores, so its times are not comparable with
g12-5's). It did not reach sign-off before the session ended.

What it reached, read from its logs:

- Detailed route: 0 violations after eight passes, and the route stage's report line for line equal to g12-5's
  (setup +34.5 ps at SS, hold +21.0 ps at SS and -0.8 ps at FF before the ECO, 55,411 cells, 5.38% hold cells,
  652 SLVT cells, mclk insertion 327.0 ps and skew 62.3 ps at SS), so the flow repeated g12-5 exactly up to there.
- Setup ECO: no cell swapped, as in g12-5.
- Shift-mode hold ECO: the first incremental route stopped on DRT-1231 at
  ``event_queue.entry[4].data[61]$_SDFF_PN0_/SI``, the same pin as g12-5's first attempt, and the rule started its
  second attempt at about 23:05. Since the run repeats g12-5, the second attempt should stop on the same two pins as
  g12-5's and the third route clean, about 50 minutes an attempt here, which left no time for the final stage and
  sign-off in the session.

Not run: the functional hold ECO, the final stage, the GDS, ``signoff run signoff/ste_1200.toml``, the own checks
and the views. 2.0 stays unreleased.
