.. ---------------------------------------------------------------
.. verification.rst  Testbench runs and what they check
.. ---------------------------------------------------------------

============================
chobe-ring verification plan
============================

The top-level testbench ``chobe_ring_tb`` is written from the chobe-ring
interface datasheet alone. It instantiates the design once, as ``dut``, with
its default parameters, and sees only the top's ports. One build outside the
sign-off passes a smaller ``CONNECTIONS`` to the top (section 3.3). Eight
cluster agents drive and take the AXI4-Stream ports of the eight clusters, a
host agent drives ``host_s`` and takes ``host_m``, and a scoreboard checks
every transfer that leaves an output stream. Schedules come from the compiled cases in
``tests/cases``, which the bench reads with ``$readmemh`` and plays through the
host gateway. The bench writes no file, uses no DPI and has no hierarchical
reference into the design.

1. Testbench
============

1.1 Traffic and records
-----------------------

Every input transfer carries its own identity, a 32-bit key that holds the
source stop, the TDEST value and the index of the transfer in that stream,
with its top five bits zero. Payload bits [31:0] hold the key passed through
an invertible mix (the 32-bit xorshift-multiply finalizer, after an offset is
added), and bits [127:32] are a hash of the key. Every payload bit therefore
toggles like random data in every run, and the scoreboard recovers the key
with the inverse mix, so a delivered flit names the record it came from. A
flit whose recovered key does not have its top five bits zero is an error. The
scoreboard keeps one record per accepted transfer with its payload, TLAST,
TUSER, first-of-packet flag, destination and acceptance cycle. A record is
marked as one that must never arrive (a transfer to a blocked TDEST value, or
the rest of a packet whose earlier part was dropped), or as one that an event
may still lose (queued or in flight when a reset or disable acts). Every other
record must arrive.

A cluster agent presents a transfer to a queue only while that queue's
``s_tspace`` bit is set, picks among its streams round-robin, and draws packet
lengths and TUSER from a seeded generator. Streams can be paced to a rate in
ring cycles, paused, held open without TLAST, or told to finish their packet.
The output side drives ``m_tready`` always high, at random with a set share, or
low.

1.2 Clocks and resets
---------------------

The ring clock takes its period from ``+period_ns``. Cluster clocks run in one
of two ways. A locked cluster clock has the ring period and rises with each
falling edge of the ring clock, and a free cluster clock has its own period and
phase. Shared edges simulate about three times faster, so every table load and
the rate and power runs use locked clocks, and the runs that test clock
crossings and resets switch to free clocks once the tables are loaded.

Every run starts with both resets asserted from time zero for at least the
minimum length, so no output is judged before reset has acted. Every input is
driven, with ``scan_en``, ``test_mode``, ``scan_clk`` and ``scan_in`` held at 0.
Resets inside a run last exactly the minimum of the datasheet, 24 cycles of the
slowest clock that the reset clears, except one longer cluster reset in
``cluster_reset`` that must outlast several configuration requests, and the
cluster resets of 300 ring cycles in ``cluster_reset`` and ``sweep``, which
let a flit of every guaranteed flow arrive during the reset.

1.3 Sweep schedules
-------------------

Most runs use the compiled schedules as they are. The runs that must reach
every connection, every destination and every best-effort lane use sweep
schedules, which the bench derives from the ``full`` tables. In those tables
stop k owns indices of the form 8m + (4k mod 8), six of the eight on ``cw``
(five at stop 0, which yields index 0 to the configuration slot) and all
eight on ``ccw``. No other stop's flit meets such a slot within seven hops,
so a flit injected in it may go to any stop. The bench gives the owned
indices of each stop and ring to connections 0 to C-1 in turn, in index
order, so that every connection owns at least one slot on each ring, and it
leaves every ownership bit and every ``reach`` as compiled. The direction
register of a connection then selects the ring that it uses.

A sweep schedule is named by its rotation r. Connection c of stop k goes to
the stop 1 + (c + r) mod 7 hops away on ``cw``, with credit limit 1, and
best-effort traffic of stop k goes to the two distances left over, with
limit 1 each. Every stop is therefore granted 7 credits, and across the seven
rotations every connection of every stop meets every destination once.
Connections take the shorter way, ``cw`` for distances up to 4. The first
best-effort destination takes the shorter way and the second the longer
one, so every best-effort distance is served on both rings. The rotations
are used as listed below.

========= ==============================================================
Rotation  Run
========= ==============================================================
0, 1      ``sweep``
2         ``sweep``, with credit limit 4 per connection and 2 per
          best-effort destination
3         ``ring_reset``
4         ``cluster_reset``, with connection 1 of stop 0 sent the whole
          way round to its own cluster (a loopback)
5         ``resets``, first loaded with the limits of rotation 2
6         ``clocks``
========= ==============================================================

With limits of 4 and 2 every stop is granted 24 credits, 7 more than its
buffer and output queue hold (8 + 8 flits, and one in the output register).
The bench overflows them by exactly one flit per unit. With every queue
empty and every credit home, each cluster stops taking flits, every unit
sends one flit fewer than its limit, which fills its destination, and then
one more, which is dropped. Every unit of the rotation therefore drops one
flit at its destination, and keeps all its credits but that one.

2. Checks in every run
======================

