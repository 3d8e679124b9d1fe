.. ---------------------------------------------------------------
.. interface.rst  Ports, registers and rules of chobe-ring
.. ---------------------------------------------------------------

==============================
chobe-ring interface datasheet
==============================

chobe-ring connects eight vision clusters through two counter-rotating
rings of 144-bit flits. One stop tile (``ring_stop``) serves each cluster,
and the top (``chobe_ring``) holds the link registers, the slot-sync master
and the host gateway that loads every stop's slot table over the ring.
This document gives what is seen at the ports and registers, fully enough
to verify the design from. Sizes follow the parameter ``CONNECTIONS``
(written C below, 5 in the delivered design, chosen by the tile sizing rule
of the design plan). The top and every tile take it from the package
``ring_config``, which a build sets with the define ``RING_CONNECTIONS``.

1. Parameters and clocks
========================

The design parameters are listed below.

================= ======= =================================================
Name              Value   Meaning
================= ======= =================================================
``STOPS``         8       stops on the ring, one per cluster
``SLOTS``         64      slot table entries per direction
``CONNECTIONS``   5       guaranteed connections per stop (2 to 5)
``FLIT``          144     flit width, 16-bit header and 128-bit payload
``SCAN_CHAINS``   16      scan chains per tile, 4 more in the top
================= ======= =================================================

The clocks are listed below. Every ring-domain register in the top and in
all eight tiles runs on one ring clock tree.

==================== ============ ===================================== ========
Clock                Top port     Range                                 Mode
==================== ============ ===================================== ========
ring clock           ``ring_clk`` 943 ps (1.06 GHz) and slower          func
cluster clock k      ``c<k>_clk`` 1.0 ns to 4.0 ns (1.0 GHz to 250 MHz) func
scan shift clock     ``scan_clk`` 10 ns (100 MHz)                       shift
==================== ============ ===================================== ========

Cluster clocks have no phase or frequency relation to the ring clock or to
each other. Every rule of this datasheet holds over the whole range. The
full-load rate of 16 flits per 64 ring cycles into and out of each cluster
is 265 million transfers a second each way. Below a cluster clock of 265 MHz
the output stream backs up and the credit loop grows with the cluster's
backpressure. The input side limits each queue further, through the
four-flit queue, the room-for-two rule of ``s_tspace`` and the pointer round
trip of the queue's crossing. A queue that carries one flit every 8 ring
cycles, as each connection of the full-load schedule of section 14.2 does,
keeps that rate at a cluster clock of 323 MHz (3.1 ns) or more, and not at
317 MHz (3.15 ns). With no queue above 4 flits per 64 ring cycles, the share
was kept at 265 MHz (design plan, section 8).

In ``shift`` mode (``test_mode`` = 1, ``scan_en`` = 1) every register is
clocked by ``scan_clk``, through the ring clock mux at the top's clock root
and through each tile's own cluster clock mux.

2. Flit and link bundle
=======================

2.1 Flit
--------

A flit is a 16-bit header above a 128-bit payload (``flit[143:128]`` is the
header). The header fields are listed below.

========= ========= ==================================================
Bits      Field     Meaning
========= ========= ==================================================
[15:14]   type      0 guaranteed, 1 best-effort, 2 configuration
                    request, 3 configuration answer
[13:11]   dest      destination stop
[10:8]    source    source stop
[7:5]     conn      connection of the source (0 for best-effort)
[4]       last      last flit of a packet (TLAST)
[3]       abort     the packet was cut by a reset or a disable
[2:0]     user      TUSER[2:0] of the source transfer, carried to the
                    destination
========= ========= ==================================================

A closing flit is a flit with ``last`` and ``abort`` set, zero payload and
zero ``user``. It ends a packet that was cut (section 7).

2.2 Link bundle
---------------

The link bundle of one direction is listed below. It is 152 + 8C bits wide
(192 at five connections). Each tile has one input and one output bundle per
direction, named ``cw_in_*``, ``cw_out_*``, ``ccw_in_*`` and ``ccw_out_*``.

================ ========== ================================================
Signal           Bits       Meaning
================ ========== ================================================
``valid``        1          the slot holds a flit
``flit``         144        the flit, valid when ``valid`` is 1
``credit``       8C         guaranteed credit bits, bit ``C*s + c`` returns a
                            credit to connection c of stop s
``be_credit``    7          best-effort credit lane: [6] valid, [5:3] target
                            (the stop that receives the credit), [2:0]
                            returning stop (the destination whose credit it
                            is)
