Route 1: detailed routing that did not finish
=============================================

Run route-1 continued run grt-2 (commit d8f5541, ``FILTER_COUNT`` 23) into detailed routing on 8 threads, from a
global route with no overflow. The router's violation counts after each pass were:

::

   [INFO DRT-0199]   Number of violations = 20528.     (initial pass, 0th optimization)
   [INFO DRT-0199]   Number of violations = 3248.      (1st optimization iteration)
   [INFO DRT-0199]   Number of violations = 2727.      (2nd optimization iteration)

Each pass took about 20 minutes and the third was still running when the session that ran it ended, so the run was
stopped with no routed database. The count fell slowly after the first optimization iteration, which points to a
local cause rather than general congestion, but the violations were not read by type or place, so the cause is not
known. An earlier trial route of the 16-matcher design behaved the same way (15,915, then 2,449, then 1,846).

Next: read the router's violation report by layer and place after the first optimization iteration, and compare it
with the global route's congestion map around the macro channels and the ring column, before another full run. The
clock tree's insertion and skew misses of grt-2 also need the next tree first. Not checked: timing, antennas, fill
and GDS of a routed design.

The router went on after that session ended, and its log was read in the next one. It reached no violations in its
seventh pass, after 1 h 36 min on 8 threads (peak memory 18.5 GB):

::

   [INFO DRT-0199]   Number of violations = 104.       (3rd optimization iteration)
   [INFO DRT-0199]   Number of violations = 15.        (4th optimization iteration)
   [INFO DRT-0199]   Number of violations = 1.         (5th and 6th, guide tiles)
   [INFO DRT-0199]   Number of violations = 0.         (7th, stubborn tiles)
   Error: route.tcl, 26 Failed to open 'build/ste/route.odb.1' for writing

The routed database was not written, because the scratch checkout that held the run had been removed. The slow
fall after the first optimization iteration is therefore the router's usual course on this design, not a sign that
it would not finish, and detailed routing needs about 100 minutes.