The checks below run continuously in every run. Each failure prints a line
starting with ``ERROR`` and the run ends with ``BENCH FAIL``. The run stops
after 20 errors, and a watchdog ends it when it overruns its time.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Check
     - Rule
     - Datasheet section
   * - every flit arrives exactly once, in order, at the stop its connection
       or TDEST names
     - payload, TLAST, TID, TDEST class and TUSER equal the record, and no
       record that must arrive is passed over
     - 6, 10.3
   * - no merged or headless packet
     - per destination, source and class, a flit that opens a packet arrives
       only when none is open, the next flit of an open packet is the next
       record, and a closing flit (TLAST, TUSER[3], zero payload and user)
       arrives only while a packet is open
     - 7.1 to 7.3
   * - every packet is closed at the end
     - no destination, source and class is left open once traffic stops
     - 7.1
   * - output transfers hold until taken
     - ``m_tvalid`` and the output fields do not change while ``m_tready``
       is low, ring reset included
     - 7.4, 10.3
   * - no flit reaches a cluster in reset
     - ``m_tvalid``, ``s_tready`` and ``s_tspace`` are low during the
       cluster's own reset, after the synchronizers have acted
     - 7.4
   * - input streams closed during ring reset
     - ``s_tready`` and ``s_tspace`` low, ``host_s_tready`` and
       ``host_m_tvalid`` low
     - 7.4
   * - input stream held closed after its cluster reset
     - ``s_tready`` and ``s_tspace`` still low after the third rising
       edge of the cluster clock that follows the release of
       ``c<k>_rst_n``
     - 7.4, 10.1
   * - no stall behind another queue
     - a transfer presented while its ``s_tspace`` bit was set is accepted
       within 8 cluster cycles
     - 10.1
   * - no unexpected fault
     - ``stop_fault`` stays low where the run expects no fault, and FAULT of
       every stop is read back at the end against the run's expected bits.
       Where those bits are exact, ``stop_fault`` must equal the OR of the
       value read.
     - 9
   * - register read-back
     - a CONN or BE register that is read holds the fields last accepted,
       reserved bits zero, and credits held, ``source_open``,
       ``close_pending`` and idle as the run's state gives them
     - 8.2
   * - read answers
     - each answer comes from the stop and address of the oldest read, in
       order, and holds until taken
     - 8.1, 11
   * - no best-effort flit from a stop to itself
     - no output stream presents a best-effort flit (TDEST 8) whose TID is
       its own stop, closing flits included
     - 4.2, 10.2

The grace allowed after a reset asserts before its outputs must be low is 12
ring cycles and 4 cycles of the cluster clock, which covers the synchronizer
and the two registers behind it on each side. The same structure sets the
bound after a cluster reset is released. A synchronizer of at least two
stages and the two registers behind it hold the cluster side in reset
through four cluster edges, and ``s_tready`` is registered behind them, so
an input stream that opens after the third edge has lost a stage.

3. Runs
=======

The runs are selected with ``+test=NAME``. Each loads its schedule over
``host_s`` (one request per 64 ring cycles, 74 to 160 requests), which is
counted in its run time. The expected counts of a case are 16 words, the
guaranteed and then the best-effort flits per 64 cycles at stops 0 to 7,
followed by the end marker, and a case with fewer words or with no marker
right after them fails the run. The table below gives each run's schedule, what it
does and what it checks beyond section 2, with the datasheet sections and the
design review findings that it covers.