================ ========== ================================================

The ``credit`` and ``be_credit`` fields are independent of ``valid`` and
move with the slot on every cycle.

3. Ring timing and slot index
=============================

3.1 Pipeline
------------

Each direction is a pipeline of 24 registers. Per hop a flit passes the tile
input register, the tile output register and the top link register, so every
hop takes exactly three cycles. ``cw`` runs from stop k to stop k+1 and
``ccw`` from stop k to stop k-1 (modulo 8).

All stops and the top share one 6-bit slot index, which advances by one
every ring cycle. A flit that is in stop k's input register while the index
is i is in the next stop's input register at index i+3 (modulo 64). The
table entry for index i of a direction decides what the stop loads into
that direction's output register at the end of that cycle.

3.2 Slot counter and sync
-------------------------

Each stop's index is 0 in the first cycle after ring reset. The slot-sync
master drives ``slot_sync`` through registers of equal depth to every stop,
so that all stops see the pulse in the same cycle. The pulse is high for one
cycle every 64 cycles. It is high at the tile's ``slot_sync`` pin in the
cycle whose index is 62, and the tile registers it once, so its registered
copy is high in the cycle whose index is 63. The next index is then 0. If
the index was not 63, the stop also sets the sync fault (section 9). The
first pulse arrives less than 64 cycles after ring reset.

After ``ring_rst_n`` is released at the top, every ring-domain register
leaves reset at the same edge, the 7th or 8th ring clock edge after the
release (the 8th if the first synchronizer stage resolves late), and the
index is 0 in the first cycle after that.

3.3 Configuration slot
----------------------

One slot per 64 cycles on ``cw`` carries configuration traffic. It is in
stop k's ``cw`` input register at index 3k (stop 0 at index 0, stop 7 at 21).
The host gateway sits on link stage ``u_link_cw7`` (from stop 7 to stop 0).
It writes a request into the link register at the end of index 62, so that
the request is in stop 0's input register at index 0, and it takes an answer
off as the answer leaves stop 7's output register at index 22. A request is
sent only if the slot leaves stop 7 empty at index 62.

The schedule keeps this slot free for its whole circle. Table entry 3k of
stop k's ``cw`` table has ``own`` = 0 and ``reach`` = 0, no best-effort flit
may reach into the slot, and the slot must leave stop 7 empty at index 62.
These are rules of the schedule and are not enforced by the logic.

4. Slot tables and injection
============================

4.1 Table entry
---------------

Each stop has a 64-entry table per direction. The entry fields are listed
below. After ring reset every entry is zero.

========= ========= =====================================================
Bits      Field     Meaning
========= ========= =====================================================
[6]       own       this slot belongs to guaranteed connection ``conn``
[5:3]     conn      the owning connection
[2:0]     reach     the most hops that a best-effort flit injected in
                    this slot may travel, 0 for none
========= ========= =====================================================

4.2 Slot handling
-----------------

In each cycle, for each direction, the stop handles the flit in its input
register as follows.

1. A guaranteed or best-effort flit whose ``dest`` is this stop is taken off
   into the ejection buffer (section 6).
2. A configuration request whose ``dest`` is this stop is taken off into the
   configuration decoder. A read puts its answer into the output register in
   the same cycle (section 8).
3. Any other flit, including every configuration answer, is passed to the
   output register unchanged.

The slot is free when it arrives with ``valid`` low, or when its flit was
taken off in rule 1 or was a configuration write taken off in rule 2. The
stop may inject into a free slot in the same cycle. The candidate comes from
an inject staging register, loaded one cycle ahead from the table entry of
the next index. The table is read only while a queue holds a flit or a
closing flit is pending, and nothing is staged in the cycle in which the
read resumes or in the next. The staging register is loaded from the queues
and credit counts as they stand after the current cycle's injection on its
own ring, so a connection that owns two entries in a row sends its next
flit in the second only if it has one and a credit for it. Both rings draw
on the one best-effort queue. A head injected by one ring in cycle n reaches
the other ring's staging one cycle later, so the other ring injects the next
head no earlier than cycle n+2. The candidates are taken in this order of
priority.

1. A closing flit of a guaranteed connection (section 7), then a flit from
   that connection's injection queue, when the entry has ``own`` = 1 and
   ``conn`` names a connection of this direction that has a credit.
2. A best-effort closing flit, the lowest destination first, then the head
   of the best-effort queue, when its destination is enabled on this
   direction, has a credit, and lies between 1 and ``reach`` hops away
   (``cw``: dest - stop modulo 8; ``ccw``: stop - dest modulo 8).

