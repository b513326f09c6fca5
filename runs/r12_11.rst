Run r12-11: release 1.2 with the register bridge mend, from an empty build folder
=================================================================================

Run r12-11 is ``make r12`` at commit efea49e, whose sources and stage inputs are those of 604effd (the commits
after it change documents and run records only). r12-10's build folder was gone, so the run began from an empty
build folder at 13:59 (``build/r12/r12-11.log``), alone on the machine: the early stages on 8 threads, the late
ones on 14.

Synthesis counted 45,741 cells and 6,538 flip-flops, and the placement stage ended with setup +56.1 ps at SS and
49,998 cells, as in r12-10. The tree and global route stages printed the same report lines as r12-10's
(``runs/r12_10.rst``), compared line by line, among them:

::

   cts: mclk at SS: insertion 332.4 ps, skew 64.2 ps, mean 302.0 ps over 5647 flip-flops
   grt: setup at SS: worst 45.5 ps, total 0.0 ps
   grt: hold: worst 19.4 ps at SS, 10.0 ps at FF
   grt: cells: 54814, 7114.5 um2, utilization 63.8% with macros
   grt: hold buffers: 4904, 357.5 um2, 5.03% of cell area
   grt: overflow 0

Global route ended at 14:40 and detailed route began on 14 threads.
