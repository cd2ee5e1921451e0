Top ECO run 2: the busy time after reset in release 1.2
=======================================================

Release 1.2 corrects the frame decoder's busy time after reset (specification, sections Busy time and Release
1.2 ECO). Releases 1.0 and 1.1 reset the busy counter to 272, and the first edge out of reset both takes the
first frame-stream word and steps the counter, so a FRAME_START was accepted 271 cycles after that word.
``eco/30-busy-after-reset-rtl.patch`` resets the counter to 273. The layout is a functional ECO on the routed top
of release 1.1 (ECO top run 1 on top run 13, tile run 9), made by ``make eco-top`` (ECO_RELEASE 1.2). The figures
below come from that stage and from the sign-off command on ``signoff/hmg_top_eco2.toml``, against a sign-off run
of release 1.1's top on the same build (``--only slack,electrical,power``, whose power figure is left out because
that run has no bench activity of its own).

Plan
----

The patch changes one register: bit 0 of ``u_dec/busy_count`` now resets to 1. Synthesis builds such a register
from the reset flop between two inverters and names it by its reset value (``busy_count[0]$_DFFE_PN1P_`` for
``$_DFFE_PN0P_``), as it already did for bits 4 and 8. The synthesized patched top has 13,732 cells against
13,676 for release 1.1, because logic optimization also restructures unchanged modules (the list FIFOs, the merge
and the peak picker) when one register changes. The plan (``build/eco2/plan/plan.tsv``) matches registers by name
and found the swapped register and no new one::

    plan: 1 registers change their reset value
    plan: 0 new registers, 0 changed endpoints
    plan: wrote build/eco2/plan/edits.tcl: 2 cells to add (0 registers, 0 cone cells, 2 swap inverters, 0 ties,
    0 buffers), 1 registers to swap, 0 to remove, 0 to stitch, 4 nets touched

The plan swaps the register in place. The scan flop of release 1.1 keeps its place, its clock pin on
``clknet_leaf_106_clk_core_tap`` and its scan input, and the next flop of chain 0 still takes its output, so the
chain keeps its order and its 3,035 flops. An inverter goes between the old data net (``u_dec/_160_``) and the
flop's D pin, and another between its output and the three gates that read the counter bit (``u_dec/_224_``,
``_349_``, ``_350_``). The flop takes its new name only after routing, so that its clock, reset and scan nets
keep their wires. The layout keeps release 1.1's logic everywhere else, and the sign-off's equivalence check
proves it equal to the synthesized patched top.

Layout
------

Both inverters were legalized 30.2 um above the flop, every cell of release 1.1 locked. Four nets were routed
again, with no router violation and no antenna violation.

============================ ============== ==============
Figure                       Target (plan)  Sign-off
============================ ============== ==============
cells_added                  at most 5      3
cells_removed                at most 1      1
cells_resized                0              0
cells_moved                  0              0
nets_rerouted                at most 24     5
============================ ============== ==============

The sign-off counts the swapped register once as added (its new name) and once as removed (its old name), and
the [frozen] table names both. The targets allow two antenna diodes and 20 neighbour nets beyond the plan. The
router moved one net that the ECO did not touch.

Timing
------

Sign-off slack in ns, release 1.1 top (ECO top run 1) against the release 1.2 top, on the same build:

=========== ======= ================ ================ ================ ================
Mode        Corner  Setup, 1.1       Setup, 1.2       Hold, 1.1        Hold, 1.2
=========== ======= ================ ================ ================ ================
short_range slow    +1.458           +1.458           +0.152           +0.152
short_range typ     +2.445           +2.445           +0.145           +0.145
short_range fast    +2.971           +2.971           +0.037           +0.037
long_range  slow    +1.666           +1.666           +0.152           +0.152
long_range  typ     +2.841           +2.841           +0.145           +0.145
long_range  fast    +3.396           +3.396           +0.037           +0.037
scan_shift  slow    +3.151           +3.151           +0.152           +0.152
scan_shift  typ     +3.293           +3.293           +0.145           +0.145
scan_shift  fast    +3.368           +3.368           +0.037           +0.037
=========== ======= ================ ================ ================ ================

The worst paths are those of release 1.1. Both sign-offs give a setup slack of 1.45847 ns in short range at the
slow corner, which release 1.1's records round to +1.459. Through the new inverters, flat timing in short range gives a setup
slack of +2.692 ns at the slow corner (``busy_count[0]`` to ``error_count[4]``) and a hold slack of +0.330 ns at
the fast corner (``busy_count[0]`` to the D pin of ``busy_count[1]``). Flat timing with every tile's
parasitics (``make eco-flat-timing``) meets in every mode and corner with the figures of release 1.1: setup
+0.497 ns in short range at the slow corner and hold +0.040 ns at the fast corner. The clock-tree table
(``runs/clock_trees_eco2.rst``) equals release 1.1's. Power on the workload is 122.5 mW and static IR drop
0.57%, as before.

Sign-off
--------

The whole sign-off of the configuration passed with ``--record`` in ``make signoff`` on a fresh clone of b96ee59,
whose design, flow and configurations are those of 1b7d939 (``runs/make_signoff_b96ee59.txt``): SIGNOFF PASS,
31 checks passed in 4,260 s at ``-j 5``, with nothing else running until its end. The frozen check found no
change beyond the two names of the swapped register (7 of 7 items), the goals check passed (8 of 8 items),
gatesim passed 24 of 24 items on the synthesized and the final netlist, coverage 3 of 3, and the mutants check
caught 28 of 30, its two survivors (26 and 28) being release 1.0's. The record run left ``runs/signoff.csv``
unchanged. The kit's extra DRC rules then passed on the layout (3 of 3 items, 1,798 s at ``-j 4``), and
``signoff run --release`` passed on the same clone (``runs/release_1.2.txt``).

What failed or was not checked
------------------------------

- A first sign-off of the configuration failed its design check: the bench list held 13 runs, and the check
  allows 12. ``reset_busy`` now shares a run with ``errors``.
- The first make signoff at 3c47597 failed the coverage check, because its line-coverage build of the bench
  stopped in the C++ compiler. Every other check of that run passed, on the same layout. 1b7d939 changes only the
  testbench (``runs/eco2_tests.rst``, section Coverage build).
- At 1b7d939 the whole sign-off, the release run and the extra-rules DRC of this layout were ended by memory
  exhaustion while they ran beside other sign-off runs and CI (``runs/make_signoff_1b7d939.txt``). They passed
  at b96ee59, which changes only the order of ``make signoff`` and the records.
- Dynamic IR drop and timing inside the tier were not run, as for the earlier releases.
