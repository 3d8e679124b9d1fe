.. ---------------------------------------------------------------
.. design_review.rst  Review findings, fixes and covering runs
.. ---------------------------------------------------------------

========================
chobe-ring design review
========================

The plan was reviewed against the requirements and the plan alone, before any
design work, by working concrete cases through it and recomputing its budgets.
Rows R1 to R14 are the findings of that review, and rows C1 to C5 are the
cases of a second pass. Each fix is now part of the design plan or the
interface datasheet.

1. Findings
===========

The table below gives, for each finding, the failing case, its severity, the
fix or the reason for none, and the testbench run or the flow run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A best-effort flit from stop 2 at index 11 reaches stop 5 at index 20,
       which stop 5 owns. Stop 5 could only inject into a slot that arrived
       empty, so its guaranteed flit waited 64 cycles and a fault was set in
       normal traffic.
     - serious
     - A stop may inject into a slot that it has just emptied, in the same
       cycle. The table's hold bit became the 3-bit ``reach``.
     - ``+test=besteffort``
   * - R2
     - With every table entry owned, two owners shared a slot, and 8 credits
       per loop let a stop eject only about 0.28 flits per cycle. Uniform
       traffic then filled 27 to 32% of slots, so quarter load was near full
       load.
     - serious
     - Full load is the seven-hop schedule (stop k owns indices 4k modulo 8),
       with 21 of 24 ring registers occupied and 16 flits per 64 cycles per
       stop. Quarter load uses one owned slot in four.
     - ``+test=workload``, ``+test=idle``, ``+test=quarter``, power on the
       placed tile
   * - R3
     - A table sized to a 34-cycle loop gives 15 flits per 64 cycles (234.4
       per 1000), so a bar of 235 could not be met, and a 1000-cycle window is
       not a whole number of 64-cycle periods.
     - serious
     - The figure counts whole 64-cycle periods in steady state with a minimum
       of 234, and the longest credit loop is measured on its own, at most 34.
     - ``+test=workload``, ``+test=burst``
   * - R4
     - A best-effort flit from stop 6 at index 59 to stop 1 occupies the
       configuration slot as it passes the gateway, so under best-effort
       backlog the host can never configure.
     - serious
     - The schedule keeps the configuration slot free for its whole circle,
       on the way to the gateway too. The slot also carries read answers back.
     - ``+test=besteffort``
   * - R5
     - Cluster 5 sends TDEST 10 while its best-effort limit for stop 2 is
       zero. The queue head waits for ever, the queue fills and ``s_tready``
       falls for guaranteed traffic too.
     - serious
     - A transfer to a disabled connection or a zero-limit destination is
       accepted, dropped and flagged as a TDEST fault.
     - ``+test=faults``
   * - R6
     - While cluster 4 holds ``m_tready`` low, stop 1's connection is
       retargeted and stop 2's is enabled with 8 credits into stop 4. More
       than 8 credits are then granted into stop 4, and the host cannot see
       when a change is safe.
     - serious
     - The gateway returns read answers on ``host_m``, connection writes are
       interlocked (R7), changes follow a stated order, and a flit that finds
       the buffer full is dropped and flagged.
     - ``+test=reconfig``, ``make model``
   * - R7
     - Connection (0,1) moves from stop 2 to stop 5 while three of its flits
       sit in stop 2. Both stops set credit bit (0,1) in one slot, and a
       credit is lost for good with no fault.
     - serious
     - Destination, direction and limit change only while the connection is
       disabled and idle. Any other such write is refused and flagged.
     - ``+test=reconfig``, ``make model``
   * - R8
     - Cluster 3 resets after sending two flits of four, and its next packet
       on the same connection reaches cluster 6 appended to them. A ring reset
       alone also dropped ``m_tvalid`` without a handshake.
     - serious
     - A packet cut by any reset reaches its cluster closed by a flit with
       TLAST and TUSER[3] set, the destination drops the rest, and after a
       ring reset alone the output stream finishes the transfer it presents.
     - ``+test=ring_reset``, ``+test=cluster_reset``, ``+test=resets``
   * - R9
     - Eight flits from both rings in four cycles leave through one read port.
       A 4-flit output queue then reads full for 5 to 6 cycles, and the credit
       loop reaches 35 to 36 cycles.
     - serious
     - The output queue is 8 flits deep, and the budget counts travel exactly
       (22 cycles) with a row for the read port, 29 to 33 cycles in all.
     - ``+test=burst``
   * - R10
     - At idle about 436 flop-equivalent clock pins toggle per tile, among
       them 46 clock gates at four flops each, against about 480 gated
       bit-clocks at full load. Idle power was about a third of full load.
     - serious
     - Two levels of clock gating, valid bits, credit fields and counters
       gated by their own enables, the table index held while no queue holds
       data, and an idle register count in the plan.
     - power on the placed tile, ``+test=idle``
   * - R11
     - The best-effort credit lane returns at most one credit per 8 cycles per
       direction to a stop, so four pending credits wait up to 28 cycles.
     - minor
     - The specification states the capacity, and the schedule compiler fits
       best-effort credits to it.
     - ``+test=besteffort``
   * - R12
     - The kit's scan flops have no reset pin, so registers with an
       asynchronous reset cannot be scanned.
     - minor
     - Resets act synchronously behind synchronizers that assert
       asynchronously, clocks run during reset, and each minimum length counts
       the slowest clock.
     - ``+test=resets``, ``+test=clocks``
   * - R13
     - With a cluster in reset its stop would discard configuration flits
       too, a lane insert that ignores the lane's valid bit overwrites a
       credit, a credit field gated only on the held value misses an arriving
       credit, and the ``ccw`` lane label must count the other way.
     - minor
     - Configuration is always served, the insert checks the lane, credit
       fields are gated on the incoming or the held value, and the ``ccw``
       label is the index plus 3k.
     - ``+test=cluster_reset``, ``make model``
   * - R14
     - The top holds about 3,300 flops with little logic, well under 14,000
       cells, and loading the tables takes 3,000 to 5,000 cycles of every
       run.
     - minor
     - The planned size is corrected from the first synthesis, and the
       testbench's time budget counts the load.
     - first synthesis
   * - C1
     - A cluster reset that falls just before a ring clock edge reaches some
       ring-domain registers of stop k in that cycle and others one cycle
       later, so a pipeline leaves reset in two halves.
     - serious
     - Every reset synchronizer is followed by two ordinary registers on its
       clock, so its output asserts on a clock edge too.
     - ``+test=resets``, ``+test=clocks``
   * - C2
     - The prescribed live change disables a connection with flits queued,
       rewrites it and enables it again. The queued flits then go out headless
       to the new destination.
     - serious
     - A disable closes the open packet at the old destination and discards
       the queued flits, the cluster side drops the rest of the packet through
       TLAST, and a rewrite is accepted only while the connection is idle.
     - ``+test=reconfig``, ``make model``
   * - C3
     - One transfer held on a full queue stalls the input stream, so every
       other connection of that cluster stops behind it.
     - serious
     - ``s_tspace`` gives one registered space bit per queue, and a cluster
       that presents a transfer only while its queue's bit is 1 is never
       stalled by another queue.
     - ``+test=faults``
   * - C4
     - After a ring reset alone, the cluster goes on sending the packet that
       the reset cut, and its remaining flits reach the ring as a headless
       packet.
     - serious
     - ``input_open`` and ``input_drop`` are kept per TDEST value in the
       cluster domain and are not cleared by ring reset, so the rest of the
       packet is dropped through TLAST.
     - ``+test=ring_reset``
   * - C5
     - A best-effort limit set to zero while the queue head is addressed to
       that destination blocks the input for good.
     - serious
     - Each best-effort destination has an enable under the same change rule
       as a connection. While it is disabled, heads addressed to it are
       discarded and flagged, and its open packets are closed.
     - ``+test=besteffort``
