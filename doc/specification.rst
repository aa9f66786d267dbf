Brockville-SCP specification
============================

Brockville-SCP turns the strip hits of four stereo strip modules into global
space points for a forward-tracker readout chip. Each module has its own
copy of the hardened partition ``scp_partition``, which clusters the hits of
both sensor sides, splits wide clusters, pairs sub-clusters across the sides
and refits the crossing point. The top level ``brockville_scp`` merges the
four partitions' space points, applies each sensor segment's transform from
three 256x32 SRAMs and queues the results, 1,024 deep, in four 512x32 SRAMs
for a 64-bit readout port. Control and status use an AHB-Lite port on the
40 MHz fabric clock; everything else runs on the 80 MHz core clock. The
process is sky130 with the sky130hd cells and the kit's
``sky130_sram_1kbyte_1rw1r_32x256_8`` and ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros.

The ports, formats, arithmetic and the outcome wherever requests meet are
defined in the interface document. This document gives the pipeline, its
timing, the clocking, resets and modes, the floorplan and the derivation of
sizes and margins.

Pipeline and timing
-------------------

Edge 0 is the rising edge of ``clk_core`` that samples a hit into the
partition's input register. Every figure below is an edge number relative to
it, and the reference model follows these rules cycle by cycle.

Side front end
~~~~~~~~~~~~~~

Each side has an input register, a cluster assembler and a splitter. A hit
sampled at edge t is added to its cluster at edge t+1. The assembler decides
in the cycle after that whether the next sample extends the cluster, so a
cluster whose last strip was sampled at edge t is closed at edge t+2.

The splitter delivers one record a cycle into its output register, in the
order the records were closed. A record holds at most one sub-cluster and an
end-of-event flag with its event tag. The end-of-event flag travels with the
final sub-cluster of its event, or alone in a record of its own when a
``last`` arrives with ``valid`` low (closed at edge t+2 for a ``last`` sampled
at edge t).

* An unsplit cluster is ready at its closing edge c = t_last + 2.
* A split cluster with its first hit sampled at edge t0 is known to be split
  once its strip W+T has been accumulated, at edge t0 + W + T + 1. Its
  sub-cluster j of full width is ready at edge
  max(t0 + (j+1)W + 1, t0 + W + T + 2); a shorter final sub-cluster is ready
  at the cluster's closing edge.
* A record is loaded into the output register at edge
  max(ready + 1, previous record's edge + 1).

The splitter's queue holds up to four records, and with at most one hit a
cycle it cannot overflow. For an unsplit cluster the sub-cluster is in the
output register at edge t_last + 3. A split cluster's earlier sub-clusters
wait for the decision, which costs them at most T cycles against an unsplit
cluster of the same hits.

Window and queues
~~~~~~~~~~~~~~~~~

The record in a side's output register at edge o is that side's newcomer in
the cycle from o to o+1, and its end-of-event flag updates the side's done tag
at edge o+1. Pairing, eviction and flushing are decided in that cycle and take
effect at edge o+1. Entries of a finished event are freed at the edge after
the cycle in which the event is finished; an entry that pairs in that cycle is
not counted as unpaired.

A pair formed at edge e enters the refit at edge e when the pair queue is
empty, and otherwise joins the queue, whose head enters the refit at each
edge. The refit takes five cycles, and its result is written into the output
queue at edge e+6, from which ``sp_valid`` shows it when the queue was empty.

Link
~~~~

The link transmit register is loaded in parallel with the splitter's output
register: a copy whose record reaches the output register at edge o goes to
``lnk_out`` at edge o as a head record when the transmit queue is empty, no
tail is waiting and the link register is free (empty, or its record is taken
at that edge). The tail follows at the next free edge. Side a's copy goes
first when both sides bring one. Anything else is queued at edge o, or dropped
if the queue is full. An end-of-edge record becomes pending at edge o+1 and is
sent at the first free edge with no copy queued or half sent.

The receiver holds up to two records in a skid register and drives
``lnk_in_ready`` high exactly while the skid holds fewer than two. Behind the
skid, an assembly stage holds one record: it takes a copy's head, then its
tail, and computes the scaled charges with the receiver's own k. The skid's
oldest record moves into the stage at an edge where the stage is empty, waits
for that tail, or is emptied at that edge. A complete copy in the stage at
edge e is its side's newcomer in the cycle from e to e+1 unless that side has
a local record with a sub-cluster in its output register, and leaves at e+1 if
it was the newcomer. An end-of-edge record in the stage at edge e updates the
neighbor side's done tag and leaves at edge e+1.

The space-point port into the top works the same way: a 2-entry skid with
``sp_ready`` high while it holds fewer than two points.

Top
~~~

A point shown on ``sp_valid`` at edge r is taken into the top's skid at r+1,
chosen by the merger at r+2 (the three table SRAMs capture its segment at the
same edge), its table words are captured at r+3, the transform takes r+4 and
r+5, and the point is written into the queue at r+6. An empty queue writes
through to the read-ahead, so ``rd_valid`` shows the point from edge r+6.

Latency budget
--------------

The requirement is 22 cycles at most, without contention, from the later hit
of a pair to its stored point. We count from the edge that samples the later
hit to the edge that writes the point, from which ``rd_valid`` shows it.

.. list-table::
   :header-rows: 1

   * - span (edges)
     - local pair
     - pair completed by a neighbor's copy
   * - accumulate and close
     - 2
     - 2 (in the sender)
   * - split, plus the wait of a split cluster's early sub-clusters
     - 1 + T
     - 1 + T
   * - link: head, tail and assembly stage
     - 0
     - 3
   * - window
     - 1
     - 1
   * - refit
     - 5
     - 5
   * - output queue
     - 1
     - 1
   * - top: skid, merger with table address, table read, transform 2, write
     - 6
     - 6
   * - total with T = 2
     - 18
     - 21

A copy takes two link records because it needs 36 bits (first strip 3, width
5, charge sum 11, weighted offset sum 14, side 1, tag 2). The tail costs the
neighbor case one of the two spare cycles, and leaves one.
