RTL freeze
==========

The RTL is frozen at commit f5187a9. From here on an RTL change needs a reason from a report, a review or a failing
test, and its commit names that reason.

The last RTL change before the freeze came from the sign-off rtl check of run route-2, which found 516 registers
whose next states differed from the RTL. Synthesis had merged 17 flip-flops that load equal values and folded four
that only load constants, so those RTL registers had no partner in the netlist. Commit f5187a9 keeps every
flip-flop in synthesis and no longer stores the packer's constant packet bit. A trial synthesis of that commit
passed the rtl check with all 6,505 registers proved, and the bench, coverage and mutant checks pass on it.

At the freeze the floorplan of run route-4 gives a die of 178.20 x 89.10 um and a core of 173.88 x 84.78 um at the
53% starting utilization and 2:1 aspect (52.5% of the core filled by the synthesized cells and the macros). The
specification can fix this outline. ``FLOORPLAN_DIE_SIZE`` in ``flow/config.mk`` then takes the same figures.