A connection that is disabled still sends its closing flit, but nothing from
its queue. An owned slot that arrives holding a flit that the stop does not
take off is a schedule fault. The flit is passed on, the candidate waits for
the connection's next owned slot, and the schedule fault is set. A
candidate that is not injected stays at the head of its queue.

Each guaranteed or best-effort injection uses one credit of its connection
or destination. The injected flit carries the header of section 2.1 with
``source`` = ``stop_id``, and ``dest`` and ``conn`` from the connection's
registers.

5. Credits
==========

5.1 Guaranteed credits
----------------------

A destination returns a credit when a flit leaves its ejection buffer,
whether the flit goes on to the output queue or is discarded. It sets bit
``C*source + conn`` of the ``credit`` field in its output register of the
direction on which the flit arrived. The credit therefore travels on in the
data's direction and completes one full circle (24 cycles) with the flit.

Each stop clears every ``credit`` bit addressed to it (bits ``C*stop_id`` to
``C*stop_id + C - 1``) between its input and output registers, and adds each
cleared bit to the credit counter of that connection. A credit bit can be
set only by the destination of its connection, and it has been cleared
before the slot returns to that destination, so a guaranteed credit never
waits.

5.2 Best-effort credits
-----------------------

A best-effort credit is returned on the ``be_credit`` lane of the direction
on which the flit arrived. Each slot of the lane has a label, (index - 3k)
modulo 8 on ``cw`` and (index + 3k) modulo 8 on ``ccw``, where k is the stop
that sees the slot in its input register at that index. The label of a slot
does not change as it moves. Stop k inserts a credit only into a slot
labelled k whose lane is empty after removal, and the target stop removes
the credit at its input register and adds it to its counter for the
returning stop. A lane slot labelled k therefore always arrives at stop k
empty. A stop keeps a count of pending credits per direction and target
stop, and serves targets round-robin. A credit can be inserted from the
third cycle after its flit's read. Each direction returns at most one
best-effort credit per 8 cycles to each stop.

5.3 Credit loop
---------------

The credit loop runs from a flit entering the source's output register to
the next flit that the returned credit allows entering it. With the cluster
ready it is between 29 and 33 cycles and never more than 34. The budget is
listed below, with h the number of hops from source to destination.

============================================================ ==============
Step                                                         Cycles
============================================================ ==============
output register to the destination's input register          3h - 1
written into the ejection buffer                             1
wait for the single read port, up to 8 flits from two rings  0 to 4
moved into the output queue, entry freed                     2
credit into the output register                              1
credit to the source's input register                        3(8 - h) - 1
source counter updated                                       1
staging register, then output register                       2
total                                                        29 to 33
============================================================ ==============

6. Ejection
===========

The ejection buffer holds 8 flits in the ring domain and is written from
both rings. When both rings deliver in one cycle, both flits are written and
the ``cw`` flit is read first. Flits leave in arrival order through one read
port, at most one per cycle, into the 8-flit ejection output queue, which
crosses into the cluster clock. A flit that arrives while the buffer holds 8
flits (counting those written in that cycle, ``cw`` first) is dropped and
sets the credit fault. It returns no credit. The compiled schedule keeps the
credits granted into any stop at 8 or less, so this never happens in a legal
schedule.

A flit leaving the buffer is discarded instead of moved (its credit is
still returned) while the stop's cluster is in reset, and while its source
and class are in the drop state of section 7. The read port waits for room
in the output queue even for a flit that it discards, except while the
cluster is in reset. A flit read in cycle n holds its entry through cycle
n+1, and the entry takes a new flit from cycle n+2.

The output stream presents the flit as listed below.

=================== ==================================================
Output              Value
=================== ==================================================
``m_tdata``         payload
``m_tlast``         ``last``
``m_tid``           ``source``
``m_tdest``         {1, 000} for best-effort, {0, ``conn``} for
                    guaranteed
``m_tuser[3]``      ``abort``
``m_tuser[2:0]``    ``user``
=================== ==================================================

7. Packets, resets and disables
===============================

7.1 Packet rule
---------------

No cluster ever receives a merged or headless packet. A packet cut by any
reset or by a disable reaches its destination cluster closed by a flit with
TLAST and TUSER[3] set. A packet is identified by its source stop and class
(guaranteed connection c, or best-effort) at its destination.

7.2 State kept
--------------

The packet state is listed below.

================== ========= ============================================
State              Domain    Meaning
================== ========= ============================================
``source_open``    ring      per connection and per best-effort
                             destination: the last flit sent on the ring
                             did not have ``last``
