Hand-off package
================

Run: ``make handoff`` on commit a28540c, after the recorded sign-off runs of
both levels (commit 367b908, the same scripts and constraints), ``make
views-top`` and ``make htree-rebuild``. It ran no flow step and wrote
``build/handoff/integration`` (43 files, 663 MB) with its manifest. The
head of ``MANIFEST.txt``, as written::

  commit          a28540c23a5a464d7551302d32b7bf2981f5992a
  tree            clean
  sign-off        scp_partition   SIGNOFF PASS  run 2026-12-24 00:40:23 UTC to 2026-12-24 00:49:31 UTC, signoff 1.6d
  sign-off        brockville_scp  SIGNOFF OPEN  run 2026-12-24 00:49:35 UTC to 2026-12-24 01:04:08 UTC, signoff 1.6d; not passed: antenna, clocks, electrical (open)
  files           43, 663,277,074 bytes

The package holds, as ``doc/integration.rst`` describes: the partition's
abstract (LEF, the ECO round's GDS, Liberty at ss, tt and ff, sign-off's
netlist and SPEF per corner), its SDC by mode and ``budgets.txt``; the H-tree
script with its inputs, the flow's report and the rebuild's reports; and the
top's ODB, DEF, netlist with supplies, SPEF per corner, SDC by mode, GDS,
LEF and Liberty. Every file's checksum is in the manifest, and the script
refuses a source that is missing or not that of the recorded runs.

The top in the package is not signed off: its antenna, clock-slew and
electrical items are open (``signoff/pending``), so the GDS is not clean
for tape-out.

Release 1.0
-----------

Run: ``make handoff`` on commit a6e5e7a, after the recorded sign-off runs of
the partition (commit 68dd507) and the top (commit 41a9f33; neither level's
inputs changed after those commits), ``make views-top`` and ``make
htree-rebuild``. It wrote 45 files and the manifest, whose head reads::

  commit          a6e5e7aa783b5cdc93cfa9637ba19fd44dce4c50
  tree            clean
  sign-off        scp_partition   SIGNOFF PASS  run 2026-12-24 15:44:09 UTC to 2026-12-24 15:57:53 UTC, signoff 1.6d
  sign-off        brockville_scp  SIGNOFF PASS  run 2026-12-24 17:53:58 UTC to 2026-12-24 18:12:46 UTC, signoff 1.6d
  files           45, 669,306,371 bytes

Both levels pass sign-off in this package, and the top's GDS has no
antenna, DRC or LVS item open. The design is still not signed off as a
whole: flat timing misses insertion (6.68 ns) and the partition's budgets
are exceeded by the top's share of five port groups (``signoff/pending``).

``signoff run --release`` on the same build, each level with its own
``--out``: the partition ended SIGNOFF PASS with 29 checks and the top
SIGNOFF PASS with 31, the ``record`` check of each comparing its figures with
``runs/signoff.csv``.

Hand-off of the runs with the budget limits
-------------------------------------------

Run: ``make handoff`` on commit e1e9575, after the recorded sign-off runs of
both levels on commit 1ab3879 (no build input changed after it), ``make
views-top`` and ``make htree-rebuild`` (132 figures compared, 0 differ). The
package gained ``htree/scp_partition_slow.clock_latency`` and
``htree/scp_partition_fast.clock_latency``, which the top's flow SDC reads::

  commit          e1e9575da7c10c85a95d84e096c8ba580eba4833
  tree            clean
  sign-off        scp_partition   SIGNOFF PASS  run 2026-12-24 23:34:54 UTC to 2026-12-24 23:48:45 UTC, signoff 1.6d
  sign-off        brockville_scp  SIGNOFF PASS  run 2026-12-25 00:14:42 UTC to 2026-12-25 00:33:57 UTC, signoff 1.6d
  files           47, 668,330,950 bytes

``signoff run --release`` on the same build, started on commit d54f271
(commit 2173a27, records and the specification's budget paragraph, landed
while it ran), each level
with its own ``--out`` (``build/signoff/release_partition_11`` and
``release_top_11``): the partition ended SIGNOFF PASS with 29 checks and the
top SIGNOFF PASS with 31. The design is still not signed off as a whole,
because flat timing misses insertion (6.629 ns). This build was not made
from a clean clone, and no release was tagged.