.. list-table::
   :header-rows: 1
   :widths: 11 10 45 14 10

   * - Run
     - Schedule
     - Stimulus and checks
     - Datasheet
     - Review
   * - ``workload``
     - ``full``
     - Every injection queue and every best-effort queue kept full, random
       payload, every cluster ready. Every stop must have all its connections
       and a best-effort destination enabled. Guaranteed and best-effort
       flits per stop over 64 whole periods of 64 cycles each equal the
       compiled prediction within one flit, and every enabled stream of
       every stop delivers flits in the first and in the last period of the
       window. Prints ``stop_flits_per_kcycle`` and the power window. Once
       traffic stops, every enabled register reads its credits home and no
       packet open.
     - 5.3, 14.2
     - R2, R3
   * - ``idle``
     - ``idle``
     - The full-load tables and registers loaded, no traffic. No flit may
       arrive. Prints the power window.
       Then every CONN and BE register of every stop takes a field-changing
       write, which is refused while the register is enabled and accepted
       while it is idle (one limit of 9 to 15 per stop is refused as well),
       then an enable-only write, always accepted, and a second
       field-changing write. FAULT must show the configuration fault exactly
       after each field-changing round and nothing after the enable round
       and a write to ``ID``. All 104 registers are read back. A write and a
       read to an unknown address at every stop set the configuration
       fault, and the read answers zero. FAULT written with zero keeps its
       bits. Every table block is written inverted and read back, after
       which every stop must show the schedule fault, since the inverted
       tables own the configuration slot.
     - 8.2, 9, 14.2
     - R2, R10
   * - ``quarter``
     - ``quarter``
     - Each connection paced to one in four of its owned slots, and each
       best-effort source to one flit per 128 cycles from a random offset.
       The case file rounds the rates to whole flits per period, so the
       bench derives the exact rates from the owned slots and the interval,
       requires them to round to the case file, and holds the counts over 32
       periods to them. Guaranteed counts must be within 10 (a quarter of
       the periods plus 2), and best-effort counts within one flit per
       source, because a source's flits are 128 cycles apart and each
       arrives well within that, so a window edge moves at most one of them.
       Prints the power window.
     - 14.2
     - R2
   * - ``burst``
     - ``burst``
     - Connections from both rings into one stop, queues full. Rates equal
       the prediction, and the credit loop is measured (section 4.2). No
       interval is shorter than the budget's 29 cycles. Every enabled
       register reads its credits home at the end.
     - 5.3, 6
     - R3, R9
   * - ``besteffort``
     - ``besteffort``
     - Best-effort flits that end at owned slots beside full guaranteed
       traffic, with the guaranteed rate equal to the prediction and no
       schedule fault. Table blocks read back while every best-effort queue
       is backlogged. A best-effort destination is disabled with a packet
       open behind a stopped cluster: its queued head is discarded with the
       TDEST fault, the packet is closed at the destination, credits come
       home, the rest of the packet is dropped, and new packets arrive whole
       after it is enabled again. Every enabled register reads its credits
       home. Then every connection but those of stop 0 is disabled, and
       stop 0 is given owned slots right behind other owned slots (entries
       7 mod 8 written to connection 0). On ``cw`` connection 0 sends two
       flits back to back, which must arrive once each and in order. On
       ``ccw`` connection 0, with 5 credits for one hop, fills the slot
       before every owned slot of connection 1, which is disabled with a
       packet open and must still send its closing flit and read idle.
       Next, connection 2 of stop 2 alone owns every ``cw`` index but the
       configuration slot and has one credit for stop 3, and every interval
       between its deliveries must be the budget's 29 cycles, or 30 where
       the credit meets the configuration slot (section 4.2). Then, in the
       phase of drops beside other sources, connection 0 of stop 2 and the
       other connection into stop 7 get 8 credits each and, with the
       best-effort flows into stop 7, fill its 17 places behind the stopped
       cluster. One more flit of the other connection is dropped with the
       credit fault. While that source and class stays marked, every
       connection of stop 2, each on the owned entries of connection 0 in
       turn, and its best-effort destination send packets of one flit into
       stop 7, and every flit must arrive. Last, every stop sends
       best-effort to the three nearest stops on each ring, with 2 credits
       to the nearest on ``ccw``, so flits to it leave back to back. Each
       cluster then resets alone with its six packets open and its credits
       home, every packet must be closed at its own destination within 100
       cycles, and the closing flits of each ring must leave the stop in
       consecutive slots (section 4.3).
     - 4.2, 5.2, 7.3, 8.2
     - R1, R4, R11, C5
   * - ``reconfig``
     - ``reconfig``
     - A read answer is held with ``host_m_tready`` low while a write passes
       and takes effect. A connection with a packet open is disabled while
       its destination is stopped, a retarget with credits out is refused
       with the configuration fault and reads back unchanged, the register
       is read until idle, rewritten to a nearer stop and enabled. The old
       destination gets the packet closed, the rest of the input packet is
       dropped, and the new destination sees only whole packets. A
       directed phase then disables one connection per stop and ring
       against a full queue, and no flit may leave after the staged one
       (section 4.4). The last phase holds a transfer in stop 2's input
       port while its value is disabled and enabled again, and the
       transfer must be discarded with the rest of its packet (section
       3.1).
     - 4.2, 7.1, 7.3, 8.1, 8.2, 10.1, 12
     - R6, R7, C2
   * - ``ring_reset``
     - sweep 3
     - First every cluster resets at once while each of its streams holds a
       packet open, so every connection and best-effort destination sends a
       closing flit. Then a ring reset alone in mid-traffic, with packets of
       one or two flits, every input stream holding a packet open and every
       output stream holding a transfer. The held transfers complete, open
       packets are closed, nothing from before the reset arrives after it,
       a transfer presented in the first cluster cycle after it is accepted
       and dropped with the TDEST fault, and after the tables are loaded
       again the cut input packets drop their rest without a fault and all
       traffic arrives.
     - 7.3, 7.4
     - R8, C4
   * - ``cluster_reset``
     - sweep 4
     - Each cluster reset alone, twice, in mid-traffic, each followed by
       traffic in its first cycle. In the first round every stream of the
       cluster holds a packet open and the reset has the minimum length. In
       the second packets are short and each reset lasts 300 cycles, so a
       flit of every guaranteed flow into the cluster arrives during it. One
       longer cluster reset with a write and two reads to its stop, served
       before it ends, while the sources into it keep sending. Then packets
       into clusters 6, 2 and 0 in turn are held open with none of their
       flits in flight when the cluster resets, and the rest of each is sent
       after the reset. The loopback of stop 0 ends its packet first and
       sends again before the others resume, and those packets must arrive
       whole, since drop state belongs to each source and class.
     - 7.3, 7.4
     - R8, R13
   * - ``resets``
     - sweep 5
     - Random traffic and backpressure from ``+seed``, and every buffer
       overflowed by one flit per unit with the packet rule held through
       the drops. Then ring and cluster resets together, then overlapping,
       then after a reload eight cluster resets whose release sweeps eight
       phases of the cluster clock, each with a transfer in the first cycle
       after it that must arrive.
     - 7.4
     - R8, R12, C1
   * - ``clocks``
     - sweep 6
     - Even clusters at 4.0 ns, odd ones at 1.0 ns, traffic flowing with
       backpressure from the slow clusters. Cluster resets at the minimum of
       each clock, then a ring reset of 24 cycles of the 4.0 ns clock, after
       which transfers are accepted and dropped and registers read zero.
       Last, every cluster sends pairs of blocked transfers on a clock
       faster than the ring clock, and every pair must set the TDEST fault
       (section 3.2).
     - 1, 7.4, 9
     - R12, C1
   * - ``faults``
     - ``faults``
     - The owned-slot conflict of the schedule sets the schedule fault where
       the tables predict it, and only there. TDEST faults in mid-traffic
       (connection value C, a disabled connection, best-effort to the stop
       itself, to a destination enabled with a zero limit and to one
       disabled with a limit of 2) are accepted, dropped and flagged while
       the other streams keep moving. The two best-effort destinations at
       stops 0 and 3 stay blocked while other registers of their stops are
       written before and during their traffic, and the rest of a dropped
       packet sets no second fault after a FAULT clear. A write to an unknown
       address and a limit of 9 set the configuration fault and change
       nothing, and so does a read of ``CONN[C]`` to ``CONN[7]``, which
       answers zero. A best-effort queue that cannot drain, for want of
       ``reach``, clears its bit of ``s_tspace`` before its cluster is
       stalled. One stopped destination fills its sources' queues without
       stalling their other queues. ``stop_fault`` and FAULT read back, clear
       and stay clear. ID of every stop reads its number and C.
     - 4.2, 8.2, 9, 10.1, 10.2
     - R5, C3
   * - ``sweep``
     - sweep 0 to 2
     - Right after reset every stop sends short packets to all 16 TDEST
       values, which are all blocked, and every stop must show the TDEST
       fault. Then rotation 0 is loaded and traffic runs with packets of up
       to 6 flits, and each cluster resets alone for 300 cycles while the
       others send. Twice, every stream holds its packet open and stops,
       every connection and best-effort destination is disabled and
       rewritten for the next rotation, and the rest of every cut packet is
       sent. The clusters take nothing until the first connection of every
       stop is disabled, so those are disabled with flits still queued. The
       rest of each cut packet must be dropped without a fault, although its
       TDEST value is enabled again, and every cut packet must reach its old
       destination closed. Registers are read with the packet open, after
       the disable (idle, closed, every credit home) and after the rewrite.
       In rotation 2 every cluster resets at once with every packet open.
       All traffic must then arrive, every packet be closed and FAULT read
       zero everywhere. Rotation 2 then overflows every buffer by one flit
       per unit (section 1.3), and every stop must show the credit fault
       exactly. Payload, order, duplicates and the packet rule are still
       checked through the drops. Every unit must then read exactly one
       credit fewer than its limit, and deliver every packet that it began
       after the buffers had drained, the first aside, which may be
       discarded behind a dropped ``last``. A ring reset ends the run and
       closes every packet.
     - 4.2, 5, 6, 7.3, 8.2, 9, 10.2, 12
     - R6, R7

