.. ---------------------------------------------------------------
.. protocol_models.rst  Murphi models of the ring protocol
.. ---------------------------------------------------------------

==========================
chobe-ring protocol models
==========================

The flow-control and configuration protocol of chobe-ring is checked by two
explicit-state Murphi models, compiled with Rumur. The message model
(``protocol/messages.m``) treats every flit, credit and configuration request
as a message and lets them interleave freely, and a message that the
receiving state does not expect is an error. The pipeline model
(``protocol/pipeline.m``) steps one ring direction cycle by cycle, with its
slot tables, staging registers and credit fields. Together they check credit
ownership and conservation, slot ownership, packet order and integrity
across cluster resets and live reconfiguration, and freedom from deadlock.
Both are sized at the smallest configuration in which requests collide.

Writing and running the models gave three findings. Each fix is now part of
the interface datasheet and of the models, and each counterexample is listed
as a testbench case in section 7.

1. Runs and results
===================

The models are built and run by the ``model`` target of
``protocol/protocol.mk`` (``make -f protocol/protocol.mk model``), outside
CI. Each model is translated by Rumur 2025.02.02, compiled with
``cc -O2 -mcx16`` and run with a limit of 300 s. A run fails if it times
out, exits with an error or ends without Rumur's ``No error found`` line.

The results of two runs on a host with 15 hardware threads are listed below.
State and rule counts were the same in both, and the times vary with the
load on the host. The sizes are given in full in sections 2.1 and 3.1.
Deadlock detection is left at Rumur's default, which also treats a state
whose only successor is itself as a deadlock.

=========== ========================================== ========== =========== ========== ========
Model       Size                                       States     Rules fired Time       Result
=========== ========================================== ========== =========== ========== ========
messages    3 stops, 1 connection, 1 best-effort flow  3,178,092  25,327,312  52 to 62 s no error
pipeline    3 stops, 12 entries, 2 connections,        1,850,144  13,575,488  16 to 20 s no error
            1 best-effort flow
=========== ========================================== ========== =========== ========== ========

Both results hold with the fixes of section 5 in place. Without any one of
them the model concerned fails with the trace given there.

2. Message model
================

2.1 Scope
---------

The model has three stops. Stop 0 has one guaranteed connection, to stop 1
with a limit of 1 or to stop 2 with a limit of 2. Stop 2 has one best-effort
flow to stop 1 with a limit of 1. Each stop has an ejection buffer of 2
flits, and each flow has a queue of 2 flits. Guaranteed packets are 2 or 3
flits long and best-effort packets 2 flits.

For each flow the model holds the source registers (enable, destination,
limit and credits held), ``source_open``, ``close_pending``, the ring side
of the injection queue and the cluster side of the input stream
(``input_open``, ``input_drop`` and the synchronized enable). For each stop
it holds the ejection buffer that both flows use, ``dest_open`` and
``dest_drop`` per source and class, and the receiving cluster. Credits in
flight are tagged with the stop that returns them. Any stop's cluster can be
reset at any time.

The host gateway holds one request and one answer. The host disables the
guaranteed connection and then either enables it again at once or retargets
it by reading back until idle, rewriting destination and limit, and
enabling. The limit follows the destination to keep the credits granted
into any stop within its buffer.

2.2 Properties
--------------

The properties are listed below. Those marked liveness must be reachable
again from every state.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Property
     - Kind
     - Meaning
   * - credits conserved
     - invariant
     - credits held, buffered and returning equal the limit, for both flows
   * - one stop owns each credit bit
     - invariant
     - guaranteed flits and credits exist only at the destination that the
       register names
   * - credits into a stop fit its buffer
     - invariant
     - the limits of every flow whose register names a stop add up to no more
       than its buffer
   * - ejection buffer overflow
     - assertion
     - a flit never arrives at a full buffer
   * - credit returned by a stop that is not the destination
     - assertion
     - no two stops can set one credit bit
   * - credit beyond the limit
     - assertion
     - the source never holds more credits than its limit
   * - headless packet, merged packet, packet lost or out of order
     - assertion
     - every packet at a cluster starts with its head, holds no foreign flit
       and carries the next packet number
   * - closing flit without an open packet
     - assertion
     - a closing flit only ends a packet that is open at the cluster
   * - retarget refused in a legal sequence
     - assertion
     - the full rewrite finds the connection idle
   * - answer that no read asked for
     - assertion
     - every answer at the gateway belongs to a read
   * - a disabled connection becomes idle
     - liveness
     - a host that polls the idle bit is eventually answered idle
   * - guaranteed and best-effort credits come home
     - liveness
     - every credit can return to its source
   * - requests are served
     - liveness
     - a request is served whatever the state of the stop's cluster

