Brockville-SCP interface
========================

This document defines what is seen at the ports and registers of both levels,
bit by bit and cycle by cycle where it matters, so that a testbench and the
reference model in ``model/`` can be written from it alone. Sizes and the
reasons behind them are in the specification.

All core-domain logic is clocked on the rising edge of ``clk_core``. Edge
numbers count rising edges of ``clk_core``.

Top-level ports (``brockville_scp``)
------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 80 MHz, southwest corner
   * - ``clk_fabric``
     - in
     - 1
     -
     - fabric clock, 40 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_fabric_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``hit_a_data``, ``hit_b_data``
     - in
     - 64 each
     - core
     - module m owns bits 16m+15..16m: ``{strip[9:0], charge[5:0]}``
   * - ``hit_a_valid``, ``hit_b_valid``
     - in
     - 4 each
     - core
     - bit m: a hit is present
   * - ``hit_a_last``, ``hit_b_last``
     - in
     - 4 each
     - core
     - bit m: end of the event on that side
   * - ``hit_a_event``, ``hit_b_event``
     - in
     - 8 each
     - core
     - module m owns bits 2m+1..2m: event number, modulo 4
   * - ``rd_data``
     - out
     - 64
     - core
     - global space point
   * - ``rd_valid``
     - out
     - 1
     - core
     - ``rd_data`` holds a point
   * - ``rd_ready``
     - in
     - 1
     - core
     - the reader takes the point
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hready``, ``ahb_hwdata[31:0]``
     - in
     -
     - fabric
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - fabric
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - 0 in functional mode, 1 in scan shift
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - in/out
     - 11 each
     -
     - scan chains; bits 2p+1..2p are partition p, 9..8 the top's core domain, 10 the fabric domain

Hit streams
-----------

Each of the eight streams (module m, side a or b) follows these rules, which
the design relies on and does not check except where stated.

* A hit is present in a cycle when ``valid`` is 1. Hits of one event arrive
  sorted by strip, strictly increasing, at most one per cycle.
* The strips of one cluster (adjacent strips, each one higher than the last)
  arrive in consecutive cycles.
* Every event ends with exactly one cycle in which ``last`` is 1. With
  ``valid`` 1 it marks the final hit of the event. With ``valid`` 0 it ends
  the event with no further hit, so a side with no hits in an event still
  sends one ``last``.
* ``event`` gives the event number modulo 4 in every cycle with ``valid`` or
  ``last`` high, and is ignored otherwise. Consecutive events carry
  consecutive numbers.
* The two sides of a module, and a module and its counter-clockwise
  neighbor, are never more than one event apart. A larger gap is an error,
  and pairing of the events concerned is then undefined. The partition counts
  gap errors from its done tags (see Events and flushing), which trail the hit
  streams.
* There is no backpressure. Every cycle is sampled.

After a core reset each side discards its hits until it has seen its first
``last``. The event that ends there is lost on that side; pairing resumes with
the next event. That last still sets the side's done tag and makes its
end-of-edge record, like a last with valid low. The event number, not a count of
``last`` pulses, tags every sub-cluster, so a core reset in mid-traffic never
leaves the sides misaligned.

Readout port
------------

``rd_valid`` and ``rd_data`` are driven from flops. A point is transferred at
a rising edge where ``rd_valid`` and ``rd_ready`` are both 1. ``rd_data`` holds
while ``rd_valid`` is 1 and ``rd_ready`` is 0. ``rd_valid`` is 0 during a core
reset and in the cycle after it.

The global space point:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 63:62
     - ``module``
     - partition 0 to 3
   * - 61:56
     - ``region``
     - region of the local sub-cluster
   * - 55:36
     - ``x``
     - signed, LSB 5 um
   * - 35:16
     - ``y``
     - signed, LSB 5 um
   * - 15:0
     - ``z``
     - the segment's ``z0``, as stored

Points of one module leave ``rd_data`` in the order its partition produced
them. The merger chooses among modules round-robin, so the interleaving of
modules depends on arrival times.

