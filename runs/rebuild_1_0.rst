Rebuild of release 1.0 from an empty build folder
==================================================

Release 1.1 starts from release 1.0's final database, so 1.0 was rebuilt from a clean checkout of d94803b (the
last 1.0 commit) with an empty build folder and an empty home, on 8 threads, by ``make signoff``. The run began at
06:07 and ended at 09:22 on 2026-12-22 (3 h 15 min, with other work sharing the machine), with exit 0::

   SIGNOFF PASS ste: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: passed
   check_views: [  80.5 s] VIEWS PASS: 0 of 23 checks failed

It reproduced route-11 exactly. Every one of the sign-off report's 98 figures equals route-11's but the bench's
own simulation time (``rtl_simulation_s``, 1.7 s against 2.3 s), the synthesized netlist is the same file, and so is
the final DEF (MD5 ``3883f52f7e9fdb6066daa9a59fca8be4`` in both builds).

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-11
     - Rebuild
   * - setup in function, SS / TT / FF
     - +8.8 / +211.9 / +252.0 ps
     - +8.8 / +211.9 / +252.0 ps
   * - hold in function, SS / FF
     - +17.8 / +7.6 ps
     - +17.8 / +7.6 ps
   * - hold in scan shift, SS / FF
     - +10.9 / +7.6 ps
     - +10.9 / +7.6 ps
   * - cells, cell area
     - 53,845, 7,010.4 um2
     - 53,845, 7,010.4 um2
   * - mclk insertion, skew at SS (own check)
     - 321.1 ps, 61.6 ps
     - 321.1 ps, 61.6 ps
   * - clock skew (sign-off), power, IR drop
     - 62.3 ps, 82.3 mW, 1.98%
     - 62.3 ps, 82.3 mW, 1.98%
   * - router violations, drc
     - 0, pass
     - 0, pass
   * - scan chains (own check)
     - 16, mclk 451 to 452
     - 16, mclk 451 to 452, shift simulation passes

Release 1.1's stages read this build's ``final.odb``. Later commits leave every input of 1.0's flow stages as it
was, which the stamps show: ``scripts/stamp.py`` hashes each stage's files and settings, and no 1.0 stamp of this
build changes under the release 1.1 commit (``runs/release_1_1.rst``).