``close_pending``  ring      per connection and per best-effort
                             destination: a closing flit must be sent
``dest_open``      ring      per source and class: flits were moved into
                             the output queue and the last had no ``last``
``dest_drop``      ring      per source and class: discard flits through
                             the next ``last``
``input_open``     cluster   per input TDEST value: a transfer without
                             TLAST was accepted or dropped
``input_drop``     cluster   per input TDEST value: drop transfers through
                             the next TLAST
``output_open``    cluster   per source and class: a transfer without TLAST
                             was presented and taken
================== ========= ============================================

7.3 Rules
---------

The source closes a cut packet. When a connection or best-effort destination
with ``source_open`` set is disabled, or its cluster is reset, its
``close_pending`` is set and its queued flits are discarded. After a disable,
``close_pending`` is set at the end of the cycle after the disable takes
effect, counting a staged flit injected in that cycle. The closing flit goes
out in an owned slot of the connection with a credit (best-effort: a slot
that may carry it, section 4.2), and clears both bits. After a disable
served at index 3k of stop k it goes no earlier than entry 3k+3, or 3k+5
when no queue of the stop held a flit, so a connection whose next owned
entries lie among 3k+2 to 3k+4 sends it in a later owned slot.

The destination drops the rest of a broken packet. A flit that is discarded
at the read port without ``last`` sets ``dest_drop`` of its source and class.
While ``dest_drop`` is set, the next flit of that source and class is turned
into a closing flit if ``dest_open`` is set, and otherwise discarded.
``dest_drop`` is cleared by a flit with ``last``.

A flit dropped on a full buffer takes effect in its own place in arrival
order. Flits of its source and class written before the drop leave the
buffer as if no drop had happened. Every later flit of that source and class,
up to and including the next one with ``last``, is written marked, and a
marked flit leaves the read port in drop state. The first of them therefore
closes the packet if ``dest_open`` is set, and the rest are discarded. A
dropped flit that carries ``last`` still marks its source and class, so the
next packet is discarded whole and its first flit closes the cut packet if
one is open.

The cluster side drops the rest of an input packet that was broken. A
transfer on a TDEST value is dropped while that value is blocked (section
10.2) or ``input_drop`` is set. A transfer that waits in the port's
two-entry buffer while its TDEST value is blocked is discarded, also while
its queue is full, and sets no TDEST fault. ``input_drop`` is set by a
dropped transfer without TLAST, and in every cycle in which the value is
blocked or the ring domain is in reset while ``input_open`` is set. A
transfer with TLAST clears it. ``input_open`` follows every accepted
transfer, dropped or not.

7.4 Resets
----------

A stop has two reset domains. The effect of each reset alone is listed below.

================= ==========================================================
Reset             Effect
================= ==========================================================
``ring_rst_n``    Every ring-domain register in the top and all tiles is
                  cleared: tables, connection and best-effort registers
                  (disabled, limits and counters zero), queues' ring sides,
                  the ejection buffer, packet state, fault flags and the
                  gateway. Both sides of every dual-clock queue are reset.
                  Each input stream holds ``s_tready`` low and ``s_tspace``
                  zero. Each output stream completes the transfer that it
                  presents, then presents one closing flit for each source
                  and class with ``output_open`` set, and then nothing until
                  a flit arrives after the reset.
``c<k>_rst_n``    Cluster k's domain of stop k is cleared, with both sides of
                  its dual-clock queues. ``s_tready``, ``s_tspace`` and
                  ``m_tvalid`` are low. Stop k keeps its tables and
                  registers, sends a closing flit for every connection and
                  best-effort destination with ``source_open`` set, discards
                  every flit addressed to it at the read port and returns
                  its credit, and sets ``dest_drop`` of every source and
                  class whose ``dest_open`` is set before clearing
                  ``dest_open``, so the rest of a packet that had begun is
                  discarded. Configuration requests are still served.
================= ==========================================================

``ring_rst_n`` is asynchronous at the top, synchronized once there and
distributed through registers of equal depth, so every ring-domain register
leaves reset in the same cycle. ``c<k>_rst_n`` goes to tile k, which brings
it into its cluster and ring domains. Every reset synchronizer asserts
asynchronously and releases synchronously, and is followed by two ordinary
registers on its clock, so every register sees its reset assert and release
synchronously. Each side of a dual-clock queue is reset from both domains'
resets through its own synchronizer and two registers, so that neither side
sees the other side's pointers move before it is in reset itself. Clocks
must run during reset.