3.1 Held transfers
------------------

The input port's two-entry buffer can hold a transfer behind one that waits
for a full queue, and the held transfer's TDEST value can be disabled and
enabled again meanwhile, as in the live change of the integration notes,
section 7.2. The last phase of ``reconfig`` sets this up at every stop k,
whose cluster ignores ``s_tspace`` (interface datasheet, section 10.1) and
sends to stop k+1 on ``cw``. Every other connection and best-effort
destination is disabled. The blocks of stop k's ``cw`` table that hold the
entries 3k-1 to 3k+2 are written with ``reach`` 1 in every entry but the
configuration slot (3k), and connection 0 is enabled to stop k+1 with limit
1 and no owned entry, so its queue cannot drain. The twelve runs that the
plan allows are all in use, so this check and that of section 3.2 are
directed phases of existing runs. Each case goes through the steps below.

1. The unit under test is enabled to stop k+1 with limit 1, and the cluster
   sends the first flit of a packet on it, which must arrive. The second
   case leaves this step out.
2. The cluster sends five single-flit packets to connection 0. Four fill
   its queue and the fifth waits in the port's buffer.
3. The cluster sends the next flit of the packet, which the port must take
   into its second entry.
4. The unit is disabled, read back until idle and enabled again, and the
   packet must be closed at stop k+1.
5. Connection 0 is given entry 3k+1 of the ``cw`` table, and the port
   drains.
6. The cluster sends the rest of the cut packet (two flits), which must be
   dropped, and then three single-flit packets, which must arrive.

The held transfer must never arrive, and every packet must be closed at the
end. The discard is not a TDEST fault, so FAULT must read zero after the
phase. Both cases, listed below, run at every stop at once. The odd number
of packets in step 6 puts the held transfer of the second case into the
other entry of the buffer, so both entries of every stop's port are held to
the rule.

==== ========================================== ========================
Case Unit under test                            Held transfer
==== ========================================== ========================
1    ``BE[k+1]`` (TDEST 8 + (k+1 mod 8)), and   second flit of a packet
     at stop 2 ``CONN[1]``, owner of ``cw``
     entry 8
2    ``BE[k+1]``                                first flit of a packet
==== ========================================== ========================

The phase adds about 11,700 ring cycles to ``reconfig``.

3.2 TDEST fault pairs
---------------------