2.3 What is left out
--------------------

The ring itself is not modelled. An injected flit is written straight into
the destination's ejection buffer, which is sound because the ring keeps the
order of each flow and the read port may wait for any time. The model also
leaves out the ejection output queue and its clock crossing, ring reset, the
second ring and direction changes. It has a single guaranteed connection,
and best-effort destinations are never disabled or retargeted. Best-effort
packets of 3 flits were cut to keep the run time down. The schedule fault,
TDEST values that do not exist and the cluster-side latency of the queue
crossing are not modelled. Because packet numbers are kept modulo 2, the
loss or reordering of exactly two packets would not be seen.

3. Pipeline model
=================

3.1 Scope
---------

The model steps one direction with three stops. Each stop has its input,
staging and output registers, its link register, a 12-entry table of
``own`` and ``reach`` bits, its queues and its counters. Stop 0 sends to
stop 2 and stop 1 to stop 0, each with a limit of 2 and owning two entries
in a row. Stop 2 sends best-effort traffic to stop 1 with a limit of 1, and
these flits end in stop 1's owned slots, where eject and inject meet in
one slot. Stop 1 returns best-effort credits on the lane slots labelled 1.
Each ejection buffer and queue holds 2 flits.

The ring timing is scaled from the design as listed below. Because the ring
holds 9 registers and the index wraps at 12, a slot meets a different table
entry on each turn, as it does with 24 registers and 64 entries.

============================================ ======== =====
Quantity                                     Design   Model
============================================ ======== =====
stops                                        8        3
ring registers per direction                 24       9
table entries and index period               64       12
configuration slot at stop k                 3k       3k
index of the gateway write into the link     62       10
index of the answer leaving the last stop    22       7
ejection buffer, flits                       8        2
injection queue, flits                       4        2
============================================ ======== =====

The host writes the ``own`` bit of stop 0's entry 1 in the configuration
slot, which is the cycle in which stop 0's staging register reads that
entry, and it reads an entry of stop 1.

3.2 Properties
--------------

The properties are listed below. All are invariants or assertions.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Property
     - Meaning
   * - owned slot arrives occupied
     - an owned slot never arrives holding a flit that the stop does not
       take off
   * - credit bit set twice
     - a credit bit is never set while it is already set
   * - lane slot arrives occupied at its own stop
     - a lane slot labelled k arrives empty at stop k
   * - data flit in the configuration slot, configuration slot leaves the
       last stop occupied
     - the configuration slot carries only configuration traffic and leaves
       the last stop empty for the gateway
   * - ejection buffer overflow
     - a flit never arrives at a full buffer
   * - credits conserved, best-effort credits conserved
     - counter, flits and credit bits in every ring register, buffered flits
       and pending credits add up to the limit, for both classes
   * - flit lost or duplicated
     - every flit at its destination carries the next sequence number
   * - staged flit is not the queue head
     - the staged candidate is the queue head and has a credit when it is
       injected
   * - answer that no read asked for
     - every answer at the gateway belongs to a read

3.3 What is left out
--------------------

The model covers one direction only. Closing flits and resets are left to
the message model, and sync pulses are not modelled. The read ports of stops
0 and 1 take a flit every cycle, and only stop 2 can hold its read port
back. The two connection queues fill together. The ejection output queue is
left out. A flit can therefore leave the ejection buffer and return its
credit in the cycle in which it is written, which makes the credit loop
shorter than the budget of the interface datasheet, section 5.3. Only one
stop returns credits on the best-effort lane, and the round-robin over
targets and the lane's valid check are not exercised. The tables are the one
schedule above with the one changed bit. Sequence numbers are kept modulo 2,
and the loss of exactly two flits in a row would not be seen.