The minimum reset lengths are listed below, counted in cycles of the slowest
clock that the reset must clear.

================= ================================================ ========
Reset             Clocks it clears                                 Minimum
================= ================================================ ========
``ring_rst_n``    ``ring_clk`` and every running ``c<k>_clk``      24
``c<k>_rst_n``    ``c<k>_clk`` and ``ring_clk``                    24
================= ================================================ ========

A transfer may be presented in the first cycle after a reset ends. It is
accepted as soon as ``s_tready`` rises, and it is subject to the connection
registers as they are (after ``ring_rst_n`` every connection is disabled,
so the transfer is a TDEST fault).

8. Configuration
================

8.1 Requests and answers
------------------------

Each ``host_s`` transfer becomes one configuration request to stop
``host_s_tdest``, with the transfer's TDATA as payload. The payload fields
are listed below.

============ =========== ==================================================
Bits         Field       Meaning
============ =========== ==================================================
[127]        write       1 write, 0 read
[126:120]    (zero)
[119:112]    address     register address (section 8.2)
[111:0]      data        write data, zero for a read
============ =========== ==================================================

A request flit has type 2, ``dest`` = target stop, ``source`` = 0 and
``last`` = 1. A read's answer has type 3, ``dest`` = 0, ``source`` = the
answering stop and ``last`` = 1. Its payload has bit 127 zero, the address
in [119:112] and the register's read value in [111:0]. The gateway presents
it on ``host_m`` in the next cycle (index 23), with ``host_m_tid`` = the
answering stop. A write has no answer. Requests are served in order, one per
64 cycles. The gateway holds one request and one answer, and sends a read
only while its answer register is empty and no read is on the ring, so
``host_m_tready`` held low stalls reads but not writes.

A write takes effect at the end of the cycle in which the request is in the
stop's input register. A read in that cycle, by the table or by the slot
logic, sees the old value. Injection for slot i uses the staged copy of
entry i, and the schedule fault reads entry i in slot i's own cycle, so a
write to entry 3k+1 of stop k changes the injection 64 cycles later and the
fault check at once. Every other entry changes for both at the next
occurrence of its index.

8.2 Register map
----------------

The register map of each stop is listed below. Reserved bits read zero. A
request to an address not listed sets the configuration fault, and a read of
one is still answered, with zero data, so the gateway never waits. A write
to ``ID`` is ignored without a fault. Requests are taken off the ``cw`` ring
only, and a request on ``ccw`` passes every stop unchanged.

=========== ===================== ======= ======================================
Address     Register              Access  Content
=========== ===================== ======= ======================================
0x00..0x03  ``CW_TABLE[b]``       RW      entries 16b to 16b+15 of the ``cw``
                                          table, entry j of the block in
                                          bits [7j+6:7j]
0x04..0x07  ``CCW_TABLE[b]``      RW      the same for ``ccw``
0x10+c      ``CONN[c]``, c < C    RW      connection c (below)
0x20+t      ``BE[t]``, t < 8      RW      best-effort destination t (below)
0x30        ``FAULT``             RW1C    fault flags of section 9
0x31        ``ID``                RO      [2:0] ``stop_id``, [10:8] C
=========== ===================== ======= ======================================

The fields of ``CONN[c]`` and ``BE[t]`` are listed below. ``BE[t]`` has no
destination field, since t is its destination.

=========== ======= ======================================================
Bits        Access  Field
=========== ======= ======================================================
[0]         RW      enable
[1]         RW      direction, 0 ``cw``, 1 ``ccw``
[4:2]       RW      destination stop (``CONN`` only)
[11:8]      RW      credit limit, 0 to 8 (9 to 15 are refused)
[19:16]     RO      credits held by the source
[20]        RO      ``source_open``
[21]        RO      ``close_pending``
[22]        RO      idle: disabled, credits held equal the limit, no
                    closing flit pending and the queue's ring side empty
=========== ======= ======================================================

A write to ``CONN[c]`` or ``BE[t]`` that leaves destination, direction and
limit as they are changes only the enable, and is always accepted. Any other
write is accepted only while the register reads idle, and sets the credits
held to the new limit. Otherwise it is refused, nothing changes and the
configuration fault is set. A live change is therefore made in order:
disable, read back until idle, rewrite, enable. Ownership in the tables
must be removed everywhere before it is granted elsewhere.