Partition ports (``scp_partition``)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk_core``, ``rst_n``
     - in
     - 1 each
     - core clock; synchronized core reset from the top, active low
   * - ``hit_a_data``, ``hit_a_valid``, ``hit_a_last``, ``hit_a_event``
     - in
     - 16, 1, 1, 2
     - side a hit stream
   * - ``hit_b_data``, ``hit_b_valid``, ``hit_b_last``, ``hit_b_event``
     - in
     - 16, 1, 1, 2
     - side b hit stream
   * - ``sp_data``, ``sp_valid``
     - out
     - 48, 1
     - space points to the top
   * - ``sp_ready``
     - in
     - 1
     - the top takes the point
   * - ``lnk_out_data``, ``lnk_out_valid``
     - out
     - 32, 1
     - link records to the clockwise neighbor
   * - ``lnk_out_ready``
     - in
     - 1
     - the neighbor takes the record
   * - ``lnk_in_data``, ``lnk_in_valid``
     - in
     - 32, 1
     - link records from the counter-clockwise neighbor
   * - ``lnk_in_ready``
     - out
     - 1
     - this partition takes the record
   * - ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 7, 16
     - configuration write, one cycle
   * - ``module_id``
     - in
     - 2
     - tied at the top
   * - ``evt_point``, ``evt_unpaired``, ``evt_evicted``, ``evt_pair_drop``, ``evt_point_drop``, ``evt_copy_drop``, ``evt_gap_error``
     - out
     - 1 each
     - event pulses for the status counters
   * - ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in/out
     -
     - scan

Every output is driven by a flop and every input ends in a flop. The three
valid/ready ports work alike: a transfer happens at a rising edge where valid
and ready are both 1, the receiver drives ready from a flop, and the sender
uses ready directly, so one transfer a cycle is sustained. While ``rst_n`` is
low, ``sp_valid``, ``lnk_out_valid``, ``lnk_in_ready`` and all ``evt_*`` are 0
and the hit inputs are ignored.