4. Decisions taken in the models
================================

Some behaviour had to be fixed before the models could be written. The
decisions are listed below, and each agrees with the interface datasheet.

* Injection for slot i uses the copy of entry i held in the staging
  register, not a second table read, and so does the model's check that an
  owned slot arrives empty. A write to entry 3k+1 of stop k, served in the
  configuration slot at index 3k, therefore changes the injection 64 cycles
  later. The design's schedule fault reads entry i in slot i's own cycle, so
  the same write changes the fault check at once (interface datasheet,
  section 8.1).
* A disabled best-effort destination still sends its closing flit, as a
  disabled connection does.
* An enable change reaches the cluster side, and every transfer written to a
  queue before it reaches the ring side, before the next configuration
  request is served. Section 5.3 shows what fails otherwise.
* When the credits granted into a stop are kept within its buffer, every
  connection and best-effort destination whose register names that stop is
  counted, whether it is enabled or not.
* A credit counter is updated at the end of the cycle in which its credit bit
  is cleared, and the staging register sees the new count in the next cycle.

5. Findings
===========

5.1 F1, destination reset with the packet still at the source
-------------------------------------------------------------

As first written, a cluster reset at a destination cleared ``dest_open``
but set ``dest_drop`` only when a flit of the open packet was discarded at
the read port during the reset. When the rest of the packet is still at the
source, no such flit arrives, and the next flit is delivered to the newly
reset cluster without a head. The trace found by the message model
(6,560 states) is shown below.

::

   stop 2 takes flit 0 of a 2-flit best-effort packet and injects it
   stop 1 moves flit 0 to cluster 1, dest_open is set, the credit returns
   stop 2 takes flit 1, the credit arrives and flit 1 is injected
   cluster reset of stop 1 asserted and released with no flit read
   stop 1 moves flit 1 to cluster 1, which fails as a headless packet

In the design the reset lasts at least 24 cycles and the read port runs in
every cycle, so the real case is a slow source cluster whose next flit
leaves after the reset has ended. The fix sets ``dest_drop`` for every
source and class whose ``dest_open`` is set when ``c<k>_rst_n`` is asserted,
and then clears ``dest_open``. It is stated in the interface datasheet,
section 7.4.

5.2 F2, staging after the current injection
-------------------------------------------

Read literally, a staging register without any bypass chooses the candidate
for index i+1 in cycle i from the queue head and credit count as they were
before that cycle's injection. A connection that owns two entries in a row
then stages the flit that it is injecting a second time. The trace found
by the pipeline model (646 states) is shown below.

::

   stop 0 owns entries 1 and 2, both credits are home, two flits queued
   index 0   staging loads flit 0 for entry 1
   index 1   flit 0 is injected, staging loads flit 0 again for entry 2
   index 2   fails as staged flit is not the queue head

With one credit outstanding the repeated flit would also go out without a
credit. The burst schedule has such pairs. The fix stages from the queue and
credit count as they stand after the current cycle's injection, so the
second entry gets the next flit and one credit fewer. It is stated in the
interface datasheet, section 4.2. Note that the staging select then depends
on the free decision of the input register in the same cycle, and that
path must be included in the staging register's timing budget.

5.3 F3, enable changes overtaking the synchronizer
--------------------------------------------------

If the enable synchronizer is slower than the spacing of configuration
requests, a disable followed by an enable cuts a packet without closing it.
The trace found by the message model without the settling condition (7,153
states) is shown below.

::

   disable served, the cluster side still sees the connection enabled
   cluster 0 presents flit 0 of a packet, the ring side discards it
   enable served before the cluster side saw the disable
   input_drop stays clear, so flit 1 is queued, injected and delivered
   stop 1 fails as a headless packet

The models need an enable change, and every transfer already written, to
reach the other clock domain within 64 ring cycles at the slowest cluster
clock, since that is the spacing of requests. The interface datasheet,
section 8.2, bounds this at 20 ring cycles, which meets the need. A disable
and the following enable then never overlap at the cluster side.