An enable change, and every transfer that the cluster side has already
written, reaches the other clock domain within 20 ring cycles at the slowest
cluster clock. A host that waits 64 cycles between requests, as the
gateway does, therefore never sees a disable and the following enable
overlap at the cluster side.

While a connection is disabled, its queue's ring side discards the flits
that it holds, one per cycle. A pending closing flit goes out before the
queue is discarded, and a flit already in the staging register can still
be injected in the cycle after the disable. ``BE[t]`` reads idle only when
the whole best-effort queue's ring side is empty. While a best-effort destination is disabled, a best-effort
queue head addressed to it is discarded and sets the TDEST fault.

9. Fault flags
==============

Each stop has the sticky fault flags listed below, in the ring domain,
cleared by ring reset or by writing 1 to their bit of ``FAULT``.
``stop_fault`` is the registered OR of them.

===== ============= ==========================================================
Bit   Flag          Set when
===== ============= ==========================================================
0     schedule      an owned slot arrives holding a flit that the stop does
                    not take off
1     credit        a flit is dropped on a full ejection buffer
2     sync          ``slot_sync`` arrives while the index is not 63
3     tdest         a transfer is dropped as a TDEST fault, or a best-effort
                    head is discarded for a disabled destination
4     config        a write is refused, or a request names an address not in
                    the map
===== ============= ==========================================================

A TDEST fault of a dropped transfer crosses from the cluster domain and sets
bit 3 about 3 to 4 ring cycles after the transfer. Faults that come while an
earlier one is still crossing wait and cross together, at most one more
round trip later (about 4 ring cycles and 3 cluster cycles). No fault is
lost at any clock ratio.

10. Cluster ports
=================

10.1 Input stream
-----------------

The input stream is an AXI4-Stream slave on the cluster clock. Its signals
are listed below.

================ ===== =====================================================
Signal           Bits  Meaning
================ ===== =====================================================
``s_tvalid``     1     transfer presented
``s_tready``     1     transfer accepted (registered)
``s_tdata``      128   payload
``s_tlast``      1     last transfer of a packet
``s_tdest``      4     0 to C-1: guaranteed connection; 8 to 15:
                       best-effort to stop TDEST[2:0]
``s_tuser``      3     carried to the destination in TUSER[2:0]
``s_tspace``     C+1   space bit per queue, registered: bits 0 to C-1 for
                       the guaranteed queues, bit C for the best-effort queue
================ ===== =====================================================

A transfer is taken into the queue that its TDEST selects. Bit q of
``s_tspace`` is 1 in a cycle only if, counting every transfer accepted
before that cycle, queue q and the port's own buffer have room for two more
transfers to q. A cluster that presents a transfer to a queue only while
its space bit is 1 is never stalled by another queue. A cluster that
ignores the bits can stall every connection behind one full queue.

A transfer is written into its queue at the cluster clock edge after its
acceptance, unless its queue is full or an earlier transfer waits in the
port, and reaches the queue's ring side within four ring cycles after that.

10.2 TDEST faults
-----------------

A TDEST value is blocked when it selects a connection that does not exist
(C to 7) or is disabled, or best-effort to a destination that is this stop,
is disabled or has a zero limit. The cluster side sees the registers through
synchronizers, a few cycles late. A transfer to a blocked value is accepted
and dropped, and sets the TDEST fault, so that it cannot stall the stream.
Transfers dropped under ``input_drop`` (section 7.3) set no fault, so a
packet to a blocked value sets the fault once. ``s_tready`` and
``s_tspace`` count a dropped transfer as if it had been queued for one
cycle.

10.3 Output stream
------------------

The output stream is an AXI4-Stream master on the cluster clock with
``m_tvalid``, ``m_tready``, ``m_tdata[127:0]``, ``m_tlast``, ``m_tid[2:0]``,
``m_tdest[3:0]`` and ``m_tuser[3:0]``, all outputs registered. Flits leave
in the order that they leave the ejection buffer.

11. Host gateway ports
======================

The host gateway ports are on the ring clock and are listed below. All
outputs are registered.

=================== ===== ===================================================
Signal              Bits  Meaning
=================== ===== ===================================================
``host_s_tvalid``   1     request presented
``host_s_tready``   1     request accepted
``host_s_tdata``    128   request payload (section 8.1)
``host_s_tdest``    3     target stop
``host_m_tvalid``   1     answer presented
``host_m_tready``   1     answer taken
``host_m_tdata``    128   answer payload
``host_m_tid``      3     answering stop
=================== ===== ===================================================

12. Outcomes where requests meet
================================

The outcome wherever two requests meet on one resource is listed below.