Space point (``sp_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 47:46
     - ``module``
     - ``module_id``
   * - 45:40
     - ``region``
     - ``first[9:4]`` of the local sub-cluster (side a's when both are local)
   * - 39:24
     - ``u``
     - unsigned, 11 integer and 5 fraction bits, in strips
   * - 23:8
     - ``v``
     - signed, 12 integer and 4 fraction bits, in strip pitches
   * - 7:0
     - ``charge``
     - ``min(255, (Qa + Qb) >> 3)``

Link records (``lnk_out_data``, ``lnk_in_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A copy of a sub-cluster needs 44 bits, so it is sent as two consecutive
records, head first. Nothing is sent between the two records of a copy.

.. list-table::
   :header-rows: 1

   * - bits 31:30
     - record
     - remaining bits
   * - ``01``
     - copy head
     - [29] side (0 = a), [28:27] event tag, [26:24] ``first[2:0]``, [23:19] width, [18:8] ``Q``, [7:0] event count
   * - ``10``
     - copy tail
     - [29:14] zero, [13:0] ``S``
   * - ``11``
     - end of edge
     - [29] side, [28:27] event tag, [26:19] event count, [18:0] zero
   * - ``00``
     - not used
     - never sent; on receipt it takes the assembly stage for one edge and
       has no effect

Configuration (``cfg_*``)
~~~~~~~~~~~~~~~~~~~~~~~~~

The partition registers ``cfg_*`` at its pins like every other input, so a
write takes effect one edge after the edge that samples ``cfg_we``. A cluster
reads its region's W and T when its first hit is in the input register, and
keeps them. k is applied once to each sub-cluster, in the cycle before its
record is loaded into the side's output register (for a copy, before its tail
enters the assembly stage), and the entry keeps lo and hi. D is read in each
comparison cycle, and G in the refit's fourth cycle. Values outside the range
are stored clamped: a width of 0 is stored as 1, a tolerance of 3 as 2.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - name
     - bits
     - reset
     - meaning
   * - 0 to 63
     - ``ANGLE[r]``
     - [3:0] ``W``, [5:4] ``T``
     - W 3, T 1
     - expected width (1 to 15) and tolerance (0 to 2) of region r
   * - 64
     - ``CHARGE_FRACTION``
     - [3:0] ``k``
     - 4
     - charge-fraction limit f = k/16
   * - 65
     - ``OVERLAP``
     - [5:0] ``D``
     - 8
     - geometric overlap tolerance in strips
   * - 66
     - ``STEREO_GAIN``
     - [15:0] ``G``
     - 0x1900
     - 1 / (2 tan(alpha/2)), unsigned, 8 integer and 8 fraction bits

Other addresses are ignored.

Partition function
------------------

Clusters and sub-clusters
~~~~~~~~~~~~~~~~~~~~~~~~~

Each side is processed alone up to the pairing window. A hit extends the open
cluster of its side when the open cluster has not ended its event, the hit's
strip is one above the cluster's last strip and its event number is the
cluster's. Otherwise the open cluster closes and the hit opens a new one. A
cluster whose hit carried ``last`` ends its event; a ``last`` with ``valid``
low ends the event on its own and closes any open cluster.

The region of a cluster is ``first[9:4]`` of its first strip, and the angle
table gives its W and T, read when the cluster opens.

A cluster of ``n`` strips with ``n <= W + T`` is one sub-cluster. A wider
cluster is cut, from its first strip, into sub-clusters of W strips, the last
of which may be shorter.

For each sub-cluster with strips ``first`` to ``first + width - 1`` and
charges ``q[i]`` (i from 0):

* ``Q = sum(q[i])`` (11 bits)
* ``S = sum(i * q[i])`` (14 bits)
* ``lo = Q * (16 - k)`` and ``hi = Q * (16 + k)`` (16 bits), the scaled
  charges
* ``last = first + width - 1``

A local sub-cluster with ``first < 8`` is an edge sub-cluster and is also
copied to the clockwise neighbor. One with ``last >= 1016`` is a high-edge
sub-cluster and is the only kind that may pair with a neighbor's copy. The
receiver places a copy in a strip frame that continues across the boundary:
its ``first`` is the sender's plus 1024.

Pairing
~~~~~~~

The window holds ``PAIR_DEPTH`` local entries and four foreign entries per
side. In each cycle each side has at most one newcomer: a local sub-cluster
if one arrives, else the oldest waiting copy of that side from the link.

Two sub-clusters x (side a) and y (side b) can pair when all of these hold:

* the same event (see Events and flushing);
* ``x.lo <= y.hi`` and ``y.lo <= x.hi`` (the charge fraction);
* ``x.first <= y.last + D`` and ``y.first <= x.last + D`` (the overlap);
* at most one is a copy, and if one is, the other is a high-edge
  sub-cluster.

The best candidate has the smallest ``|Qx - Qy|``. On a tie the older
candidate wins. Entries are ordered by the cycle in which they were written;
a newcomer of the same cycle is younger than every entry.

In each cycle, with newcomers A (side a) and B (side b):

1. A is compared with every valid side-b entry and with B.
2. If A's best is B, A and B pair, and B does not search.
3. If A's best is a side-b entry, they pair and the entry is freed. Then B is
   compared with the side-a entries only, as they stood at the start of the
   cycle, and pairs with its best, which is freed.
4. If A finds nothing, B is compared with the side-a entries only, as above.
5. An unmatched local newcomer is written into a free local entry of its
   side. If none is free, it replaces the oldest local entry of its side,
   which is counted as evicted. An unmatched copy is written into a free
   foreign entry of its side; if none is free it is dropped and counted as a
   copy drop.

A local or foreign entry taken by the other side's newcomer in step 3 is free
for its own side's newcomer in step 5 of the same cycle, so no entry is
evicted then. An entry evicted in the cycle in which its event is flushed is
counted as evicted only.

When two pairs form in one cycle, A's pair is ahead of B's in the pair queue.

Events and flushing
~~~~~~~~~~~~~~~~~~~

The window keeps a done tag and a done count for four streams: the local
sides a and b and the neighbor's sides a and b. A local side's are set by each
of its ``last`` pulses once every sub-cluster of that event has reached the
window. The tag is that event's number, modulo 4, and the count is the number
of ``last`` pulses that the side has seen since the core reset, modulo 256. A
neighbor side's are set by its end-of-edge record, which carries the sender's
tag and count. Before the first such update both are unknown.

Counts tell apart the events that share a tag. Each stream starts counting at
its own first ``last`` after the core reset, so two streams can count one
event differently. The window therefore numbers events by the count of one
reference stream, the first local side to end an event after the core reset
(side a when both do so at the same edge). With ``t0`` the tag of the
reference's first event, a count ``c`` that comes with tag ``g`` belongs to
event number

``n = c + s``, with ``s = (g - c + 1 - t0) mod 4`` read as a signed two-bit
value (-2 to 1),

taken modulo 256. For example, if side a's first ``last`` after the reset
ends an event with tag 3, side a is the reference and that event is number 1.
A neighbor side whose first ``last`` ended the next event, tag 0, sends count
1 for it, and ``s = (0 - 1 + 1 - 3) mod 4 = 1`` gives number 2. A stream's done
number is the number of its done count and tag. A local sub-cluster belongs
to the event after its side's done number, and a copy to the event whose
count its head carries. The window compares event numbers as signed
differences modulo 256. The receiver takes no record from its skid before the
reference exists.

Event n is finished when all four done numbers are known and none of them is
less than n. Every entry, local or foreign, keeps the event number of its
sub-cluster (8 bits), so entries of events that share a tag can be in the
window together. In a cycle in which an entry's event is finished, the entry is
flushed: it is freed at the next edge and counted as unpaired. An entry that
pairs in that cycle counts as paired instead. An entry leaves the window only
by pairing, by eviction or by the flush of its own event.

A newcomer can pair only with a candidate of the same event number, from the
other side's entries or the other side's newcomer as under Pairing. Entries of
other events take no part in its search, whatever their tag, and a newcomer
never flushes them. Two newcomers of one cycle belong to the same event when
their numbers are equal.

A copy is sent ahead of its side's end-of-edge record for its event (see Link
transmit), so an event is finished only after each of its copies that the
link delivers has reached the window. A copy can wait on the link behind
queued copies while the local sides end four or more events and store
sub-clusters with its tag. It still pairs with an entry of its own event,
because that event is not finished before the neighbor's record lands. A
newcomer of an event that is already finished, which the order of the link
records prevents, is stored like any other unmatched newcomer and is flushed
as unpaired at the next edge.

Gap errors are counted on the done tags, not on the hit streams. At each edge
that updates a done tag, the new value is compared with the other three done
tags as they stand after that edge, so a tag updated at the same edge is
compared with its new value. If any known one differs from it by 2 (modulo 4),
the update counts one gap error, however many differ. Two updates at the same
edge are judged separately and can count two.

A neighbor's end-of-edge record counts from the edge at which it updates the
done tag, and not while it waits in the sender, on the link or in the
receiver. The neighbor's done tags therefore trail its hit streams by the
link's delay. On an idle link, a record updates the receiver four edges after
the sender's own done tag changed, and one that waits behind the other side's
record takes an edge more. Behind queued copies it takes longer (see Link in
the specification's Pipeline and timing). A side that ends two events within
that delay can count a gap error although every hit stream keeps within one
event.

For example, all four sides of modules 0 and 1 end an event with tag 1 in the
same cycle, and module 1's side a ends the next event one cycle later, with no
hits. Module 1's side-a done tag becomes 2 one edge after both of its local
done tags became 1. Module 0's records for tag 1 are still on the link, so
both neighbor done tags hold 0 and module 1 counts one gap error. Module 2
counts one as well, because module 1's side-a record for tag 2 is sent ahead
of its side-b record for tag 1 (see the sending order below). Module 2's
side-a neighbor tag then becomes 2 while its side-b one still holds 0. With
the second ``last`` two to four cycles after the first, module 1 still counts
one and module 2 none. From five cycles on, module 0's side-b record lands at
the same edge as module 1's update or earlier, and nothing is counted.

Link transmit
~~~~~~~~~~~~~

Each edge sub-cluster is copied. The copy goes straight to ``lnk_out`` when
the link is free and the transmit queue is empty; otherwise it waits in the
8-entry transmit queue, and if the queue is full it is dropped and counted as
a copy drop. When a local side's ``last`` reaches the window, an end-of-edge
record for that side and tag is made pending. It is sent only when no copy is
queued or half sent, so it follows every copy of its event. It is never
dropped. If a second end-of-edge record of the same side becomes pending
before the first is sent, the newer tag and count replace the older ones,
which they imply.

The event count of a record is its side's count of ``last`` pulses, modulo
256, as under Events and flushing. An end-of-edge record carries the count of
its own ``last``, and a copy the count that its side reaches at the ``last``
of the copy's event.

Order of sending: the tail of a copy whose head has gone, then the oldest
queued copy, then a pending end-of-edge record of side a, then one of side b.

Link receive
~~~~~~~~~~~~

Records are taken in order. A copy is complete when both its records are in;
it then waits as its side's newcomer until that side has no local arrival in a
cycle. An end-of-edge record takes effect when it reaches the head, after
every copy ahead of it has entered the window.

Refit
~~~~~

For each sub-cluster x of a pair, with ``first`` in the continued frame
(11 bits):

* ``q = 0`` if ``Q = 0``, else ``floor(32 * S / Q)``
* ``m = 32 * first + q``

Then, with ``a`` the side-a sub-cluster and ``b`` the side-b one:

* ``u = floor((m_a + m_b) / 2)``
* ``v = clamp(floor(((m_a - m_b) * G + 256) / 512), -32768, 32767)``
* ``charge = min(255, floor((Q_a + Q_b) / 8))``

Queues
~~~~~~

* Pair queue, 4 entries, one pair a cycle into the refit, bypassed when
  empty. A pair that finds it full is dropped and counted.
* Output queue, 8 entries, drives ``sp_*``. A point that finds it full is
  dropped and counted.

A queue is full for a newcomer only if it stays full at that edge: when its
oldest entry leaves at the same edge, the newcomer is taken. This holds for
the pair, output and transmit queues.

Event pulses
~~~~~~~~~~~~

Each ``evt_*`` output is one pulse for each counted event. Where several
events of one kind happen in a cycle, the partition keeps a pending count and
sends one pulse a cycle until it is empty, so the top's Gray-coded counters
only ever step by one. The pending count holds at most 255 events (511 for
``evt_gap_error``, 4,095 for ``evt_unpaired``), and events beyond it are not
counted.

.. list-table::
   :header-rows: 1

   * - port
     - counts
   * - ``evt_point``
     - space points written into the output queue
   * - ``evt_unpaired``
     - entries freed by a flush
   * - ``evt_evicted``
     - local entries replaced in a full window
   * - ``evt_pair_drop``
     - pairs dropped at a full pair queue
   * - ``evt_point_drop``
     - points dropped at a full output queue
   * - ``evt_copy_drop``
     - copies dropped at a full transmit queue or full foreign entries
   * - ``evt_gap_error``
     - done-tag gaps of two events

Top-level function
------------------

Transform
~~~~~~~~~

The segment ``{module, region}`` (8 bits) addresses three 256x32 tables:

.. list-table::
   :header-rows: 1

   * - table
     - word
   * - 0
     - ``{x0[23:0], c[15:8]}``
   * - 1
     - ``{y0[23:0], c[7:0]}``
   * - 2
     - ``{z0[15:0], s[15:0]}``

``x0`` and ``y0`` are signed with an LSB of 5/16 um. ``c`` and ``s`` are
signed with 10 fraction bits: the strip pitch times the cosine and sine of
the segment's rotation, in units of 5 um. With ``u`` unsigned and ``v``
signed from the space point:

* ``x = floor((x0 * 2048 + c * u - 2 * s * v + 16384) / 32768) mod 2^20``
* ``y = floor((y0 * 2048 + s * u + 2 * c * v + 16384) / 32768) mod 2^20``
* ``z = z0``

Point queue
~~~~~~~~~~~

The queue holds 1,024 points plus three in the read-ahead. A full queue stalls
the merger; the partitions' output queues then fill, and their points are
dropped there. No point is lost inside the top.

AHB-Lite register map
---------------------

Only 32-bit accesses are defined, and ``ahb_hsize`` is not checked. A
transfer starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1.
Reads of write-only or unmapped addresses return 0, and writes to read-only or
unmapped addresses are ignored. All these end OKAY. Reads of 0x0100 to 0x01FF
answer with one wait state, and every other access outside 0x1000 to 0x3FFF
with none.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - side
     - access
     - contents
   * - 0x0000
     - ``ID``
     - fabric
     - RO
     - 0x5C50_0001
   * - 0x0004
     - ``STATUS``
     - fabric
     - RO
     - [0] core in reset as seen by the fabric, [1] bridge busy: from the
       start of a core-side access until its handshake is idle again, a few
       fabric cycles after its response
   * - 0x0100 + 4n
     - ``COUNT[n]``
     - fabric
     - RO
     - n = 8p + k: partition p's counter k (k = 0 to 6 in the order of the
       ``evt_*`` table, 7 reads 0); n = 32: points stored in the queue.
       16-bit binary value in [15:0]
   * - 0x1000 + 0x200p + 4a
     - ``PART_CFG[p][a]``
     - core
     - WO
     - partition p's configuration address a
   * - 0x2000 + 0x400t + 4e
     - ``TABLE[t][e]``
     - core
     - RW
     - transform table t, entry e; written on port 0, read back on port 1
   * - 0x3000
     - ``QUEUE_LEVEL``
     - core
     - RO
     - [10:0] points held, read-ahead included

Counters are 16 bits, wrap and reset with the core. A read returns 0 while
the fabric sees the core in reset (``STATUS[0]`` is 1), and otherwise a value
that the counter held. A fabric reset leaves them readable.

A core-side access (0x1000 to 0x3FFF) goes over the configuration bridge and
holds ``ahb_hreadyout`` low until the core answers. It ends with a two-cycle
ERROR response, and changes nothing, when the fabric sees the core in reset at
its start, or when the core enters reset before answering.

The slave leaves a fabric reset two fabric edges after ``rst_fabric_n``
rises, when its synchronizer releases. ``ahb_hreadyout`` is high while the
pin is low. A transfer sampled at either of the two edges is held with
``ahb_hreadyout`` low, and is carried out once the slave is out of reset, as
though its address phase had been sampled then. No transfer is carried out
while the slave is in reset. For example, an ``ID`` read sampled at the first
edge after the pin rises ends after two wait states with the ID value, and a
``TABLE`` write sampled there is written and ends OKAY.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - newcomers on both sides in one cycle
     - side a decides first, as under Pairing
   * - a copy and a local arrival on the same side
     - the local sub-cluster takes the slot; the copy waits, and the link
       backs up through the receive skid
   * - a table write and a lookup in one cycle
     - the write takes port 0; the merger waits one cycle
   * - a queue write and a read of the same entry
     - never happens: an empty queue writes through to the read-ahead
   * - a full window side
     - the oldest local entry is evicted and counted
   * - full foreign entries
     - an unmatched copy is dropped and counted
   * - a newcomer and entries of another event with its tag
     - they never pair; the newcomer is handled as under Pairing and the
       entries stay
   * - a newcomer of an event that is already finished
     - it is stored, then flushed and counted as unpaired at the next edge
   * - a full pair queue, output queue or transmit queue
     - the newcomer is dropped and counted; an end-of-edge record is never
       dropped
   * - a full point queue
     - the merger stalls; hits are never stalled
   * - a configuration write and a cluster opening in the same region
     - the cluster reads the value from before the write
   * - a core-side access during a core reset
     - ERROR, as above
   * - a fabric reset during a core-side access
     - the core completes the access from the held address and data or never
       starts it; the order against later accesses is kept