6. Checks of the checks
=======================

To show that the properties can fail, each model was also run with a fault
put in on purpose. These faults are not faults of the protocol, and the
changed models are not kept. The faults, the property that caught each one
and the states explored up to the error are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 40 34 14

   * - Model
     - Change
     - Property that failed
     - States
   * - messages
     - retarget written right after the disable, write interlock kept
     - retarget refused in a legal sequence
     - 2,426
   * - messages
     - the same with the write interlock removed
     - credits conserved
     - 2,332
   * - messages
     - limit 2 into stop 1, beside the best-effort flow
     - credits into a stop fit its buffer
     - 79,943
   * - messages
     - the same with that invariant removed
     - ejection buffer overflow
     - 799,416
   * - messages
     - closing flit sent only while the connection is enabled
     - a disabled connection becomes idle (liveness)
     - 3,168,012
   * - pipeline
     - ``reach`` of stop 2 entry 10 raised from 1 to 2
     - owned slot arrives occupied
     - 2,249
   * - pipeline
     - ``reach`` of stop 2 entry 9, the approach to the gateway, raised from
       0 to 2
     - configuration slot leaves the last stop occupied
     - 267
   * - pipeline
     - credit bits addressed to a stop not cleared there
     - credits conserved
     - 598

7. Testbench cases
==================

The counterexamples of section 5, together with the situations behind the
decisions of section 4 and the faults of section 6, are cases for the
top-level testbench. The cases and the runs that hold them are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - Case
     - What it shows
     - Testbench run
   * - Destination reset mid-packet (F1). Cluster 1 takes flit 0 of a 2-flit
       packet from stop 0 and is reset for 24 cycles while flit 1 is held at
       cluster 0, which sends it after the release.
     - No flit of that packet reaches cluster 1, and the next packet arrives
       whole.
     - not yet in the testbench
   * - Two owned entries in a row (F2), limit 2, one credit outstanding and
       two flits queued.
     - One flit goes out in the pair, and once both credits are home flits go
       out back to back, in order and without a repeat.
     - ``+test=burst``
   * - A connection with limit 1 owning every free slot of its direction
       (F2).
     - Every flit is delivered once and in order, with no credit fault.
     - ``+test=burst``
   * - Disable and enable of a connection one request (64 cycles) apart,
       mid-packet, at a cluster clock of 250 MHz (F3).
     - The cut packet is closed or dropped whole, and no packet arrives
       without its head.
     - not yet in the testbench
   * - Retarget written right after the disable, with a flit outstanding.
     - The write is refused, the configuration fault is set and the
       registers are unchanged. The retry after an idle read is accepted.
     - ``+test=reconfig``
   * - Retarget while the destination cluster holds ``m_tready`` low.
     - The register reads not idle until the cluster is released, and idle
       after that.
     - ``+test=reconfig``
   * - Configuration write to entry 3k+1 of stop k.
     - Injection uses the old entry in that pass and the new one 64 cycles
       later. The schedule fault follows the new entry at once.
     - not yet in the testbench
   * - Best-effort flit that ends at an owned slot of its destination.
     - Eject and inject happen in one slot, with no schedule fault.
     - ``+test=besteffort``
   * - ``reach`` of one entry raised by one, so that a best-effort flit runs
       into an owned slot.
     - The schedule fault is set.
     - not yet in the testbench
   * - Configuration reads and writes while the target stop's cluster is in
       reset.
     - Every request is served and every read is answered.
     - ``+test=cluster_reset``
   * - Disable of a connection with ``source_open`` set and no credits held.
     - The closing flit is sent when a credit returns, and the connection
       then reads idle.
     - ``+test=reconfig``

Two runs come close to cases that are listed as not yet in the testbench.
``+test=cluster_reset`` resets every cluster at the minimum length in
mid-traffic, but it does not hold the rest of an open packet at its source,
so it does not force the F1 case. ``+test=faults`` sets the schedule fault
with a guaranteed flit that passes an owned slot, not with a raised
``reach``.