==================================================== ======================================
Case                                                 Outcome
==================================================== ======================================
both rings deliver to the ejection buffer in a cycle both written, ``cw`` read first
one free buffer entry, flits arrive on both rings    ``cw`` written, ``ccw`` dropped
a configuration write and a table read of one entry  the read sees the old value
a credit return and a send on one counter            both counted in the same cycle
credit bits for one connection on both rings         both counted
eject and inject in one slot                         both, the staged flit enters the
                                                     output register
closing flit and queued flit of one connection       closing flit first, queue discarded
guaranteed and best-effort candidates for one slot   guaranteed, in an owned slot
a retarget with credits outstanding                  refused, configuration fault
two targets pending on one ``be_credit`` lane slot   round-robin over targets
a transfer in the cycle its connection is disabled   order free: queued and discarded, or
                                                     dropped, with the packet rule kept
a host read while the answer register is full        held in the gateway
a ``FAULT`` clear in the cycle of a new event        the flag stays set
a flit dropped on a full buffer behind buffered      the buffered flits are delivered, and
flits of its source and class                        the next flit closes the packet or is
                                                     discarded
==================================================== ======================================

13. Top ports
=============

The top's ports are listed below. Cluster k's ports carry the prefix
``c<k>_`` and behave as the tile's ``clu_`` ports of sections 10.1 and 10.3.

========================================= ============ ======================================
Ports                                     Clock        Meaning
========================================= ============ ======================================
``ring_clk``, ``ring_rst_n``              ring         ring clock and asynchronous reset
``c<k>_clk``, ``c<k>_rst_n``              cluster k    cluster clock and asynchronous reset
``c<k>_s_*``, ``c<k>_m_*``                cluster k    streams of section 10
``host_s_*``, ``host_m_*``                ring         section 11
``stop_fault[7:0]``                       ring         ``stop_fault`` of stop k in bit k
``scan_clk``, ``scan_en``, ``test_mode``  scan         shift clock and test controls
``scan_in[131:0]``, ``scan_out[131:0]``   scan         tile k chain j in bit 16k+j, the top's
                                                       own chains in bits 128 to 131
========================================= ============ ======================================

The tile's ports are the same with the prefix ``clu_`` for the cluster
(``clu_clk``, ``clu_rst_n``, ``clu_s_*``, ``clu_m_*``), the four link
bundles, and ``ring_clk``, ``ring_rst_n`` (synchronous, from the top's reset
registers), ``slot_sync``, ``stop_id[2:0]`` (tied at the top),
``stop_fault``, ``scan_clk``, ``scan_en``, ``test_mode``,
``scan_in[15:0]`` and ``scan_out[15:0]``.

14. Compiled schedules
======================

The slot tables and credit limits are compiled offline. The schedule
compiler places each connection's owned slots, sets every ``reach``, checks
the credit grants and writes the host requests of section 8 that load the
result. It refuses any schedule that breaks a rule of section 14.1. The
reference model then runs the compiled schedule cycle by cycle, following
sections 3 to 6 and the budget of section 5.3. It predicts every stop's
guaranteed rate with all queues full and all clusters ready, and the credit
loop of every flit.

In this section a slot position (k, i) is stop k's input register of one
direction at index i. One hop takes a flit from (k, i) to (k+1, i+3) on
``cw`` and to (k-1, i+3) on ``ccw``.

14.1 Schedule rules
-------------------

The rules that the compiler enforces are listed below. The logic enforces
none of them, although a schedule that breaks the empty-arrival or credit
rule sets the schedule or credit fault of section 9.

==================== ==========================================================
Rule                 A schedule is refused when
==================== ==========================================================
one owner            two connections claim one table entry
empty arrival        a guaranteed flit passes a position that its stop owns (a
                     flit that ends at an owned position is allowed, because
                     the owner empties and refills the slot in one cycle)
one flit per slot    two guaranteed flits would hold one position
configuration slot   an owned entry, a guaranteed flit or a ``reach`` meets a
                     ``cw`` position (k, 3k), for k = 0 to 7
reach                a ``reach`` goes past an owned position
credits              a limit lies outside 0 to 8, or the limits of all
                     connections and best-effort destinations into one stop
                     add up to more than 8
best-effort lane     the best-effort limits into one stop on one direction add
                     up to more than 4
registers            a connection or best-effort destination is addressed to
                     its own stop
==================== ==========================================================