The TDEST flag is set whenever a transfer is dropped as a TDEST fault
(interface datasheet, section 9), at any pair of clocks in the range of
section 1. The last phase of ``clocks`` checks this where the ring clock is
slower than a cluster clock, so that two drops can fall within one ring
cycle. It follows the run's ring reset, after which every TDEST value is
blocked. FAULT of every stop is cleared, and in each round every cluster
sends two single-flit transfers on one blocked value (8 + k at stop k in
rounds 1 and 3, 7 in rounds 2 and 4), which must be taken in consecutive
cycles of its clock. Cluster k's clock is delayed once so that its pair
starts (k + 0.5) / 8 of a ring cycle after a rising edge of the ring clock,
and the pairs of a round therefore cover the whole ring cycle at even
steps. ``stop_fault`` of every stop must be high 60 ring cycles later, and
FAULT of every stop must then read exactly the TDEST flag, which is cleared
for the next round. FAULT is read with the cluster clocks locked to the
ring clock, which simulates faster. The clocks of the four rounds are
listed below, 32 pairs in all.

===== ======================= =================================
Round Ring clock              Clock of cluster k
===== ======================= =================================
1     1.10 ns                 1.00 + 0.01 (k mod 8) ns
2     1.30 ns                 1.00 + 0.01 ((k + 3) mod 8) ns
3     1.50 ns                 1.00 + 0.01 ((k + 6) mod 8) ns
4     the run's (0.943 ns)    1.00 + 0.01 ((k + 1) mod 8) ns
===== ======================= =================================

The phase adds about 5,500 ring cycles to ``clocks``.

3.3 Two-connection build
------------------------

Sizes follow ``CONNECTIONS``, which may be 2 to 5 (interface datasheet,
section 1), and the sign-off runs the bench on the delivered design alone.
``make bench-connections``, a step of CI, builds the bench with the
simulator and the define ``RING_CONNECTIONS`` at 2, from which the top,
every tile and the bench take C. The build plays ``burst``, ``reconfig``, ``clocks`` and ``faults``, whose
schedules use connections 0 and 1 alone or follow C, and each must end with
``BENCH PASS`` and print no error. The checks that depend on C are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 52 18 30

   * - Check at C = 2
     - Datasheet section
     - Runs
   * - ID reads ``0x200`` plus the stop number
     - 8.2
     - every run, ``faults`` at every stop
   * - every flit of a connection with limit 1 from stops 1 to 7 arrives,
       which needs its credit at bit 2s + c, and credits read home at the
       end
     - 2.2, 5.1, 5.3
     - ``burst``, ``clocks``
   * - ``CONN[2]`` to ``CONN[7]`` read zero and set the configuration fault
     - 8.2
     - ``faults``
   * - bit 2 of ``s_tspace`` falls when the best-effort queue cannot drain,
       and no transfer presented under a set bit waits more than 8 cluster
       cycles
     - 10.1
     - ``faults``, every run

The runs ``workload``, ``idle``, ``quarter`` and ``besteffort`` use schedules
compiled for five connections, and ``sweep`` overflows every buffer with the
credit grants of five, so none of them is played at C = 2. The four runs
take about 6 seconds in all, build included.

The phases of sections 3.1 to 3.3 read only the ports. ``reconfig``,
``clocks`` and ``faults`` were also run on the synthesized top with the
tile's RTL, in the simulator with the kit's cell models and no delays, from
unknown and from random start states, and passed. The sign-off's
gate-level check was not run on them, since it needs the layouts' views.

4. Figures
==========

4.1 Throughput and power window
-------------------------------

``FIGURE stop_flits_per_kcycle`` is the lowest count of flits of both
classes delivered to a stop over 64 whole periods of 64 ring cycles, after
768 cycles of warm-up, scaled to 1000 cycles. The full-load schedule gives 16
flits per period at every stop but stop 7, which receives 15 (13 guaranteed
and 2 best-effort), so the expected figure is 234.4. Deliveries are counted at
the cluster ports, so a flit near either end of the window can fall on either
side of it. That moves the count of each class by at most one, which is 0.24
per 1000 cycles over this window.

``FIGURE power_from_ns`` and ``FIGURE power_to_ns`` bound the steady-state
window of ``workload``, ``idle`` and ``quarter``. All three runs use locked
cluster clocks at the ring period, or free ones at the period that
``+cluster_period_ns`` gives, as in the sign-off's power run, so their power
compares like with like.

4.2 Credit loop
---------------

``FIGURE credit_loop_max_cycles`` is read from the ports. Among the
connections of the burst schedule with a credit limit of 1, the one that owns
the most slots is watched (58 of 64 in the compiled schedule). With one credit
it sends a flit, waits for that flit's credit, and sends the next in the first
owned slot after the credit is counted. The interval between two of its
deliveries is therefore the interval between two of its flits entering the
source's output register, which is the loop of the datasheet's section 5.3,
provided the delay from that register to the cluster port is constant. To make
it constant, the destination cluster runs at the ring period with its own fixed
phase (0.37 of a period after the ring clock), so the output queue's crossing
always takes the same number of cycles. Intervals are rounded to whole ring
cycles, and the figure is the longest seen over 16 periods.

