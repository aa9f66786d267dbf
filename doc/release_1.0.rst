Brockville-SCP release 1.0
==========================

Release 1.0 is the first hand-off of Brockville-SCP to chip integration. Both
hardened levels pass sign-off: the partition ``scp_partition`` with 28
checks and the top ``brockville_scp`` with 30. With the release bars
(``signoff run --release``, run on commit a6e5e7a) they pass with 29 and 31
checks. The design as a whole is not
signed off, because two of the project's own checks across both levels fail
(see Open items). The figures below are those of the recorded sign-off runs
(the top's of commit 41a9f33, the partition's of 68dd507, which has the same
inputs) and of ``make signoff`` from a clean clone of commit a6e5e7a, which gave the
same figures (``runs/clean_clone.rst``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
   * - setup at ss, 5% OCV (sign-off)
     - +0.127 ns
     - +0.165 ns
   * - hold at ff (sign-off)
     - +0.061 ns
     - +0.065 ns
   * - power at tt, bench workload
     - 12.08 mW
     - 157.17 mW with the four partitions
   * - die
     - 905.28 x 905.76 um, 51.6% utilization
     - 2,191.44 x 3,606.72 um
   * - hold buffers
     - 1.04% of cell area
     - 0.25% of cell area
   * - IR drop, both levels added
     - VDD 0.293%, VSS 0.307%
     -

Across both levels, flat timing on extracted parasitics reads setup
+0.127 ns at ss, hold +0.065 ns at ff, skew 0.583 ns, the taps 0.005 ns
apart and insertion 6.68 ns from the corner pin. The bench gives 21 cycles
from the later hit of a pair to its stored point, in the worst case (a
neighbor's copy at the widest tolerance), on the RTL and on the routed
partition's netlist (``gatesim``), and a store rate of 100 per 100 cycles.
Scan shift passes through all eleven chains at gate level, and no control
output is unknown after reset in the four-state simulation.

Hand-off contents
-----------------

``make handoff`` writes ``build/handoff/integration`` (45 files and
``MANIFEST.txt``, ``runs/handoff.rst``):

- ``scp_partition``: abstract LEF, GDS, Liberty at ss, tt and ff, netlist,
  SPEF per corner, SDC per mode with ``interface.sdc``, and the budget table
  ``budgets.txt``
- ``brockville_scp``: ODB, DEF, GDS, netlist with and without supplies, SPEF
  per corner, SDC per mode, abstract LEF and Liberty at ss, tt and ff
- ``htree``: the H-tree script with everything it reads, the partition
  latency file, and the tree reports of the flow and of the rebuild on a
  clean copy (134 figures compared, none differ)

``doc/integration.rst`` gives the pins, supplies, clocks, resets, scan,
register map and the timing models' limits.

Open items
----------

- Insertion delay: 6.68 ns at ss from the corner pin against 6.0 ns. The
  partition's own tree takes 3.06 to 3.52 ns of it.
- Partition port budgets: the top's share of the hits (7.243 ns against
  7.1), the reset (4.096 against 4.0), the scan inputs (8.408 against 8.0)
  and outputs (8.209 against 8.0) at ss, and of the space points' hold
  (-0.155 ns against 0) at ff. Flat timing meets every one of these paths.
- The top's ECO round stops with DRT-1231 in its incremental route and is
  not part of the top's chain.
- Mutant 93 of the partition's control draw survives (review C11).
- The partition holds about three times its planned 16,000 cells.
- SRAM timing and power rest on typical-only views with a 10% derate, so
  every figure that touches an SRAM is an estimate.