A flit that reaches position (0, 0) has left stop 7 at index 62 occupied,
so the configuration rule also keeps the approach to the gateway free. The
compiler sets ``reach`` to the hops from the entry to the first owned
position, or to one hop short of the first configuration position, and at
most 7. The lane limit is 4 because the lane returns one credit per 8
cycles from each stop and direction, which is four within the 32-cycle loop
that guaranteed rates are sized to.

14.2 Full-load schedule
-----------------------

On each ring, stop k owns the 8 indices congruent to 4k modulo 8. Its
``cw`` entries belong to connection 0, addressed to stop k-1, and its
``ccw`` entries to connection 1, addressed to stop k+1. Both flows travel
seven hops. A flit injected by stop k at index i is ejected at index i+21,
the emptied slot runs one hop, and it reaches stop k again at index i+24,
which stop k also owns. Every slot therefore has exactly one owner, and 21
of every 24 ring registers hold a flit.

The configuration slot is at stop 0's ``cw`` index 0, which stop 0 would
otherwise own. Stop 0 yields that index, so its ``cw`` connection to stop 7
owns 7 slots instead of 8. No other configuration position falls on an
owned index, since 3k is congruent to 4k modulo 8 only for k = 0. The
approach to the gateway is free without further change, because the slot
that leaves stop 7 at index 62 was emptied there by stop 0's flit from
index 40.

The credit grants are listed below. Each stop receives two flows, so every
stop is granted exactly 8 credits. No best-effort destination is enabled,
because the guaranteed flows take all 8.

================ ============== ============= ===== ======= =====
Flow             Connection     Direction     Hops  Slots   Limit
================ ============== ============= ===== ======= =====
stop k to k-1    0              ``cw``        7     8       4
stop 0 to 7      0              ``cw``        7     7       4
stop k to k+1    1              ``ccw``       7     8       4
================ ============== ============= ===== ======= =====

A flow's slots come every 8 cycles, and its 4 credits cover 32 cycles, so
each flow runs at its full slot rate while its credit loop is 32 cycles or
less. Every stop receives 16 flits per 64 cycles, and stop 7 receives 15.

The ``reach`` values of the full-load tables are listed below. The owner of
a slot is the stop whose owned index it reaches, and on ``cw`` it is also
the slot's lane label of section 5.2.

=========================================== ==================================
Entry                                       ``reach``
=========================================== ==================================
owned entry                                 7
entry owned elsewhere, slot owned by stop o hops from this stop to stop o
``cw`` index 3k of stop k                   0
``cw`` index 3k+40 of stop k (approach)     7 - k (the flit must end by stop 7)
=========================================== ==================================

At full load only the entries with ``reach`` 1 see a free slot, namely the
slot that a destination has just emptied one hop before its owner. The
others arrive occupied while the connections are busy.

14.3 Predicted rates and credit loop
------------------------------------

The reference model follows the credit loop budget of section 5.3 cycle for
cycle. A lone flit has a loop of 29 cycles at every distance and on both
rings. At full load the two flows into stop k arrive in the same cycle
(index 4k+1 modulo 8). The ``cw`` flit is read first and the ``ccw`` flit
waits one cycle, so ``cw`` loops are 29 cycles and ``ccw`` loops 30.

The model's predictions for the schedules that the testbench runs are listed
below, as guaranteed flits per 64 cycles in steady state.

============== ======================================== ================
Schedule       Flits per 64 cycles, stops 0 to 7        Credit loop
============== ======================================== ================
full load      16, 16, 16, 16, 16, 16, 16, 15           29 to 30
quarter load   4, 4, 4, 4, 4, 4, 4, 3.75                29 to 30
idle           0 at every stop                          none
burst          16 at stop 4, 0 elsewhere                29 to 32
============== ======================================== ================

In the burst schedule, stops 1, 2 and 3 on ``cw`` and stops 5, 6 and 7 on
``ccw`` send to stop 4 with 8 credits in all. Their owned slots reach stop 4
in the same four cycles of every half period, so eight flits arrive from
both rings within five cycles every 32 cycles and the read port delays the
last by 3 cycles. Loops are 29 to 32 cycles in steady state. A start-up
transient can show 33 cycles, which is the budget's upper end (eight flits
in four cycles). The connection from stop 5 has a limit of 1 and owns the 58
``ccw`` slots that the others leave, and it delivers every 32 cycles. The
model predicts 29 to 33 cycles for every schedule, within the bound of 34.

The model leaves out packets, closing flits and resets (section 7), TDEST
faults, the register interlock and the timing of configuration writes (the
tables are fixed during a run) and the cluster clock crossing (the read port
never waits for the output queue).