The error is one-sided. A credit that arrives just before one of the slots the
connection does not own waits for the next owned slot, so an interval can
exceed the loop by up to the longest run of unowned slots, which is 3 cycles in
the compiled burst schedule. The figure is therefore an upper bound on the
loop, and exact whenever the credit returns into an owned slot. For the same
reason no interval can be shorter than the loop, so every interval must be
at least 29 cycles.

``besteffort`` measures the loop once more with nothing else moving. The
connection owns every ``cw`` index of its stop except the configuration slot,
so an interval exceeds the loop only where the credit meets that slot, and
the destination's read port never waits. The budget of the datasheet's
section 5.3 then gives exactly 29 cycles. The credit of this connection
passes the output register of every stop from stop 3 round to stop 1, so a
credit bit that moves early or late at any of them changes the interval.
Intervals are rounded to the nearest whole cycle here.

4.3 Closing flits
-----------------

In the last phase of ``besteffort`` each stop closes up to three best-effort
packets per ring at once, to the stops one, two and three hops away, while
nothing else moves. The datasheet sends each closing flit in the next slot
that may carry it, so those of one ring leave in consecutive slots. A
departure is taken as the arrival at the destination port less three cycles
per hop. Every destination is idle and its cluster clock is locked to the
ring clock, so the rest of the path takes the same time at each of them.

4.4 Disable timing
------------------

The rule comes from the chobe-ring interface datasheet, section 8.2 (the
paragraphs on a disabled connection and on an enable change), with the
closing flit of section 4.2. A write takes effect at the end of the cycle in
which its request is in the stop's ``cw`` input register, which is index 3k
at stop k (sections 3.3 and 8.1). From then on the connection's queue sends nothing. The flit
already in the staging register may still be injected at index 3k+1, and a
pending closing flit still goes out. A data flit of the connection that
leaves at index 3k+2 or later while the connection stays disabled breaks
the rule.

The last phase of ``reconfig`` holds every stop to the rule on both rings.
Every other connection and best-effort destination is disabled. Connection
0 of stop k is set to ``cw`` and connection 1 to ``ccw``, each with a limit
of 4 to the neighbour one hop away, and each owns the entries 3k-1, 3k+1
and 3k+2 of its ring's table. A cluster that keeps to ``s_tspace`` leaves
three flits on the queue's ring side, so one is still queued behind the
flit staged for 3k+1, with two credits for them. The clusters send
single-flit packets, so no packet is open when a connection is disabled.
The 16 connections are then disabled one per request slot. Each cluster
stops presenting once its request has left the gateway. That is before the
request lands, because the cluster side sees a disable up to 20 ring cycles
late and a later transfer would be dropped as a TDEST fault.

Departures are read at the ports. Each destination receives nothing else
and its cluster clock is locked to the ring clock, so every flit of a
connection reaches the port the same number of cycles after it left.
Arrivals 0, 2 and 3 cycles apart therefore mark the entries 3k-1, 3k+1 and
3k+2 of one period, and every other arrival maps to its entry and period.
An arrival that maps to no owned entry is an error. The disable lands in the
last period that carries flits, which must hold the flit of 3k-1, and a
flit of 3k+2 in that period is an error. The check reads only the ports
because the sign-off simulates its netlists and mutants flattened, where no
name inside a stop remains.

The plan allows twelve runs, and all are in use, so the check is a directed
phase of ``reconfig`` rather than a run of its own. ``reconfig`` already
changes registers under traffic and is among the shortest runs. The phase
adds about 5,700 ring cycles, most of them for its 69 requests.

5. Running the bench
====================

The bench is built with Verilator from the repository root. The file list
``tb/files.f`` holds the bench alone, and ``tb/models.f`` holds a behavioural
model of the kit clock gate for runs outside the sign-off, which supplies kit
cells itself.

::

   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps \
     --x-initial unique --x-assign unique \
     -f rtl/lib.f -f rtl/stop.f -f rtl/top.f -f tb/models.f -f tb/files.f \
     --top-module chobe_ring_tb --Mdir BUILD -o bench
   BUILD/bench +test=workload +period_ns=0.943

The two-connection build of section 3.3 is made and run by ``make
bench-connections``, which leaves its file lists and logs in
``build/bench-connections2``.

``+seed=N`` changes the traffic and, in ``resets``, the start state and clock
phases. ``+trace=K`` prints every transfer into and out of stop K and the
output stream of cluster K, for debugging. The processor time of each run,
built by the sign-off (with its optimization, ``-O1``) and measured one run
at a time, is listed below.

============== ========= ==============
Run            Seconds   Ring cycles
============== ========= ==============
workload       2.3       19,387
idle           6.4       54,843
quarter        1.6       14,075
burst          1.2       7,803
besteffort     4.0       29,307
reconfig       3.4       25,531
ring_reset     4.5       19,047
cluster_reset  6.5       18,107
resets         4.6       20,840
clocks         2.7       17,667
faults         1.6       10,683
sweep          5.2       41,590
total          44.2
============== ========= ==============

Each time is the lower of two measurements on a machine that other jobs
shared (load average 4 to 7 on 15 cores), where the unchanged runs took a
fifth to a half longer than in a quieter session. The same set took 24.4
seconds on another machine before the phases of sections 3.1 and 3.2, when
``reconfig`` had 13,819 ring cycles, ``clocks`` 12,139 and ``faults`` 9,019.
The sign-off's bench check, which runs four runs at a time, measured 47.2
seconds in all at the top and 37.9 at the tile with these phases, beside
other jobs. Before them it had measured 33.4 and 37.3 seconds without the
phase of section 4.4, and 47 at the top and 44 at the tile with it. Most of
the time of ``workload``, ``quarter`` and ``idle`` goes into loading the
full-load tables and registers (160 requests, 10,240 cycles).

The row of ``besteffort`` comes from a later session, after every
connection of stop 2 joined its phase of drops beside other sources, which
added 1,024 ring cycles. There the run took 3.96 seconds, against 3.76 for
the run before that change, each the lowest of six. In the same session the
sign-off's bench check (``signoff run signoff/chobe_ring.toml --only
bench``) passed all twelve runs and measured 48 seconds in all at the top,
at a load average of 1 to 3, and the tile's check passed them in 61 seconds
beside other jobs.

The row of ``faults`` is also later. The blocked best-effort destinations
of stops 0 and 3 added 256 ring cycles, and the run took 1.62 seconds
against 1.51 for the run before, each the lowest of two or more beside a
layout run on the same machine. There the sign-off's bench check
(``signoff run signoff/chobe_ring.toml --only bench``) measured 62 seconds
for the twelve runs before the change and 63 after it, each beside other
jobs.

6. Not covered
==============

The bench leaves out the items below.

* Scan shift, which has its own simulation through every chain.
* The sync fault, which needs a broken slot-sync path. Every run checks that
  it stays clear.
* The timing of a disable against flits still queued, outside the
  directed phase of ``reconfig`` (section 4.4). Elsewhere the ports show
  neither the cycle in which a disable lands nor which flits were queued
  then, so a queued flit that is sent after a disable is accepted as lost
  or delivered. The phase sends single-flit packets, so a queued flit that
  follows a closing flit is left to the packet rule, which fails it unless
  it opens a new packet.
* ``CONNECTIONS`` of 3 and 4, and the runs ``workload``, ``idle``,
  ``quarter``, ``besteffort`` and ``sweep`` at 2 (section 3.3).
* The exact slot in which a closing flit leaves. Only best-effort closing
  flits that leave together are held to consecutive slots (section 4.3).
  Elsewhere the runs check only that a closing flit leaves while the stop
  has nothing else to send, so a lone closing flit that waits one slot
  longer than the datasheet allows goes unnoticed.

7. Deviations found by the runs
===============================

The runs found two behaviours that broke the packet rule of the datasheet's
section 7.1, and both are fixed in the design.

After a cluster reset, ``dest_drop`` is now set for every source and class
whose ``dest_open`` is set, as the datasheet's section 7.4 says, and
``cluster_reset``, ``resets`` and ``clocks`` hold every flow to the rule.

After a credit fault, the drop state now starts behind the flits of the same
source and class that were already buffered, as the datasheet's section 7.3
says. Those flits are delivered and the packet is then closed. ``sweep``
holds the stopped clusters to the rule and passes, and ``+drop_rule=0`` only
counts broken packets there.

Release 1.3 breaks the three rules that sections 3.1 to 3.3 check, and all
three are fixed in the design. On its RTL, in the simulator, both cases of
section 3.1 deliver the held transfer after the enable at every stop, as a
headless packet behind the closing flit in case 1 and as a packet that the
next one merges with in case 2 (``flit from stop 0 TDEST 9 index 1 should
have been dropped``). Case 1 reaches the limit of 20 errors, so case 2 was
seen to fail in a build outside the repository with that limit raised.
Three of the 32 pairs of section 3.2 leave FAULT at zero, one at 1.30 ns
and two at 1.50 ns (``stop 3: stop_fault low after two TDEST faults, ring
clock 1.500 ns, cluster clock 1.010 ns``). The top of
release 1.3 does not pass ``CONNECTIONS`` to its tiles, and all four runs of
the two-connection build fail. ID reads ``0x507`` at stop 7, the connections
of stops 5 to 7 in ``burst`` read no credit held at the end, and stop 4
receives half the flits of the schedule. Transfers presented under a set
space bit stall in every run and reach the limit of 20 errors, so the last
two faults were seen in a build outside the repository with that limit
raised. A read of ``CONN[2]`` answers ``0x400000`` and sets no fault, and
bit 2 of ``s_tspace`` stays set after six best-effort transfers with no
reach, so a cluster that keeps to it is stalled.

8. Surviving mutants
====================

The sign-off command's mutants check draws 30 mutants over all of the RTL
and 20 over the control logic, and each must be caught by one of the runs.
At the tile all are caught. At the top (run 13) three of each draw
survived, which the check's bars allow (85% and 70%). The checks added for
them are given below with the run and error that now catch each one. With
the directed phase of section 4.4 the mutants check at the top catches 30
of 30 in the full draw and 19 of 20 in the control draw, and the one
survivor is explained below the table. These figures come from the
mutants check of the top's whole sign-off run of release 1.3 (run 21), in
which the tile's check caught 30 of 30 and 20 of 20, and an earlier run of
``signoff run signoff/chobe_ring.toml --only mutants`` on the same bench
gave the same. With this bench the coverage check still reaches 100% of
lines and 99.07% of branches at the top.

====== ======= ================================================ ==============================================
Number Draw    Mutation                                         Caught by
====== ======= ================================================ ==============================================
4      all     ``clock_gate.sv``: the clock of the slot-credit  ``besteffort``, lone credit loop: every
               gate of stop 4's ``cw`` lane inverted            interval is 28 cycles against the budget's 29
6      all     ``ejection_buffer.sv``: the drop mark of source  ``besteffort``, drop beside other sources: a
               2, connection 0 at stop 7 set whenever another   flit of connection 0 of stop 2 is lost after
               mark at stop 7 changes                           the drop of connection 1 of stop 4
17     all     ``reset_sync.sv``: the cluster reset             every run with a reset of cluster 4, first
               synchronizer of stop 4 bypassed as in test mode  ``ring_reset``: the input stream of cluster 4
                                                                opens one cluster edge after its reset ends
94     control ``ring_lane.sv``: ``enabled`` taken as 1 for     ``reconfig``, disable timing: connection 0 of
               the owner's data in stop 2's ``cw`` lane         stop 2 sends a flit at index 8, after the
                                                                staged flit at index 7
95     control ``packet_state.sv``: ``dest_open`` of source 3,  not caught (below)
               best-effort class, at stop 3 never set
103    control ``ring_lane.sv``: a best-effort closing flit     ``besteffort``, last phase: the ``cw``
               in stop 1's ``cw`` lane offered only beside      closing flits of stop 1 leave two cycles
               another candidate                                apart
====== ======= ================================================ ==============================================

Mutant 94 acts only in the outcome that follows an injection, for a
disabled connection that still has a second flit on its queue's ring side.
That happens only in the cycle after a disable lands, with a flit staged
and more queued behind it, and a flit that leaves one slot too late is then
seen only by the timing check of section 4.4.

Mutant 95 can never act in legal operation. The open state of source 3 at
stop 3 in the best-effort class is set only by a best-effort flit from stop 3
to itself. Such a transfer is blocked at the cluster side (datasheet section
10.2), and a best-effort flit is injected only for a destination between 1
and ``reach`` hops away, so the flit never exists. Every run checks this
at the ports (section 2). A best-effort flit from a stop to itself would pass the
whole ring and be taken off at its own stop, and the open state changes
only when such a flit is moved into the output queue, which presents it at
the cluster port. The check was seen to fail once, in a build outside the
repository that forced one such flit into the ``cw`` output register of
stop 3 during ``faults``.

The changes to the design after release 1.3 move the draw. With the phases
of sections 3.1 to 3.3, ``signoff run signoff/chobe_ring.toml --only
coverage,mutants`` catches 29 of 30 in the full draw and 19 of 20 in the
control draw, and coverage stays at 100% of lines and 99.08% of branches.
Mutant 29 (``cluster_input.sv``, the blocked mark of one buffer entry at
stop 0 stuck at 0) survived while section 3.1 held transfers at stop 2
alone, and is now caught by ``reconfig`` (``flit from stop 0 TDEST 9 index
7 should have been dropped``). The release run's sign-off (run 23) gave
the same at the top, and 30 of 30 and 20 of 20 at the tile, with 100% of
lines and 99.10% of branches at the top and 99.01% at the tile.

Mutant 6 of that draw (``ejection_buffer.sv:131``, ``dropping[14]`` of stop
7 stuck at 1 in ``dropping[s][k] <= 1'b0``) sets the drop mark of
connection 2 of stop 2 at stop 7 whenever any mark there is updated, and
only a flit of that connection with TLAST clears it. After a drop of another
source or class at stop 7, the next packet of that connection into cluster
7 is then discarded, although none of its flits was dropped.
``besteffort`` catches it in its phase of drops beside other sources, where
every connection of stop 2 sends into stop 7 while connection 1 of stop 4
stays marked (``stop 7: 22 flits of connection 2 of stop 2 lost behind
another source's drop``). With that phase, ``signoff run
signoff/chobe_ring.toml --only coverage,mutants`` catches 30 of 30 in the
full draw and 19 of 20 in the control draw at the top, mutant 95 being the
survivor, and coverage reaches 100% of lines and 99.10% of branches (219 of
221).

9. Planted faults
=================

The top's sign-off configuration plants one fault of its own, which the
``faults`` check applies to a copy of the project and which must turn a
passing run into a failing one. It is listed in the table below.

==================== ========================================== ==============================================
Name                 Fault                                      Caught by
==================== ========================================== ==============================================
``best_effort_view`` ``credit_registers.sv``: the cluster side  ``faults``: ``stop 0: transfers to BE[1],
                     view of a best-effort destination formed   enabled with a zero limit, set no TDEST
                     as enable OR a non-zero limit, where it    fault`` and ``stop 3: rest of a packet to
                     is enable AND a non-zero limit, whenever   BE[7], disabled with limit 2, set the TDEST
                     another register of the stop is written    fault again``
==================== ========================================== ==============================================

The patch is ``tests/cases/rtl_faults/best_effort_view.patch``. The fault
leaves the view right in the cycle of the write to that destination, so
only a later write to another register of the same stop shows it. In a
clone with this phase, ``make ci-functions`` (the sign-off's lock, design,
bench, coverage, mutants and faults checks of both levels) passed. The
planted fault ended ``faults`` in ``BENCH FAIL after 20 errors``, the top's
mutants were caught 30 of 30 and 19 of 20 with coverage at 100% of lines
and 99.10% of branches, and the tile's 30 of 30 and 20 of 20 with 100% and
99.01%.
